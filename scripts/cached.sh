#!/usr/bin/env bash
# Content-keyed stage runner
# usage: cached.sh STAMP OUTPUT -- INPUT... -- COMMAND...
# Runs COMMAND unless STAMP holds the hash of the inputs' content and the command
# line and OUTPUT exists. Dates are ignored, so a fresh checkout reuses results.
set -euo pipefail

stamp=$1
output=$2
shift 2
[ "$1" = "--" ] || { echo "cached: expected -- after OUTPUT"; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
[ $# -gt 0 ] || { echo "cached: expected -- before COMMAND"; exit 2; }
shift

for input in "${inputs[@]}"; do
    [ -f "$input" ] || { echo "cached: missing input $input"; exit 1; }
done

key=$( { printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$key" ]; then
    echo "cached: $output is up to date"
    exit 0
fi

rm -f "$stamp"
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$key" > "$stamp"
