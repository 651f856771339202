#!/bin/bash
# Writes the ASAP7 cell models for every threshold flavour and a file list of them: cell_models.sh FOLDER
set -euo pipefail

folder=$1
stdcell=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
models=("$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell"/empty.v)
for model in "${models[@]}"; do
    if [ ! -f "$model" ]; then
        echo "cell_models: $model is missing" >&2
        exit 1
    fi
done

# The kit models only the R cells. The L and SL cells share their function,
# so renamed copies stand in for them.
mkdir -p "$folder"
list=$folder/cells.f
: > "$list"
for flavour in R L SL; do
    for model in "${models[@]}"; do
        copy=$folder/$(basename "$model" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$copy"
        echo "-v $copy" >> "$list"
    done
done
echo "$list"
