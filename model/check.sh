#!/bin/sh
# ============================================================================
# check.sh
# Build and run one Murphi model or a mutated copy
# ============================================================================

# check.sh MODEL NAME EXPECT [SED_EXPRESSION ...]
# EXPECT is pass for a model that must hold, fail for a mutant that must not.

set -u

model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$build"

# Mutated copy
source="$build/$name.m"
cp "$model" "$source"
for expression in "$@"; do
  sed -i "$expression" "$source"
done
if [ $# -gt 0 ] && cmp -s "$model" "$source"; then
  echo "$name: ERROR the mutation changed nothing"
  exit 1
fi

# Verifier
if ! rumur --quiet --threads "$threads" --deadlock-detection "${MODEL_DEADLOCK:-stuttering}" --output "$build/$name.c" "$source"; then
  echo "$name: ERROR rumur failed"
  exit 1
fi
if ! ${CC:-cc} -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread; then
  echo "$name: ERROR the verifier did not compile"
  exit 1
fi

# Run, keeping the log line-buffered so that a time-out still leaves it
start=$(date +%s)
stdbuf -oL timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')

if [ $status -eq 124 ]; then
  echo "$name: ERROR time-out after $limit s"
  exit 1
fi
if grep -q 'No error found' "$build/$name.log"; then
  result=pass
elif grep -q 'error(s) found' "$build/$name.log"; then
  result=fail
else
  echo "$name: ERROR no verdict in $build/$name.log (exit $status)"
  exit 1
fi

reason=$(sed -n '/The following is the error trace/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//')
echo "$name: $result in $seconds s, $states${reason:+, $reason}"
[ "$result" = "$expect" ]
