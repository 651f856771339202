#!/bin/bash
# Four-state reset check of one level: reset_x_check.sh wcob_link|wcob rtl|netlist [PATCH]
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 wcob_link|wcob rtl|netlist [PATCH]" >&2
    exit 2
}
[ $# -ge 2 ] || usage
level=$1
source=$2
patch_file=${3:-}
case $level in wcob_link | wcob) ;; *) usage ;; esac
case $source in rtl | netlist) ;; *) usage ;; esac
if [ -n "$patch_file" ] && [ "$source" != rtl ]; then
    echo "reset_x: a patch applies to the RTL only" >&2
    exit 2
fi

simulate=${SIM_HOOK:-tools/simulate.sh}
name=$level-$source${patch_file:+-$(basename "$patch_file" .patch)}
work=build/checks/reset_x/$name
rm -rf "$work"
mkdir -p "$work"
log=$work/sim.log

cells=$(scripts/cell_models.sh build/checks/cells)

# file list
list=$work/files.f
: > "$list"
if [ "$level" = wcob ]; then
    echo "+define+WCOB_TOP" >> "$list"
fi
echo "-f $cells" >> "$list"
echo "-y tb/models" >> "$list"
gates=()

if [ "$source" = rtl ]; then
    rtl=rtl
    if [ -n "$patch_file" ]; then
        rtl=$work/rtl
        cp -r rtl "$rtl"
        if ! patch -s -d "$rtl" -p1 < "$patch_file"; then
            echo "reset_x: $patch_file does not apply" >&2
            exit 1
        fi
    fi
    echo "-y $rtl" >> "$list"
    echo "+libext+.v" >> "$list"
else
    # The top's netlist holds the partitions as black boxes, so the
    # partition's netlist is added unless NETLIST names the files.
    if [ -n "${NETLIST:-}" ]; then
        netlists=($NETLIST)
    else
        netlists=(build/$level/synth.v)
        if [ "$level" = wcob ] && ! grep -qs '^ *module  *wcob_link\b' build/wcob/synth.v; then
            netlists+=(build/wcob_link/synth.v)
        fi
    fi
    for netlist in "${netlists[@]}"; do
        if [ ! -s "$netlist" ]; then
            echo "reset_x: netlist $netlist is missing" >&2
            exit 1
        fi
        echo "$netlist" >> "$list"
    done
    echo "+libext+.v" >> "$list"
    gates=(--gates)
fi
echo "tb/wcob_reset_x_tb.sv" >> "$list"

# run
status=0
"$simulate" "${gates[@]}" "$list" wcob_reset_x_tb > "$log" 2>&1 || status=$?
grep '^reset_x:' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^reset_x: PASS' "$log"; then
    tail -n 20 "$log" | grep -v '^reset_x:' >&2 || true
    echo "reset_x: $name failed (exit $status, log $log)" >&2
    exit 1
fi
echo "reset_x: $name passed"
