#!/bin/sh
# Generate, compile and run the protocol models and their counterexample variants.
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/model}
threads=${MODEL_THREADS:-4}
memory_kb=${MODEL_MEMORY_KB:-8000000}
time_limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"
failures=0

fence_config="SOURCES=2 KEYS=1 SLOTS=2 ENTRIES=1 LOAD_DEPTH=1 COUNTER_MAX=1 FENCES=true PARTIAL_MASKS=false"

# check NAME MODEL EXPECT SETTING...
# EXPECT is "pass" or an extended regular expression that the reported error must match.
# Threads race, so a variant may stop at any of its listed symptoms.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3
  source=$build/$name.m
  log=$build/$name.log
  cp "$here/$model.m" "$source"
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL $name: no constant $key in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
    echo "FAIL $name: verifier did not build, see $build/$name.rumur.log and $name.cc.log"
    failures=$((failures + 1))
    return
  fi

  start=$(date +%s)
  ( ulimit -v "$memory_kb"; timeout "$time_limit" "$build/$name" ) > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  found=$(grep -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^Assertion failed: .*: //')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time limit of $time_limit s reached"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "pass $name: $states, $seconds s"
    else
      echo "FAIL $name: expected to pass, status $status: $found"
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && [ -n "$found" ] && echo "$found" | grep -qE "$expect"; then
      echo "pass $name: fails as expected ($found), $states, $seconds s"
    else
      echo "FAIL $name: expected \"$expect\", status $status: ${found:-no error reported}"
      failures=$((failures + 1))
    fi
  fi
}

command -v rumur > /dev/null || { echo "FAIL rumur not found"; exit 1; }

# message model
check messages          waxwing_messages pass
check messages_reset    waxwing_messages pass CORE_RESET=true
check messages_b1       waxwing_messages pass FORWARD_SAME_SOURCE=true
check messages_late_ack waxwing_messages "request passed its source's fence" CORE_RESET=true TL_RESET_WITH_CORE=false
check messages_no_key   waxwing_messages "grant needs no age order" LOAD_KEY_CHECK=false

# pipeline model, data configuration
check pipeline_data         waxwing_pipeline pass
check pipeline_grant_wins   waxwing_pipeline "while a write to its block was pending|covered load was not forwarded" S_UPDATE_WINS=false
check pipeline_queue_drop   waxwing_pipeline "deadlock|older write to its destination|never ordered" APPEND_KEEPS_QUEUE=false
check pipeline_early_return waxwing_pipeline "forward with no pending write|slot rewritten before a forward read it" SLOT_RETURN=0
check pipeline_rule_five    waxwing_pipeline "slot rewritten before a forward read it" SLOT_RETURN=1
check pipeline_no_holds     waxwing_pipeline "lost|overflow" FULL_HOLDS=false
check pipeline_load_first   waxwing_pipeline "writes are granted within the bound" ALTERNATE=false LOAD_DEPTH=2

# pipeline model, fence configuration
check pipeline_fence          waxwing_pipeline pass $fence_config
check pipeline_fence_deep     waxwing_pipeline pass $fence_config HOLD_DEPTH=3 SOURCES=1
check pipeline_fence_in_s     waxwing_pipeline "a fence never stalls another source" $fence_config FENCE_RETIRES=false
check pipeline_full_hold      waxwing_pipeline "deadlock" $fence_config HOLD_EXCHANGE=false
check pipeline_reentry_exempt waxwing_pipeline "request passed its source's fence" $fence_config REENTRY_RULE=0
check pipeline_reentry_park   waxwing_pipeline "out of arrival order" $fence_config REENTRY_RULE=1 HOLD_DEPTH=3 SOURCES=1
check pipeline_any_fence      waxwing_pipeline "deadlock" $fence_config REENTRY_RULE=2

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks as expected"
