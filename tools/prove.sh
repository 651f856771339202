#!/bin/bash
# Proves a level's placed netlist equal to its RTL, with scan held off
set -euo pipefail
level=$1
database=$2
clocks=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
results=${RESULTS:-build/$level}
work=$(realpath "$results")/equiv
rm -rf "$work"
mkdir -p "$work/in"
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT RVT SLVT; do
    for group in SEQ INVBUF SIMPLE AO OA; do
        libs+=($(ls $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*))
    done
done
boxes=()
if [ "$level" = wcob ]; then
    libs+=($platform/fakeram7_256x256.lib $platform/fakeram_256x64.lib)
    boxes=(--blackbox wcob_link)
fi

lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$level" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

DATABASE=$database NETLIST=$work/in/netlist.v \
    laypnr -exit -no_splash -log "$work/netlist.log" tools/equiv_netlist.tcl > /dev/null 2>&1
cp -r "$results/stages" "$work/in/stages"
touch "$work/in/ref.v.boxes"

quoted() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
