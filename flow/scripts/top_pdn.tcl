read_db build/hzd_top/2_floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# macros
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    hzd_lane { lappend lanes [$inst getName] }
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend srams [$inst getName] }
  }
}
set column_x0 [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getBBox] xMin]]
set column_x1 [ord::dbu_to_microns [[[$block findInst [lindex $lanes 0]] getBBox] xMax]]
set sram_x0 [ord::dbu_to_microns [[[$block findInst [lindex $srams 0]] getBBox] xMin]]

# supply connections
# the partitions sit on the switched VDD_LANE, everything else on VDD_AON, and both use VSS
foreach lane $lanes {
  add_global_connection -net VDD_LANE -inst_pattern "^$lane\$" -pin_pattern {^VDD$} -power
}
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

foreach lane $lanes {
  set net [[[$block findInst $lane] findITerm VDD] getNet]
  if {[$net getName] ne "VDD_LANE"} {
    error "$lane VDD is on [$net getName]"
  }
}

set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_LANE
define_pdn_grid -name top -voltage_domains CORE

# standard cell rails
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# trunks, the full core height on TopMetal1
# west of the column: a VDD_AON strap for the port buffers, then VDD_LANE and VSS;
# east of it (design review DR-20): VDD_LANE over the logic beside the clamps, with the clock
# spine under it, since it joins no Metal1 rail of the top and leaves Metal2 to Metal5 to signals;
# then VDD_AON over the record srams' pin band, where their VDD! straps are, reaching into the
# VDDARRAY! straps beyond it, and VSS over the rest of the srams
set lane_trunk_width $::env(LANE_TRUNK_WIDTH)
set aon_trunk_width $::env(AON_TRUNK_WIDTH)
set east_vss_trunk_width $::env(EAST_VSS_TRUNK_WIDTH)
set trunk_spacing 5.0
set aon_strap_width 5.0
set clamp_band 20.0

source [file dirname [info script]]/top_trunks.tcl
set lane_span [trunk_span $lane_trunk_width]
set x [expr {$column_x0 - 10.0 - 2 * $lane_span - $trunk_spacing}]
set trunks [list [list VDD_AON [expr {$x - $trunk_spacing - $aon_strap_width}] $aon_strap_width]]
lappend trunks [list VDD_LANE $x $lane_trunk_width]
lappend trunks [list VSS [expr {$x + $lane_span + $trunk_spacing}] $lane_trunk_width]

set east_lane_x [expr {$column_x1 + $clamp_band}]
lappend trunks [list VDD_LANE $east_lane_x $lane_trunk_width]
set logic_x0 [expr {$east_lane_x + $lane_span + $trunk_spacing}]
lappend trunks [list VDD_AON $sram_x0 $aon_trunk_width]
set x [expr {$sram_x0 + [trunk_span $aon_trunk_width] + $trunk_spacing}]
lappend trunks [list VSS $x $east_vss_trunk_width]
set x [expr {$x + [trunk_span $east_vss_trunk_width]}]
if {[lindex $trunks 0 1] < $core_x0 + 20.0 || $x > $core_x1 - 20.0} {
  error "the trunks do not fit in the west strip and over the srams"
}

# a single stripe's offset is its centre line
foreach trunk $trunks {
  lassign $trunk net x width
  lassign [trunk_straps $width] count strap
  for {set k 0} {$k < $count} {incr k} {
    set strap_x [expr {$x + $k * ($strap + $::trunk_strap_gap)}]
    add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width $strap \
      -offset [expr {$strap_x + $strap / 2 - $core_x0}] -pitch [expr {$core_x1 - $core_x0}] -number_of_straps 1
  }
}

# VDD_AON and VSS straps on TopMetal1 over the top's logic, between the east VDD_LANE trunk
# and the VDD_AON trunk over the srams
set strap_pitch 40.0
set logic_x1 [expr {$sram_x0 - $trunk_spacing}]
add_pdn_stripe -grid top -layer TopMetal1 -nets {VDD_AON VSS} -width 4.0 -spacing 4.0 \
  -offset [expr {$logic_x0 - $core_x0}] -pitch $strap_pitch \
  -number_of_straps [expr {int(($logic_x1 - $logic_x0 - 12.0) / $strap_pitch) + 1}]

# edge straps on TopMetal2, one for each rail at the north and the south edge
set edge_width 20.0
# pdngen wants a stripe's offset plus its width within the core, so the north straps keep half a width clear
set edge_band [expr {3 * ($edge_width + $trunk_spacing) + $edge_width / 2}]
set edge_straps {}
foreach net {VDD_LANE VSS VDD_AON} index {0 1 2} {
  set south [expr {$core_y0 + $index * ($edge_width + $trunk_spacing)}]
  set north [expr {$core_y1 - 1.5 * $edge_width - $index * ($edge_width + $trunk_spacing)}]
  foreach y [list $south $north] {
    add_pdn_stripe -grid top -layer TopMetal2 -nets $net -width $edge_width \
      -offset [expr {$y + $edge_width / 2 - $core_y0}] -pitch [expr {$core_y1 - $core_y0}] -number_of_straps 1
    lappend edge_straps [list $net [expr {$y + $edge_width / 2}]]
  }
}

# straps on TopMetal2 across the partitions and the east region, ending on the trunks
# VDD_LANE and VSS join the partitions' TopMetal1 pins, VDD_AON feeds the west strip
# lines over 5 um wide that run side by side for more than 50 um need 5 um between them (TM2.bR)
set strap_width 8.0
set strap_spacing 5.0
set strap_group [expr {3 * $strap_width + 2 * $strap_spacing}]
set strap_y0 [expr {$edge_band + 5.0}]
set strap_span [expr {$core_y1 - $core_y0 - 2 * $edge_band - 10.0}]
add_pdn_stripe -grid top -layer TopMetal2 -nets {VDD_LANE VSS VDD_AON} -width $strap_width -spacing $strap_spacing \
  -offset $strap_y0 -pitch 60.0 -number_of_straps [expr {int(($strap_span - $strap_group) / 60.0) + 1}]

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions, joined from TopMetal2 at their TopMetal1 pins
define_pdn_grid -macro -name partitions -instances $lanes
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# record srams, whose Metal4 supply pins run east to west once turned
define_pdn_grid -macro -name record_srams -cells RM_IHPSG13_1P_512x64_c2_bm_bist
add_pdn_connect -grid record_srams -layers {Metal4 TopMetal1}

pdngen

# taps: three for each rail on each edge strap, spread over that rail's trunks
# each tap is also a block pin on TopMetal2
set top_metal2 [[[ord::get_db] getTech] findLayer TopMetal2]
set tap_file [open build/hzd_top/supply_taps.toml w]
puts $tap_file "\[power\]"
foreach net {VDD_LANE VDD_AON VSS} {
  set rail_trunks {}
  foreach trunk [lrange $trunks 1 end] {
    if {[lindex $trunk 0] eq $net} { lappend rail_trunks $trunk }
  }
  set trunk_count [llength $rail_trunks]
  set counts {}
  for {set i 0} {$i < $trunk_count} {incr i} {
    lappend counts [expr {3 / $trunk_count + ($i < 3 % $trunk_count)}]
  }
  set points {}
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setSigType [expr {$net eq "VSS" ? "GROUND" : "POWER"}]
  $bterm setIoType INOUT
  foreach strap $edge_straps {
    lassign $strap strap_net y
    if {$strap_net ne $net} continue
    # the south edge takes the north's counts in reverse, so that each trunk gets three taps
    set strap_counts [expr {$y < ($core_y0 + $core_y1) / 2 ? [lreverse $counts] : $counts}]
    foreach trunk $rail_trunks count $strap_counts {
      lassign $trunk - x width
      set span [trunk_span $width]
      for {set k 0} {$k < $count} {incr k} {
        set tap_x [expr {round(($x + $span * ($k + 0.5) / $count) * 100) / 100.0}]
        lappend points [format {["TopMetal2", %.2f, %.2f]} $tap_x $y]
        set pin [odb::dbBPin_create $bterm]
        set corners [list [expr {$tap_x - 2.5}] [expr {$y - 2.5}] [expr {$tap_x + 2.5}] [expr {$y + 2.5}]]
        odb::dbBox_create $pin $top_metal2 {*}[lmap value $corners {ord::microns_to_dbu $value}]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts $tap_file "sources.$net = \[[join $points {, }]\]"
}
close $tap_file

write_db build/hzd_top/2_pdn.odb
