#!/usr/bin/env bash
# ============================================================================
# cell_models.sh: kit cell models in every threshold flavour
# ============================================================================

set -euo pipefail

if [[ $# -ne 1 ]]; then
    echo "usage: cell_models.sh OUT_DIR" >&2
    exit 2
fi
out_dir=$1
model_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# The kit models the RVT cells only. LVT and SLVT cells share their function,
# so each model file is copied twice more with the flavour suffix changed.
# The UDPs inside are guarded by defines and are declared once.
mkdir -p "$out_dir"
rm -f "$out_dir"/*.v
for model in "$model_dir"/asap7sc7p5t_*_RVT_*.v "$model_dir"/empty.v; do
    name=$(basename "$model")
    cp "$model" "$out_dir/$name"
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$out_dir/${flavour}_$name"
    done
done
