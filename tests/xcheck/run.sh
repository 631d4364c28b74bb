#!/usr/bin/env bash
# ============================================================================
# run.sh
# Unknown-output check on the RTL and on a netlist
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

netlist=${1:?usage: run.sh NETLIST CELL_MODEL...}
shift
cell_models=("$@")

: "${SIM_CMD:?SIM_CMD is not set}"
: "${SIM_TOP_OPTION:?SIM_TOP_OPTION is not set}"
: "${SIM_SEED_OPTION:?SIM_SEED_OPTION is not set}"
: "${RTL_FILES:?RTL_FILES is not set}"
out=${XCHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

write_list() {
  local design=("$@")
  printf '%s\n' "${design[@]}"
  for macro in ${MACROS:-}; do
    echo "models/$macro.sv"
  done
  for model in "${cell_models[@]}"; do
    echo "-v $model"
  done
  echo tests/xcheck/xcheck_tb.sv
}

write_list $RTL_FILES > "$out/rtl.f"

# The testbench takes its sizes and codes from the package
package=$(printf '%s\n' $RTL_FILES | grep '_pkg\.sv$' | head -1)
write_list "$netlist" $package > "$out/netlist.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures=0

run_one() {
  local name=$1
  shift
  local log="$out/$name.log"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=$(grep '^XCHECK \(PASS\|FAIL\)' "$log" | tail -1)
  grep '^XCHECK' "$log" | grep -v '^XCHECK \(PASS\|FAIL\)' | sed "s/^/$name: /"
  grep -m 1 -o 'XCHECK edge .*' "$log" | sed "s/^/$name: first: /"
  if [ $status -eq 0 ] && [ "$verdict" = "XCHECK PASS" ]; then
    echo "PASS  xcheck $name"
  else
    echo "FAIL  xcheck $name: ${verdict:-no verdict} (exit $status, $log)"
    [ -n "$verdict" ] || grep -m 5 -i 'error' "$log"
    failures=$((failures + 1))
  fi
}

run_one rtl $SIM_CMD -f "$out/rtl.f" $SIM_TOP_OPTION xcheck_tb \
  $SIM_SEED_OPTION ${SIM_SEED:-1}

if [ -s "$netlist" ]; then
  run_one netlist $SIM_CMD ${SIM_GATE_OPTIONS:-} -f "$out/netlist.f" $SIM_TOP_OPTION xcheck_tb \
    $SIM_SEED_OPTION ${SIM_SEED:-1}
else
  echo "FAIL  xcheck netlist: $netlist not found"
  failures=$((failures + 1))
fi

[ $failures -eq 0 ]
