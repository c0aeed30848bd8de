# Falcon-SISO power intent

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_core}

# Supply ports and nets
create_supply_port VDD_AON
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# Domain supplies
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Power states: the board's load switch cuts VDD_SW
add_port_state VDD_AON -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst falcon_siso_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state func -pst falcon_siso_pst -state {on on ground}
add_pst_state off -pst falcon_siso_pst -state {on off ground}

# Isolation
# The clamps exist already: AND gates on VDD_AON that u_aon's RTL instantiates
# on every u_core output, outside u_core. No cell is to be inserted for these
# strategies. The scan chain outputs have clamps of their own, open only in scan test.
set_isolation iso_core -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -isolation_signal u_aon/isolate_n -isolation_sense low -location parent
set_isolation iso_scan -domain PD_SW -elements {u_core/scan_out} -clamp_value 0 \
    -isolation_power_net VDD_AON -isolation_ground_net VSS \
    -isolation_signal test_mode -isolation_sense low -location parent
