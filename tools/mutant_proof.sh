#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh: proves one mutated RTL copy against the RTL
# ============================================================================

set -euo pipefail

out=$1
number=$2
cases=tests/own/mutant_proofs/cases.txt
patch_file=$PWD/tests/own/mutant_proofs/mutant_$number.patch

read -r _ top expect clocks resets held < <(awk -v number="$number" '$1 == number' "$cases")
mapfile -t sources < <(python3 scripts/design_query.py design.json files)

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=("$(ls "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)")
for macro in fakeram7_256x32 fakeram_256x128 fakeregfile_32x46; do
    libs+=("$lib_dir/$macro.lib")
done

# eqcheck refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in" "$work/original" "$work/mutant"

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
cp -r rtl "$work/original/"
cp -r rtl "$work/mutant/"
patch -p1 -s -d "$work/mutant" < "$patch_file"
if diff -rq "$work/original/rtl" "$work/mutant/rtl" > /dev/null; then
    echo "mutant $number: the patch changed nothing" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# References and gate lowering
# ----------------------------------------------------------------------------
# The candidate of eqcheck must hold single-bit cells and no x, so both
# sides are lowered alike. The x of a case default (findings) becomes 0 in
# both, as synthesis would make it.
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done

lowering=()
for side in original mutant; do
    (
        cd "$work/$side"
        gatesyn ref --top "$top" "${lib_options[@]}" --findings findings.txt -o ref.v "${sources[@]}" \
            > ref.log 2>&1
        TMPDIR=/tmp yosys -q -l lower.log -p "read_liberty -lib ${libs[*]}; read_verilog -sv -icells ref.v;
            hierarchy -top $top; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr ../in/$side.v"
    ) &
    lowering+=($!)
done
for job in "${lowering[@]}"; do
    wait "$job"
done
cp "$work/original/ref.v.boxes" "$work/in/boxes.v"

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# With several clocks the control rule is off. Both sides have the same
# clock and reset trees, so glitches and crossings are left to the
# crossing check.
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
map() { [[ $1 == - ]] && echo "{}" || echo "{${1//=/: }}" | sed 's/,/, /g'; }

control_rule=on
if [[ $clocks == *,* ]]; then
    control_rule=off
fi

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/original.v', 'in/boxes.v']
  - ['in/mutant.v', 'in/boxes.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libs[@]}")]
mode: reset
fine_cells: both
golden_x: free
clock: [$(quoted ${clocks//,/ })]
constants: $(map "$held")
reset: $(map "$resets")
reset_cycles: 4
control_rule: $control_rule
budget_wall_s: 1800
threads: 4
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 proves equal and only exit 1 shows a difference. Exit 2 is no
# answer and is never taken for either.
cd "$work"
start=$SECONDS
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$((SECONDS - start))

case $status in
    0) found=equal ;;
    1) found=different ;;
    2) found=undecided ;;
    *) found="refused (exit $status)" ;;
esac
result=PASS
if [[ $found != "$expect" ]]; then
    result=FAIL
fi
echo "mutant_proof: $result $number $top $found ($expect expected) ${seconds} s" | tee verdict.txt
grep -E 'Verdict|Found difference for PO' run.log | sed -E 's/^(\[[^]]*\] ){3}//' | tee -a verdict.txt || true
[[ $result == PASS ]]
