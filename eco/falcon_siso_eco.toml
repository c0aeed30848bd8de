# Falcon-SISO release 1.2 sign-off configuration
# Release 1.2 is release 1.1 with the EXT_CLIP field, made on the metal
# layers alone from spare cells. Its RTL, bench and constraints are the
# release's with eco/ext_clip.patch applied, in a copy that make writes.
include = "signoff/falcon_siso.limits.toml"
design = "build/falcon_siso_eco_src/design.json"
patience = 4

# Layout of the ECO, netlist of the patched RTL
# The patched RTL is synthesised with the release's synthesis script, so
# equivalence compares the rewired layout with the new function.
[files]
synth = "build/falcon_siso_eco_synth/1_synth.v"
odb = "build/falcon_siso_eco/6_final.odb"
gds = "build/falcon_siso_eco/6_final.gds"

# Frozen against release 1.1
# Spare cells are rewired in metal alone, so every cell and the fill keep
# their places, and the ports, pins and outline stay. The layers above
# Metal5 carry only the power grid. Metal2 to Metal5 are left free, since the
# router also moves wires of neighbouring nets and clock trunks.
[frozen]
start = "build/falcon_siso/6_final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_aon.spare_g00_dff_0", "u_aon.spare_g00_dff_2", "u_core.spare_g56_dff_2"]
reason = "the three spare flops of EXT_CLIP (bus register on hclk, shadow bit on det_clk, per-block copy on the pipeline clock) join a clock and add one sink each to its tree"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

# Memories
# The models wrap the kit's behaviour with the testbench's stuck bits. The two-port model also spoils a read
# of the row that the other port writes in the same cycle, because the macro has no conflict handling.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/bench_state.sv", "tb/model_sp512x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/bench_state.sv", "tb/model_sp512x32.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/bench_state.sv", "tb/model_tp256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["build/falcon_siso_eco_src/constraints/func.sdc"]

[[mode]]
name = "off"
sdc = ["build/falcon_siso_eco_src/constraints/off.sdc"]

[[mode]]
name = "shift"
sdc = ["build/falcon_siso_eco_src/constraints/shift.sdc"]

# Streaming ports keep their functional budgets in the other modes
[[timing.port]]
name = "smp_*"
modes = ["off", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["apr_*", "ext_*"]
modes = ["off", "shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 15

# Bus ports in shift
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 15

# Bus reset, released on hclk like the other bus inputs
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"

# Load switch enable, at the extrinsic output budget
[[timing.port]]
name = "pwr_en"
output_ns = [0.0, 3.8]
load_ff = 15

# Scan ports, 40% of their clock's period (16 ns in shift)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 15

# Clocks and the asynchronous inputs, which have only a driver
[[timing.port]]
name = ["det_clk", "hclk", "det_rst_n", "pwr_good", "test_mode", "scan_en"]
driver = "sg13g2_buf_4"

# Crossings. The scan-test reset bypass comes first, since its entry leaves out
# the main mode.
[[crossing]]
scheme = "other"
from = ["det_rst_n"]
modes = ["shift"]
reason = "test_mode passes the raw detector reset to every det_clk register, and the tester holds it still while shifting"

[[crossing]]
scheme = "reset"
from = ["det_rst_n"]
modes = ["func", "off"]
reason = "asserted asynchronously and released through the two-flop reset synchroniser u_aon.u_det_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the load switch's rail status, an asynchronous input, through u_aon.u_pwr_good_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_command_sync.request", "u_aon.u_cfg_sync.request", "u_aon.u_status_sync.request"]
reason = "handshake requests, held until acknowledged, each through its two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_command_sync.acknowledge", "u_aon.u_cfg_sync.acknowledge", "u_aon.u_status_sync.acknowledge"]
reason = "handshake acknowledges, held until the request falls, each through its two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_pwr_seq.shadow_valid", "u_aon.u_pwr_seq.level_status"]
reason = "status levels from the sequencer to the bus side, one two-flop synchroniser a bit"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_ahb_regs.command", "u_aon.u_ahb_regs.bm_shift", "u_aon.u_ahb_regs.pwr_counts", "u_aon.u_pwr_seq.snapshot"]
reason = "handshake data, held from the request until the acknowledge returns and taken only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_aon.spare_g00_dff_0"]
to = ["u_aon.spare_g00_dff_2"]
reason = "EXT_CLIP's bus register, a spare flop, is handshake data like BM_SHIFT: held from the request until the acknowledge returns, and taken into its shadow bit, another spare flop, only on the configuration handshake's take"

# Scan stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the ten chains, and the RTL reads no scan input and ties the scan outputs low"

# Inputs that the design does not read
# AHB-Lite's htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE,
# BUSY), and the slave takes BUSY as IDLE, so htrans[0] is never needed.
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats BUSY as IDLE"

# Coverage exclusions
[[coverage.exclude]]
module = "pwr_seq"
text = ["default: begin"]
reason = "the sequencer state resets to STATE_OFF and every assignment names one of its ten codes, so no input leads to codes 10 to 15"

# Decks
# The kit's extra DRC rule sets are left out, as sign-off's release run leaves
# them out for a block of over 10,000 cells. Run flat on one thread, two of
# them (the latch-up set and the largest full-deck set) had not ended after
# 2 h 50 min on this block's GDS. The main front-end, back-end and well rules run.
[decks]
extra_rules = false

# Power sources
# Four TopMetal2 taps a rail, at the eighths of the block's width on the
# straps a quarter of the height in from each edge. The always-on rail has
# TopMetal2 only along its north and south strips.
[power]
sources.VDD_AON = [["TopMetal2", 564.3, 1131.22], ["TopMetal2", 1692.9, 12.34], ["TopMetal2", 2821.5, 1131.22], ["TopMetal2", 3950.1, 12.34]]
sources.VDD_SW = [["TopMetal2", 564.3, 874.16], ["TopMetal2", 1692.9, 344.96], ["TopMetal2", 2821.5, 874.16], ["TopMetal2", 3950.1, 344.96]]
sources.VSS = [["TopMetal2", 564.3, 859.16], ["TopMetal2", 1692.9, 329.96], ["TopMetal2", 2821.5, 859.16], ["TopMetal2", 3950.1, 329.96]]
