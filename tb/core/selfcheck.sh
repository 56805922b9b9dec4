#!/usr/bin/env bash
# Core smoke test on planted faults
# usage: [BENCH=TESTBENCH] selfcheck.sh UNIT FAULT_LIST OUT_DIR OTHER_SOURCE...
set -uo pipefail

unit=$1
faults=$2
out=$3
shift 3
rtl=rtl/core/$unit.sv
bench=${BENCH:-tb/core/smoke_$unit.sv}
mkdir -p "$out"

if [ ! -s "$faults" ] || [ ! -f "$rtl" ] || [ ! -f "$bench" ]; then
    echo "$unit selfcheck: missing $faults, $rtl or $bench"
    echo "0 passed, 1 failed"
    exit 1
fi

caught=0
missed=0
index=0
while IFS= read -r line || [ -n "$line" ]; do
    case $line in
        '' | '#'*) continue ;;
    esac
    index=$((index + 1))
    check=${line%% | *}
    expression=${line#* | }
    if [ "$check" = "$line" ] || [ -z "$expression" ]; then
        echo "$unit selfcheck: unparsed line: $line"
        missed=$((missed + 1))
        continue
    fi

    # Plant the fault in a copy of the unit
    dir=$out/fault_$index
    mkdir -p "$dir"
    if ! sed -e "$expression" "$rtl" > "$dir/$unit.sv" || cmp -s "$rtl" "$dir/$unit.sv"; then
        echo "$unit selfcheck: fault $index no longer applies to $rtl: $expression"
        missed=$((missed + 1))
        continue
    fi

    # Build and run the smoke test on the copy
    if ! iverilog -g2012 -o "$dir/smoke.vvp" "$bench" "$@" "$dir/$unit.sv" > "$dir/compile.log" 2>&1; then
        echo "$unit selfcheck: fault $index does not build, see $dir/compile.log"
        missed=$((missed + 1))
        continue
    fi
    timeout 120 vvp -n "$dir/smoke.vvp" > "$dir/smoke.log" 2>&1
    status=$?

    # The named check must fail, and the run must end with its count line
    if [ "$status" -ne 124 ] && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$dir/smoke.log" \
        && grep -Fqx "FAIL: $check" "$dir/smoke.log"; then
        echo "$unit selfcheck: fault $index caught by '$check'"
        caught=$((caught + 1))
    else
        echo "$unit selfcheck: fault $index NOT caught by '$check' (exit $status), see $dir/smoke.log"
        missed=$((missed + 1))
    fi
done < "$faults"

if [ "$index" -eq 0 ]; then
    echo "$unit selfcheck: no fault in $faults"
    missed=$((missed + 1))
fi
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
