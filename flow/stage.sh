#!/bin/bash
# Runs a flow stage when the content of its inputs, its settings or its command
# has changed since its last good run, or when an output is missing.
#   stage.sh NAME LOG "INPUTS" "OUTPUTS" "SETTINGS" COMMAND...
# SETTINGS names environment variables whose values count as inputs.
set -euo pipefail
name=$1 log=$2 inputs=$3 outputs=$4 settings=$5
shift 5

stamp=$(dirname "$log")/../stamps/$name
mkdir -p "$(dirname "$log")" "$(dirname "$stamp")"

hash=$(
    for file in $inputs; do
        [ -f "$file" ] || { echo "$name: missing input $file" >&2; exit 1; }
        sha256sum "$file"
    done
    for variable in $settings; do
        echo "$variable=${!variable-}"
    done
    echo "$*"
)
hash=$(echo "$hash" | sha256sum | cut -d' ' -f1)

current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ] || current=no
for file in $outputs; do
    [ -f "$file" ] || current=no
done
if [ $current = yes ]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log"
    echo "$name: FAILED after $(( $(date +%s) - start )) s, see $log"
    exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
