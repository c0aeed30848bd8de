#!/bin/bash
# Proof that the clip mutant shadow_reset_one changes no port of the design
# Usage: scripts/prove_shadow_reset.sh GOLD_RTL MUTANT_RTL WORK
# GOLD_RTL holds the unmutated RTL and MUTANT_RTL the same RTL with
# tests/cases/clip_mutants/shadow_reset_one.patch applied. The proof has two parts:
#  1. A miter of the always-on unit against its mutant, in function mode
#     (test_mode 0), with the core's outputs free and shared by both copies.
#     Every clock is free (clk2fflogic), and every register of both copies
#     starts from its own free value. The environment holds det_rst_n and
#     hresetn low together for at least five rounds, each with a rising edge
#     of det_clk and of hclk. From the end of that reset on, every output but
#     cfg_ext_clip is equal, and cfg_ext_clip too whenever core_rst_n is 1.
#     ABC's pdr decides the property.
#  2. In the whole design, flattened, the shadow bit has one reader: the data
#     input of one register with an asynchronous reset to 0 on core_rst_n.
# With both, that register holds 0 in both designs while core_rst_n is 0 and
# loads equal values while it is 1, so the core sees equal inputs, and by
# induction over time every port is equal. Before the proof, each check is run
# once on a bad input (tests/cases/clip_mutants/proof), where it must fail.
# Prints PROVED and exits 0 only when every step gave its expected verdict.
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 GOLD_RTL MUTANT_RTL WORK"
    exit 2
fi
gold_rtl=$(cd "$1" && pwd) || exit 2
mutant_rtl=$(cd "$2" && pwd) || exit 2
work=$3
tree=$(cd "$(dirname "$0")/.." && pwd)
cases=$tree/tests/cases/clip_mutants/proof
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
limit=${PROOF_LIMIT:-1800}
for tool in yosys yosys-abc python3 patch timeout; do
    if ! command -v $tool >/dev/null; then
        echo "FAIL: $tool is not installed"
        exit 1
    fi
done
for file in $cases/aon_miter.sv $cases/cell_models.v $cases/core_reset_bypass.patch $cases/clip_reads_shadow.patch $cases/unlisted_register.patch; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# The always-on unit's sources, in order
aon_files="sync_2ff.v reset_sync.v handshake_sync.v clock_gate.v iso_clamp.v ahb_regs.v pwr_seq.v falcon_aon.v"

# Registers of the unit without an asynchronous reset
# Each one is cleared from the reset inputs within the five rounds of the
# miter's reset: the reset synchroniser's stages and the bus reset's
# synchroniser by two detector edges, the event flags on the third, and each
# crossing's source side by its acknowledge. The snapshot and the hold
# registers are not cleared, but are loaded before a request carries them.
# Any other register without one stops the proof, since the reset assumption
# may then not cover it.
unreset_registers="
    u_det_reset_sync.reset_first_stage
    u_det_reset_sync.reset_second_stage
    u_bus_reset_sync.sync_first_stage
    u_bus_reset_sync.sync_second_stage
    u_command_sync.request
    u_command_sync.u_acknowledge_sync.sync_first_stage
    u_command_sync.u_acknowledge_sync.sync_second_stage
    u_command_sync.g_hold.src_hold
    u_cfg_sync.request
    u_cfg_sync.u_acknowledge_sync.sync_first_stage
    u_cfg_sync.u_acknowledge_sync.sync_second_stage
    u_cfg_sync.g_hold.src_hold
    u_status_sync.request
    u_status_sync.u_acknowledge_sync.sync_first_stage
    u_status_sync.u_acknowledge_sync.sync_second_stage
    u_pwr_seq.event_flags
    u_pwr_seq.snapshot
"

# Part 1: build the miter of two RTL folders and decide it
# Prints proved, refuted, unlisted with the registers found, or error with its reason.
miter() {
    gold=$1
    mutant=$2
    folder=$3
    mkdir -p $folder
    {
        for side in gold mutant; do
            rtl=$gold
            [ $side = mutant ] && rtl=$mutant
            echo "read_verilog $(for file in $aon_files; do echo -n "$rtl/$file "; done) $cases/cell_models.v"
            echo "hierarchy -check -top falcon_aon"
            echo "proc"
            echo "flatten"
            echo "opt_clean"
            # List the registers with resets tied inactive dropped, so that they count as unreset
            echo "design -save $side"
            echo "opt_dff"
            echo "opt_clean"
            echo "write_json $folder/$side.json"
            echo "design -reset"
        done
        echo "read_verilog -formal -sv $cases/aon_miter.sv"
        echo "design -copy-from gold -as aon_gold falcon_aon"
        echo "design -copy-from mutant -as aon_mutant falcon_aon"
        echo "hierarchy -check -top harness"
        echo "proc"
        echo "flatten"
        echo "opt_clean"
        echo "select -assert-count 1 t:\$assert t:\$check"
        echo "clk2fflogic"
        echo "opt -fast"
        echo "async2sync"
        echo "dffunmap"
        echo "techmap"
        echo "opt -fast"
        echo "aigmap"
        echo "opt_clean"
        # Give each register without an init value a free initial value
        # write_aiger -zinit adds an input for the first value of every register
        # without an init attribute. Only the miter's own counters have one.
        echo "write_aiger -zinit -map $folder/miter.map $folder/miter.aig"
    } >$folder/miter.ys
    if ! yosys -q -l $folder/yosys.log $folder/miter.ys >/dev/null 2>&1; then
        echo "error: yosys stopped, see $folder/yosys.log"
        return
    fi
    # The miter must connect every port of the unit
    if ! python3 - $folder/gold.json $cases/aon_miter.sv <<'EOF'
import json, re, sys
ports = set(json.load(open(sys.argv[1]))["modules"]["falcon_aon"]["ports"])
connected = set(re.findall(r"\.(\w+)\(", open(sys.argv[2]).read()))
missing = sorted(ports - connected)
if missing:
    sys.exit("the miter leaves ports of falcon_aon open: " + " ".join(missing))
EOF
    then
        echo "error: the miter leaves a port open"
        return
    fi
    # Every register resets asynchronously or is listed
    for side in gold mutant; do
        found=$(python3 - $folder/$side.json $unreset_registers <<'EOF'
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["falcon_aon"]
listed = set(sys.argv[2:])
names = {}
for name, net in module["netnames"].items():
    if not net.get("hide_name"):
        for bit in net["bits"]:
            names.setdefault(bit, set()).add(name)
unlisted = set()
seen = set()
for name, cell in module["cells"].items():
    kind = cell["type"]
    if kind.startswith("$mem"):
        unlisted.add("memory " + name)
        continue
    if "Q" not in cell["connections"]:
        continue
    reset = cell["connections"].get("ARST", ["0"])
    if kind in ("$adff", "$adffe") and not isinstance(reset[0], str):
        continue
    for bit in cell["connections"]["Q"]:
        register = names.get(bit, set()) & listed
        if register:
            seen |= register
        else:
            unlisted.add(" or ".join(sorted(names.get(bit, {name}))))
if unlisted:
    print("unlisted: " + ", ".join(sorted(unlisted)))
else:
    print("listed: " + " ".join(sorted(seen)))
EOF
)
        case "$found" in
            listed:*) ;;
            *) echo "${found:-error: the register check stopped}"; return ;;
        esac
    done
    begin=$(date +%s)
    timeout $limit yosys-abc -c "read_aiger $folder/miter.aig; print_stats; pdr; write_cex -n $folder/miter.cex" >$folder/abc.log 2>&1
    code=$?
    echo "pdr ran $(( $(date +%s) - begin )) s" >$folder/time.txt
    if [ $code -eq 124 ]; then
        echo "error: pdr did not end within $limit s"
    elif [ $code -ne 0 ]; then
        echo "error: yosys-abc exited $code, see $folder/abc.log"
    elif grep -q '^Property proved' $folder/abc.log; then
        echo proved
    elif grep -q 'was asserted in frame' $folder/abc.log; then
        echo refuted
    else
        echo "error: pdr gave no verdict, see $folder/abc.log"
    fi
}

# Part 2: list the readers of the shadow bit in the whole design
# Prints one-reader or the readers found, or error.
fanout() {
    rtl=$1
    folder=$2
    mkdir -p $folder
    {
        echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
        for lib in $kit/sg13g2_sram/lib/*_slow_1p08V_125C.lib; do
            echo "read_liberty -lib $lib"
        done
        echo "read_verilog $(ls $rtl/*.v | sort | tr '\n' ' ')"
        echo "hierarchy -check -top falcon_siso"
        echo "proc"
        echo "flatten"
        echo "opt_clean"
        echo "opt_dff"
        echo "opt_clean"
        echo "write_json $folder/design.json"
    } >$folder/fanout.ys
    if ! yosys -q -l $folder/yosys.log $folder/fanout.ys >/dev/null 2>&1; then
        echo "error: yosys stopped, see $folder/yosys.log"
        return
    fi
    python3 - $folder/design.json <<'EOF'
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["falcon_siso"]
nets = module["netnames"]
for name in ("u_aon.u_cfg_sync.dst_data", "u_aon.core_rst_n"):
    if name not in nets:
        print("error: no net %s" % name)
        sys.exit(0)
shadow = nets["u_aon.u_cfg_sync.dst_data"]["bits"][36]
reset = nets["u_aon.core_rst_n"]["bits"][0]
# The copy's register drives this net; in a bad design it may be gone
copy = nets.get("u_core.u_pass_ctrl.ext_out_clip", {"bits": [None]})["bits"][0]
readers = []
for name, cell in module["cells"].items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and shadow in bits:
            readers.append((name, cell, port))
good = False
if len(readers) == 1:
    name, cell, port = readers[0]
    parameters = cell["parameters"]
    connections = cell["connections"]
    good = (cell["type"] in ("$adff", "$adffe") and port == "D" and connections["D"] == [shadow]
            and connections["ARST"] == [reset] and connections["Q"] == [copy]
            and int(parameters["ARST_POLARITY"], 2) == 0 and int(parameters["ARST_VALUE"], 2) == 0)
if good:
    print("one-reader")
else:
    print("readers: " + ", ".join("%s (%s, %s)" % (cell["type"], name, port) for name, cell, port in readers))
EOF
}

# Copy an RTL folder and apply a bad-input patch to it
spoil() {
    rtl=$1
    patch=$2
    folder=$3
    mkdir -p $folder
    cp -R $rtl $folder/rtl
    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $folder <$patch >$folder/patch.log 2>&1
}

failed=0

# Bad input for the register check: a sequencer register loses its reset
echo "bad input unlisted_register: building the miter"
if spoil $gold_rtl $cases/unlisted_register.patch $work/bad_registers/gold &&
    spoil $mutant_rtl $cases/unlisted_register.patch $work/bad_registers/mutant; then
    verdict=$(miter $work/bad_registers/gold/rtl $work/bad_registers/mutant/rtl $work/bad_registers)
else
    verdict="error: unlisted_register.patch does not apply"
fi
case "$verdict" in
    unlisted:*) echo "bad input unlisted_register: the register check fails, as it must ($verdict)" ;;
    *) echo "FAIL: bad input unlisted_register: $verdict, where the register check must fail"; failed=1 ;;
esac

# Bad input for part 1: the core leaves reset with the detector reset
echo "bad input core_reset_bypass: building and deciding the miter"
if spoil $gold_rtl $cases/core_reset_bypass.patch $work/bad_miter/gold &&
    spoil $mutant_rtl $cases/core_reset_bypass.patch $work/bad_miter/mutant; then
    verdict=$(miter $work/bad_miter/gold/rtl $work/bad_miter/mutant/rtl $work/bad_miter)
else
    verdict="error: core_reset_bypass.patch does not apply"
fi
if [ "$verdict" = refuted ]; then
    echo "bad input core_reset_bypass: the miter fails, as it must ($(cat $work/bad_miter/time.txt))"
else
    echo "FAIL: bad input core_reset_bypass: $verdict, where the miter must fail"
    failed=1
fi

# Bad input for part 2: the clamp reads the shadow itself
echo "bad input clip_reads_shadow: reading the whole design"
if spoil $gold_rtl $cases/clip_reads_shadow.patch $work/bad_fanout; then
    verdict=$(fanout $work/bad_fanout/rtl $work/bad_fanout)
else
    verdict="error: clip_reads_shadow.patch does not apply"
fi
case "$verdict" in
    readers:*) echo "bad input clip_reads_shadow: the fan-out check fails, as it must ($verdict)" ;;
    *) echo "FAIL: bad input clip_reads_shadow: $verdict, where the fan-out check must fail"; failed=1 ;;
esac

# Part 1 on the mutant
echo "miter of the always-on unit: building and deciding it, at most $limit s"
verdict=$(miter $gold_rtl $mutant_rtl $work/miter)
if [ "$verdict" = proved ]; then
    echo "miter of the always-on unit: proved, $(cat $work/miter/time.txt) ($(grep -m 1 '^Property proved' $work/miter/abc.log))"
else
    echo "FAIL: miter of the always-on unit: $verdict"
    failed=1
fi

# Part 2 on both designs
for side in gold mutant; do
    echo "fan-out of the shadow bit in the $side design: reading the whole design"
    rtl=$gold_rtl
    [ $side = mutant ] && rtl=$mutant_rtl
    verdict=$(fanout $rtl $work/fanout_$side)
    if [ "$verdict" = one-reader ]; then
        echo "fan-out of the shadow bit in the $side design: one reader, the per-block copy, reset to 0 on core_rst_n"
    else
        echo "FAIL: fan-out of the shadow bit in the $side design: $verdict"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "NOT PROVED"
    exit 1
fi
echo "PROVED"
