#!/bin/bash
# Testbench against the EXT_CLIP mutants
set -u

# Check the tools
start=$(date +%s)
for tool in verilator patch python3 timeout; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL: $tool is not installed"
        exit 1
    fi
done

# Run from the project root, also for a copy of the tree under build/ whose design.json names its files from there
tree=$(cd "$(dirname "$0")/.." && pwd)
cd "$tree"
design=$tree/design.json
first=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["files"][0])' "$design")
root=$(cd ../.. && pwd)
if [ ! -f "$first" ] && [ -f "$root/$first" ]; then
    cd "$root"
fi
mutants=${CLIP_MUTANTS:-$tree/tests/cases/clip_mutants}
work=build/clip_mutants
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
period=8.333
limit=120
parallel=4
optimize=${OPTIMIZE:--O0}
echo "tree $tree, run from $PWD, mutants from $mutants"

# Read the bench, its runs and the macro models as tb/run.sh does
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
models=$(python3 -c 'import tomllib; print(" ".join(path for macro in tomllib.load(open("signoff/falcon_siso.toml", "rb"))["macro"] for path in macro["model"]))')
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
models="$models $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
models="$models $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
mkdir -p $work
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" >$work/runs.txt
for file in $bench $models; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done

# List the design's sources, with those under the tree's rtl/ taken from the folder given
sources() {
    python3 - "$design" "$tree/rtl" "$1" <<'EOF'
import json, os, sys
design, original, replacement = sys.argv[1:]
files = []
for path in json.load(open(design))["files"]:
    inside = os.path.relpath(os.path.realpath(path), os.path.realpath(original))
    if not inside.startswith(".."):
        path = os.path.join(replacement, inside)
    files.append(path)
if not any(path.startswith(replacement) for path in files):
    sys.exit("FAIL: no design file lies under %s" % original)
print(" ".join(files))
EOF
}
sources $work/unmutated/rtl >/dev/null || exit 1

# Build the bench with the switches of tb/run.sh
build() {
    folder=$1
    threads=$2
    files=$3
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -j $threads \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --Mdir $folder/obj --prefix Vbench --top-module "$top" -o bench --output-groups 4 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=$optimize OPT_GLOBAL=$optimize" \
        $bench $models $files >$folder/build.log 2>&1
}

# Run one plusargs entry, judged as tb/run.sh judges it, and print why it failed
run() {
    folder=$1
    plusargs=$2
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$folder/run.$name.log
    code=0
    # shellcheck disable=SC2086
    timeout $limit $folder/obj/bench +verilator+seed+1 $plusargs +period_ns=$period >"$log" 2>&1 || code=$?
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        return 0
    fi
    if [ $code -eq 124 ]; then
        echo "no end within $limit s"
    else
        grep -m 1 'BENCH FAIL' "$log" || echo "exit $code, $last"
    fi
    return 1
}

# Build and run the unmutated tree, every run side by side
echo "unmutated: building"
folder=$work/unmutated
rm -rf $folder
mkdir -p $folder
if ! build $folder $parallel "$(sources "$tree/rtl")"; then
    grep -m 5 '%Error' $folder/build.log
    echo "FAIL: the unmutated tree does not build; see $folder/build.log"
    exit 1
fi
echo "unmutated: built in $(( $(date +%s) - start )) s, running"
number=0
while read -r plusargs; do
    while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
        wait -n
    done
    (
        if reason=$(run $folder "$plusargs"); then
            echo "unmutated: PASS $plusargs"
        else
            echo "unmutated: FAIL $plusargs ($reason)"
        fi
    ) >$folder/verdict.$(printf %02d $number) &
    number=$((number + 1))
done <$work/runs.txt
wait
cat $folder/verdict.*
if grep -q ' FAIL ' $folder/verdict.*; then
    echo "FAIL: the unmutated tree fails the bench, so no mutant can be judged"
    exit 1
fi
echo "unmutated: every run passed after $(( $(date +%s) - start )) s"

# Build one mutant and run the bench on it until a run fails
mutant() {
    patch=$1
    name=$(basename "$patch" .patch)
    folder=$work/$name
    began=$(date +%s)
    rm -rf $folder
    mkdir -p $folder
    cp -R "$tree/rtl" $folder/rtl
    if ! patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $folder <"$patch" >$folder/patch.log 2>&1; then
        echo "ERROR: the patch does not apply; see $folder/patch.log" >$folder/verdict
        echo "$name: the patch does not apply"
        return
    fi
    echo "$name: building"
    if ! build $folder 1 "$(sources $folder/rtl)"; then
        echo "ERROR: the mutant does not build; see $folder/build.log" >$folder/verdict
        echo "$name: does not build"
        return
    fi
    echo "$name: built in $(( $(date +%s) - began )) s, running"
    while read -r plusargs; do
        if ! reason=$(run $folder "$plusargs"); then
            echo "caught by $plusargs in $(( $(date +%s) - began )) s ($reason)" >$folder/verdict
            echo "$name: caught by $plusargs"
            return
        fi
    done <$work/runs.txt
    echo "SURVIVED every run in $(( $(date +%s) - began )) s" >$folder/verdict
    echo "$name: survived"
}

# Judge the mutants side by side, one thread each
patches=$(find "$mutants" -maxdepth 1 -name '*.patch' | sort)
if [ -z "$patches" ]; then
    echo "FAIL: no mutant in $mutants"
    exit 1
fi
for patch in $patches; do
    while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
        wait -n
    done
    mutant "$patch" &
done
wait

# Run the proof that equivalent.txt names for a mutant that survived
# A survivor counts as equivalent only when its proof prints PROVED and exits 0.
prove() {
    name=$1
    proof=$(awk -v name="$name" '$1 == name { print $2 }' "$mutants/equivalent.txt" 2>/dev/null)
    if [ -z "$proof" ]; then
        return 1
    fi
    if [ ! -x "$tree/$proof" ]; then
        echo "ERROR: the proof $proof is missing" >>$work/$name/verdict
        return 1
    fi
    echo "$name: survived, running $proof"
    if "$tree/$proof" "$tree/rtl" $work/$name/rtl $work/$name/proof >$work/$name/proof.log 2>&1 &&
        [ "$(tail -1 $work/$name/proof.log)" = PROVED ]; then
        echo "proved equivalent at the ports by $proof, see $work/$name/proof.log" >>$work/$name/verdict
        return 0
    fi
    echo "not proved equivalent by $proof, see $work/$name/proof.log" >>$work/$name/verdict
    return 1
}

# Report each mutant, and pass only if every one was caught or proved equivalent
caught=0
proved=0
missed=0
for patch in $patches; do
    name=$(basename "$patch" .patch)
    verdict=$(cat $work/$name/verdict 2>/dev/null || echo "ERROR: no verdict")
    case "$verdict" in
        caught*) caught=$((caught + 1)) ;;
        SURVIVED*)
            if prove $name; then
                proved=$((proved + 1))
            else
                missed=$((missed + 1))
            fi
            ;;
        *) missed=$((missed + 1)) ;;
    esac
    echo "mutant $name: $(cat $work/$name/verdict 2>/dev/null | paste -sd ';' | sed 's/;/; /g' || echo "ERROR: no verdict")"
done
echo "clip mutants: $caught caught, $proved survived and proved equivalent, $missed neither, in $(( $(date +%s) - start )) s"
[ $missed -eq 0 ]
