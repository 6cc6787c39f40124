set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $::env(LANE_VIEWS)/hzd_lane_typ.lib
read_db build/hzd_top/$::env(ECO_SOURCE).odb
read_spef build/hzd_top/$::env(ECO_SOURCE)_typ.spef
set ::clock_tree_built 1
read_sdc constraints/hzd_top/func.sdc

# clock buffers whose register pins come within 20 ps of the 150 ps slew limit at the typical corner,
# since sign-off's extraction read 16 ps more than this one on the worst pin
set drivers {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] < 0.130} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  puts [format "clock pin %s: %.1f ps, driven by %s (%s)" [get_full_name $pin] \
    [expr {[get_property $pin slew_max] * 1000}] [get_full_name $cell] [get_property $cell ref_name]]
  if {[get_full_name $cell] ni $drivers} { lappend drivers [get_full_name $cell] }
}
set file [open build/hzd_top/$::env(ECO_SOURCE)_clock_drivers.txt w]
puts $file [join $drivers \n]
close $file
