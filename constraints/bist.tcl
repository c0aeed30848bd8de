# Falcon-SISO memory BIST data path

# Time the BIST data into the macros over two detector cycles
# The controller's bist_data register takes a March element's data value on
# the cycle after the element starts, and holds it for the whole element. The
# element's first write is issued two cycles after the element starts (its
# read comes first, or, in the first element, the start cycle itself), and its
# write enable is registered, so the macros capture a new data value no
# earlier than the second edge after it changes. The macro models check this
# at every BIST write in every bench and netlist run. The register drives
# 608 macro pins across the die. Hold stays on the launch edge.
set bist_data_register [get_cells u_core.u_mbist_ctrl.bist_data*]
set bist_data_pins [get_pins u_core.*.u_macro/A_BIST_DIN*]
set_multicycle_path 2 -setup -from $bist_data_register -to $bist_data_pins
set_multicycle_path 1 -hold -from $bist_data_register -to $bist_data_pins
