#!/bin/sh
set -eu

model=$1
switch=${2:-}
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
name=$(basename "$model" .m)

# DEADLOCK DETECTION
# The pipeline model has a clock rule that is always enabled, so a stuck
# design shows as a state that every cycle leaves unchanged.
case $name in
  scoreboard_pipeline) deadlock=stuttering ;;
  *) deadlock=stuck ;;
esac

# SOURCE
# A switch names a design rule to turn off. That run passes only if the
# checker reports a counterexample.
mkdir -p "$build"
source=$model
if [ -n "$switch" ]; then
  name=$name.$switch
  source=$build/$name.m
  sed "s/^  $switch : true;/  $switch : false;/" "$model" > "$source"
  if ! grep -q "^  $switch : false;" "$source"; then
    echo "$model has no switch $switch" >&2
    exit 2
  fi
fi

# GENERATE, COMPILE, RUN
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
  --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
if "$build/$name" > "$build/$name.log" 2>&1; then
  status=0
else
  status=$?
fi
seconds=$(( $(date +%s) - start ))

# SUMMARY
states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | awk '{print $1}')
finding=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')

if [ -z "$switch" ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: pass, ${states:-?} states, ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL (${finding:-exit $status}), see $build/$name.log"
  exit 1
fi

if [ "$status" -ne 0 ] && [ -n "$finding" ]; then
  echo "$name: counterexample found as expected (${finding}), ${seconds} s"
  exit 0
fi
echo "$name: FAIL, no counterexample with $switch off, see $build/$name.log"
exit 1
