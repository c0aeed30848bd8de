#!/bin/sh
# Project checks beside sign-off
# With no argument every check runs. "layout" runs those that read only the
# flow's results, so that they can run beside sign-off; "ir" runs the one
# that reads sign-off's voltage files. The checks of a call run side by side,
# each on one process, and each one's verdict is printed when all have ended.
set -u

cd "$(dirname "$0")/.."
group=${1:-all}
case $group in
    all|layout|ir) ;;
    *) echo "own checks: unknown group $group (all, layout or ir)"; exit 1 ;;
esac
build=${BUILD_DIR:-build/falcon_siso}
# Give the OpenROAD scripts what make gives them, when run alone
export BUILD_DIR=$build NUM_THREADS=${NUM_THREADS:-4} SDC_FILE=${SDC_FILE:-constraints/flow.sdc}
signoff_out=${SIGNOFF_OUT:-build/signoff/falcon_siso}
out=build/own_checks
mkdir -p $out
names=""

# Start one check in the background; judge() reads its exit status later
# A miss that signoff/pending lists under the check's name stays open.
check() {
    name=$1
    shift
    case $group in
        all) ;;
        ir) [ "$name" = ir_maps ] || return 0 ;;
        layout) [ "$name" != ir_maps ] || return 0 ;;
    esac
    echo "check $name: running"
    rm -f $out/$name.status
    (
        start=$(date +%s)
        "$@" >$out/$name.log 2>&1
        echo "$? $(( $(date +%s) - start ))" >$out/$name.status
    ) &
    names="$names $name"
}

openroad="openroad -exit -no_init -no_splash"
export NETLIST=$build/6_final.v SCAN_CHAINS=$build/scan_chains.txt

check scan_shift scripts/netlist_sim.sh scan
check reset_unknowns scripts/netlist_sim.sh reset
check power_cycle scripts/netlist_sim.sh power
check netlist_mbist scripts/netlist_sim.sh mbist
check clock_tree env ODB=$build/6_final.odb SPEF=$build/6_final.spef $openroad scripts/check_clock_tree.tcl
check floorplan $openroad scripts/check_floorplan.tcl
check ir_maps python3 scripts/ir_map.py $signoff_out/ir $build/ir_maps
check upf_final python3 scripts/check_upf.py --netlist $build/6_final_pg.v --logical $build/6_final.v
check upf_handoff python3 scripts/check_upf.py --upf $build/handoff/falcon_siso.upf \
    --netlist $build/handoff/falcon_siso_pg.v --logical $build/handoff/falcon_siso.v
check handoff $openroad scripts/check_handoff.tcl
check kit_rules ${PYTHON_EXE:-python3} scripts/check_kit_rules.py --gds $build/6_final.gds --top falcon_siso \
    --out $build/kit_rules --windows scripts/kit_rules_windows.txt --antenna --threads 2
check clip_mutants scripts/check_clip_mutants.sh
check gray_count scripts/check_gray_count.sh
check fault_runs env RUNS_FILE=tb/fault_runs.txt TB_BUILD_DIR=build/tb_faults tb/run.sh
wait

# A check that left no status ended without its shell: it fails
failed=0
for name in $names; do
    if [ -f $out/$name.status ]; then
        read status seconds <$out/$name.status
    else
        status=none
        seconds=?
    fi
    if [ "$status" = 0 ]; then
        verdict=PASS
    elif grep -q "^$name[[:space:]]" signoff/pending; then
        verdict="OPEN, listed in signoff/pending"
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    echo "check $name: $verdict in $seconds s, log $out/$name.log"
done

if [ $failed -gt 0 ]; then
    echo "own checks ($group): $failed failed"
    exit 1
fi
echo "own checks ($group): none failed"
