set ::clock_tree_built 1
set stage_input 5_2_route.odb
source [file dirname [info script]]/lane_load.tcl
source [file dirname [info script]]/lane_slack.tcl

set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
report_slack "post-route repair" ", before repair"

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# setup and hold on the extracted layout; pin swaps and removals would leave wires on the wrong pins
# no repair_design here: it splits nets whose extracted parasitics then stay in place, and counts diodes as fanout
# hold is repaired to 0.06 ns, since the reroute and the final extraction take up to 10 ps of it
global_route -start_incremental
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 0.06 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
detailed_placement
check_placement -verbose

# the nets of new, resized or moved cells lose their wires, so that the router takes them afresh
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
puts "post-route repair: $rerouted nets to route again"
global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_CELL)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

write_db $::env(RESULTS_DIR)/5_3_eco.odb
