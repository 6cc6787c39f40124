# supply trunks on TopMetal1, shared by the floorplan and the grid stages
# TopMetal1 wider than 30 um needs slits (SG13G2 layout rules, Slt.c.TM1), so a trunk of a given
# total width is drawn as equal straps of at most 25 um, 5 um apart

set ::trunk_strap_max 25.0
set ::trunk_strap_gap 5.0

# {count width} of the straps that make up a trunk
proc trunk_straps {width} {
  set count [expr {int(ceil($width / $::trunk_strap_max - 1e-6))}]
  list $count [expr {$width / $count}]
}

# the width that a trunk takes up, gaps included
proc trunk_span {width} {
  lassign [trunk_straps $width] count strap
  expr {$width + ($count - 1) * $::trunk_strap_gap}
}
