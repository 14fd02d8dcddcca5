#!/bin/bash
# Murphi model runs
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${BUILD_DIR:-$model_dir/../build/model}
threads=2
limit=300
failures=0

mkdir -p "$build_dir" || exit 1
for tool in rumur cc timeout; do
  command -v $tool > /dev/null || { echo "run_models: $tool not found"; exit 1; }
done

# Run one configuration: name, model, expected result ("pass" or the error text), const settings.
# Each setting NAME=VALUE replaces one const line, and a setting that matches no line is an error.
run() {
  local name=$1 source=$2 expect=$3
  shift 3
  local variant=$build_dir/$name.m log=$build_dir/$name.log
  local options=()

  # Write the configuration
  cp "$model_dir/$source" "$variant" || return 1
  for setting in "$@"; do
    if [[ $setting == --* ]]; then
      options+=("$setting")
      continue
    fi
    local key=${setting%%=*} value=${setting#*=}
    grep -q "^  $key: " "$variant" || { echo "$name: no const $key"; return 1; }
    sed -i "s/^  $key: .*/  $key: $value;/" "$variant"
  done

  # Generate, compile and run the verifier
  echo "$name: generating"
  rumur --quiet --threads $threads "${options[@]}" --output "$build_dir/$name.c" "$variant" || return 1
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread || return 1
  echo "$name: checking (limit ${limit}s)"
  local start=$SECONDS
  timeout $limit "$build_dir/$name" > "$log" 2>&1
  local status=$? seconds=$((SECONDS - start))

  # Read the verdict
  if [ $status -eq 124 ]; then
    echo "$name: did not finish in ${limit}s"
    return 1
  fi
  local states
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in .*/\1/p' "$log" | tail -n 1)
  if [ -z "$states" ]; then
    echo "$name: no state count in $log (exit $status)"
    return 1
  fi
  if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
    result=pass
  elif [ $status -eq 1 ] && grep -q "error(s) found" "$log"; then
    result=$(grep -m 1 -A 3 "error trace for the error\|liveness property" "$log" | grep -v "^The following" |
      sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //' | grep -v '^$' | head -n 1)
    [ -n "$result" ] || { echo "$name: error found but not read from $log"; return 1; }
  else
    echo "$name: unexpected verifier exit $status, see $log"
    return 1
  fi

  # Compare with the expected verdict
  if [ "$expect" = pass ] && [ "$result" = pass ]; then
    echo "$name: $states states, pass, ${seconds}s"
  elif [ "$expect" != pass ] && [[ $result == *"$expect"* ]]; then
    echo "$name: $states states, error found as recorded ($result), ${seconds}s"
  else
    echo "$name: $states states, FAIL: expected $expect, got $result, ${seconds}s"
    return 1
  fi
}

check() {
  run "$@" || failures=$((failures + 1))
}

# Protocol on one QP
check msg rsp_msg.m pass
check msg_two_atomics rsp_msg.m pass ATOMICS_IN_FLIGHT=2 STRICT_ATOMIC=false
check msg_two_atomics_strict rsp_msg.m "atomic answered with another atomic's original" \
  ATOMICS_IN_FLIGHT=2
check msg_duplicate_ack_as_first_written rsp_msg.m 'liveness property "window drains" violated' \
  ACK_EVERY_DUPLICATE=false

# Core pipeline, free traffic
check pipe_traffic rsp_pipe.m pass
check pipe_duplicates rsp_pipe.m pass NUM_QPS=2 NUM_BANKS=1 DUPLICATES=true
check pipe_register rsp_pipe.m pass NUM_QPS=2 NUM_BANKS=1 REGISTER_OPS=true
check pipe_reset rsp_pipe.m pass NUM_QPS=2 NUM_BANKS=1 RESETS=true ALWAYS_POP=false FIFO_DEPTH=6

# Core pipeline, directed cases on four banks
directed="--deadlock-detection=off"
check pipe_qp_run rsp_pipe.m pass $directed NUM_QPS=4 NUM_BANKS=4 SCENARIO=1
check pipe_add_3 rsp_pipe.m pass $directed SCENARIO=2 ADD_DISTANCE=3
check pipe_add_4 rsp_pipe.m pass $directed SCENARIO=2 ADD_DISTANCE=4

# Rules switched off: each must show its hazard
check pipe_qp_run_no_capture rsp_pipe.m "stale context" $directed NUM_QPS=4 NUM_BANKS=4 SCENARIO=1 CAPTURE=false
check pipe_add_4_no_capture rsp_pipe.m "stale context" $directed SCENARIO=2 ADD_DISTANCE=4 CAPTURE=false
check pipe_add_4_no_shadow_capture rsp_pipe.m "stale shadow word" $directed SCENARIO=2 ADD_DISTANCE=4 SHADOW_CAPTURE=false
check pipe_add_3_c6_forwarding_only rsp_pipe.m "stale shadow word" $directed SCENARIO=2 ADD_DISTANCE=3 SHADOW_HISTORY=0
check pipe_add_2_c6_forwarding_only rsp_pipe.m "stale shadow word" $directed SCENARIO=2 ADD_DISTANCE=2 SHADOW_HISTORY=0
check pipe_traffic_no_capture rsp_pipe.m "stale context" CAPTURE=false
check pipe_traffic_no_shadow_capture rsp_pipe.m "stale shadow word" SHADOW_CAPTURE=false
check pipe_traffic_c6_forwarding_only rsp_pipe.m "stale shadow word" SHADOW_HISTORY=0
check pipe_traffic_shadow_read_always rsp_pipe.m "shadow posted write holds two rows" SHADOW_SKIP=false

if [ $failures -ne 0 ]; then
  echo "run_models: $failures configuration(s) failed"
  exit 1
fi
echo "run_models: all configurations gave their recorded result"
