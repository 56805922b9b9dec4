#!/usr/bin/env bash
# Place and route of the whole image on one seed
# usage: pnr.sh NETLIST LPF SEED OUTDIR [ROUTER]
# PLACEMENT=receiver_regions selects the detector regions instead of the fixed crossing sites.
# REPLAY=FOLDER routes the placement recorded in FOLDER by an earlier run instead of placing.
set -uo pipefail

netlist=$1
lpf=$2
seed=$3
out=$4
router=${5:-router1}
placement=${PLACEMENT:-receiver_sites}
flow=$(cd "$(dirname "$0")/../flow" && pwd)
mkdir -p "$out"
rm -f "$out"/{placed.tsv,nets.tsv,exit_status,router,routed.json,ballast.config,ballast.bit,report.json,routed.sdf} \
      "$out"/{pnr.out,pnr_router1.log,router2.out} "$out"/heatmap_*.csv

# Take the recorded placement, or place with the crossing constraint and record the result
if [ -n "${REPLAY:-}" ]; then
    [ -f "$REPLAY/placed.tsv" ] || { echo "pnr: $REPLAY holds no placed.tsv"; exit 1; }
    cp "$REPLAY/placed.tsv" "$REPLAY/nets.tsv" "$out/"
    grep "^$placement: " "$REPLAY/pnr.out" > "$out/pnr.out"
    placing=(--pre-place "$flow/placement_replay.py")
else
    placing=(--pre-place "$flow/$placement.py" --pre-route "$flow/placement_dump.py")
fi
placing+=(--pre-route "$flow/receiver_routes.py")
heatmap=()
[ "$router" != router2 ] || heatmap=(--router2-heatmap "$out/heatmap")

# A strict legalisation that stalls never ends by itself, and router1 can run on for
# hours with a few thousand arcs left, so the whole seed is stopped after PNR_TIMEOUT
# seconds. Router1 keeps all of that time, because router2 diverged on every release
# 1.2 placement (runs/pnr/diagnosis_1.2.md).
timeout_seconds=${PNR_TIMEOUT:-4800}
echo "pnr: seed $seed started $(date +%H:%M:%S) with $router and ${REPLAY:+the placement of }${REPLAY:-$placement}"
PNR_STATE="$out" timeout "$timeout_seconds" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" \
    --json "$netlist" --placer static --router "$router" --seed "$seed" "${placing[@]}" "${heatmap[@]}" \
    --write "$out/routed.json" --textcfg "$out/ballast.config" \
    --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
    --log "$out/pnr.log" >> "$out/pnr.out" 2>&1
status=$?
echo "$status" > "$out/exit_status"
echo "$router" > "$out/router"
echo "pnr: seed $seed ended $(date +%H:%M:%S) with exit status $status"
[ "$status" -ne 124 ] || echo "pnr: seed $seed stopped after $timeout_seconds s while $( [ -f "$out/placed.tsv" ] && echo routing || echo placing)"
[ -z "${REPLAY:-}" ] || grep -q "^placement_replay: " "$out/pnr.out" || { echo "pnr: seed $seed did not replay the placement"; exit 1; }

# fail when the crossing flops or routes of either ADC were not constrained
for adc in A B; do
    grep -q "^$placement: ADC $adc, " "$out/pnr.out" || { echo "pnr: seed $seed has no $placement line for ADC $adc"; exit 1; }
    [ ! -f "$out/placed.tsv" ] || grep -q "^receiver_routes: ADC $adc, " "$out/pnr.out" \
        || { echo "pnr: seed $seed has no receiver_routes line for ADC $adc"; exit 1; }
done

# fail when the placer moved a bound crossing flop off its site
if [ -f "$out/placed.tsv" ]; then
    moved=$(awk -F'\t' -v tag="$placement:" 'FNR == NR { site[$1] = $2; next }
        $1 == tag && NF == 3 && site[$3] != $2 { print $3 }' "$out/placed.tsv" FS=' +' "$out/pnr.out")
    [ -z "$moved" ] || { echo "pnr: seed $seed moved bound cells: $moved"; exit 1; }
fi

# keep the congestion maps of the last router2 iteration only
last=$(ls "$out" | sed -n 's/^heatmap_congestion_by_coordinate_\([0-9]*\)\.csv$/\1/p' | sort -n | tail -1)
for map in "$out"/heatmap_*.csv; do
    [ -e "$map" ] && [ "${map%_"$last".csv}" = "$map" ] && rm -f "$map"
done

# pack the bitstream when routing completed
if [ -f "$out/ballast.config" ]; then
    ecppack --input "$out/ballast.config" --bit "$out/ballast.bit" && echo "pnr: seed $seed bitstream packed"
fi
# a failed timing run still leaves its log for the record
grep -q "Max frequency for clock" "$out/pnr.log" || { echo "pnr: seed $seed reported no Fmax"; exit 1; }
exit 0
