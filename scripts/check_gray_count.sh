#!/bin/sh
# Detector reset count check
set -u

cd "$(dirname "$0")/.."
start=$(date +%s)
cases=tests/cases/gray_count
work=${GRAY_COUNT_DIR:-build/gray_count}
seed=${GRAY_COUNT_SEED:-1}
limit=60
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sources="sync_2ff.v reset_sync.v handshake_sync.v clock_gate.v iso_clamp.v ahb_regs.v pwr_seq.v falcon_aon.v"

# Check the tools and inputs
for tool in iverilog vvp patch timeout; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL: $tool is not installed"
        exit 1
    fi
done
for file in $cases/gray_count_tb.sv $cases/binary_count.patch $cells; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
mkdir -p "$work"
echo "gray count: seed $seed, work in $work"

# Build and run the harness on one RTL folder
# Prints the harness's last verdict line, or the reason why there is none.
harness() {
    rtl=$1
    folder=$2
    files=""
    for file in $sources; do
        if [ ! -f "$rtl/$file" ]; then
            echo "ERROR: $rtl/$file is missing"
            return
        fi
        files="$files $rtl/$file"
    done

    # Build with Icarus, four-state, so that the synchronisers start unknown
    # shellcheck disable=SC2086
    if ! iverilog -g2012 -DFUNCTIONAL -s gray_count_tb -o $folder/sim.vvp \
        $cases/gray_count_tb.sv $files $cells >$folder/build.log 2>&1; then
        echo "ERROR: the harness does not build; see $folder/build.log"
        return
    fi

    # Run with a time limit
    code=0
    timeout $limit vvp -n $folder/sim.vvp +seed=$seed >$folder/run.log 2>&1 || code=$?
    if [ $code -eq 124 ]; then
        echo "ERROR: no end within $limit s; see $folder/run.log"
    elif [ $code -ne 0 ]; then
        echo "ERROR: vvp exited $code; see $folder/run.log"
    else
        grep '^GRAY COUNT ' $folder/run.log | tail -1
    fi
}

# Run the unchanged RTL
folder=$work/unchanged
rm -rf $folder
mkdir -p $folder
echo "unchanged: building and running on rtl/"
good=$(harness rtl $folder)
sed -n 's/^gray count: /unchanged: /p' $folder/run.log 2>/dev/null
echo "unchanged: ${good:-no verdict}"

# Apply the bad input to a copy of the RTL and run it
folder=$work/binary_count
rm -rf $folder
mkdir -p $folder
cp -R rtl $folder/rtl
echo "binary_count: patching a copy of rtl/"
if patch -p1 -s --fuzz=0 -d $folder <$cases/binary_count.patch >$folder/patch.log 2>&1; then
    echo "binary_count: building and running"
    bad=$(harness $folder/rtl $folder)
else
    bad="ERROR: the patch does not apply; see $folder/patch.log"
fi
echo "binary_count: ${bad:-no verdict}"

# Judge both verdicts
# The bad input must be stopped by a Gray rule, not by a missing step or a hang.
verdict=PASS
if [ "$good" != "GRAY COUNT PASS" ]; then
    echo "FAIL: the unchanged RTL did not pass the harness"
    verdict=FAIL
fi
case "$bad" in
    "GRAY COUNT FAIL: det_epoch stepped "* | "GRAY COUNT FAIL: det_epoch_seen changed "*) ;;
    *)
        echo "FAIL: the bad input was not caught by a Gray rule"
        verdict=FAIL
        ;;
esac
echo "gray count: done in $(( $(date +%s) - start )) s"
echo $verdict
[ $verdict = PASS ]
