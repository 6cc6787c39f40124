set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(LANE_VIEWS)/hzd_lane_slow.lib
read_db build/hzd_top/1_synth.odb

# one tie cell for every tied pin, ahead of buffer removal so that no buffer hides a tie
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# synthesis buffers, repaired again after placement
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.48
set row_height 3.78

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# macros
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    hzd_lane { lappend lanes [$inst getName] }
    RM_IHPSG13_1P_512x64_c2_bm_bist { lappend srams [$inst getName] }
  }
}
set lanes [lsort $lanes]
set srams [lsort $srams]

set lane_master [$db findMaster hzd_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

# the record srams are turned a quarter, so that the long edge with every signal pin stands upright
set sram_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [ord::dbu_to_microns [$sram_master getHeight]]
set sram_height [ord::dbu_to_microns [$sram_master getWidth]]

# standard cell area of the top
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# column of partitions, lane 0 at the north
# lanes 1 and 2 leave a channel between them for the pixel controls that cross to the east
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set column_clearance [expr {3 * $row_height}]
set lane_gap [expr {3 * $row_height}]
set lane_channel [expr {8 * $row_height}]
set column_height [expr {4 * $lane_height + 2 * $lane_gap + $lane_channel}]
set core_height [snap [expr {$column_height + 2 * $column_clearance}] $row_height]

# west strip: port buffers, the VDD_AON strap, the VDD_LANE and VSS trunks
set trunk_spacing 5.0
set trunk_clearance 10.0
set lane_trunk_width $::env(LANE_TRUNK_WIDTH)
set port_band 30.0
set aon_strap_width 5.0
source [file dirname [info script]]/top_trunks.tcl
set west_strip [expr {$port_band + $aon_strap_width + 2 * [trunk_span $lane_trunk_width] + 3 * $trunk_spacing + $trunk_clearance}]
set west_strip [snap $west_strip $site_width]

# east margin: the east trunks lie over the top's logic and the record srams (top_pdn.tcl),
# and pdngen wants a stripe's offset plus its full width inside the core, so the last trunk,
# which ends a few um past the srams' east edge, keeps about 20 um clear of the core edge
set east_strip 20.0

# east region: clamps, logic beside the record srams, the srams
# logic is spread over the core height at the utilization below,
# after scan flops, port buffers and repair have grown it by about a third;
# with no rows from the srams to the east edge, 0.45 left the placer spilling cells into the
# channel between lanes 1 and 2 and the west strip, and global routing overflowed at the
# channel's east end, so the band is held to about a third
set clamp_band 15.0
set sram_halo 10.0
set sram_channel 50.0
set utilization 0.32
set logic_width [expr {$cell_area * 1.35 / $utilization / $core_height}]
set east_width [snap [expr {5.0 + $clamp_band + $logic_width + $sram_width + 2 * $sram_halo}] $site_width]

set core_width [expr {$west_strip + $lane_width + $east_width + $east_strip}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: die %.2f x %.2f um, east region %.2f um, top cells %.0f um2" \
  $die_width $die_height $east_width $cell_area]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# routing tracks
# the platform's tracks miss the cells' 0.48 um grid and the partitions' pins on 0.42 um,
# so Metal1 to Metal5 get the layers' own pitches, which also cuts detailed routing time
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# partitions, placed upward from lane 3
set column_x0 [expr {$core_x0 + $west_strip}]
set column_x1 [expr {$column_x0 + $lane_width}]
set lane_y [expr {$core_y0 + $column_clearance}]
foreach lane [lreverse $lanes] step [list $lane_gap $lane_channel $lane_gap 0] {
  set inst [$block findInst $lane]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $column_x0] [ord::microns_to_dbu $lane_y]
  dict set lane_bottom $lane $lane_y
  set lane_y [expr {[snap [expr {$lane_y + $lane_height + $step - $core_y0}] $row_height] + $core_y0}]
}
set middle_y [expr {[dict get $lane_bottom [lindex $lanes 1]] - $lane_channel / 2}]

# record srams, east of the merge with their pins facing it
set east_strip_x0 [expr {$core_x1 - $east_strip}]
set sram_x [expr {$east_strip_x0 - $sram_halo - $sram_width}]
set sram_x [expr {floor(($sram_x - $core_x0) / $site_width) * $site_width + $core_x0}]
set sram_y {}
lappend sram_y [snap [expr {$middle_y + $sram_channel / 2 - $core_y0}] $row_height]
lappend sram_y [snap [expr {$middle_y - $sram_channel / 2 - $sram_height - $core_y0}] $row_height]
set sram_y [lmap y $sram_y {expr {$y + $core_y0}}]
foreach sram $srams y $sram_y {
  # R270 puts the pins on the west edge, or else R90 does
  set inst [$block findInst $sram]
  $inst setOrient R270
  $inst setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $y]
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_x [expr {$pin_x + [ord::dbu_to_microns [[$iterm getBBox] xCenter]]}]
    incr pins
  }
  if {$pin_x / $pins > $sram_x + $sram_width / 2} {
    $inst setOrient R90
    $inst setLocation [ord::microns_to_dbu $sram_x] [ord::microns_to_dbu $y]
  }
}

foreach inst [concat $lanes $srams] {
  [$block findInst $inst] setPlacementStatus FIRM
}
cut_rows -halo_width_x 5.0 -halo_width_y 5.0

# a row loses the part between x0 and x1 (dbu), keeping what lies on either side
proc cut_row_span {block row x0 x1} {
  set box [$row getBBox]
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1} return
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set west_sites [expr {($x0 - $row_x) / $step}]
  if {$west_sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_end - $east_x) / $step}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
  }
}

# the channel between lanes 1 and 2 keeps rows only over the west part of the column, for the
# repeaters of the pixel controls that cross it; with rows up to the east region the placer filled
# the channel's east end with the merge's queue registers, and global routing overflowed at its mouth
set channel_y0 [ord::microns_to_dbu [expr {$middle_y - $lane_channel / 2}]]
set channel_y1 [ord::microns_to_dbu [expr {$middle_y + $lane_channel / 2}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} continue
  cut_row_span $block $row [ord::microns_to_dbu [expr {$column_x0 + 1200.0}]] [ord::microns_to_dbu [expr {$column_x1 + 5.0}]]
}

# no rows from the srams' halo to the east edge: a row there is fed on VDD_AON only from the trunk
# over the srams, along its Metal1 rail (design review DR-21), and with no rows the trunks over the
# srams drop no via stacks, so the record ports' wires pass between the srams on Metal2 to Metal5
foreach row [$block getRows] {
  cut_row_span $block $row [ord::microns_to_dbu [expr {$sram_x - $sram_halo}]] [ord::microns_to_dbu $core_x1]
}

# pixel pins, level with the partition pins they feed
foreach bterm [$block getBTerms] {
  if {![regexp {^pix(\d)_(.+)$} [$bterm getName] -> index field]} continue
  set iterm [[$block findInst [lindex $lanes $index]] findITerm pix_$field]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  place_pin -pin_name [$bterm getName] -layer [$layer getName] \
    -location [list 0 [ord::dbu_to_microns [[$iterm getBBox] yCenter]]] \
    -pin_size {0.6 0.2} -force_to_die_boundary
}

# other pins by side: records east beside the channel between the srams, the rest south
proc pin_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return $names
}

set south_x0 [expr {$column_x1 + 10.0}]
set south_step [expr {($east_strip_x0 - $south_x0) / 20.0}]
set_io_pin_constraint -pin_names [pin_names $block {rec_*}] \
  -region right:[expr {$middle_y - 100.0}]-[expr {$middle_y + 100.0}]
set_io_pin_constraint -pin_names [pin_names $block {scan_* test_mode}] \
  -region bottom:$south_x0-[expr {$south_x0 + 6 * $south_step}]
set_io_pin_constraint -pin_names [pin_names $block {clk_* rst_*}] \
  -region bottom:[expr {$south_x0 + 6 * $south_step}]-[expr {$south_x0 + 8 * $south_step}]
set_io_pin_constraint -pin_names [pin_names $block {cfg_*}] \
  -region bottom:[expr {$south_x0 + 8 * $south_step}]-[expr {$south_x0 + 17 * $south_step}]
set_io_pin_constraint -pin_names [pin_names $block {tck tms tdi trst_n tdo tdo_en}] \
  -region bottom:[expr {$south_x0 + 17 * $south_step}]-[expr {$south_x0 + 20 * $south_step}]
place_pins -hor_layers Metal3 -ver_layers Metal2

# scan flops
# the top's own flops become scan flops before the grid is built, and the chains are stitched
# by location after global placement; the TAP on tck is not scanned
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp_* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable [[$block findBTerm scan_en] getNet]
set scanned [dict create]
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $scan_twin $cell]} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni {clk_pix clk_cfg}} continue
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $cell]] ${name}_scan]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$twin findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $twin rename $name
  odb::dbStringProperty_create $twin scan_domain $domain
  dict incr scanned $domain
}
puts "scan flops: $scanned"

write_db build/hzd_top/2_floorplan.odb
