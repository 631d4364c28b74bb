#!/usr/bin/env bash
# ============================================================================
# hand_mutants.sh
# Runs the bench on each hand-drawn mutant of the RTL
# ============================================================================

# Arguments: the source tree, an output folder, then the bench runs,
# each as one argument of plusargs. Fails unless the tree itself passes and
# every mutant fails at least one run.
set -u

source=$(cd "${1:?usage: hand_mutants.sh TREE OUT RUN...}" && pwd)
out=${2:?usage: hand_mutants.sh TREE OUT RUN...}
shift 2
runs=("$@")
[ ${#runs[@]} -gt 0 ] || { echo "hand_mutants: no runs named"; exit 2; }
mkdir -p "$out"
out=$(cd "$out" && pwd)
case "$out/" in
  "$source"/*) echo "hand_mutants: the output folder must lie outside the tree"; exit 2 ;;
esac

# Copy, patch, build and run one tree; prints the runs that failed
bench() {
  local name=$1
  local patch_file=$2
  local tree="$out/$name/tree"
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -a "$source" "$tree"
  if [ -n "$patch_file" ] && ! patch -s -p1 -d "$tree" < "$patch_file" > "$out/$name/patch.log" 2>&1; then
    echo "patch-failed"
    return
  fi
  MAIN_ONLY=1 BENCH_BUILD="$out/$name/build" bash "$tree/tb/run.sh" "${runs[@]}" > "$out/$name/run.log" 2>&1
  grep -q '^0 failing runs$' "$out/$name/run.log" && return
  if grep -q '^build of' "$out/$name/run.log"; then
    echo "build-failed"
  elif grep -q '^FAIL' "$out/$name/run.log"; then
    grep '^FAIL' "$out/$name/run.log" | awk '{print $2}' | tr '\n' ' '
  else
    echo "no-result"
  fi
}

# Unmutated tree
failed=$(bench unmutated "")
if [ -n "$failed" ]; then
  echo "unmutated  FAIL  $failed"
  exit 1
fi
echo "unmutated  pass"

# Mutants, MUTANT_JOBS trees at a time, each building on two threads
jobs=${MUTANT_JOBS:-2}
patches=("${MUTANT_PATCHES:-$source/tests/mutants}"/*.patch)
[ -e "${patches[0]}" ] || { echo "hand_mutants: no mutant patches found"; exit 2; }
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  ( bench "$name" "$patch_file" > "$out/$name.result" ) &
done
wait

survivors=0
for patch_file in "${patches[@]}"; do
  name=$(basename "$patch_file" .patch)
  failed=$(cat "$out/$name.result" 2>/dev/null)
  case "$failed" in
    "")                         echo "$name  survived"; survivors=$((survivors + 1)) ;;
    patch-failed|build-failed|no-result)
                                echo "$name  $failed"; survivors=$((survivors + 1)) ;;
    *)                          echo "$name  caught by $failed" ;;
  esac
done
echo "$((${#patches[@]} - survivors)) of ${#patches[@]} mutants caught"
[ "$survivors" -eq 0 ]
