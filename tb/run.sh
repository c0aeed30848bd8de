#!/bin/sh
# Testbench build and runs
set -eu

cd "$(dirname "$0")/.."
design=$PWD/design.json

# Run from the project root, also for a copy of the tree under build/ whose design.json names its files from there
first=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' "$design")
root=$(cd ../.. && pwd)
if [ ! -f "$first" ] && [ -f "$root/$first" ]; then
    cd "$root"
fi
build=${TB_BUILD_DIR:-build/tb}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
period=8.333
limit=120

# Compile plainly unless OPTIMIZE says otherwise: the runs are short, and with each run a process of its own an -O1 build takes under a minute at -j 4 too
optimize=${OPTIMIZE:--O0}

# Read the design's sources and runs
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# Take the macro models that sign-off uses, which wrap the kit's behavioural cores
models=$(python3 -c 'import tomllib; print(" ".join(path for macro in tomllib.load(open("signoff/falcon_siso.toml", "rb"))["macro"] for path in macro["model"]))')
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
models="$models $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# Build once, with the switches that sign-off uses
echo "building $top"
mkdir -p $build
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -j 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --Mdir $build/obj --prefix Vbench --top-module "$top" -o bench --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize" \
    $bench $models $files >$build/build.log 2>&1 || {
    grep -m 5 '%Error' $build/build.log || tail -20 $build/build.log
    echo "FAIL: the testbench does not build; see $build/build.log"
    exit 1
}
echo "built in $(( $(date +%s) - start )) s"

# Run each plusargs entry with a time limit
# RUNS_FILE names a list of plusargs entries, one a line, to run in place of design.json's.
if [ -n "${RUNS_FILE:-}" ]; then
    grep -v -e '^#' -e '^\s*$' "$RUNS_FILE" >$build/runs.txt
else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" >$build/runs.txt
fi
passed=0
failed=0
total=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')

    # Keep only the runs named on the command line
    if [ $# -gt 0 ]; then
        wanted=0
        for pattern in "$@"; do
            case "$name" in *"$pattern"*) wanted=1 ;; esac
        done
        [ $wanted -eq 1 ] || continue
    fi
    log=$build/run.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if timeout $limit $build/obj/bench +verilator+seed+1 $plusargs +period_ns=$period >"$log" 2>&1; then
        code=0
    else
        code=$?
    fi
    seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
    total=$(echo "$total $seconds" | awk '{printf "%.1f", $1 + $2}')
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($seconds s, exit $code): $(grep -m 1 'BENCH FAIL' "$log" || echo "$last")"
    fi
    grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done <$build/runs.txt
echo "runs took $total s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
