#!/usr/bin/env bash
# Report spacing of one occasion in Verilator; extra arguments go to the simulation (+case=NAME +folder=tests/cases)
set -euo pipefail

usage() {
  echo "usage: $0 [--rtl FOLDER] [--out FOLDER] [+PLUSARG ...]" >&2
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/bench/report_spacing
while [[ ${1:-} == --* ]]; do
  case $1 in
    --rtl)
      [[ $# -ge 2 ]] || usage
      rtl=$(realpath "$2")
      shift 2
      ;;
    --out)
      [[ $# -ge 2 ]] || usage
      out=$(realpath -m "$2")
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done

export TMPDIR=/tmp
cd "$root"
mkdir -p "$out"
log=$out/report_spacing.log
rm -f "$log"
started=$SECONDS
trap 'echo "BENCH FAIL: stopped at line $LINENO of $0" | tee -a "$log"' ERR

# Kit SRAM model with a plain write, since the kit's ORs each write into the old word, and
# without its zero-delay specify block
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x128.v
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
  "$kit" > "$out/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x128.v"

# Sources, package first
[[ -s $rtl/sic_pkg.sv ]] || { echo "BENCH FAIL: no sic_pkg.sv in $rtl" | tee -a "$log"; exit 1; }
sources=("$rtl/sic_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/sic_pkg.sv$'))

# Build and run
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module report_spacing_tb --Mdir "$out/verilator" -o report_spacing \
  tb/report_spacing_tb.sv "${sources[@]}" tb/models/ICGx1_ASAP7_75t_R.sv "$out/fakeram_256x128.v" \
  > "$out/verilator.log" 2>&1 || { tail -n 20 "$out/verilator.log"; false; }
echo "rtl: $rtl" >> "$log"
timeout 300 "$out/verilator/report_spacing" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+1 "$@" | grep -v '^- ' >> "$log"
cat "$log"
echo "report spacing: $((SECONDS - started)) s"
if [[ $(tail -n 1 "$log") != "BENCH PASS" ]]; then
  exit 1
fi
