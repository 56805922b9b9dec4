#!/bin/sh
# Protocol model checks

set -u

build=${1:?usage: check.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
limit=${MURPHI_TIME_LIMIT:-300}
mkdir -p "$build"

passed=0
failed=0

# Run one configuration: name, model, expected outcome, constant overrides.
# An expected outcome other than "pass" is a message the run must fail with.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  # Set the constants of this configuration
  : > "$build/$name.sed"
  for setting in "$@"; do
    printf 's/^\\(  %s *: \\).*;/\\1%s;/\n' "${setting%%=*}" "${setting#*=}" >> "$build/$name.sed"
  done
  sed -f "$build/$name.sed" "$here/$model" > "$build/$name.m"
  for setting in "$@"; do
    if ! grep -q "^  ${setting%%=*} *: ${setting#*=};" "$build/$name.m"; then
      echo "$name: FAIL, constant ${setting%%=*} not found in $model"
      failed=$((failed + 1))
      return
    fi
  done

  # Generate, compile and run the verifier
  echo "$name: checking $model $*"
  if ! rumur --threads 2 --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
    echo "$name: FAIL, the verifier did not build (see $build/$name.rumur.log, $build/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^[[:space:]]*//')
  message=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n '3p' | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, no result within $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    unreached=$(grep -E 'cover ".*" (not hit|hit 0 times)' "$build/$name.log")
    if [ -n "$unreached" ]; then
      echo "$name: FAIL, a cover was not reached: $unreached"
      failed=$((failed + 1))
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      echo "$name: pass, $explored"
      passed=$((passed + 1))
    else
      echo "$name: FAIL, $message"
      echo "$name: trace in $build/$name.log"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && echo "$message" | grep -Eq "$expect"; then
      echo "$name: pass, fails as it must: $message ($seconds s)"
      passed=$((passed + 1))
    else
      echo "$name: FAIL, expected an error matching '$expect', got: ${message:-none}"
      failed=$((failed + 1))
    fi
  fi
}

# Register access handshake
check handshake handshake.m pass
check handshake_progress handshake.m pass ACCESSES=2 PROGRESS=true
check handshake_early_timeout handshake.m 'after it returned an error' EARLY_TIMEOUT=true
check handshake_error_after_ack handshake.m 'performed and acknowledged got an error' \
  ACCESSES=2 ACK_CLAIM=true

# Histogram read-modify-write and bank swap
check histogram_rmw histogram_rmw.m pass
check histogram_tag_reuse histogram_rmw.m 'counted in a bank that does not hold its pixel' TAG_GUARD=false
check histogram_late histogram_rmw.m pass TAG_GUARD=true HOLD=2
check histogram_short_wait histogram_rmw.m 'differs from the counts' \
  TAG_GUARD=true DRAIN_WAIT=3
check histogram_broken_forwarding histogram_rmw.m 'differs from the counts|holds exactly the counts' \
  TAG_GUARD=true BREAK_FORWARDING=true

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
