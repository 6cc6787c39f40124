set ::clock_tree_built 1
set stage_input 4_cts.odb
source [file dirname [info script]]/lane_load.tcl
source [file dirname [info script]]/lane_slack.tcl

set_dont_use $::env(DONT_USE_CELLS)
set report $::env(REPORTS_DIR)/5_1_grt.rpt

# antenna diodes at the line buffers' pins, just outside their south halo
source [file dirname [info script]]/block_diodes.tcl
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} { lappend srams $inst }
}
set diodes [add_block_diodes $srams antenna_sram [lindex $::env(MACRO_HALO) 1]]
puts "global route: $diodes diodes at the SRAMs' pins"
global_connect
detailed_placement
check_placement -verbose

# routing resources
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route" ", before repair"

# setup and hold on the routed estimate, rerouting what moved
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

# antennas, with margin for the detailed router's longer wires
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

estimate_parasitics -global_routing
report_slack "global route"
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(RESULTS_DIR)/5_1_grt.odb
