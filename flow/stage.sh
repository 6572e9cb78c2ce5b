#!/bin/bash
set -euo pipefail

name=$1
output=$2
inputs=$3
shift 3

build=build/flow
stamp=$build/$name.stamp
log=$build/logs/$name.log
mkdir -p "$build/logs"

for input in $inputs; do
    if [[ ! -f $input ]]; then
        echo "$name: input $input is missing" >&2
        exit 1
    fi
done

# A stage reruns when the hash of its command and inputs differs from its
# stamp. Dates are not trusted, because build/ can come back from an
# earlier session. A SPEF's *DATE line is left out of the hash: sign-off
# extracts again on each run, and the same parasitics with a new date
# would otherwise run the ECO again after every base sign-off.
content() {
    if [[ $1 == *.spef ]]; then
        grep -v '^\*DATE ' "$1"
    else
        cat "$1"
    fi
}
hash=$( { echo "$*"; for input in $inputs; do echo "$input"; content "$input"; done; } | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && -e $output && $(cat "$stamp") == "$hash" ]]; then
    echo "$name: up to date"
    exit 0
fi

rm -f "$stamp"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "$name: failed after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
if [[ ! -e $output ]]; then
    echo "$name: finished without writing $output" >&2
    exit 1
fi
echo "$hash" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"
