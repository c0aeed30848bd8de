# Falcon-SISO sign-off configuration
include = "signoff/falcon_siso.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/falcon_siso/1_synth.v"
odb = "build/falcon_siso/6_final.odb"
gds = "build/falcon_siso/6_final.gds"

# Memories
# The models wrap the kit's behaviour with the testbench's stuck bits. The two-port model also spoils a read
# of the row that the other port writes in the same cycle, because the macro has no conflict handling.
# The layout is made with the flow's copy of each view, whose input gate areas are scaled down for the
# memory's own wire (flow/common.tcl, write_macro_lefs); size, pins and obstructions are the kit's.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/falcon_siso/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
model = ["tb/bench_state.sv", "tb/model_sp512x64.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef = "build/falcon_siso/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
model = ["tb/bench_state.sv", "tb/model_sp512x32.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef = "build/falcon_siso/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
model = ["tb/bench_state.sv", "tb/model_tp256x32.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
reason = "asserted asynchronously into the catch flop of u_aon.u_det_reset_sync, whose two further flops carry assertion and release to the detector registers on det_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_good"]
reason = "the load switch's rail status, an asynchronous input, through u_aon.u_pwr_good_sync"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_aon.u_ahb_regs.*", "u_aon.u_shadow_valid_sync.*", "u_aon.u_status_sync.dst_valid"]
reason = "the bus reset, released on hclk as AHB-Lite requires and timed by the SDC as a bus input, clears the bus registers, the shadow-valid synchroniser and the status handshake's valid flag at their asynchronous reset pins and reaches no data pin; the status handshake's hold takes it through u_aon.u_bus_reset_late_sync, which makes it asynchronous to hclk for the crossing search"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
reason = "the bus reset level, read on det_clk through u_aon.u_bus_reset_sync so that the event flags clear only while both resets are asserted, and on hclk through u_aon.u_bus_reset_late_sync to hold the status handshake"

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
from = ["u_aon.u_det_reset_sync.reset_second_stage"]
reason = "the detector reset level, read on hclk through u_aon.u_det_reset_bus_sync to mask the status copy while the detector is in reset and to find power-up"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.u_pwr_seq.shadow_valid", "u_aon.u_pwr_seq.level_status"]
reason = "status levels from the sequencer to the bus side, one two-flop synchroniser a bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon.det_epoch"]
reason = "the detector reset count, two bits of Gray code that change one at a time, read on hclk through u_aon.u_det_epoch_sync and carried with each configuration load"

[[crossing]]
scheme = "qualified"
from = ["u_aon.u_command_sync.g_hold.src_hold", "u_aon.u_cfg_sync.g_hold.src_hold", "u_aon.u_pwr_seq.snapshot"]
reason = "handshake data, held from the request until the acknowledge returns and taken only on the synchronised request; no reset reaches the held data, the request or the acknowledge, and the destination takes nothing while it is in reset"

# Scan stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the ten chains, and the RTL reads no scan input and ties the scan outputs low"

# Inputs that the design does not read
# AHB-Lite's htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE,
# BUSY), and the slave takes BUSY as IDLE, so htrans[0] is never needed.
[[retimed]]
registers = ["u_aon.u_command_sync.u_acknowledge_sync.*", "u_aon.u_cfg_sync.u_acknowledge_sync.*", "u_aon.u_status_sync.u_acknowledge_sync.*"]
reason = "each acknowledge synchroniser resets to 1 in the RTL, and its reset is tied off only at the handshake's instance, so synthesis maps its two stages onto reset-to-0 flops with inverters at D and Q and they hold the inverted value; the outputs are proved equal to the RTL, and equiv proves the final netlist equal to the synthesised one"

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
# The kit's main deck measures TM2.bR (space beside TopMetal2 lines over
# 5 um wide) in a way that passes two wide lines 2 um apart; the own deck
# measures the rule as the kit states it. The extra rules, and the antenna
# rule with the memories' own wire and gates, are judged on the final GDS by
# the own check kit_rules (scripts/check_kit_rules.py).
[decks]
extra_rules = false
own = ["signoff/rules/topmetal2_wide_space.drc"]

# Power sources
# Four TopMetal2 taps a rail, at the eighths of the block's width on the
# straps a quarter of the height in from each edge. The always-on rail has
# TopMetal2 only along its north and south strips.
[power]
sources.VDD_AON = [["TopMetal2", 564.3, 1131.22], ["TopMetal2", 1692.9, 12.34], ["TopMetal2", 2821.5, 1131.22], ["TopMetal2", 3950.1, 12.34]]
sources.VDD_SW = [["TopMetal2", 564.3, 874.16], ["TopMetal2", 1692.9, 344.96], ["TopMetal2", 2821.5, 874.16], ["TopMetal2", 3950.1, 344.96]]
sources.VSS = [["TopMetal2", 564.3, 859.16], ["TopMetal2", 1692.9, 329.96], ["TopMetal2", 2821.5, 859.16], ["TopMetal2", 3950.1, 329.96]]
