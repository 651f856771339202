#!/bin/bash
# Slot written again in the cycle after its release, on the top's RTL: slot_reuse_check.sh [PATCH]
set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=${1:-}
simulate=${SIM_HOOK:-tools/simulate.sh}
name=rtl${patch_file:+-$(basename "$patch_file" .patch)}
work=build/checks/slot_reuse/$name
rm -rf "$work"
mkdir -p "$work"
log=$work/sim.log

cells=$(scripts/cell_models.sh build/checks/cells)

rtl=rtl
if [ -n "$patch_file" ]; then
    rtl=$work/rtl
    cp -r rtl "$rtl"
    if ! patch -s -d "$rtl" -p1 < "$patch_file"; then
        echo "slot_reuse: $patch_file does not apply" >&2
        exit 1
    fi
fi

list=$work/files.f
cat > "$list" <<EOF
-f $cells
-y tb/models
-y $rtl
+libext+.v
tb/wcob_slot_reuse_tb.sv
EOF

status=0
"$simulate" "$list" wcob_slot_reuse_tb > "$log" 2>&1 || status=$?
grep '^slot_reuse:' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^slot_reuse: PASS' "$log"; then
    tail -n 20 "$log" | grep -v '^slot_reuse:' >&2 || true
    echo "slot_reuse: $name failed (exit $status, log $log)" >&2
    exit 1
fi
echo "slot_reuse: $name passed"
