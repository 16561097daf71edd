#!/usr/bin/env bash
# Mutant 0 of cdr_interp: equivalence check and open-tool proofs
# Usage: tools/proofs/mutant0.sh formal|equiv [BUILD_DIR]

set -euo pipefail

step=${1:?usage: mutant0.sh formal|equiv [BUILD_DIR]}
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${2:-$repo/build/proofs/mutant0}")
threads=${THREADS:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cd "$repo"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Mutated sources
# Slot 0's interpolator takes the first arm of its pick_low chain always, as
# the mutant does, and the others keep the original.
mutants=$build/mutants
rm -rf "$mutants"
mkdir -p "$mutants"
sed -e 's/^module cdr_interp (/module cdr_interp_m0 #(\n  parameter bit MUTANT = 1'"'"'b0\n) (/' \
    -e "s/^    pick_low = '0;/    pick_low = MUTANT ? window[0] : '0;/" \
    rtl/cdr_interp.sv > "$mutants/cdr_interp_m0.sv"
sed -e 's/^    cdr_interp u_interp (/    cdr_interp_m0 #(.MUTANT(k == 0)) u_interp (/' \
    rtl/cdr_core.sv > "$mutants/cdr_core.sv"
sed -e 's/^module cdr_core (/module cdr_core_m0 (/' "$mutants/cdr_core.sv" > "$mutants/cdr_core_m0.sv"
grep -q 'pick_low = MUTANT' "$mutants/cdr_interp_m0.sv"
grep -q 'cdr_interp_m0 #' "$mutants/cdr_core.sv"
grep -q 'module cdr_core_m0' "$mutants/cdr_core_m0.sv"

case $step in
formal)
    src=$build/src
    rm -rf "$src"
    mkdir -p "$src"
    cp $rtl_files tools/proofs/mutant0_*.sv tools/proofs/mutant0.sby "$src"
    cp "$mutants/cdr_interp_m0.sv" "$mutants/cdr_core_m0.sv" "$src"
    python3 tools/proofs/mutant0_regs.py --top cdr_core:u_original:u_mutant:gclk_ticked \
        --top cdr_bin:u_bin_original:u_bin_mutant:clk_ticked --files $rtl_files -o "$src/mutant0_core_regs.svh"

    failed=0
    for task in loop phase step; do
        start=$(date +%s)
        if (cd "$src" && sby -f mutant0.sby -d "$build/$task" "$task") > "$build/$task.log" 2>&1; then
            verdict=PASS
        else
            verdict=FAIL
            failed=1
        fi
        echo "mutant0 $task: $verdict in $(( $(date +%s) - start )) s, $(grep -m1 -o 'DONE (.*)' "$build/$task.log" || echo 'no verdict')"
    done
    exit $failed
    ;;

equiv)
    # the mutated netlist against the original RTL, as the equivalence check of the flow
    mutant_files=$(echo "$rtl_files" | sed "s|rtl/cdr_core.sv|$mutants/cdr_core.sv $mutants/cdr_interp_m0.sv|")
    synth=$build/synth
    rm -rf "$synth"
    mkdir -p "$synth"
    gatesyn tools/synth.tcl "$synth" constraints/func.sdc $mutant_files > "$synth/synth.log" 2>&1

    libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* \
        $FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib)
    equiv=$build/equiv
    rm -rf "$equiv"
    mkdir -p "$equiv/in"
    gatesyn ref --top vistula_cdr $(printf -- '--lib %s ' $libs) --remove-port scan_out --threads "$threads" \
        -o "$equiv/in/reference.v" --findings "$equiv/reference_findings.txt" $rtl_files > "$equiv/reference.log" 2>&1
    python3 checks/drop_ports.py "$synth/vistula_cdr.v" "$equiv/in/netlist.v" --top vistula_cdr --port scan_out
    cp -r "$synth/stages" "$equiv/in/stages"
    sed "s|@LIBERTY@|$(echo $libs | sed 's/ /, /g')|" tools/equiv.yaml > "$equiv/job.yaml"

    cd "$equiv"
    start=$(date +%s)
    status=0
    eqcheck --config job.yaml > run.log 2>&1 || status=$?
    echo "mutant0 equiv: exit $status in $(( $(date +%s) - start )) s"
    grep -E 'diagnosis|Verdict' run.log | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'
    exit $status
    ;;

*)
    echo "mutant0.sh: unknown step $step" >&2
    exit 2
    ;;
esac
