# Falcon-SISO switched domain off

# Detector clock, 120 MHz
create_clock -name det_clk -period 8.333 [get_ports det_clk]
set_clock_uncertainty -setup 0.25 [get_clocks det_clk]
set_clock_uncertainty -hold 0.05 [get_clocks det_clk]

# Bus clock, 75 MHz
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the test inputs off
# The domain is off only in function, with test_mode and scan_en at 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the clamps closed
# The sequencer's isolate_n register is 0 while the domain is off, so every
# clamp reads 0 and the switched-domain outputs are constant.
set_case_analysis 0 [get_pins u_aon.u_pwr_seq.isolate_n*/Q]

# Stop the switched clock
# The sequencer's clock enable is 0 while the domain is off, so the clock gate
# holds the switched-domain clock low and only always-on paths are timed.
set_case_analysis 0 [get_pins u_aon.u_pwr_seq.core_clk_en*/Q]

# Crossings and ports
set sdc_folder [file dirname [info script]]
source $sdc_folder/crossings.tcl
source $sdc_folder/ports.tcl
source $sdc_folder/bist.tcl
