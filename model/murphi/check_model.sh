#!/usr/bin/env bash
set -u

if [ $# -ne 3 ]; then
  echo "usage: check_model.sh MODEL SWITCH|none pass|fail"
  exit 1
fi
model=$1
switch=$2
expect=$3
here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

mkdir -p "$build"
name=$model
[ "$switch" = none ] || name=${model}.${switch}
variant=$build/$name.m

# variant source
if [ "$switch" = none ]; then
  cp "$here/$model.m" "$variant" || exit 1
else
  current=$(sed -nE "s/^ *$switch: (true|false);.*/\1/p" "$here/$model.m")
  if [ -z "$current" ]; then
    echo "model $name: ERROR no constant $switch in $model.m"
    exit 1
  fi
  [ "$current" = true ] && flipped=false || flipped=true
  sed -E "s/^( *$switch): $current;/\1: $flipped;/" "$here/$model.m" > "$variant"
fi

# generate, compile, run
if ! rumur --quiet --deadlock-detection stuck --threads "$threads" --output "$build/$name.c" "$variant" > "$build/$name.rumur.log" 2>&1; then
  echo "model $name: ERROR rumur failed (see $build/$name.rumur.log)"
  exit 1
fi
if ! ${MODEL_CC:-cc} -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
  echo "model $name: ERROR compile failed (see $build/$name.cc.log)"
  exit 1
fi
start=$(date +%s%N)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

# outcome
states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | awk '{print $1}')
reason=$(grep -A3 'error trace for the error' "$build/$name.log" | sed -n '2,4p' | grep -v '^[[:space:]]*$' \
  | head -1 | sed -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//')
if [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
  result=pass
elif [ $status -eq 1 ] && grep -Eq '[0-9]+ error\(s\) found' "$build/$name.log"; then
  result=fail
elif [ $status -eq 124 ]; then
  result=timeout
else
  result="crash (exit $status)"
fi

summary=$(printf 'model %-40s %-8s %10s states %7s s' "$name" "$result" "${states:-?}" "$seconds")
[ "$result" = fail ] && summary="$summary  $reason"
if [ "$result" = "$expect" ]; then
  echo "$summary  (expected)"
  exit 0
fi
echo "$summary  UNEXPECTED, wanted $expect"
exit 1
