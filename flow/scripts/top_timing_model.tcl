set corner $::env(TOP_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
read_liberty $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
read_liberty $::env(LANE_VIEWS)/hzd_lane_$corner.lib
read_db build/hzd_top/6_final.odb
read_spef build/hzd_top/6_final_$corner.spef

set ::clock_tree_built 1
read_sdc build/hzd_top/views/hzd_top_views.sdc
# the model carries the tree's latency from the clock port, and none from beyond it
set_clock_latency -source 0 [all_clocks]

report_clock_latency -digits 3
write_timing_model -library_name hzd_top_$corner -cell_name hzd_top build/hzd_top/views/hzd_top_$corner.lib
