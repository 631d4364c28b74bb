#!/usr/bin/env bash
# ============================================================================
# power_ratio.sh
# Idle to full-load standard-cell power ratio of a netlist
# ============================================================================

# Arguments: the netlist, then the kit's cell models. make passes the tool
# commands, libraries, bench and limits in the environment, and POWER_SPEF
# when parasitics exist.
set -u
cd "$(dirname "$0")/.."

netlist=${1:?usage: power_ratio.sh NETLIST CELL_MODEL...}
shift
cell_models=("$@")

for name in SIM_CMD SIM_TOP_OPTION SIM_SEED_OPTION STA RTL_FILES BENCH_TOP BENCH_FILES WORKLOAD \
            PERIOD_NS TYPICAL_LIB_FILES MACRO_LIBS FUNC_SDC DESIGN POWER_LIMIT_PCT; do
  if [ -z "${!name:-}" ]; then
    echo "power_ratio: not measured, $name is not set"
    exit 2
  fi
done
out=${POWER_OUT:-build/checks/power}
mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/*.log "$out"/*.rpt "$out"/*.json "$out"/*.annotation "$out"/netlist.v

give_up() {
  echo "power_ratio: not measured, $1"
  exit 2
}

[ -s "$netlist" ] || give_up "netlist $netlist not found"

# The flow may rewrite the netlist while the windows run
cp "$netlist" "$out/netlist.v" || give_up "can't copy $netlist"
source_netlist=$netlist
netlist=$out/netlist.v

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

models() {
  for macro in ${MACROS:-}; do
    echo "models/$macro.sv"
  done
  for model in "${cell_models[@]}"; do
    echo "-v $model"
  done
}

{ printf '%s\n' $RTL_FILES; models; printf '%s\n' $BENCH_FILES; } > "$out/rtl.f"
package=$(printf '%s\n' $RTL_FILES | grep '_pkg\.sv$')
{ echo "$netlist"; printf '%s\n' $package; models; printf '%s\n' $BENCH_FILES scripts/power_ratio.sv; } > "$out/netlist.f"

# ----------------------------------------------------------------------------
# Windows from the workload on the RTL
# ----------------------------------------------------------------------------

# The bench checks every output from the start of its reset, which a
# four-state start does not meet, so every run starts from random state.
workload=(${SIM_TWO_STATE_OPTIONS:-} ${SIM_SEED_OPTION} ${SIM_SEED:-1} $WORKLOAD +period_ns=$PERIOD_NS)

$SIM_CMD -f "$out/rtl.f" $SIM_TOP_OPTION $BENCH_TOP "${workload[@]}" > "$out/workload_rtl.log" 2>&1
grep -q '^BENCH PASS' "$out/workload_rtl.log" || give_up "the workload fails on the RTL ($out/workload_rtl.log)"

figure() {
  grep "^FIGURE $1 " "$2" | tail -1 | awk '{print $3}'
}

idle_start=$(figure idle_start_ns "$out/workload_rtl.log")
idle_end=$(figure idle_end_ns "$out/workload_rtl.log")
load_start=$(figure load_start_ns "$out/workload_rtl.log")
load_end=$(figure load_end_ns "$out/workload_rtl.log")
for value in "$idle_start" "$idle_end" "$load_start" "$load_end"; do
  [ -n "$value" ] || give_up "the workload printed no idle or load window"
done
echo "netlist       $source_netlist"
echo "idle window   $idle_start ns to $idle_end ns"
echo "load window   $load_start ns to $load_end ns"

# ----------------------------------------------------------------------------
# Activity of each window on the netlist
# ----------------------------------------------------------------------------

window_run() {
  local name=$1 from=$2 to=$3
  $SIM_CMD ${SIM_GATE_OPTIONS:-} -f "$out/netlist.f" $SIM_TOP_OPTION $BENCH_TOP $SIM_TOP_OPTION power_window \
    "${workload[@]}" +power_from_ns=$from +power_to_ns=$to +power_vcd=$out/$name.vcd > "$out/$name.log" 2>&1
}

window_run idle "$idle_start" "$idle_end" &
idle_job=$!
window_run load "$load_start" "$load_end" &
load_job=$!
wait $idle_job
wait $load_job

# Each window run must reach its end with the bench still passing. The
# bench prints a window's figures only after the window, so the load run,
# which runs longest, must show the RTL's idle window and load start.
check_window() {
  local name=$1
  local log="$out/$name.log"
  grep -q '^POWER WINDOW' "$log" || give_up "the $name window run did not reach its end ($log)"
  ! grep -q 'BENCH FAIL' "$log" || give_up "the workload fails on the netlist in the $name window ($log)"
  [ -s "$out/$name.vcd" ] || give_up "the $name window wrote no VCD"
}

check_window idle
check_window load
for name in idle_start_ns idle_end_ns load_start_ns; do
  [ "$(figure $name "$out/load.log")" = "$(figure $name "$out/workload_rtl.log")" ] ||
    give_up "$name differs between the RTL and the netlist ($out/load.log)"
done

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

POWER_NETLIST=$netlist POWER_TOP=$DESIGN POWER_LIBS="$TYPICAL_LIB_FILES $MACRO_LIBS" POWER_SDC=$FUNC_SDC \
POWER_SPEF=${POWER_SPEF:-} POWER_SCOPE="$BENCH_TOP/dut" POWER_IDLE_VCD=$out/idle.vcd POWER_LOAD_VCD=$out/load.vcd \
POWER_IDLE_NS=$(awk -v from="$idle_start" -v to="$idle_end" 'BEGIN { print to - from }') \
POWER_LOAD_NS=$(awk -v from="$load_start" -v to="$load_end" 'BEGIN { print to - from }') \
POWER_LIMIT_PCT=$POWER_LIMIT_PCT POWER_OUT=$out \
  $STA -no_init -no_splash -threads ${POWER_THREADS:-3} -exit scripts/power_ratio.tcl > "$out/power.log" 2>&1
status=$?
grep -v '^Warning' "$out/power.log" | grep -E '^(window|idle|full|clock|Idle|Full-load|POWER|power_ratio)'
if ! grep -q '^power_ratio: \(PASS\|FAIL\)' "$out/power.log"; then
  echo "power_ratio: not measured, the power run ended without a result (exit $status, $out/power.log)"
  exit 2
fi
exit $status
