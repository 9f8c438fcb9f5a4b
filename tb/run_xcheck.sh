#!/usr/bin/env bash
# Four-state check of the RTL in Icarus; extra arguments go to the simulation (+inject_x)
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/bench/xcheck
mkdir -p "$out"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v

# The kit's SRAM model ORs each write into the old word, so we simulate a copy that writes plainly.
# Its specify block holds only zero delays, which yosys cannot parse, so the copy leaves it out.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
  "$kit" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v"

# Icarus reads no SystemVerilog packages, so yosys flattens the RTL to plain Verilog first.
rtl=(rtl/sic_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/sic_pkg.sv$'))
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib $out/fakeram_256x128.v
  read_slang ${rtl[*]} tb/models/ICGx1_ASAP7_75t_R.sv --top dulcimer_sic
  hierarchy -top dulcimer_sic
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $out/dulcimer_sic.v
"

iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.sv "$out/dulcimer_sic.v" "$out/fakeram_256x128.v"
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log"
