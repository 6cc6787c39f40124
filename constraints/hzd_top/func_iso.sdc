# clk_pix
create_clock -name clk_pix -period 8.68 [get_ports clk_pix]
set_clock_uncertainty -setup 0.26 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# clk_cfg
# clk_pix divided by two outside the block, rising with every second clk_pix edge,
# so it is timed as a clock related to clk_pix and gets no clock group
create_clock -name clk_cfg -period 17.36 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.26 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# tck
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.26 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# functional mode with the lanes isolated
# scan and test mode are off in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# with VDD_LANE off the power controller holds every clamp enable low,
# so each clamp gives 0 and nothing from a partition output is timed
set_case_analysis 0 [get_pins u_clamp*/B]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads at the chip
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival clk_pix]
set cfg_outside [at_mean_arrival clk_cfg]
set tck_outside [at_mean_arrival tck]

# pixel streams, west edge
set pixel_inputs [get_ports pix*]
set_input_delay {*}$pix_outside -max 3.9 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs

# record stream, east edge
set_input_delay {*}$pix_outside -max 3.5 [get_ports rec_tready]
set_input_delay {*}$pix_outside -min 0.0 [get_ports rec_tready]
set record_outputs [get_ports {rec_tvalid rec_tdata rec_tlast}]
set_output_delay {*}$pix_outside -max 3.5 $record_outputs
set_output_delay {*}$pix_outside -min 0.0 $record_outputs

# axi4-lite, south edge
set cfg_inputs [get_ports {cfg_awvalid cfg_awaddr cfg_wvalid cfg_wdata cfg_wstrb cfg_bready cfg_arvalid cfg_araddr cfg_rready}]
set_input_delay {*}$cfg_outside -max 8.7 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp cfg_arready cfg_rvalid cfg_rdata cfg_rresp cfg_irq}]
set_output_delay {*}$cfg_outside -max 8.7 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# jtag, south edge
set jtag_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tck_outside -max 20.0 $jtag_inputs
set_input_delay {*}$tck_outside -min 0.0 $jtag_inputs
set jtag_outputs [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_outside -max 20.0 $jtag_outputs
set_output_delay {*}$tck_outside -min 0.0 $jtag_outputs

# scan, south edge
# the scan ports stand still in operation and keep the partition's control budget on inputs,
# so that the partition's own scan arcs stay timed against clk_pix; scan_out is read only in
# shift, so outside it its budget is 3.0 ns, which leaves a chain tail in lane 0 the die's
# height to reach the south edge before the clock tree is built
set scan_inputs [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$pix_outside -max 4.0 $scan_inputs
set_input_delay {*}$pix_outside -min 0.0 $scan_inputs
set_output_delay {*}$pix_outside -max 3.0 [get_ports scan_out]
set_output_delay {*}$pix_outside -min 0.0 [get_ports scan_out]

# resets, south edge
set reset_inputs [get_ports {rst_pix_n rst_cfg_n}]
set_input_delay {*}$pix_outside -max 0.0 $reset_inputs
set_input_delay {*}$pix_outside -min 0.0 $reset_inputs
# both resets are asserted asynchronously and released through a synchroniser in the domain they reset,
# so they are bounded to one clk_pix period and keep no hold check
set_max_delay 8.68 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# tck crossings
# tck is asynchronous to clk_pix: the bist request enters clk_pix through a synchroniser, and the
# bist status reaches the TAP through synchronisers or stays static while the TAP captures it,
# so each crossing is bounded to one clk_pix period and keeps no hold check
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_pix]
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks tck]
# trst_n reaches clk_pix only at the clear of the bist handshake's reset synchroniser, which releases
# it on clk_pix, so it is bounded to its budget outside the block plus one clk_pix period
set_max_delay 28.68 -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks clk_pix]
