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
    "$simulate" "$list" wcob_handshake_tb "+test=$test" "$@" < /dev/null > "$log" 2>&1 || status=$?
    [ "$status" -eq 0 ] && grep -q "^handshake: PASS $test\$" "$log"
}

first_error() {
    sed -n 's/^handshake: FAIL [a-z_]*: [0-9]* errors, first: //p' "$1" | head -n 1
}

late_responses() {
    sed -n 's/^handshake: late responses: \([0-9]*\)$/\1/p' "$1" | tail -n 1
}

# NAME TEST [PLUSARG]: the handshake runs with config_rsp_ready always high
# and with a fabric that raises it only while a response is offered
failures=0
while read -r run_name test plusarg; do
    log=$work/$run_name.log
    if run "$run_name" "$test" $plusarg; then
        summary=$(sed -n "s/^handshake: summary $test: //p" "$log")
        if [ -z "$summary" ]; then
            echo "handshake: $run_name passed without its summary line (log $log)"
            failures=$((failures + 1))
        else
            echo "handshake: $run_name passed: $summary, late responses $(late_responses "$log")"
        fi
    else
        error=$(first_error "$log")
        echo "handshake: $run_name failed: ${error:-no error line, see the log} (log $log)"
        failures=$((failures + 1))
    fi
done <<RUNS
power_up power_up +ready=high
read_crc read_crc +ready=high
power_up_valid power_up +ready=valid
read_crc_valid read_crc +ready=valid
bound bound
RUNS

# The monitor must reject a bound one cycle below the worst response seen.
worst=$(sed -n 's/^handshake: worst_counted_cycles \([0-9][0-9]*\)$/\1/p' "$work/bound.log")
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
    echo "handshake: $name: $failures of 6 runs wrong" >&2
    exit 1
fi
echo "handshake: $name: 6 runs as expected"
