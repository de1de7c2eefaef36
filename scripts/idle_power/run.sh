#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "IDLE-POWER FAIL: $*"
  exit 1
}

database=${CHECKS_DB:-}
models=${CELL_MODELS:-build/checks/cells/asap7_cells.v}
# CHECKS_OUT names the folder of a revision's checks, and BENCH_PLUSARGS its bench arguments (+revision=eco).
out=${CHECKS_OUT:-build/checks}/idle_power
extra=${BENCH_PLUSARGS:-}
windows="workload idle"
if [ "${1:-}" = "--swap" ]; then
  windows="idle workload"
fi

# INPUTS
for tool in openroad verilator python3 timeout sha256sum; do
  command -v $tool > /dev/null || fail "$tool is missing"
done
[ -n "$database" ] || fail "no database named (CHECKS_DB)"
[ -f "$database" ] || fail "$database does not exist"
[ -s "$models" ] || fail "no cell models in $models"
spef=""
if [ "$(basename "$database")" = 6_final.odb ]; then
  spef=${database%.odb}.spef
  [ -f "$spef" ] || fail "$database has no $spef beside it"
fi
period_ps=$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' constraints/func.sdc)
[ -n "$period_ps" ] || fail "no clk period in constraints/func.sdc"
period_ns=$(awk "BEGIN { print $period_ps / 1000 }")

# SIMULATION
# The gate-level run and its dumps are kept while the database and the sources stay the same, so the
# swapped run reuses them.
inputs=$( (sha256sum < "$database"; cat scripts/netlist.tcl scripts/idle_power/run.sh scripts/idle_power/idle_power_top.sv \
  scripts/idle_power/saif_window.py "$models" tb/*.sv tb/models/*.sv ucode/npe_ucode.hex) | sha256sum | cut -c1-16)
if [ "$(cat $out/inputs 2>/dev/null)" != "$inputs" ] || [ ! -s $out/workload.saif ] || [ ! -s $out/idle.saif ]; then
  rm -rf $out
  mkdir -p $out
  cp "$database" $out/design.odb
  [ -z "$spef" ] || cp "$spef" $out/design.spef

  if ! CHECK_DB=$out/design.odb NETLIST_DIR=$out openroad -threads 1 -exit -no_init scripts/netlist.tcl \
      > $out/netlist.log 2>&1; then
    tail -n 20 $out/netlist.log
    fail "the netlist could not be written, see $out/netlist.log"
  fi

  echo "idle-power: building the gate-level bench on $database"
  if ! verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps -j 4 --top-module idle_power_top --Mdir $out/obj -o idle_power \
      tb/npe_model.sv $out/netlist.v "$models" $out/extra_cells.v tb/models/*.sv tb/tuatara_npe_tb.sv \
      scripts/idle_power/idle_power_top.sv > $out/verilator.log 2>&1; then
    tail -n 20 $out/verilator.log
    fail "the gate-level bench did not build, see $out/verilator.log"
  fi

  # The first run finds the windows and must pass, since a failing run gives no workload to measure.
  timeout 1200 $out/obj/idle_power +test=workload +period_ns=$period_ns $extra > $out/run.log 2>&1
  [ "$(grep -v '^- ' $out/run.log | tail -n 1)" = "BENCH PASS" ] || fail "the workload run on the netlist failed, see $out/run.log"
  figure() {
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" $out/run.log
  }
  workload_start=$(figure workload_start_ns)
  workload_end=$(figure workload_end_ns)
  idle_start=$(figure idle_start_ns)
  idle_end=$(figure idle_end_ns)
  [ -n "$workload_start" ] && [ -n "$workload_end" ] && [ -n "$idle_start" ] && [ -n "$idle_end" ] ||
    fail "the workload run printed no window, see $out/run.log"
  echo "idle-power: workload from $workload_start to $workload_end ns, idle from $idle_start to $idle_end ns"

  # One dump from time zero to each window edge, four at once. A window's activity is the difference of
  # the dumps at its two edges.
  for edge in workload_start workload_end idle_start idle_end; do
    timeout 1200 $out/obj/idle_power +test=workload +period_ns=$period_ns $extra +dump_end_ns=${!edge} \
      +dump_file=$out/$edge.saif > $out/$edge.log 2>&1 &
  done
  wait
  for edge in workload_start workload_end idle_start idle_end; do
    grep -q "^DUMP closed" $out/$edge.log && [ -s $out/$edge.saif ] || fail "no dump at $edge, see $out/$edge.log"
  done
  for window in workload idle; do
    python3 scripts/idle_power/saif_window.py $out/${window}_start.saif $out/${window}_end.saif $out/$window.saif ||
      fail "no activity for the $window window"
    rm -f $out/${window}_start.saif $out/${window}_end.saif
  done
  echo "$inputs" > $out/inputs
fi

# POWER
[ -z "$spef" ] || spef=$out/design.spef
log=$out/power_$(echo $windows | tr ' ' '_').log
if ! POWER_DB=$out/design.odb POWER_SPEF=$spef POWER_DUMPS=$out POWER_WINDOWS="$windows" \
    openroad -threads 1 -exit -no_init scripts/idle_power/power.tcl > $log 2>&1; then
  grep "^idle-power\|^  \|^IDLE-POWER" $log
  grep -q "^IDLE-POWER FAIL" $log || fail "the power session stopped, see $log"
  exit 1
fi
grep "^idle-power\|^  \|^IDLE-POWER" $log
grep -q "^IDLE-POWER PASS" $log || fail "no verdict in $log"
