# Falcon-SISO layout flow constraints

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

# Crossings and ports
set sdc_folder [file dirname [info script]]
source $sdc_folder/crossings.tcl
source $sdc_folder/ports.tcl
source $sdc_folder/bist.tcl

# Leave the test inputs free
# With no case analysis on test_mode and scan_en, function and shift paths are
# timed together, so hold repair covers the scan chains too. Both inputs are
# static while the tester shifts or captures, and reach registers on either
# clock, so each gets a delay limit in place of a clocked budget and no hold check.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay 0.0 -clock det_clk $test_inputs
set_max_delay 8.0 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs
