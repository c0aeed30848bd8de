# Falcon-SISO functional mode

# Detector clock, 120 MHz
# The switched-domain clock is the always-on clock gate's output, and det_clk
# propagates through it, so it needs no clock of its own.
create_clock -name det_clk -period 8.333 [get_ports det_clk]
set_clock_uncertainty -setup 0.25 [get_clocks det_clk]
set_clock_uncertainty -hold 0.05 [get_clocks det_clk]

# Bus clock, 75 MHz
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the test inputs off
# Function runs with test_mode and scan_en at 0.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Crossings and ports
set sdc_folder [file dirname [info script]]
source $sdc_folder/crossings.tcl
source $sdc_folder/ports.tcl
source $sdc_folder/bist.tcl
