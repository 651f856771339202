#!/bin/bash
# Proves the packet decoder equal to a patched variant of it, behind the deskew and CRC: decode_proof.sh PATCH
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
    echo "usage: $0 PATCH" >&2
    exit 2
fi
patch_file=$1
name=$(basename "$patch_file" .patch)
work=build/checks/decode_proof/$name
timeout=${PROOF_TIMEOUT:-600}
rm -rf "$work"
mkdir -p "$work/variant"

for command in sby yosys yices-smt2; do
    if ! command -v "$command" > /dev/null; then
        echo "decode_proof: $command not found" >&2
        exit 1
    fi
done

cp rtl/wcob_link_decode.v "$work/variant/"
if ! patch -s -d "$work/variant" -p1 < "$patch_file"; then
    echo "decode_proof: $patch_file does not apply" >&2
    exit 1
fi
if cmp -s rtl/wcob_link_decode.v "$work/variant/wcob_link_decode.v"; then
    echo "decode_proof: $patch_file changes nothing" >&2
    exit 1
fi

# The proof runs on one clock, so the two gated registers are written with
# the enables of their clock gates (scan_en is 0). Each edit must apply once.
gate_enable() {
    local source=$1 target=$2 clock=$3 enable=$4
    if [ "$(grep -c "always @(posedge $clock) begin" "$source")" -ne 1 ]; then
        echo "decode_proof: $source has no single register block on $clock" >&2
        exit 1
    fi
    sed "s/always @(posedge $clock) begin/always @(posedge clk) if ($enable) begin/" "$source" > "$target"
}
gate_enable rtl/wcob_deskew.v "$work/wcob_deskew.v" flit_clk take_flit
gate_enable rtl/wcob_link_decode.v "$work/wcob_link_decode.v" header_clk header_load
gate_enable "$work/variant/wcob_link_decode.v" "$work/variant/gated.v" header_clk header_load
sed 's/^module wcob_link_decode\b/module wcob_link_decode_variant/' "$work/variant/gated.v" > "$work/variant.v"
cp tb/formal/wcob_decode_miter.sv rtl/wcob_crc32.v "$work/"

# Every register starts at zero, and every input of the deskew, the resets
# among them, is free in every cycle. The induction closes on the lemmas.
cat > "$work/proof.sby" <<EOF
[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_slang --top wcob_decode_miter wcob_decode_miter.sv wcob_deskew.v wcob_crc32.v wcob_link_decode.v variant.v
prep -top wcob_decode_miter
flatten
opt_merge -share_all
opt_clean
setundef -zero -init

[files]
wcob_decode_miter.sv
wcob_deskew.v
wcob_crc32.v
wcob_link_decode.v
variant.v
EOF

status=0
(cd "$work" && timeout "$timeout" sby -f proof.sby > sby.log 2>&1) || status=$?
if [ "$status" -eq 124 ]; then
    echo "decode_proof: $name not decided in $timeout s" >&2
    exit 1
fi
if grep -q 'DONE (PASS' "$work/sby.log"; then
    echo "decode_proof: $name proved equal to the decoder"
    exit 0
fi
if grep -q 'returned FAIL for basecase\|DONE (FAIL' "$work/sby.log"; then
    grep -m1 'failed assertion' "$work/sby.log" | sed 's/.*failed assertion/failed assertion/' >&2 || true
    echo "decode_proof: $name not proved, a reachable state breaks an assertion (trace in $work/proof)" >&2
    exit 1
fi
tail -n 5 "$work/sby.log" >&2
echo "decode_proof: $name undecided (exit $status, log $work/sby.log)" >&2
exit 1
