#!/bin/bash
# Proof that the clip mutant shadow_reset_one changes no port of the design
# Usage: scripts/prove_shadow_reset.sh GOLD_RTL MUTANT_RTL WORK
# GOLD_RTL holds the unmutated RTL and MUTANT_RTL the same RTL with
# tests/cases/clip_mutants/shadow_reset_one.patch applied. The shadow bit is
# u_aon.u_cfg_sync.dst_data[36], and the proof has three parts:
#  1. Difference: the two flattened designs differ only in the shadow bit's
#     reset value.
#  2. Fan-out: in the gold and mutant designs, flattened, the shadow bit reaches
#     no port and has one reader, the data input of the per-block copy, whose
#     asynchronous reset to 0 is core_rst_n.
#  3. Invariant: in the always-on unit alone, in function mode (test_mode 0),
#     core_rst_n is 1 only when the shadow has loaded from the bus side since
#     its last reset, at this step and at the step before. A flag in the
#     harness follows the loads, and the shadow register must have the flag's
#     clock, reset and enable. Every clock is free (clk2fflogic), every
#     register starts from a free value, and the environment first holds
#     det_rst_n and hresetn low together for five rounds, each with a rising
#     edge of det_clk and of hclk. ABC's pdr decides the property on the gold
#     unit.
# Let both designs start from equal register values and take equal inputs. By 1
# and 2 every register but the shadow and the copy then holds equal values in
# both, and the shadow's loads happen at the same edges with the same data. By
# 2 the copy holds 0 in both while core_rst_n is 0. By 3, whenever the copy
# loads with core_rst_n at 1, the shadow holds the same loaded value in both,
# so by induction over time every port is equal. Before the proof, each check
# is run once on a bad input (tests/cases/clip_mutants/proof), where it must
# fail. Prints PROVED and exits 0 only when every step gave its expected verdict.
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
for file in $cases/aon_invariant.sv $cases/cell_models.v $cases/unlisted_register.patch $cases/shadow_loads_on_offer.patch \
    $cases/core_reset_bypass.patch $cases/clip_reads_shadow.patch $cases/shadow_on_scan_out.patch; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Copy both RTL folders first
# A change to GOLD_RTL while the proof runs would otherwise be compared against
# a mutant of the older RTL.
echo "copying $gold_rtl and $mutant_rtl into $work"
cp -R "$gold_rtl" $work/gold_rtl
cp -R "$mutant_rtl" $work/mutant_rtl
gold_rtl=$work/gold_rtl
mutant_rtl=$work/mutant_rtl

# The always-on unit's sources, in order
aon_files="sync_2ff.v reset_sync.v handshake_sync.v clock_gate.v iso_clamp.v ahb_regs.v pwr_seq.v falcon_aon.v"

# Registers of the unit without an asynchronous reset
# Each one is cleared from the reset inputs within the five rounds of the
# environment's reset: the reset synchroniser's stages and the bus reset's
# synchroniser by two detector edges, the event flags on the third, each
# acknowledge and the detector reset count once both resets are seen in the
# detector domain, each crossing's source side by its acknowledge, and the
# other synchronisers from their inputs.
# The snapshot, the hold registers and the bus side's status copy are not
# cleared, but are loaded before a request carries them or masked until then.
# Any other register without one stops the proof, so that the reset
# assumption is looked at again before it is trusted.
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
    u_command_sync.acknowledge
    u_command_sync.u_request_sync.sync_first_stage
    u_command_sync.u_request_sync.sync_second_stage
    u_cfg_sync.acknowledge
    u_cfg_sync.u_request_sync.sync_first_stage
    u_cfg_sync.u_request_sync.sync_second_stage
    u_status_sync.acknowledge
    u_status_sync.u_request_sync.sync_first_stage
    u_status_sync.u_request_sync.sync_second_stage
    u_status_sync.dst_data
    u_bus_reset_late_sync.sync_first_stage
    u_bus_reset_late_sync.sync_second_stage
    u_det_reset_bus_sync.sync_first_stage
    u_det_reset_bus_sync.sync_second_stage
    u_level_sync.sync_first_stage
    u_level_sync.sync_second_stage
    u_ahb_regs.status_fresh
    det_reset_q
    det_epoch
    u_det_epoch_sync.sync_first_stage
    u_det_epoch_sync.sync_second_stage
"


# Part 3: check the always-on unit and decide its invariant
# Prints proved, refuted, unlisted or shadow with what was found, or error with its reason.
invariant() {
    rtl=$1
    folder=$2
    mkdir -p $folder
    {
        echo "read_verilog $(for file in $aon_files; do echo -n "$rtl/$file "; done) $cases/cell_models.v"
        echo "hierarchy -check -top falcon_aon"
        echo "proc"
        echo "flatten"
        echo "opt_clean"
        # List the registers with resets tied inactive dropped, so that they count as unreset
        echo "design -save unit"
        echo "opt_dff"
        echo "opt_clean"
        echo "write_json $folder/unit.json"
        echo "design -load unit"
        # Bring out the shadow register's reset and load enable for the harness
        echo "select -assert-count 2 w:det_reset_n w:u_cfg_sync.take"
        echo "expose w:det_reset_n w:u_cfg_sync.take"
        echo "read_verilog -formal -sv $cases/aon_invariant.sv"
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
        # without an init attribute, which is every register of the unit and the
        # harness's load flag. Only the harness's counters and the past values
        # that clk2fflogic adds start at 0, and a first step without a clock
        # edge keeps any state.
        echo "write_aiger -zinit -map $folder/invariant.map $folder/invariant.aig"
    } >$folder/invariant.ys
    if ! yosys -q -l $folder/yosys.log $folder/invariant.ys >/dev/null 2>&1; then
        echo "error: yosys stopped, see $folder/yosys.log"
        return
    fi

    # The harness must connect every port of the unit
    if ! python3 - $folder/unit.json $cases/aon_invariant.sv <<'PYTHON'
import json, re, sys
ports = set(json.load(open(sys.argv[1]))["modules"]["falcon_aon"]["ports"])
connected = set(re.findall(r"\.(\w+)\(", open(sys.argv[2]).read()))
missing = sorted(ports - connected)
if missing:
    sys.exit("the harness leaves ports of falcon_aon open: " + " ".join(missing))
PYTHON
    then
        echo "error: the harness leaves a port open"
        return
    fi

    # Every register resets asynchronously or is listed
    found=$(python3 - $folder/unit.json $unreset_registers <<'PYTHON'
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
PYTHON
)
    case "$found" in
        listed:*) ;;
        *) echo "${found:-error: the register check stopped}"; return ;;
    esac

    # The shadow register loads and resets as the harness's flag does
    found=$(python3 - $folder/unit.json <<'PYTHON'
import json, sys
module = json.load(open(sys.argv[1]))["modules"]["falcon_aon"]
nets = module["netnames"]
for name in ("u_cfg_sync.dst_data", "det_clk", "det_reset_n", "u_cfg_sync.take"):
    if name not in nets:
        print("error: no net %s" % name)
        sys.exit(0)
shadow = nets["u_cfg_sync.dst_data"]["bits"][36]
names = {}
for name, net in nets.items():
    for bit in net["bits"]:
        names.setdefault(bit, []).append(name)
drivers = [cell for cell in module["cells"].values()
           if any(cell["port_directions"].get(port) == "output" and shadow in bits
                  for port, bits in cell["connections"].items())]
if len(drivers) != 1 or drivers[0]["type"] != "$adffe":
    print("shadow: driven by " + (", ".join(cell["type"] for cell in drivers) or "nothing"))
    sys.exit(0)
parameters = drivers[0]["parameters"]
connections = drivers[0]["connections"]
expected = (("CLK", "det_clk", 1), ("ARST", "det_reset_n", 0), ("EN", "u_cfg_sync.take", 1))
wrong = []
for port, net, polarity in expected:
    if connections[port] != nets[net]["bits"] or int(parameters[port + "_POLARITY"], 2) != polarity:
        wrong.append("%s on %s" % (port, " or ".join(sorted(names.get(connections[port][0], ["a constant"])))))
if wrong:
    print("shadow: " + ", ".join(wrong))
else:
    print("shadow-register")
PYTHON
)
    if [ "$found" != shadow-register ]; then
        echo "${found:-error: the shadow register check stopped}"
        return
    fi

    begin=$(date +%s)
    timeout $limit yosys-abc -c "read_aiger $folder/invariant.aig; print_stats; pdr; write_cex -n $folder/invariant.cex" >$folder/abc.log 2>&1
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

# Flatten the whole design into design.json
# Prints flattened, or error.
flatten_design() {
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
    } >$folder/flatten.ys
    if yosys -q -l $folder/yosys.log $folder/flatten.ys >/dev/null 2>&1; then
        echo flattened
    else
        echo "error: yosys stopped, see $folder/yosys.log"
    fi
}

# Part 1: compare two flattened designs
# Prints one-difference, or the differences found, or error.
difference() {
    python3 - "$@" <<'PYTHON'
import json, sys

# Compare function only, with the RTL folder taken out of generated names
def load(path, folder):
    module = json.load(open(path))["modules"]["falcon_siso"]
    cells = {}
    for name, cell in module["cells"].items():
        cells[name.replace(folder, "RTL")] = (cell["type"], cell["parameters"], cell["connections"])
    nets = {name.replace(folder, "RTL"): net["bits"] for name, net in module["netnames"].items()}
    return module["ports"], cells, nets

gold_ports, gold_cells, gold_nets = load(sys.argv[1], sys.argv[2])
mutant_ports, mutant_cells, mutant_nets = load(sys.argv[3], sys.argv[4])
if "u_aon.u_cfg_sync.dst_data" not in gold_nets:
    print("error: no net u_aon.u_cfg_sync.dst_data")
    sys.exit(0)
shadow = gold_nets["u_aon.u_cfg_sync.dst_data"][36]
found = []
if gold_ports != mutant_ports:
    found.append("ports")
if gold_nets != mutant_nets:
    found.append("nets")
for name in sorted(set(gold_cells) | set(mutant_cells)):
    gold = gold_cells.get(name)
    mutant = mutant_cells.get(name)
    if gold == mutant:
        continue
    if gold is None or mutant is None or gold[0] != mutant[0] or gold[2] != mutant[2]:
        found.append("cell " + name)
        continue
    for key in sorted(set(gold[1]) | set(mutant[1])):
        if gold[1].get(key) == mutant[1].get(key):
            continue
        # The one change allowed is the reset value of the shadow bit
        if key == "ARST_VALUE" and shadow in gold[2].get("Q", []):
            width = len(gold[1][key])
            flipped = [i for i in range(width) if gold[1][key][width - 1 - i] != mutant[1][key][width - 1 - i]]
            if flipped == [gold[2]["Q"].index(shadow)]:
                found.append("shadow reset value")
                continue
        found.append("%s of cell %s" % (key, name))
if found == ["shadow reset value"]:
    print("one-difference")
else:
    print("differences: %d, first %s" % (len(found), ", ".join(found[:3])))
PYTHON
}

# Part 2: list the readers of the shadow bit in a flattened design
# Prints one-reader or the readers found, or error.
fanout() {
    python3 - $1 <<'PYTHON'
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
for name, port in module["ports"].items():
    if shadow in port["bits"]:
        readers.append(("port", name, port["direction"]))
for name, cell in module["cells"].items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) != "output" and shadow in bits:
            readers.append((cell["type"], name, port))
good = False
if len(readers) == 1 and readers[0][0] != "port":
    kind, name, port = readers[0]
    parameters = module["cells"][name]["parameters"]
    connections = module["cells"][name]["connections"]
    good = (kind in ("$adff", "$adffe") and port == "D" and connections["D"] == [shadow]
            and connections["ARST"] == [reset] and connections["Q"] == [copy]
            and int(parameters["ARST_POLARITY"], 2) == 0 and int(parameters["ARST_VALUE"], 2) == 0)
if good:
    print("one-reader")
else:
    print("readers: " + (", ".join("%s (%s, %s)" % reader for reader in readers) or "none"))
PYTHON
}

# Copy an RTL folder and apply bad-input patches to it
spoil() {
    rtl=$1
    folder=$2
    shift 2
    mkdir -p $folder
    cp -R $rtl $folder/rtl
    for patch in "$@"; do
        patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $folder <$patch >>$folder/patch.log 2>&1 || return 1
    done
}

failed=0
begin_all=$(date +%s)

# Flatten both designs
for side in gold mutant; do
    echo "flattening the $side design"
    rtl=$gold_rtl
    [ $side = mutant ] && rtl=$mutant_rtl
    begin=$(date +%s)
    verdict=$(flatten_design $rtl $work/design_$side)
    if [ "$verdict" = flattened ]; then
        echo "flattening the $side design: done, $(( $(date +%s) - begin )) s"
    else
        echo "FAIL: flattening the $side design: $verdict"
        echo "NOT PROVED"
        exit 1
    fi
done

# Bad input for the difference check: the mutant also lets the core leave reset early
echo "bad input mutant with core_reset_bypass: comparing it with the gold design"
if spoil $mutant_rtl $work/bad_difference $cases/core_reset_bypass.patch; then
    verdict=$(flatten_design $work/bad_difference/rtl $work/bad_difference)
    [ "$verdict" = flattened ] &&
        verdict=$(difference $work/design_gold/design.json $gold_rtl $work/bad_difference/design.json $work/bad_difference/rtl)
else
    verdict="error: core_reset_bypass.patch does not apply"
fi
case "$verdict" in
    differences:*) echo "bad input mutant with core_reset_bypass: the difference check fails, as it must ($verdict)" ;;
    *) echo "FAIL: bad input mutant with core_reset_bypass: $verdict, where the difference check must fail"; failed=1 ;;
esac

# Bad inputs for the fan-out check
for bad in clip_reads_shadow shadow_on_scan_out; do
    echo "bad input $bad: listing the readers of the shadow bit"
    if spoil $gold_rtl $work/bad_$bad $cases/$bad.patch; then
        verdict=$(flatten_design $work/bad_$bad/rtl $work/bad_$bad)
        [ "$verdict" = flattened ] && verdict=$(fanout $work/bad_$bad/design.json)
    else
        verdict="error: $bad.patch does not apply"
    fi
    case "$verdict" in
        readers:*) echo "bad input $bad: the fan-out check fails, as it must ($verdict)" ;;
        *) echo "FAIL: bad input $bad: $verdict, where the fan-out check must fail"; failed=1 ;;
    esac
done

# Bad input for the register check: a sequencer register loses its reset
echo "bad input unlisted_register: checking the always-on unit"
if spoil $gold_rtl $work/bad_unlisted_register $cases/unlisted_register.patch; then
    verdict=$(invariant $work/bad_unlisted_register/rtl $work/bad_unlisted_register)
else
    verdict="error: unlisted_register.patch does not apply"
fi
case "$verdict" in
    unlisted:*) echo "bad input unlisted_register: the register check fails, as it must ($verdict)" ;;
    *) echo "FAIL: bad input unlisted_register: $verdict, where the register check must fail"; failed=1 ;;
esac

# Bad input for the shadow register check: the shadow loads on every offer
echo "bad input shadow_loads_on_offer: checking the always-on unit"
if spoil $gold_rtl $work/bad_shadow_loads_on_offer $cases/shadow_loads_on_offer.patch; then
    verdict=$(invariant $work/bad_shadow_loads_on_offer/rtl $work/bad_shadow_loads_on_offer)
else
    verdict="error: shadow_loads_on_offer.patch does not apply"
fi
case "$verdict" in
    shadow:*) echo "bad input shadow_loads_on_offer: the shadow register check fails, as it must ($verdict)" ;;
    *) echo "FAIL: bad input shadow_loads_on_offer: $verdict, where the shadow register check must fail"; failed=1 ;;
esac

# Bad input for the invariant: the core leaves reset with the detector reset
echo "bad input core_reset_bypass: deciding the invariant"
if spoil $gold_rtl $work/bad_core_reset_bypass $cases/core_reset_bypass.patch; then
    verdict=$(invariant $work/bad_core_reset_bypass/rtl $work/bad_core_reset_bypass)
else
    verdict="error: core_reset_bypass.patch does not apply"
fi
if [ "$verdict" = refuted ]; then
    echo "bad input core_reset_bypass: the invariant fails, as it must ($(cat $work/bad_core_reset_bypass/time.txt), asserted in frame $(grep -m 1 -o 'was asserted in frame [0-9]*' $work/bad_core_reset_bypass/abc.log | grep -o '[0-9]*$'))"
else
    echo "FAIL: bad input core_reset_bypass: $verdict, where the invariant must fail"
    failed=1
fi

# Part 1 on the mutant
echo "difference of the mutant from the gold design: comparing the flattened designs"
verdict=$(difference $work/design_gold/design.json $gold_rtl $work/design_mutant/design.json $mutant_rtl)
if [ "$verdict" = one-difference ]; then
    echo "difference of the mutant from the gold design: only the shadow bit's reset value"
else
    echo "FAIL: difference of the mutant from the gold design: $verdict"
    failed=1
fi

# Part 2 on both designs
for side in gold mutant; do
    echo "fan-out of the shadow bit in the $side design: listing its readers"
    verdict=$(fanout $work/design_$side/design.json)
    if [ "$verdict" = one-reader ]; then
        echo "fan-out of the shadow bit in the $side design: no port and one reader, the per-block copy, reset to 0 on core_rst_n"
    else
        echo "FAIL: fan-out of the shadow bit in the $side design: $verdict"
        failed=1
    fi
done

# Part 3 on the gold unit
echo "invariant of the always-on unit: checking and deciding it, at most $limit s"
verdict=$(invariant $gold_rtl $work/invariant)
if [ "$verdict" = proved ]; then
    echo "invariant of the always-on unit: proved, $(cat $work/invariant/time.txt) ($(grep -m 1 '^Property proved' $work/invariant/abc.log))"
elif [ "$verdict" = refuted ]; then
    echo "FAIL: invariant of the always-on unit: refuted, the counterexample is in $work/invariant/invariant.cex (inputs and registers in the order of $work/invariant/invariant.map)"
    failed=1
else
    echo "FAIL: invariant of the always-on unit: $verdict"
    failed=1
fi

echo "all steps ran in $(( $(date +%s) - begin_all )) s"
if [ $failed -ne 0 ]; then
    echo "NOT PROVED"
    exit 1
fi
echo "PROVED"
