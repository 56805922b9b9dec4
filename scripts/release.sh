#!/usr/bin/env bash
# Full-size release runs
# usage: release.sh [LOG_DIR [LANE...]]
# Runs every full-size check of a release in four lanes side by side (pnr, rate,
# coverage, gates, or the lanes named) and writes a table of the results. Exits
# non-zero when any check fails or does not run.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=${1:-build/release_runs}
shift || true
lanes=${*:-pnr rate coverage gates}
mkdir -p "$logs"
rm -f "$logs"/*.result

commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- rtl tb constraints flow scripts mk model tests || commit="$commit with uncommitted changes"
echo "release: commit $commit, started $(date -u '+%Y-%m-%d %H:%M') UTC"

# Place and route lane: synthesis, pack, four seeds with their checks, utilization.
# pnr-seeds ends with pnr-checks, so the checks are not run a second time.
lane_pnr="synth pack pnr-seeds utilization"
# Rate lane: the full-length Verilator runs and their self-check
lane_rate="rate-runs-selfcheck rate-runs"
# Coverage lane
lane_coverage="release-coverage-selfcheck release-coverage"
# Four-state and netlist lane
lane_gates="release-fourstate-selfcheck release-fourstate release-netlist-selfcheck release-netlist"

# Keep the lanes asked for
for lane in pnr rate coverage gates; do
    case " $lanes " in
        *" $lane "*) ;;
        *) eval "lane_$lane=''" ;;
    esac
done
echo "release: lanes $lanes"

# every target must exist, so that a renamed one cannot drop out silently
for target in $lane_pnr $lane_rate $lane_coverage $lane_gates; do
    make -n "$target" > /dev/null 2>&1 || { echo "release: no make target $target"; exit 1; }
done

run_lane() {
    local name=$1
    shift
    for target in "$@"; do
        local t0
        t0=$(date +%s)
        echo "release: [$name] $target started $(date +%H:%M:%S)"
        if make -s "$target" > "$logs/$target.log" 2>&1; then
            echo "passed $(( $(date +%s) - t0 ))" > "$logs/$target.result"
            echo "release: [$name] $target passed ($(( $(date +%s) - t0 )) s)"
        else
            echo "failed $(( $(date +%s) - t0 ))" > "$logs/$target.result"
            echo "release: [$name] $target FAILED ($(( $(date +%s) - t0 )) s), last lines:"
            tail -n 20 "$logs/$target.log" | sed "s/^/    [$target] /"
        fi
    done
}

start=$(date +%s)
[ -n "$lane_pnr" ] && run_lane pnr $lane_pnr &
[ -n "$lane_rate" ] && run_lane rate $lane_rate &
[ -n "$lane_coverage" ] && run_lane coverage $lane_coverage &
[ -n "$lane_gates" ] && run_lane gates $lane_gates &
wait

# Tabulate; a target without a result did not run and counts as failed
passed=0
failed=0
{
    echo "| Target | Result | Wall time |"
    echo "|---|---|---|"
    for target in $lane_pnr $lane_rate $lane_coverage $lane_gates; do
        if [ -f "$logs/$target.result" ]; then
            read -r result seconds < "$logs/$target.result"
        else
            result="did not run"
            seconds="-"
        fi
        [ "$result" = passed ] && passed=$((passed + 1)) || failed=$((failed + 1))
        echo "| \`make $target\` | $result | $seconds s |"
    done
} > "$logs/summary.md"

cat "$logs/summary.md"
echo "release: commit $commit, $(( $(date +%s) - start )) s of wall time"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
