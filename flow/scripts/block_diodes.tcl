# antenna diodes at the edges of hardened blocks
# the blocks' abstracts count none of the metal and gates inside them, so the router would see their pins as
# harmless: each input gets a diode just outside the block on the side of its pin, and each gate that a block
# drives gets one beside the gate
proc add_block_diodes {blocks prefix gap} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set gap [ord::microns_to_dbu $gap]
  set count 0
  foreach inst $blocks {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
      set places {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set sides [list \
          [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] $y] \
          [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
          [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - $height}]] \
          [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap}]]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
        lappend places $iterm $nearest
      } else {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
          lassign [[$load getInst] getLocation] x y
          lappend places $load [list [expr {$x - $width}] $y]
        }
      }
      foreach {pin place} $places {
        set diode [odb::dbInst_create $block $master ${prefix}_$count]
        [$diode findITerm A] connect [$pin getNet]
        $diode setLocation {*}$place
        $diode setPlacementStatus PLACED
        incr count
      }
    }
  }
  return $count
}
