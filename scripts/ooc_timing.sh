#!/usr/bin/env bash
# Out-of-context timing of one unit
# usage: ooc_timing.sh TOP FREQ_MHZ OUTDIR SOURCE...
set -euo pipefail

top=$1
freq=$2
out=$3
shift 3
mkdir -p "$out"

echo "ooc: synthesizing $top"
yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $*; hierarchy -top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; stat" >/dev/null

echo "ooc: placing and routing $top at $freq MHz"
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
    --freq "$freq" --json "$out/$top.json" --report "$out/report.json" \
    --log "$out/pnr.log" >/dev/null 2>&1 || status=$?

# report every clock; a missing Fmax line is a failure
grep -E "Max frequency for clock" "$out/pnr.log" | tail -n 20 > "$out/fmax.txt" || true
if [ ! -s "$out/fmax.txt" ]; then
    echo "ooc: no Fmax line for $top, see $out/pnr.log"
    tail -5 "$out/pnr.log"
    exit 1
fi
cat "$out/fmax.txt"
# keep the last utilisation table, logic and memory lines included
awk '/Device utilisation/ {block = ""; keep = 1; next} keep && /^Info: *$/ {keep = 0} keep {block = block $0 "\n"} END {printf "%s", block}' \
    "$out/pnr.log" | grep -E ":[[:space:]]+[0-9]+/[[:space:]]*[0-9]+" | grep -E "TRELLIS_(COMB|FF|RAMW|IO)|DP16KD|MULT18X18D|EHXPLLL" > "$out/utilisation.txt" || true
cat "$out/utilisation.txt"

if [ "$status" -ne 0 ]; then
    echo "ooc: $top missed $freq MHz or failed to route (nextpnr exit $status)"
    exit "$status"
fi
echo "ooc: $top met $freq MHz"
