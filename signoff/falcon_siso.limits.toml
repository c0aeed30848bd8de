# Falcon-SISO detector: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 x workload power; static drop is linear in current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0             # longest bound on a crossing or an asynchronous input

# Clocks. Shift first, so that its 40 ns entry binds only in shift.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "det_clk"
modes = ["func", "off"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func", "off"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

# Port budgets, by interface
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "apr_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ext_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func", "off"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_pass_cycles"
max = 1200                     # one pass, start to last extrinsic beat

[[goal]]
figure = "bench_block_cycles"
max = 4915                     # 2,048 code bits at 50 Mbit/s and 120 MHz

# Outline, fixed at RTL freeze: 52% starting utilisation of the frozen
# netlist's cells and macros, about 4:1 (4,514 x 1,141 um die)
[[goal]]
figure = "die_area_um2"
max = 5160000
