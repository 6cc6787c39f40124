include = "signoff/hzd_top.limits.toml"
design = "design.json"
patience = 4

# clk_cfg is clk_pix divided by two outside the block
related_clocks = [["clk_pix", "clk_cfg"]]

[files]
synth = "build/hzd_top/1_synth.v"
odb = "build/hzd_top/6_final.odb"
gds = "build/hzd_top/6_final.gds"

# the kit's recommended rules too, which sign-off leaves out above 10,000 cells unless asked
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/hzd_top/func.sdc"]

[[mode]]
name = "func_iso"
sdc = ["constraints/hzd_top/func_iso.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzd_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hzd_top/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the platform's copy of this Liberty limits the outputs to a max_capacitance of 6.4e-14 pF,
# so the kit's own views stand in, as in the flow
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "hzd_lane"
lef = "build/hzd_lane/views/hzd_lane.lef"
gds = "build/hzd_lane/6_final.gds"
lib = { slow = "build/hzd_lane/views/hzd_lane_slow.lib", typical = "build/hzd_lane/views/hzd_lane_typ.lib", fast = "build/hzd_lane/views/hzd_lane_fast.lib" }

# bound probes plant SRAM read faults and watch the root clock gates, so this bench reaches inside the design
[[extra_bench]]
top = "hzd_probe_tb"
files = ["tb/hzd_probe_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=sram_fault +sram=2 +stuck=0", "+test=sram_fault +sram=2 +stuck=1", "+test=sram_fault +sram=7 +stuck=0", "+test=sram_fault +sram=12 +stuck=0", "+test=sram_fault +sram=12 +stuck=1", "+test=gate_drain", "+test=tck_stopped"]

# the main bench is locked, so the tests of the reset and table-copy faults found after release 1.2
# stand in a bench of their own, whose harness can drive the lanes' streams apart
[[extra_bench]]
top = "hzd_fault_tb"
files = ["tb/hzd_fault_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=port_reset", "+test=port_ready", "+test=bist_reset", "+test=bist_length", "+test=lane_lag", "+test=cfg_copy"]

# release 1.1: the outline from measured power, about 3,280 um wide at the column's height
# (the specification's section on trunk widths); the locked goal of 10,555,000 stays beside it
[[goal]]
figure = "die_area_um2"
max = 9000000

# structure
[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words at byte addresses, so the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "no register field reaches above bit 11, so the upper data bits and their byte strobes are not read"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, whose low bit is 0"

[[allow]]
what = "constant_output"
names = ["rec_tlast"]
reason = "every record is a packet of its own, so rec_tlast is 1 on every transfer"

# clock domain crossings
# clk_cfg is clk_pix divided by two, so only tck and the raw resets cross into clk_pix
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_clock_reset.u_pix_reset.meta", "u_clock_reset.u_pix_reset.q", "u_clock_reset.u_axi_reset.meta", "u_clock_reset.u_axi_reset.q"]
reason = "rst_pix_n is asserted asynchronously and released through two-stage reset synchronisers in clk_pix"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_clock_reset.u_axi_reset.meta", "u_clock_reset.u_axi_reset.q", "u_clock_reset.u_port_reset.meta", "u_clock_reset.u_port_reset.q", "u_clock_reset.u_axi_live.meta"]
reason = "rst_cfg_n is asserted asynchronously and released through two-stage reset synchronisers, and its state reaches the AXI write handshake through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_clock_reset.u_tap_reset.meta", "u_clock_reset.u_tap_reset.q"]
reason = "trst_n clears the BIST start handshake on the clk_pix side through a two-stage reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_mbist.started", "u_mbist.busy", "u_mbist.done"]
reason = "the BIST start handshake between tck and clk_pix, each level through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.not_tested"]
reason = "the result bits are held from the end of a run until the next start, and the TAP captures them only while its synchronised done is 1 and it sees no run busy"

# the top's own chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after global placement"

# scan ports outside shift: inputs at the lane's own control budget, scan_out at 3.0 ns,
# since it is read only in shift (the constraints' scan section says why)
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_iso", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func", "func_iso", "bist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_iso", "bist"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# functional ports in shift, at their functional budgets
[[timing.port]]
name = "pix*"
modes = ["shift"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 20

# three taps of each rail on each TopMetal2 edge strap, as the grid stage places them
# (build/hzd_top/supply_taps.toml, written by flow/scripts/top_pdn.tcl)
[power]
sources.VDD_LANE = [["TopMetal2", 97.98, 21.34], ["TopMetal2", 2420.13, 21.34], ["TopMetal2", 2462.63, 21.34], ["TopMetal2", 76.73, 2712.94], ["TopMetal2", 119.23, 2712.94], ["TopMetal2", 2441.38, 2712.94]]
sources.VDD_AON = [["TopMetal2", 2768.69, 71.34], ["TopMetal2", 2787.02, 71.34], ["TopMetal2", 2805.35, 71.34], ["TopMetal2", 2768.69, 2662.94], ["TopMetal2", 2787.02, 2662.94], ["TopMetal2", 2805.35, 2662.94]]
sources.VSS = [["TopMetal2", 187.98, 46.34], ["TopMetal2", 2852.02, 46.34], ["TopMetal2", 2917.02, 46.34], ["TopMetal2", 166.73, 2687.94], ["TopMetal2", 209.23, 2687.94], ["TopMetal2", 2884.52, 2687.94]]
