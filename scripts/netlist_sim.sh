#!/bin/sh
# Netlist simulations in Icarus
set -eu

cd "$(dirname "$0")/.."
netlist=${NETLIST:-build/falcon_siso/6_final.v}
chains=${SCAN_CHAINS:-build/falcon_siso/scan_chains.txt}
build=${NETLIST_SIM_DIR:-build/netlist_sim}
limit=${NETLIST_SIM_LIMIT:-3600}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

usage() {
    echo "usage: $0 scan|reset|power|mbist|all ..."
    echo "NETLIST (default build/falcon_siso/6_final.v) names the netlist, SCAN_CHAINS its chain list"
    exit 2
}

[ $# -gt 0 ] || usage
names=""
for name in "$@"; do
    case "$name" in
        scan | reset | power | mbist) names="$names $name" ;;
        all) names="$names scan reset power mbist" ;;
        *) usage ;;
    esac
done

# Check the inputs
for file in "$netlist" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" tests/cases/nominal/smp.hex; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
for tool in iverilog vvp python3 timeout; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL: $tool is not installed"
        exit 1
    fi
done
mkdir -p "$build"
echo "netlist $netlist"

# Give every flop and latch output a 100 ps delay
# The netlist's clock buffers have no delay in this simulation, so a flop behind
# them would otherwise see its neighbour's new output on the same edge.
cells=$build/sg13g2_stdcell_delayed.v
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" >"$cells.$$"
mv "$cells.$$" "$cells"
if [ "$(grep -c 'buf #(0.1)' "$cells")" -lt 10 ]; then
    echo "FAIL: the kit's flop models no longer match the delay edit"
    exit 1
fi

# Macro models with the testbench's fault switches, around the kit's behaviour
models="tb/model_sp512x64.sv tb/model_sp512x32.sv tb/model_tp256x32.sv
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    $cells $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

# Build and run one simulation
simulate() {
    name=$1
    top=$2
    shift 2
    folder=$build/$name
    mkdir -p "$folder"
    start=$(date +%s)
    echo "== $name: building $top"
    # shellcheck disable=SC2086
    if ! iverilog -g2012 -DFUNCTIONAL -s "$top" -I tb/netlist -I "$folder" -o "$folder/sim.vvp" \
        tb/bench_state.sv tb/memory_faults.sv "tb/netlist/$top.sv" $models "$netlist" >"$folder/build.log" 2>&1; then
        grep -v 'ifnone with an edge-sensitive path' "$folder/build.log" | head -20
        echo "FAIL $name: the testbench does not build; see $folder/build.log"
        return 1
    fi
    built=$(date +%s)
    echo "== $name: built in $((built - start)) s, running"
    code=0
    # shellcheck disable=SC2068
    timeout "$limit" vvp -n "$folder/sim.vvp" $@ 2>&1 | grep --line-buffered -v -e '^WARNING: .*readmem' -e '\$finish called' \
        | tee "$folder/run.log" || true
    if ! grep -q '^PASS$' "$folder/run.log"; then
        code=1
    fi
    seconds=$(($(date +%s) - start))

    # Fail on the macro models' own checks too
    if [ $code -eq 0 ] && ! grep -q -e '^FAIL$' -e '^ERROR' -e '^BENCH FAIL' "$folder/run.log"; then
        echo "PASS $name ($seconds s, run $(($(date +%s) - built)) s)"
        return 0
    fi
    if [ "$(($(date +%s) - built))" -ge "$limit" ]; then
        echo "FAIL $name: no result within $limit s"
    else
        echo "FAIL $name ($seconds s): $(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' "$folder/run.log" || tail -1 "$folder/run.log")"
    fi
    return 1
}

# Write the domain tasks and the always-on flop list from the netlist
prepare() {
    folder=$build/$1
    mkdir -p "$folder"
    python3 tb/netlist/prepare.py --netlist "$netlist" \
        --library "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" tb/model_sp512x64.sv tb/model_sp512x32.sv tb/model_tp256x32.sv \
        --power "$folder/switched_domain.svh" --flops "$folder/always_on_flops.svh"
}

# Turn the chain list into one length argument per chain
chain_lengths() {
    awk '$1 ~ /^[0-9]+$/ && NF >= 4 { printf "+length%s=%s ", $1, $4 }' "$chains"
}

passed=0
failed=0
for name in $names; do
    result=0
    case "$name" in
        scan)
            if [ -f "$chains" ]; then
                lengths=$(chain_lengths)
                echo "chains from $chains: $lengths"
                # Skip the macro models' BIST checks, since shift mode has no BIST multicycle
                # shellcheck disable=SC2086
                simulate scan scan_shift_tb $lengths +scan_shift || result=1
            else
                echo "FAIL scan: $chains is missing"
                result=1
            fi
            ;;
        reset)
            simulate reset reset_x_tb || result=1
            ;;
        power)
            if prepare power; then
                simulate power power_cycle_tb +case=nominal +block=0 || result=1
            else
                echo "FAIL power: the netlist could not be read"
                result=1
            fi
            ;;
        mbist)
            simulate mbist mbist_tb || result=1
            ;;
    esac
    if [ $result -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "netlist simulations: $passed passed, $failed failed"
if [ $failed -ne 0 ]; then
    echo "FAIL"
    exit 1
fi
echo "PASS"
