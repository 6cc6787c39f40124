set level $::env(INSERTION_LEVEL)
set build $::env(INSERTION_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# slow and fast corners, macros included
define_corners slow fast
foreach {corner cells memories} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/sg13g2_stdcell_$cells.lib
  if {$level eq "hzd_lane"} {
    read_liberty -corner $corner $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$memories.lib
  } else {
    read_liberty -corner $corner $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib
    read_liberty -corner $corner $::env(INSERTION_LANE_VIEWS)/hzd_lane_$corner.lib
  }
}

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final_$corner.spef
}

set table [open $::env(INSERTION_OUT) w]
proc row {args} {
  set line [format "%-9s %-18s %-6s %9s %9s %9s %9s %9s" {*}$args]
  puts $::table $line
  puts $line
}
proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

puts $table "$level: $build/6_final.odb with 6_final_slow.spef and 6_final_fast.spef, constraints/$level/func.sdc"
puts $table ""
row level clock corner count earliest latest mean skew
puts $table ""

# latency of each register's active edge, midway between early and late, with the macros left out,
# which is how the port budgets take it
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    set times [lmap corners [dict values $pins] {dict get $corners $corner}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    row $level $clock $corner [llength $times] [ns $earliest] [ns $latest] [ns [dict get $means $corner]] \
      [ns [expr {$latest - $earliest}]]
  }
}

# clock pins of the partitions, the same measure
if {$level eq "hzd_top"} {
  set lane_pins [lsort [lmap pin [get_pins u_lane*/clk_pix] {get_full_name $pin}]]
  foreach corner {slow fast} {
    set times {}
    foreach pin $lane_pins {
      set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
      lappend times [dict get $arrivals clk_pix $corner]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    row $level "clk_pix lane pins" $corner [llength $times] [ns $earliest] [ns $latest] \
      [ns [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] [ns [expr {$latest - $earliest}]]
  }

  # worst slack between the two related clocks, with both defined at their ports on aligned edges:
  # setup and hold on data paths, in the capture clock's path group, and recovery and removal on the
  # asynchronous clears and presets, in the group of their own
  puts $table ""
  puts $table [format "%-9s %-18s %-6s %9s %9s %9s %9s" from to corner setup hold recovery removal]
  foreach {from to} {clk_pix clk_cfg clk_cfg clk_pix} {
    foreach corner {slow fast} {
      set slacks {}
      foreach group [list $to asynchronous] {
        foreach side {max min} {
          set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -corner $corner -path_group $group -group_path_count 1 -sort_by_slack]
          if {[llength $paths] == 0} {
            lappend slacks -
          } else {
            lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
          }
        }
      }
      set line [format "%-9s %-18s %-6s %9s %9s %9s %9s" $from $to $corner {*}$slacks]
      puts $table $line
      puts $line
    }
  }
}
close $table
