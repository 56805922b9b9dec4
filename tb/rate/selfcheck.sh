#!/usr/bin/env bash
# Rate run self-check
# usage: selfcheck.sh BINARY MODEL GOOD_CASES BAD_CASES LOG_DIR TIMEOUT_SECONDS SIMULATION_US JOBS
set -uo pipefail

binary=$1
model=$2
good=$3
bad=$4
logs=$5
limit=$6
simulation_us=$7
jobs=$8
here=$(dirname "$0")
mkdir -p "$logs"
start=$(date +%s)

# Run the short cases twice on good inputs and sixteen times on bad ones, JOBS at a time
runs=(
    "good plain rate_short $good"
    "sca_good sca sca_short $good"
    "sca_word sca sca_short $bad"
    "sca_clear sca sca_short_stall $good +sca_no_clear"
    "sca_spectrum sca sca_short_read $bad +sca_read_kind=2"
    "sca_merge sca_stall sca_short_stall $bad"
    "sca_no_merge sca_stall sca_short_brief $good"
    "drain_fast drain limit_short_drain $good +drain_period=100 +drain_accept=70"
    "drain_slow drain limit_short_drain $bad +drain_accept=40"
    "records plain rate_short $bad"
    "overrun budget rate_short_overrun $bad"
    "loss loss rate_short_loss $bad +selfcheck"
    "no_loss loss rate_short_budget $bad"
    "limit_flush limit limit_short_flush $good +limit_stall_us=0"
    "limit_rate limit rate_short_budget $good"
    "limit_late limit limit_short $good +limit_stall_us=600 +limit_lead=-2000"
    "limit_loss limit_loss limit_short $bad +limit_stall_us=128"
    "overrun_flags overrun rate_short_overrun $good"
)
for run in "${runs[@]}"; do
    read -r label mode name root extra <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    # shellcheck disable=SC2086
    "$here/run.sh" "$logs/selfcheck_$label.log" "$limit" "$binary" +cases="$root" +rate_case="$name" \
        +rate_mode="$mode" +timeout_us="$simulation_us" +model="$model" $extra > "$logs/selfcheck_$label.out" 2>&1 &
    echo "rate-runs-selfcheck: started $label ($mode $name)"
done
wait

# Check that the good run passed and every listed check failed on its bad input
caught=0
missed=0
expect() {
    local label=$1
    local check=$2
    if grep -Fq -e "FAIL: $check (" -e "FAIL: $check at " "$logs/selfcheck_$label.log"; then
        echo "caught: $check"
        caught=$((caught + 1))
    else
        echo "NOT CAUGHT: $check"
        missed=$((missed + 1))
    fi
}

passes() {
    local label=$1
    local run=$2
    if tail -n 1 "$logs/selfcheck_$label.out" | grep -Eq "^selfcheck_$label: [0-9]+ passed, 0 failed\$"; then
        echo "passed: $run on good inputs"
        caught=$((caught + 1))
    else
        echo "NOT PASSED: $run on good inputs"
        tail -n 20 "$logs/selfcheck_$label.out"
        missed=$((missed + 1))
    fi
}

passes good "plain rate_short"
passes sca_good "sca sca_short"
expect records "plain rate_short: pixel 1 spectra"
expect records "plain rate_short: list records of channel 3"
expect records "plain rate_short: run spectrum of channel 5"
expect overrun "budget rate_short_overrun: no list record dropped in any stall"
expect overrun "budget rate_short_overrun: no list record dropped"
expect overrun "budget rate_short_overrun: no overrun"
expect overrun "budget rate_short_overrun: every pixel record complete and in order"
expect overrun "budget rate_short_overrun: pixel records cross the bridge within the window"
expect loss "loss rate_short_loss: every list record is received or counted in a gap marker"
expect loss "loss rate_short_loss: the host rebuilds the 48-bit timestamp of every received event"
expect loss "loss rate_short_loss: every list record and gap marker in order as the model, with its drop counts"
expect no_loss "loss rate_short_budget: the stalls beyond the budget drop records"
expect no_loss "loss rate_short_budget: gap markers carry the sync count and timestamp bits 47:32 of the model"
expect limit_flush "limit limit_short_flush: the stall begins with a run spectrum block, 255 records below a block and a pixel record waiting"
expect limit_flush "limit limit_short_flush: list blocks at most 65 MB/s at the bridge at the full list rate"
expect limit_rate "limit rate_short_budget: a swap hold ends in a pause of the list with 255 records below a block"
expect limit_rate "limit rate_short_budget: the model's list records come at 8 Mcps within 3%"
expect limit_late "limit limit_short: no list record dropped in the 600 us stall"
expect limit_late "limit limit_short: the list waits for the stall, the run spectrum block and the waiting pixel record"
expect limit_loss "limit_loss limit_short: the 128 us stall drops records"
expect limit_loss "limit_loss limit_short: every list record is received or counted in a gap marker"
expect overrun_flags "overrun rate_short_overrun: every pixel record with its MERGED and OVERRUN flags and word 3 as the model"
expect overrun_flags "overrun rate_short_overrun: the stall merges at least ten pixels"
expect sca_word "sca sca_short: pixel 3 length and extension words"
expect sca_clear "sca sca_short_stall: run spectrum of every channel as the model after a completed clear"
expect sca_clear "sca sca_short_stall: window sums equal the run spectrum over each window"
expect sca_spectrum "sca sca_short_read: every SCA record leaves the readout within 1,024 cycles of its swap hold end"
expect sca_spectrum "sca sca_short_read: no overrun"
expect sca_merge "sca_stall sca_short_stall: every record, MERGED ones included, equals the sum of the model's records of its pixels"
expect sca_no_merge "sca_stall sca_short_brief: the stalls merge pixels, each merge beginning in a stall or the dwell after it"
expect drain_fast "drain limit_short_drain: the pixel record behind the stall takes 287.5 to 289.0 us to cross"
expect drain_slow "drain limit_short_drain: no list record dropped in the 128 us stall"

echo "rate-runs-selfcheck: $(( $(date +%s) - start )) s of wall time"
echo "rate-runs-selfcheck: $caught passed, $missed failed"
[ "$missed" = 0 ]
