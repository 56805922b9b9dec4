#!/usr/bin/env bash
# Planted fault 4 is equivalent
# The fault narrows the zero extension of an adder operand from LANE_WIDTH-1 to
# LANE_WIDTH-2 bits. The sum is LANE_WIDTH+1 bits wide either way, so the operand is
# extended to the same value. Both parameter sets that histogram.sv uses are
# elaborated from the original and the faulty line, and the optimized netlists,
# without source attributes, must be identical.
set -euo pipefail

out=${1:-build/faults/equiv4}
mkdir -p "$out"
sed '127s/(LANE_WIDTH-1)/(LANE_WIDTH-2)/' rtl/histogram/hist_rmw.sv > "$out/hist_rmw_fault.sv"
if cmp -s rtl/histogram/hist_rmw.sv "$out/hist_rmw_fault.sv"; then
    echo "equiv_4: the fault was not planted"
    exit 1
fi

for setting in "-G ADDR_BITS=11 -G LANES=2 -G LANE_WIDTH=16" \
               "-G ADDR_BITS=12 -G LANES=1 -G LANE_WIDTH=32 -G SIDE_READ=1"; do
    for version in original faulty; do
        source=rtl/histogram/hist_rmw.sv
        [ "$version" = faulty ] && source="$out/hist_rmw_fault.sv"
        yosys -q -p "read_slang -D SYNTHESIS $source $setting --top hist_rmw; proc; opt -full; wreduce; opt_clean -purge; attrmap -remove src; attrmap -modattr -remove src; rename -hide; write_rtlil $out/$version.il"
    done
    if cmp -s "$out/original.il" "$out/faulty.il"; then
        echo "equiv_4: identical netlists for $setting"
    else
        echo "equiv_4: netlists differ for $setting"
        exit 1
    fi
done
