#!/usr/bin/env bash
# Scan shift simulation of a gate-level dulcimer_sic netlist
set -euo pipefail

usage() {
  echo "usage: $0 [--break swap|cut|enable] [--icarus] NETLIST.v|DATABASE.odb [LOG]" >&2
  exit 2
}

mutation=none
simulator=verilator
while [[ ${1:-} == --* ]]; do
  case $1 in
    --break)
      [[ ${2:-} == swap || ${2:-} == cut || ${2:-} == enable ]] || usage
      mutation=$2
      shift 2
      ;;
    --icarus)
      simulator=icarus
      shift
      ;;
    *)
      usage
      ;;
  esac
done
[[ $# -ge 1 && $# -le 2 ]] || usage

root=$(cd "$(dirname "$0")/.." && pwd)
source_netlist=$(realpath "$1")
out=$root/build/scanflush/$simulator-$mutation
log=$(realpath -m "${2:-$out/scan_flush.log}")
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export TMPDIR=/tmp
mkdir -p "$out" "$(dirname "$log")"
cd "$root"
started=$SECONDS
trap 'echo "SCAN FLUSH FAIL: stopped at line $LINENO of $0" | tee -a "$log"' ERR

# Netlist of a placed or routed database
if [[ $source_netlist == *.odb ]]; then
  echo "read_db $source_netlist" > "$out/write_netlist.tcl"
  echo "write_verilog $out/from_database.v" >> "$out/write_netlist.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log"
  source_netlist=$out/from_database.v
fi
[[ -s $source_netlist ]]

# Cell models from the kit's Liberty at TT
# Yosys builds every cell from its function and ff groups. Clock gates carry only a statetable,
# which it skips, so they come from the project's ICGx1 model below.
libraries=$(ls "$kit"/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{R,L,SL}VT_TT_nldm_*.lib*)
read_commands=""
for library in $libraries; do
  read_commands+="read_liberty -ignore_miss_func $library; "
done
yosys -q -l "$out/cells.log" -p "$read_commands write_verilog -noattr $out/cells.v"

# Clock gates of other drives and thresholds reuse the ICGx1 model
: > "$out/clock_gates.v"
for master in $(grep -o '^ ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$source_netlist" | sort -u); do
  [[ $master == ICGx1_ASAP7_75t_R ]] && continue
  cat >> "$out/clock_gates.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done

# Kit SRAM model without its zero-delay specify block and without the warning that it prints
# on every enabled cycle while the address flops still hold X early in the flush
sed -e '/\$display/d' -e '/^ *specify/,/^ *endspecify/d' "$kit/verilog/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# Chain trace, physical cells removed, optional damage
python3 - "$source_netlist" "$out" "$mutation" > "$out/trace.log" <<'PY'
import re
import sys

source, out, mutation = sys.argv[1:4]
text = open(source).read()

directions = {}
module = None
for line in open(out + "/cells.v"):
    found = re.match(r"module (\S+)\(", line)
    if found:
        module = found.group(1)
        directions[module] = set()
    found = re.match(r"\s*output (?:\[[^]]*\] )?(\w+);", line)
    if found:
        directions[module].add(found.group(1))

instance_pattern = re.compile(r"^ (\w+) (\\\S+ |[^\s(]+) +\((.*?)\);$", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]*)\s*\)")
assign_pattern = re.compile(r"^ assign (\\\S+ |\S+) = (\\\S+ |\S+) ?;$", re.M)

def parse(text):
    instances = {}
    drivers = {}
    for found in instance_pattern.finditer(text):
        master, name, body = found.group(1), found.group(2).strip(), found.group(3)
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
        instances[name] = (master, pins, found.span())
        outputs = directions.get(master, {"GCLK"} if master.startswith("ICG") else set())
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net] = (name, pin)
    for found in assign_pattern.finditer(text):
        drivers[found.group(1).strip()] = ("assign", found.group(2).strip())
    return instances, drivers

# Walks back from scan_out[i] along drivers, through repeaters and QN to SI of each scan flop.
def trace(instances, drivers, index):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if not net:
            return flops, inversions, f"SI of {flops[-1]} is open" if flops else "open input"
        found = re.fullmatch(r"scan_in\[(\d)\]", net)
        if found:
            source = int(found.group(1))
            if source != index:
                return flops, inversions, f"starts at scan_in[{source}]"
            return flops, inversions, ""
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        if name == "assign":
            net = pin
            continue
        master, pins, _ = instances[name]
        if name in seen:
            return flops, inversions, f"loops at {name}"
        seen.add(name)
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif re.match(r"(BUF|HB)", master):
            net = pins.get("A", "")
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, inversions, f"{name} ({master}) drives the chain"

def trace_all(instances, drivers):
    return [trace(instances, drivers, index) for index in range(8)]

instances, drivers = parse(text)
chains = trace_all(instances, drivers)

# Damage on request: SI of two mid-chain flops swapped between chains 1 and 2, or chain 3 cut
def set_scan_input(text, name, net):
    start, end = instances[name][2]
    body = text[start:end]
    # an escaped name ends at a space
    connection = f"{net} " if net.startswith("\\") else net
    body, count = re.subn(r"\.SI\((\\\S+ |[^()\s]*)\s*\)", lambda _: f".SI({connection})", body)
    assert count == 1, name
    return text[:start] + body + text[end:]

if mutation in ("swap", "cut"):
    if mutation == "swap":
        first = chains[1][0][len(chains[1][0]) // 2]
        second = chains[2][0][len(chains[2][0]) // 2]
        edits = [(first, instances[second][1]["SI"]), (second, instances[first][1]["SI"])]
        print(f"damage: SI of {first} (chain 1) and {second} (chain 2) swapped")
    else:
        victim = chains[3][0][len(chains[3][0]) // 2]
        edits = [(victim, "")]
        print(f"damage: SI of {victim} (chain 3) left open")
    # edits go from the end of the file backwards, so earlier spans stay valid
    for name, net in sorted(edits, key=lambda edit: -instances[edit[0]][2][0]):
        text = set_scan_input(text, name, net)
    instances, drivers = parse(text)
    chains = trace_all(instances, drivers)

# Physical cells have no pins
text, removed = re.subn(r"^ \w+ (\\\S+ |[^\s(]+) +\(\);\n", "", text, flags=re.M)
open(out + "/netlist.v", "w").write(text)

scan_flops = sum(1 for master, _, _ in instances.values() if master.startswith("SDFH"))
traced = sum(len(flops) for flops, _, problem in chains if not problem)
plusargs = []
longest = 0
for index, (flops, inversions, problem) in enumerate(chains):
    length = 0 if problem else len(flops)
    longest = max(longest, len(flops))
    parity = (len(flops) + inversions) % 2
    plusargs += [f"+length{index}={length}", f"+invert{index}={parity}"]
    note = f"  {problem}" if problem else ""
    print(f"netlist chain {index}: {len(flops)} scan flops, {inversions} inverters{note}")
print(f"netlist: {scan_flops} scan flops, {traced} on complete chains, {removed} physical cells removed")
if traced != scan_flops:
    plusargs.append(f"+unchained={scan_flops - traced}")
cycles = 2 * max(longest, scan_flops // 8) + 256
plusargs.append(f"+cycles={cycles}")
open(out + "/plusargs", "w").write("\n".join(plusargs) + "\n")
PY

# A broken stimulus moves each scan_en change to 200 ps before a rising edge of clk
if [[ $mutation == enable ]]; then
  echo "+enable_delay_ps=9800" >> "$out/plusargs"
fi

# Build and run
# Verilator is two-state, so every flop starts from a random value in place of X, and a chain
# that leaves any of it at scan_out after the flush fails the pattern compare. Icarus keeps
# real X but needs about 18 minutes on 100,000 cells.
sources=(tb/scan_flush_tb.sv "$out/netlist.v" "$out/cells.v" "$out/clock_gates.v"
  tb/models/ICGx1_ASAP7_75t_R.sv "$out/fakeram_256x128.v")
cp "$out/trace.log" "$log"
if [[ $simulator == verilator ]]; then
  verilator --binary --timing -j 2 -Wno-fatal --x-initial unique --x-assign unique \
    --top-module scan_flush_tb --Mdir "$out/verilator" -o scan_flush "${sources[@]}" > "$out/verilator.log" 2>&1
  timeout 600 "$out/verilator/scan_flush" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 \
    $(cat "$out/plusargs") | grep -v '^- .*Verilog \$finish$' >> "$log" || true
else
  iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb "${sources[@]}"
  timeout 3600 vvp -n "$out/scan_flush.vvp" $(cat "$out/plusargs") >> "$log" || true
fi
cat "$log"
echo "scan flush: $simulator, $((SECONDS - started)) s"
if [[ $(tail -n 1 "$log") != "SCAN FLUSH PASS" ]]; then
  exit 1
fi
