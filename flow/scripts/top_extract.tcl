set ::clock_tree_built 1
set stage_input build/hzd_top/$::env(ECO_SOURCE).odb
source [file dirname [info script]]/top_load.tcl

# parasitics of the routed layout for its repair, in a session of their own,
# since extraction drops the router's patches from the database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef build/hzd_top/$::env(ECO_SOURCE)_$corner.spef
}
