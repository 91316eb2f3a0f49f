#!/usr/bin/env bash
# ============================================================================
# equivalence.sh: proves a netlist equal to its RTL with eqcheck
# ============================================================================

set -euo pipefail

out=$1
design=$2
netlist=$3
stages=$4

top=$(python3 scripts/design_query.py "$design" top)
mapfile -t sources < <(python3 scripts/design_query.py "$design" files)
mapfile -t clocks < <(python3 scripts/design_query.py "$design" clocks)
read -r reset_port reset_active < <(python3 scripts/design_query.py "$design" reset | paste -sd' ')

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
    done
done
for macro in fakeram7_256x32 fakeram_256x128 fakeregfile_32x46; do
    libs+=("$lib_dir/$macro.lib")
done

# eqcheck refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Reference and candidate
# ----------------------------------------------------------------------------
# The scan chains are stitched after synthesis and the RTL ties scan_out low,
# so scan_out leaves both sides and scan_en is held at 0.
scan_options=()
constants="{}"
if grep -Eq '^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;' "$netlist"; then
    scan_options=(--remove-port scan_out)
    python3 scripts/drop_ports.py --top "$top" --port scan_out "$netlist" "$work/in/net.v"
    constants="{scan_en: 0}"
else
    cp "$netlist" "$work/in/net.v"
fi

lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" "${scan_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1

cp -r "$stages" "$work/in/stages"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Taps carry no logic and have no Liberty. With several clocks the control
# rule is off, so glitches and crossings are left to the crossing check.
control_rule=on
if (( ${#clocks[@]} > 1 )); then
    control_rule=off
fi

# An x of the RTL (a read past the end of a vector) may take any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(printf "'%s', " "${clocks[@]}" | sed 's/, $//')]"
    echo "constants: $constants"
    echo "reset: {$reset_port: $([[ $reset_active == high ]] && echo 1 || echo 0)}"
    echo "reset_cycles: 4"
    echo "control_rule: $control_rule"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1800"
    echo "threads: 4"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
