#!/bin/bash
# Restart handshake and configuration response bound on the top's RTL: handshake_check.sh [-r RTL_DIR] [PATCH]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
if [ "${1:-}" = -r ]; then
    rtl=$2
    shift 2
fi
if [ ! -f "$rtl/wcob.v" ]; then
    echo "handshake: no RTL in $rtl" >&2
    exit 1
fi
patch_file=${1:-}
simulate=${SIM_HOOK:-tools/simulate.sh}
name=${rtl#build/}
name=${name//\//_}${patch_file:+-$(basename "$patch_file" .patch)}
work=build/checks/handshake/$name
rm -rf "$work"
mkdir -p "$work"

cells=$(scripts/cell_models.sh build/checks/handshake/cells)

# A patch applies to a copy of the testbench.
bench=tb/wcob_handshake_tb.sv
if [ -n "$patch_file" ]; then
    mkdir -p "$work/tb"
    cp "$bench" "$work/tb/"
    bench=$work/tb/wcob_handshake_tb.sv
    if ! patch -s -d "$work/tb" -p1 < "$patch_file"; then
        echo "handshake: $patch_file does not apply" >&2
        exit 1
    fi
fi

list=$work/files.f
cat > "$list" <<EOF
-f $cells
-y tb/models
-y $rtl
+libext+.v
tb/wcob_bench_pkg.sv
tb/wcob_lane_driver.sv
$bench
EOF

# run LOG TEST [PLUSARG...], which passes only on the bench's PASS line
run() {
    local log=$work/$1.log
    local test=$2
    shift 2
    local status=0
    "$simulate" "$list" wcob_handshake_tb "+test=$test" "$@" > "$log" 2>&1 || status=$?
    [ "$status" -eq 0 ] && grep -q "^handshake: PASS $test\$" "$log"
}

first_error() {
    sed -n 's/^handshake: FAIL [a-z_]*: [0-9]* errors, first: //p' "$1" | head -n 1
}

late_responses() {
    sed -n 's/^handshake: late responses: \([0-9]*\)$/\1/p' "$1" | tail -n 1
}

failures=0
for test in power_up read_crc bound; do
    log=$work/$test.log
    if run "$test" "$test"; then
        summary=$(sed -n "s/^handshake: summary $test: //p" "$log")
        if [ -z "$summary" ]; then
            echo "handshake: $test passed without its summary line (log $log)"
            failures=$((failures + 1))
        else
            echo "handshake: $test passed: $summary, late responses $(late_responses "$log")"
        fi
    else
        error=$(first_error "$log")
        echo "handshake: $test failed: ${error:-no error line, see the log} (log $log)"
        failures=$((failures + 1))
    fi
done

# The monitor must reject a bound one cycle below the worst response seen.
worst=$(sed -n 's/^handshake: worst_ready_cycles \([0-9][0-9]*\)$/\1/p' "$work/bound.log")
if [ -z "$worst" ] || [ "$worst" -lt 2 ]; then
    echo "handshake: bound_tight cannot run, the bound run gave no worst response (log $work/bound.log)"
    failures=$((failures + 1))
else
    tight=$((worst - 1))
    log=$work/bound_tight.log
    if run bound_tight bound "+bound=$tight"; then
        echo "handshake: bound_tight passed with a bound of $tight, below the worst response of $worst (log $log)"
        failures=$((failures + 1))
    elif grep -q "above the bound of $tight\$" "$log"; then
        echo "handshake: bound_tight failed as it must with a bound of $tight: $(first_error "$log"), late responses $(late_responses "$log")"
    else
        echo "handshake: bound_tight failed with a bound of $tight, but not on the bound: $(first_error "$log") (log $log)"
        failures=$((failures + 1))
    fi
fi

if [ "$failures" -ne 0 ]; then
    echo "handshake: $name: $failures of 4 runs wrong" >&2
    exit 1
fi
echo "handshake: $name: 4 runs as expected"
