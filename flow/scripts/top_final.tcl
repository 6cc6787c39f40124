set ::clock_tree_built 1
set stage_input build/hzd_top/6_1_fill.odb
source [file dirname [info script]]/top_load.tcl

# layout and netlist, before extraction, which drops the router's patches
global_connect
write_db build/hzd_top/6_final.odb
write_def build/hzd_top/6_final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} build/hzd_top/6_final.v
write_sdc -no_timestamp build/hzd_top/6_final.sdc

# parasitics at each corner: nominal rules, capacitance spread as between the kit's other rule sets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef build/hzd_top/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner build/hzd_top/6_final_$corner.spef
}

# functional mode on the extracted layout
set report build/hzd_top/6_final.rpt
close [open $report w]
report_slack final
report_register_clocks final
report_cross_hold final
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $report
  report_clock_skew -setup -scenes $corner -digits 3 >> $report
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
