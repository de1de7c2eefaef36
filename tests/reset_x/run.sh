#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# The good and the bad run each build in a folder of their own, so that make -j can run both.
build=build/tb/reset_x
arguments=()
if [ "${1:-}" = "--bad" ]; then
  build=build/tb/reset_x_bad
  read -r -a arguments < tests/cases/reset_x_no_reset.args
fi
mkdir -p "$build"

# Icarus prints a note for every constant select in an always_comb, so its output goes to a file.
if ! iverilog -g2012 -s reset_x_tb -o "$build/reset_x.vvp" rtl/*.sv tb/models/*.sv tests/reset_x/reset_x_tb.sv \
    > "$build/iverilog.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/iverilog.log" >&2
  exit 1
fi
vvp -n "$build/reset_x.vvp" "${arguments[@]}" | tee "$build/reset_x.log"
grep -q "^RESET-X PASS" "$build/reset_x.log"
