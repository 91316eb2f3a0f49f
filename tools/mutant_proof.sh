#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh: proves one mutated RTL copy against the RTL
# ============================================================================

set -euo pipefail

out=$1
step=$2
proof_dir=tests/own/mutant_proofs
cases=${MUTANT_CASES:-$proof_dir/cases.txt}

read -r _ patch_name method design1 design2 expect clocks resets held macros \
    < <(awk -v step="$step" '$1 == step' "$cases") || true
if [[ -z ${macros:-} ]]; then
    echo "mutant_proof: step $step is missing or short in $cases" >&2
    exit 1
fi
if [[ $method != equivalence && $method != formal ]]; then
    echo "mutant_proof: step $step has method '$method', not equivalence or formal" >&2
    exit 1
fi
mapfile -t sources < <(python3 scripts/design_query.py design.json files)
sources+=("$proof_dir"/*.sv)

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=("$(ls "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)")
case $macros in
    boxes)
        for macro in fakeram7_256x32 fakeram_256x128 fakeregfile_32x46; do
            libs+=("$lib_dir/$macro.lib")
        done
        ;;
    models)
        sources+=(rtl/macros/*.sv)
        ;;
    -)
        ;;
    *)
        echo "mutant_proof: step $step has macros '$macros', not boxes, models or -" >&2
        exit 1
        ;;
esac

# eqcheck refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
work=$(realpath -m "$out")
rm -rf "$work"
mkdir -p "$work/in" "$work/original" "$work/mutant"

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
for side in original mutant; do
    cp -r rtl "$work/$side/"
    mkdir -p "$work/$side/$proof_dir"
    cp "$proof_dir"/*.sv "$work/$side/$proof_dir/"
done
mkdir -p "$work/tb/models"
cp tb/models/icg_model.sv "$work/tb/models/"
if [[ $patch_name != - ]]; then
    patch -p1 -s -d "$work/mutant" < "$proof_dir/mutant_$patch_name.patch"
    if diff -rq "$work/original/rtl" "$work/mutant/rtl" > /dev/null; then
        echo "mutant_proof: step $step: the patch changed nothing" >&2
        exit 1
    fi
elif [[ $method == equivalence && $design1 == "$design2" ]]; then
    echo "mutant_proof: step $step compares $design1 with itself" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Formal steps
# ----------------------------------------------------------------------------
# A formal step runs every task of its job on the copies above. Only exit 0
# holds and only exit 2 fails. Any other exit is no answer.
verdict() {
    local result=PASS
    if [[ $1 != "$expect" ]]; then
        result=FAIL
    fi
    echo "mutant_proof: $result $step $2 $1 ($expect expected) $3 s" | tee verdict.txt
}

if [[ $method == formal ]]; then
    cp "$proof_dir/$design1.sby" "$work/"
    cd "$work"
    start=$SECONDS
    status=0
    timeout "${MUTANT_PROOF_BUDGET_S:-1800}" sby -f "$design1.sby" > run.log 2>&1 || status=$?
    seconds=$((SECONDS - start))
    case $status in
        0) found=holds ;;
        2) found=fails ;;
        4 | 8 | 124) found=undecided ;;
        *) found="refused (exit $status)" ;;
    esac
    verdict "$found" "$design1" "$seconds"
    grep -E 'summary: (engine|failed|Elapsed)|DONE' run.log | sed -E 's/^SBY [0-9:]+ //' | tee -a verdict.txt || true
    [[ $found == "$expect" ]]
    exit
fi

# ----------------------------------------------------------------------------
# References and gate lowering
# ----------------------------------------------------------------------------
# The candidate of eqcheck must hold single-bit cells and no x, so both
# sides are lowered alike. The x of a case default (findings) becomes 0 in
# both, as synthesis would make it, and so does the x that a macro model
# reads out while its enable is low.
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done

lowering=()
for side in original mutant; do
    top=$design1
    if [[ $side == mutant ]]; then
        top=$design2
    fi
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

# A design with no reset is compared register by register from power-up
reset_lines="mode: reset
reset: $(map "$resets")
reset_cycles: 4"
if [[ $resets == - ]]; then
    reset_lines="mode: strict"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/original.v', 'in/boxes.v']
  - ['in/mutant.v', 'in/boxes.v']
verilog_design1_top: '$design1'
verilog_design2_top: '$design2'
liberty_files: [$(quoted "${libs[@]}")]
$reset_lines
fine_cells: both
golden_x: free
clock: [$(quoted ${clocks//,/ })]
constants: $(map "$held")
control_rule: $control_rule
budget_wall_s: ${MUTANT_PROOF_BUDGET_S:-1800}
threads: ${MUTANT_PROOF_THREADS:-4}
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB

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
verdict "$found" "$design2" "$seconds"
grep -E 'Verdict|Found difference for PO' run.log | sed -E 's/^(\[[^]]*\] ){3}//' | tee -a verdict.txt || true
[[ $found == "$expect" ]]
