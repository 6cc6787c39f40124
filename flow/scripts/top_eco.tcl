set ::clock_tree_built 1
set source $::env(ECO_SOURCE)
set stage_input build/hzd_top/$source.odb
source [file dirname [info script]]/top_load.tcl

set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner build/hzd_top/${source}_$corner.spef
}
report_slack "post-route repair" ", before repair"
report_check_types -max_slew -max_capacitance -violators

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# clock buffers that the typical-corner survey found near the clock pin slew limit, one size up
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set file [open build/hzd_top/${source}_clock_drivers.txt]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  set index [lsearch $sizes [[$inst getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    puts "post-route repair: clock driver $name is [[$inst getMaster] getName], left as it is"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  puts "post-route repair: clock driver $name now [lindex $sizes [expr {$index + 1}]]"
}
close $file

global_route -start_incremental

# slew and capacitance on the extracted wires of both corners: the standard-cell driver of each pin
# within 10% of its slew or capacitance limit goes one size up. repair_design is not run here, since
# after detailed routing it has no estimated parasitics and judges nets on wire load models (EST-0027):
# in the layout of commit d91dabb it counted antenna diodes as fanout, and split a partition-input net
# of 2.1 mm, whose buf_2 the first round had left at its 0.60 pF limit, with a buf_1 that then drove
# 459 fF against its 300 at the slow corner, with 2.99 ns of slew at the far partition's pin
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 1000 -digits 4
set checks [sta::redirect_string_end]
set resized {}
set unsized {}
foreach line [split $checks \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name limit value slack]} continue
  if {$slack >= 0.1 * $limit} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set output [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
  if {$output eq "NULL"} {
    puts "post-route repair: $name at $value for $limit, driven by a port, left as it is"
    continue
  }
  set driver [$output getInst]
  if {[[$driver getMaster] isBlock] || [$driver getName] in $resized} continue
  lappend resized [$driver getName]
  set index [lsearch $sizes [[$driver getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    set driver_pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    lappend unsized [list [get_full_name $driver_pin] sg13g2_buf_8]
    puts "post-route repair: $name at $value for $limit, driver [$driver getName] is [[$driver getMaster] getName], buffered below"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  puts "post-route repair: $name at $value for $limit, driver [$driver getName] now [lindex $sizes [expr {$index + 1}]]"
}

# the partition's Liberty view gives each input a scalar setup time, taken with a buf_4 at the pin, so
# a slower edge at the pin delays the partition's first stage beyond what the view says: in the layout
# of commit ecf65c9 u_lane1/mbist_data, driven by a buf_1 at a slew of 1.02 ns, had 0.518 ns of setup
# slack by the view and -0.064 ns in flat timing. The standard-cell driver of a partition input whose
# setup slack is less than its slew goes one size up, or gets a buffer at its pin
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == hzd_lane"] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack >= $slew} continue
  set name [get_full_name $pin]
  set output [[sta::sta_to_db_pin $pin] getNet]
  set output [$output getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  if {[[$driver getMaster] isBlock] || [$driver getName] in $resized} continue
  lappend resized [$driver getName]
  set index [lsearch $sizes [[$driver getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lappend unsized [list [get_full_name $driver_pin] sg13g2_buf_8]
    puts "post-route repair: $name slew $slew ns over its slack $slack ns, driver [$driver getName] is [[$driver getMaster] getName], buffered below"
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  puts "post-route repair: $name slew $slew ns over its slack $slack ns, driver [$driver getName] now [lindex $sizes [expr {$index + 1}]]"
}

# a macro output whose extracted load is over its limit gets a buffer at its pin, since the macro
# cannot be sized; release 1.3's first layout left a record sram data pin at 65.4 fF against its
# 64 fF. So does each standard-cell driver above that could not go a size up: in a trial layout of
# commit 0e70c73 the flop u_table_copy.tbl_addr[3], sg13g2_sdfrbpq_2, drove a broadcast net to the
# four partitions at 0.654 pF against its 0.600 pF
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set caps [sta::redirect_string_end]
set buffers $unsized
foreach line [split $caps \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
    lappend buffers [list $name sg13g2_buf_4]
  }
}
set buffered 0
foreach entry $buffers {
  lassign $entry name cell
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $name]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name cap_$::env(ECO_OUTPUT)_$buffered -net_name cap_$::env(ECO_OUTPUT)_$buffered
  puts "post-route repair: load at $name, buffer cap_$::env(ECO_OUTPUT)_$buffered ($cell) at its pin"
  incr buffered
}

# setup and hold on the extracted layout, hold with scan enable free as before
# pin swaps and removals would leave wires on the wrong pins
# hold is repaired to 0.06 ns, since the reroute and the final extraction moved release 1.0's
# endpoints by up to a few hundredths, and sign-off asks 0.04 ns at the top
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.06 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
# each round names its delay cells after its output, since the second round met the first's names
mend_hold hold_eco_$::env(ECO_OUTPUT) 0.06 ""
# the clk_cfg tree trails the top's clk_pix registers, which holds the clk_cfg to clk_pix paths
# (design review DR-19), so the clk_pix to clk_cfg endpoints, with about 1.9 ns of setup slack,
# get delay cells up to 0.10 ns, so that the 0.04 ns margin outlasts the reroute and the
# final extraction, which took up to 0.04 ns from them in release 1.0
report_cross_hold "post-route repair"
mend_hold hold_cross_$::env(ECO_OUTPUT) 0.10 "" clk_pix clk_cfg
report_cross_hold "post-route repair"
set_case_analysis 0 [get_ports scan_en]

# each gate on a partition's output net gets a diode beside it unless one stands within 10 um, as
# the partitions' loads did at global routing, since hold buffers added since then have none and the
# antenna repair's own diodes can land far from them: in release 1.3's first layout one stood 80 um
# from a hold buffer whose input wire on Metal2 reached a ratio of 417. The last round adds none
# (ECO_DIODES=0): most such diodes are legalized more than 10 um from their gate (204 of 227 in a
# start of commit 03fed2b), so each round adds about 210 again, and in a trial of commit ecf65c9 a
# third round that did so left u_clamp1.res_line[11] at 270.6 against 200 on Metal2 after its
# antenna repair
if {![info exists ::env(ECO_DIODES)] || $::env(ECO_DIODES)} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set near [expr {10 * [$block getDbUnitsPerMicron]}]
  set diodes 0
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "hzd_lane"} continue
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set guards {}
      foreach load [$net getITerms] {
        if {[$load getInst] ne $lane && [[$load getInst] getMaster] eq $diode_master} {
          lappend guards [[$load getInst] getLocation]
        }
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $lane || ![$load isInputSignal] || [$inst getMaster] eq $diode_master} continue
        lassign [$inst getLocation] x y
        set guarded 0
        foreach place $guards {
          if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $near} {
            set guarded 1
          }
        }
        if {$guarded} continue
        set diode [odb::dbInst_create $block $diode_master antenna_$::env(ECO_OUTPUT)_$diodes]
        [$diode findITerm A] connect $net
        $diode setLocation [expr {$x - [$diode_master getWidth]}] $y
        $diode setPlacementStatus PLACED
        incr diodes
      }
    }
  }
  puts "post-route repair: $diodes diodes beside gates on the partitions' outputs"
}
global_connect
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

detailed_route -output_drc build/hzd_top/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
repair_routed_antennas build/hzd_top/$::env(ECO_OUTPUT)_drc.rpt
check_antennas -report_file build/hzd_top/$::env(ECO_OUTPUT)_antennas.rpt

write_db build/hzd_top/$::env(ECO_OUTPUT).odb
