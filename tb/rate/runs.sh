#!/usr/bin/env bash
# Rate runs side by side
# usage: runs.sh LOG_DIR JOBS TIMEOUT_SECONDS BINARY PLUSARGS LABEL:CASE:MODE...
set -uo pipefail

logs=$1
jobs=$2
limit=$3
binary=$4
plusargs=$5
shift 5
here=$(dirname "$0")
mkdir -p "$logs"
start=$(date +%s)

# Start each run when a slot is free
for run in "$@"; do
    IFS=: read -r label name mode <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    rm -f "$logs/$label.rc"
    echo "rate-runs: starting $label ($mode $name)"
    # shellcheck disable=SC2086
    ( "$here/run.sh" "$logs/$label.log" "$limit" "$binary" $plusargs +rate_case="$name" +rate_mode="$mode"
      echo $? > "$logs/$label.rc" ) &
done
wait

# Count the runs that ended with 'N passed, 0 failed'
passed=0
failed=0
for run in "$@"; do
    IFS=: read -r label name mode <<< "$run"
    if [ "$(cat "$logs/$label.rc" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        echo "rate-runs: $label failed, see $logs/$label.log"
        failed=$((failed + 1))
    fi
done
echo "rate-runs: $(( $(date +%s) - start )) s of wall time"
echo "rate-runs: $passed passed, $failed failed"
[ "$failed" = 0 ]
