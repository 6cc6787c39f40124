set ::clock_tree_built 1
set stage_input build/hzd_top/5_5_eco.odb
source [file dirname [info script]]/top_load.tcl

# fill without decap cells, which break Metal1 spacing to the routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# supply tap pins on the 5 nm drawing grid; a grid stage before its taps were rounded
# to 10 nm drew them off it, which the kit's DRC deck flags
set block [ord::get_db_block]
set snapped 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set grid [lmap value $edges {expr {$value / 5 * 5}}]
      if {$grid eq $edges} continue
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$grid
      incr snapped
    }
  }
}
puts "fill: $snapped supply pin shapes moved onto the 5 nm grid"

write_db build/hzd_top/6_1_fill.odb
