#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the testbenches in the simulator
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period=0.6667
runs=(
  "+test=workload"
  "+test=misses +seed=1"
  "+test=invalidate +seed=2"
  "+test=backpressure +seed=3"
  "+test=axi +seed=4"
  "+test=tables +seed=5"
  "+test=resets +seed=6"
  "+test=random +seed=7"
  "+test=random +seed=8"
  "+test=queues +seed=9"
  "+test=caches +seed=10"
  "+test=protocol +seed=11"
  "+test=ready_resets +seed=12"
  "+test=dest_enable +seed=13"
)

if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build/log"

# Kit cells instantiated in the RTL (clock gates, clock muxes, synchronizers)
cells=${FLOW_HOME:?FLOW_HOME must point at the flow}/platforms/asap7/verilog/stdcell
cell_models=()
for group in SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 OA_RVT_TT_201020; do
  cell_models+=(-v "$cells/asap7sc7p5t_$group.v")
done

# MAIN_ONLY=1 leaves out the queue depth, translation depth and clock gate benches
units=1
[ -z "${MAIN_ONLY:-}" ] || units=

# Builds, side by side on two threads each, since each takes minutes
build_one() {
  local top=$1
  local list=$2
  local name=$3
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$build/$name" -f "$list" "${cell_models[@]}" \
    > "$build/log/build_$name.log" 2>&1 || { echo "build of $top failed"; tail -20 "$build/log/build_$name.log"; return 1; }
}

builds=("lebrija_mcr_tb tb/files.f main")
if [ -n "$units" ]; then
  for unit in queue_depth translation_depth clock_gates; do
    grep -v '^tb/lebrija_mcr_tb.sv$' tb/files.f > "$build/$unit.f"
    echo "tests/${unit}_tb.sv" >> "$build/$unit.f"
    builds+=("${unit}_tb $build/$unit.f $unit")
  done
fi
if [ -z "${NO_BUILD:-}" ]; then
  pids=()
  for entry in "${builds[@]}"; do
    build_one $entry &
    pids+=($!)
  done
  broken=0
  for pid in "${pids[@]}"; do
    wait "$pid" || broken=1
  done
  [ "$broken" -eq 0 ] || exit 1
fi

# Runs
failures=0
run_one() {
  local name=$1
  shift
  local log="$build/log/$name.log"
  local start=$(date +%s.%N)
  "$@" > "$log" 2>&1
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "PASS  %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf "FAIL  %-28s %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log")"
    failures=$((failures + 1))
  fi
}

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  run_one "$name" "$build/main/Vlebrija_mcr_tb" $plusargs +period_ns=$period
done
if [ -n "$units" ]; then
  run_one queue_depth "$build/queue_depth/Vqueue_depth_tb" +period_ns=$period
  run_one translation_depth14 "$build/translation_depth/Vtranslation_depth_tb" +seed=14 +period_ns=$period
  run_one clock_gates "$build/clock_gates/Vclock_gates_tb" +period_ns=$period
fi

echo "$failures failing runs"
[ "$failures" -eq 0 ]
