#!/bin/bash
# Simulator hook of the check scripts: simulate.sh [--gates] FILE_LIST TOP [PLUSARG...]
set -euo pipefail

simulator=${SIM:-poppy}
if ! command -v "$simulator" > /dev/null; then
    echo "simulate: $simulator not found" >&2
    exit 2
fi

# Netlists start from X and run with the cells' timing off.
options=()
if [ "${1:-}" = --gates ]; then
    options+=(-nospecify)
    shift
fi
files=$1
top=$2
shift 2

threads=${THREADS:-4}
exec "$simulator" sim -f "$files" --top "$top" --threads "$threads" --build-threads "$threads" \
    "${options[@]}" "$@"
