#!/usr/bin/env bash
# Place and route of the whole image on one seed
# usage: pnr.sh NETLIST LPF SEED OUTDIR [ROUTER]
# PLACEMENT=receiver_sites selects the fixed crossing sites instead of the regions
set -uo pipefail

netlist=$1
lpf=$2
seed=$3
out=$4
router=${5:-router1}
placement=${PLACEMENT:-receiver_regions}
# A seed whose strict legalisation stalls never ends by itself, so it is
# stopped after PNR_TIMEOUT seconds and counts as failed
timeout_seconds=${PNR_TIMEOUT:-4800}
mkdir -p "$out"

echo "pnr: seed $seed started $(date +%H:%M:%S) with $router and $placement"
timeout "$timeout_seconds" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" --json "$netlist" \
    --placer static --router "$router" --seed "$seed" \
    --pre-place "$(dirname "$0")/../flow/$placement.py" \
    --write "$out/routed.json" --textcfg "$out/ballast.config" \
    --report "$out/report.json" --detailed-timing-report --sdf "$out/routed.sdf" \
    --log "$out/pnr.log" > "$out/pnr.out" 2>&1
status=$?
echo "$status" > "$out/exit_status"
echo "pnr: seed $seed ended $(date +%H:%M:%S) with exit status $status"
[ "$status" -ne 124 ] || echo "pnr: seed $seed stopped after $timeout_seconds s"

# fail when the crossing flops of either ADC were not constrained
for adc in A B; do
    grep -q "^$placement: ADC $adc, " "$out/pnr.out" || { echo "pnr: seed $seed has no $placement line for ADC $adc"; exit 1; }
done

# pack the bitstream when routing completed
if [ -f "$out/ballast.config" ]; then
    ecppack --input "$out/ballast.config" --bit "$out/ballast.bit" && echo "pnr: seed $seed bitstream packed"
fi
# a failed timing run still leaves its log for the record
grep -q "Max frequency for clock" "$out/pnr.log" || { echo "pnr: seed $seed reported no Fmax"; exit 1; }
exit 0
