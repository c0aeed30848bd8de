# Falcon-SISO crossing bounds

# Bound every crossing to 8 ns, under one det_clk period. Data held in a
# handshake then settles before the destination can see its request, which
# spends at least one full destination cycle in the synchroniser.
set crossing_bound 8.0

# Collect the captures on det_clk
set on_detector [get_cells {
    u_aon.u_command_sync.u_request_sync.sync_first_stage*
    u_aon.u_command_sync.dst_data*
    u_aon.u_cfg_sync.u_request_sync.sync_first_stage*
    u_aon.u_cfg_sync.dst_data*
    u_aon.u_status_sync.u_acknowledge_sync.sync_first_stage*
}]

# Collect the captures on hclk
set on_bus [get_cells {
    u_aon.u_command_sync.u_acknowledge_sync.sync_first_stage*
    u_aon.u_cfg_sync.u_acknowledge_sync.sync_first_stage*
    u_aon.u_status_sync.u_request_sync.sync_first_stage*
    u_aon.u_status_sync.dst_data*
    u_aon.u_shadow_valid_sync.sync_first_stage*
    u_aon.u_level_sync.sync_first_stage*
    u_aon.u_det_reset_bus_sync.sync_first_stage*
    u_aon.u_det_epoch_sync.sync_first_stage*
}]

# Bound the bus-to-detector crossings
# hclk and det_clk are asynchronous, so these paths have no common edge: they
# keep a delay limit in place of a setup check, and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to $on_detector
set_false_path -hold -from [get_clocks hclk] -to $on_detector

# Bound the detector-to-bus crossings
# These also cross between asynchronous clocks: a delay limit in place of a
# setup check, and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks det_clk] -to $on_bus
set_false_path -hold -from [get_clocks det_clk] -to $on_bus

# Give the asynchronous inputs an arrival
# Without an input delay the timer counts their first registers as unconstrained
# endpoints, although the limits below hold them. Zero on det_clk serves, since
# the limits replace the clocked check.
set_input_delay 0.0 -clock det_clk [get_ports {pwr_good det_rst_n}]

# Collect the rail status synchroniser
set rail_status_sync [get_cells u_aon.u_pwr_good_sync.sync_first_stage*]

# Bound the rail status
# pwr_good changes at any time and goes only to its synchroniser, so it has a
# delay limit and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pwr_good] -to $rail_status_sync
set_false_path -hold -from [get_ports pwr_good] -to $rail_status_sync

# Bound the bus reset into the detector domain
# hresetn also reaches the event flags' synchroniser on det_clk, asynchronously
# to it, so that path has a delay limit and no hold check.
set bus_reset_sync [get_cells u_aon.u_bus_reset_sync.sync_first_stage*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports hresetn] -to $bus_reset_sync
set_false_path -hold -from [get_ports hresetn] -to $bus_reset_sync

# Bound the detector reset
# det_rst_n is asserted at any time and released through its synchroniser, or
# held still by the tester in scan test, so it has a delay limit and no removal check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]
