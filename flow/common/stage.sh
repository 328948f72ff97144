#!/bin/bash
# Usage: stage.sh STAMP INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "stage.sh: no command after --" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stage.sh: input $input of $(basename "$stamp") is missing" >&2
        exit 1
    fi
done
hash=$(sha256sum "${inputs[@]}" | sha256sum | cut -d' ' -f1)

# The stamp holds the hash after the last good run, so dates play no part
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp"): up to date"
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$hash" > "$stamp"
