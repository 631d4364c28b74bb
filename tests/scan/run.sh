#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan chain trace and shift simulation of one netlist
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: run.sh NETLIST CELL_MODEL...}
shift
cell_models=("$@")

: "${SIM_CMD:?SIM_CMD is not set}"
: "${SIM_TOP_OPTION:?SIM_TOP_OPTION is not set}"
: "${SIM_SEED_OPTION:?SIM_SEED_OPTION is not set}"
: "${OPENROAD:?OPENROAD is not set}"
: "${SCAN_LEFS:?SCAN_LEFS is not set}"
out=${SCAN_OUT:-build/checks/scan}
top=${SCAN_TOP:-lebrija_mcr}

mkdir -p "$out"
rm -f "$out"/chains.rpt "$out"/scan_chains.svh "$out"/scan_dut.svh "$out"/*.log

if [ ! -s "$netlist" ]; then
  echo "scan-check: FAIL, netlist $netlist not found"
  exit 1
fi

# Scan multiplexers built of spares and the spares in use, from a metal ECO
mux_table=${SCAN_MUX_TABLE:-}
spares_in_use=${SCAN_SPARES_IN_USE:-}
for table in "$mux_table" "$spares_in_use"; do
  if [ -n "$table" ] && [ ! -f "$table" ]; then
    echo "scan-check: FAIL, $table not found"
    exit 1
  fi
done

# Trace
SCAN_NETLIST=$netlist SCAN_TOP=$top SCAN_OUT=$out SCAN_CHAINS=${SCAN_CHAINS:-16} SCAN_LEFS=$SCAN_LEFS \
SCAN_MUX_TABLE=$mux_table SCAN_SPARES_IN_USE=$spares_in_use \
  $OPENROAD -no_init -no_splash -threads 1 -exit tests/scan/trace_chains.tcl > "$out/trace.log" 2>&1
trace_status=$?
grep '^SCAN' "$out/trace.log"
trace_pass=0
[ $trace_status -eq 0 ] && [ "$(grep '^SCAN TRACE' "$out/trace.log" | tail -1)" = "SCAN TRACE PASS" ] && trace_pass=1

if [ ! -s "$out/scan_chains.svh" ] || [ ! -s "$out/scan_dut.svh" ]; then
  echo "scan-check: FAIL, the trace wrote no chain table (see $out/trace.log)"
  tail -5 "$out/trace.log"
  exit 1
fi

# Shift simulation
{
  echo "+incdir+$out"
  echo "$netlist"
  for macro in ${MACROS:-}; do
    echo "models/$macro.sv"
  done
  for model in "${cell_models[@]}"; do
    echo "-v $model"
  done
  echo tests/scan/scan_shift_tb.sv
} > "$out/shift.f"

$SIM_CMD ${SIM_GATE_OPTIONS:-} -f "$out/shift.f" $SIM_TOP_OPTION scan_shift_tb \
  $SIM_SEED_OPTION ${SIM_SEED:-1} > "$out/shift.log" 2>&1
shift_status=$?
grep -E '^(SCAN|ERROR)' "$out/shift.log" | grep -v '^SCAN chain .*bits compared$'
shift_pass=0
if [ $shift_status -eq 0 ] && [ "$(grep '^SCAN SHIFT' "$out/shift.log" | tail -1)" = "SCAN SHIFT PASS" ]; then
  shift_pass=1
elif ! grep -q '^SCAN SHIFT' "$out/shift.log"; then
  echo "shift simulation ended without a result, exit $shift_status:"
  grep -m 5 -i 'error' "$out/shift.log"
fi

if [ $trace_pass -eq 1 ] && [ $shift_pass -eq 1 ]; then
  echo "scan-check: PASS ($netlist)"
  exit 0
fi
echo "scan-check: FAIL ($netlist), trace $([ $trace_pass -eq 1 ] && echo passed || echo failed)," \
     "shift $([ $shift_pass -eq 1 ] && echo passed || echo failed); logs in $out"
exit 1
