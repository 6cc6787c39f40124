include = "signoff/hzd_lane.limits.toml"
design = "designs/hzd_lane.json"

[files]
synth = "build/hzd_lane/1_synth.v"
odb = "build/hzd_lane/6_final.odb"
gds = "build/hzd_lane/6_final.gds"

# the kit's recommended rules too, which sign-off leaves out above 10,000 cells unless asked
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/hzd_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzd_lane/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hzd_lane/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the record buffer's macro, simulated in the bench that tests the lane in place
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# bound probes plant SRAM read faults in lane 0 and watch the root clock gates, so this bench reaches inside the design
[[extra_bench]]
top = "hzd_probe_tb"
files = ["rtl/hzd_sram_1p512x64.sv", "rtl/hzd_merge.sv", "rtl/hzd_record_buffer.sv", "rtl/hzd_stream_out.sv", "rtl/hzd_clamp.sv", "rtl/hzd_regfile.sv", "rtl/hzd_table_copy.sv", "rtl/hzd_power_ctrl.sv", "rtl/hzd_clock_reset.sv", "rtl/hzd_mbist.sv", "rtl/hzd_tap.sv", "rtl/hzd_top.sv", "tb/hzd_probe_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=sram_fault +sram=2 +stuck=0", "+test=sram_fault +sram=2 +stuck=1", "+test=gate_drain", "+test=tck_stopped"]

# chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# port budgets shared out from the top's, derived in the specification
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "pix_*"
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "res_*"
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mbist_fail*"
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20
