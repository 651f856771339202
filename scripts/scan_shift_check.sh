#!/bin/bash
# Scan shift through every chain of a stitched netlist: scan_shift_check.sh [-c CHAIN_FILE] TOP NETLIST... A chain file has one line per chain, the chain number and then its flops and lockup latches from scan_in to scan_out by instance name, separated by spaces (partition/instance below the top, backslashes ignored, # starts a comment).
set -euo pipefail

usage() {
    echo "usage: $0 [-c CHAIN_FILE] TOP NETLIST..." >&2
    exit 2
}

chain_file=
while getopts c: option; do
    case $option in
        c) chain_file=$(realpath "$OPTARG") ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
top=$1
shift
netlists=()
for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
        echo "scan_shift: netlist $netlist is missing" >&2
        exit 1
    fi
    netlists+=("$(realpath "$netlist")")
done
if [ -n "$chain_file" ] && [ ! -s "$chain_file" ]; then
    echo "scan_shift: chain file $chain_file is missing" >&2
    exit 1
fi
if ! command -v python3 > /dev/null; then
    echo "scan_shift: python3 not found" >&2
    exit 1
fi

cd "$(dirname "$0")/.."
simulate=${SIM_HOOK:-tools/simulate.sh}
work=build/checks/scan_shift/$top-$(basename "${netlists[0]}" .v)
rm -rf "$work"
mkdir -p "$work"
log=$work/sim.log

# chains from the netlist
python3 scripts/scan_chains.py --top "$top" ${chain_file:+--chains "$chain_file"} \
    --setup "$work/scan_setup.svh" --traced "$work/traced.chains" "${netlists[@]}" \
    || { echo "scan_shift: $top failed in tracing" >&2; exit 1; }

# shift simulation
cells=$(scripts/cell_models.sh build/checks/cells)
list=$work/files.f
{
    echo "-f $cells"
    echo "-y tb/models"
    echo "+libext+.v"
    echo "+incdir+$work"
    printf '%s\n' "${netlists[@]}"
    echo "tb/wcob_scan_shift_tb.sv"
} > "$list"

status=0
"$simulate" --gates "$list" wcob_scan_shift_tb > "$log" 2>&1 || status=$?
grep '^scan_shift:' "$log" | tail -n 60 || true
if [ "$status" -ne 0 ] || ! grep -q '^scan_shift: PASS' "$log"; then
    tail -n 20 "$log" | grep -v '^scan_shift:' >&2 || true
    echo "scan_shift: $top failed in simulation (exit $status, log $log)" >&2
    exit 1
fi
echo "scan_shift: $top passed"
