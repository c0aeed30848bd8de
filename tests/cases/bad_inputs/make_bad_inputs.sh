#!/bin/bash
# Bad inputs for the project's checks
set -euo pipefail

# Usage: make_bad_inputs.sh OUT [PLACED_DB]
# Run from the repository root. OUT must lie outside the repository. The
# netlist and database cases need PLACED_DB, a placed database (4_place.odb).
out=$1
placed=${2:-}
mkdir -p "$out"
openroad="openroad -exit -no_init -no_splash -threads 1"

# Write a copy of the constraints with one edit
constraints_with() {
    name=$1
    rm -rf "$out/$name"
    cp -r constraints "$out/$name"
    echo "bad inputs: $out/$name"
}

# Add an exception on cells that do not exist
constraints_with constraints_unmatched
cat >> "$out/constraints_unmatched/crossings.tcl" <<'EOF'

# Bad input: an exception on a synchroniser that does not exist
set_false_path -hold -to [get_cells u_aon.u_no_such_sync.sync_first_stage*]
EOF

# Add an exception that matches nothing to the flow's own file
constraints_with constraints_unmatched_flow
cat >> "$out/constraints_unmatched_flow/flow.sdc" <<'EOF'

# Bad input: a delay limit from a port that does not exist
set_max_delay 8.0 -from [get_ports test_clock]
EOF

# Leave the load switch enable without an output delay
constraints_with constraints_unconstrained
sed -i '/get_ports pwr_en\]/d' "$out/constraints_unconstrained/ports.tcl"
if grep -q "get_ports pwr_en" "$out/constraints_unconstrained/ports.tcl"; then
    echo "bad inputs: pwr_en still constrained"
    exit 1
fi

# Name a wrong isolation enable and a wrong domain element in the power intent
sed 's#u_aon/isolate_n#u_aon/isolate#' flow/falcon_siso.upf > "$out/upf_wrong_enable.upf"
sed 's#-elements {u_core}#-elements {u_cores}#' flow/falcon_siso.upf > "$out/upf_wrong_element.upf"
for file in upf_wrong_enable upf_wrong_element; do
    if cmp -s flow/falcon_siso.upf "$out/$file.upf"; then
        echo "bad inputs: $file.upf unchanged"
        exit 1
    fi
    echo "bad inputs: $out/$file.upf"
done

if [ -z "$placed" ]; then
    exit 0
fi

# Write the bad databases
for case in macro_off_grid macro_overlap supply_open; do
    CASE=$case SOURCE_DB=$placed OUT_DB=$out/$case.odb $openroad tests/cases/bad_inputs/edit_database.tcl
done

# Write the placed netlists, and a copy in which one port clamp takes its
# enable from the sequencer before the test override, and one switched
# flop is powered from VDD_AON
cat > "$out/write_netlists.tcl" <<'EOF'
read_db $::env(SOURCE_DB)
write_verilog $::env(OUT)/placed.v
write_verilog -include_pwr_gnd $::env(OUT)/placed_pg.v
EOF
SOURCE_DB=$placed OUT=$out $openroad "$out/write_netlists.tcl"
for view in placed placed_pg; do
    sed -e '/u_aon\.u_port_clamp\.g_bit\[0\]\.u_and /,/;/ s/\.B([^)]*)/.B(\\u_aon.sequencer_isolate_n )/' \
        -e '/u_core\.u_smp0\.dout_q\[0\]\$_DFF_P_ /,/;/ s/\.VDD(VDD_SW)/.VDD(VDD_AON)/' \
        "$out/$view.v" > "$out/bad_$view.v"
    if cmp -s "$out/$view.v" "$out/bad_$view.v"; then
        echo "bad inputs: bad_$view.v unchanged"
        exit 1
    fi
    echo "bad inputs: $out/bad_$view.v"
done
