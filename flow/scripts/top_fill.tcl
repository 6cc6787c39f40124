set ::clock_tree_built 1
set stage_input build/hzd_top/5_4_eco.odb
source [file dirname [info script]]/top_load.tcl

# fill without decap cells, which break Metal1 spacing to the routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db build/hzd_top/6_1_fill.odb
