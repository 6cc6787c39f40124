set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set scenario $::env(POWER_SCENARIO)

proc stop {reason} {
  puts "POWER $::scenario FAIL: $reason"
  exit 1
}

# typical corner, the power corner of sign-off
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# the lanes are linked from their own netlist, never from the partition's Liberty view,
# so that their cells, clock trees and parasitics count like the top's
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design hzd_top

set lanes [get_cells {u_lane0 u_lane1 u_lane2 u_lane3}]
if {[llength $lanes] != 4} {
  stop "[llength $lanes] of 4 lane instances found"
}
foreach lane $lanes {
  if {[get_property $lane is_hierarchical] != 1} {
    stop "[get_full_name $lane] is not linked to the lane netlist"
  }
}

# functional mode on the built clock trees
source constraints/hzd_top/func.sdc
set_propagated_clock [all_clocks]

read_spef $::env(POWER_TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}

# parasitics on every driver with a load; unannotated ones may only drive nothing,
# like the dummy clock loads, unused SRAM outputs and ignored address bits
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set parasitics [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $parasitics -> unannotated]
    || ![regexp {Found ([0-9]+) partially unannotated drivers} $parasitics -> partial]} {
  stop "unparsed parasitic annotation report"
}
if {$partial != 0} {
  stop "$partial drivers partially annotated with parasitics"
}
set listed 0
set loaded {}
foreach line [split $parasitics \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name not found"
  }
  if {$net ne "" && $net ne "NULL" && [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  stop "$listed of $unannotated unannotated drivers listed"
}
if {[llength $loaded] != 0} {
  stop "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# annotation, every origin other than the simulation counts against it
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set pins 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    stop "unparsed annotation line '$line'"
  }
  incr pins $count
  if {$origin eq "vcd"} {
    incr annotated $count
  }
}
if {$pins == 0} {
  stop "no pins in the annotation report"
}

report_power > $::env(POWER_REPORT)

# standard-cell power is the design's less every SRAM macro's
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  stop "design power has [llength $design] fields"
}
set total [lindex $design 3]
set macro_group [lindex $design 19]
if {![string is double -strict $total] || $total <= 0.0} {
  stop "design power '$total'"
}

set macro 0.0
set macros 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set macro [expr {$macro + [lindex [sta::instance_power $inst $scene] 3]}]
  incr macros
}

# 12 line buffers and 2 record banks; the macro group must hold exactly these
if {$macros != 14} {
  stop "$macros SRAM macros found, 14 expected"
}
if {abs($macro - $macro_group) > 1e-3 * $total} {
  stop "macro group [format %.3f [expr {$macro_group * 1e3}]] mW differs from the SRAMs' [format %.3f [expr {$macro * 1e3}]] mW"
}

puts [format "POWER %s stdcell_mw %.4f macro_mw %.4f total_mw %.4f annotated %d pins %d" \
  $scenario [expr {($total - $macro) * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}] $annotated $pins]
