#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

database=${CHECKS_DB:-}
models=${CELL_MODELS:-build/checks/cells/asap7_cells.v}
# CHECKS_OUT names the folder of a revision's checks.
out=${CHECKS_OUT:-build/checks}/scan_shift
case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=${2:-}
  [ -f "$case_file" ] || fail "no case file $case_file"
  out=${CHECKS_OUT:-build/checks}/scan_shift_bad/$(basename "$case_file" .tcl)
fi

# INPUTS
for tool in openroad iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is missing"
done
[ -n "$database" ] || fail "no database named (CHECKS_DB)"
[ -f "$database" ] || fail "$database does not exist"
[ -s "$models" ] || fail "no cell models in $models"
period_ps=$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/shift.sdc)
[ -n "$period_ps" ] || fail "no clk period in constraints/shift.sdc"
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")
rm -rf "$out"
mkdir -p "$out"
echo "scan-shift: $database${case_file:+ with $case_file}, clk at $period_ns ns"

# NETLIST AND CHAIN ORDER
if ! CHECK_DB=$database NETLIST_DIR=$out CHAINS=$out/chains.txt CHECK_CASE=$case_file \
    openroad -threads 1 -exit -no_init scripts/netlist.tcl > "$out/netlist.log" 2>&1; then
  tail -n 20 "$out/netlist.log"
  fail "the netlist or the chain order could not be written, see $out/netlist.log"
fi
grep "^chain\|^case" "$out/netlist.log"

# SIMULATION
# Icarus keeps X and Z, so an open or doubly driven link shows at scan_out instead of reading as 0.
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" scripts/scan_shift/scan_shift_tb.sv \
    "$out/netlist.v" "$models" "$out/extra_cells.v" tb/models/*.sv > "$out/iverilog.log" 2>&1; then
  tail -n 20 "$out/iverilog.log"
  fail "the netlist did not compile, see $out/iverilog.log"
fi
timeout 1200 vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" +period_ns="$period_ns" > "$out/sim.log" 2>&1
status=$?
grep "^chain\|^SCAN-SHIFT" "$out/sim.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/sim.log"
grep -q "^SCAN-SHIFT PASS" "$out/sim.log" || { grep -q "^SCAN-SHIFT FAIL" "$out/sim.log" || fail "no verdict in $out/sim.log"; exit 1; }
