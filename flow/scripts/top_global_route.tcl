set ::clock_tree_built 1
set stage_input build/hzd_top/4_cts.odb
source [file dirname [info script]]/top_load.tcl

set block [ord::get_db_block]
set report build/hzd_top/5_1_grt.rpt

# antenna diodes at the partitions' pins, just outside their halo
source [file dirname [info script]]/block_diodes.tcl
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hzd_lane"} { lappend lanes $inst }
}
set diodes [add_block_diodes $lanes antenna_partition 7.0]
puts "global route: $diodes diodes at the partitions' pins"
global_connect
detailed_placement
check_placement -verbose

# routing resources, which the placer saw none of
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file build/hzd_top/5_1_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route" ", before repair"

# setup and hold on the routed estimate as after the tree, rerouting what moved
# hold is repaired with scan enable free, so that shift paths get it too; test mode stays low,
# since its paths through the clamps, false in every mode, would block hold buffers at the merge
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.04 -skip_pin_swap -skip_gate_cloning -verbose
mend_hold hold_grt 0.04 -global_routing
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file build/hzd_top/5_1_grt_congestion_repair.rpt

# antennas, to the limit: -ratio_margin scales only partial ratios, which the kit's metal layers do not
# set, so the margin below changes nothing; the routed stages repair with one (repair_routed_antennas)
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file build/hzd_top/5_1_grt_antennas.rpt

estimate_parasitics -global_routing
report_slack "global route"
report_cross_hold "global route"
# the scan output of lane 0, which runs about 2.5 mm along the east region to the south edge
set path [lindex [find_timing_paths -path_delay max -corner slow -to [get_ports {scan_out[2]}]] 0]
puts [format "global route: slow setup to scan_out\[2\] %.3f ns" [get_property $path slack]]
close [open $report w]
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

write_db build/hzd_top/5_1_grt.odb
