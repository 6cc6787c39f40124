set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set top_netlist $::env(FLAT_TOP_NETLIST)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_spef $::env(FLAT_LANE_SPEF)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT FAIL: $reason"
}

proc stop_if_failed {} {
  if {[llength $::failures]} {
    puts "FLAT STOPPED $::mode $::corner"
    exit 1
  }
}

# run a step with its messages kept, failing on a Tcl error or on any warning or error it prints
proc checked {step script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  if {$code} {
    lappend problems "Error: [lindex [split $message \n] 0]"
  }
  if {[llength $problems]} {
    set more [expr {[llength $problems] > 1 ? " (and [expr {[llength $problems] - 1}] more)" : ""}]
    fail "$step: [lindex $problems 0]$more"
  }
  return $output
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow { set cells slow_1p08V_125C; set memories slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set memories fast_1p32V_m55C }
  default { fail "corner $corner is neither slow nor fast"; stop_if_failed }
}
set libraries [list $platform/sg13g2_stdcell_$cells.lib \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_$memories.lib]

# inputs
# FLAT_NO_TOP_SPEF=1 lets a development run go on without the top's parasitics; it is never a sign-off result
set development [expr {[info exists ::env(FLAT_NO_TOP_SPEF)] && $::env(FLAT_NO_TOP_SPEF) eq "1"}]
foreach file [concat $libraries [list $top_netlist $lane_netlist $lane_spef $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
if {![file isfile $top_spef] || [file size $top_spef] == 0} {
  if {$development} {
    puts "FLAT DEVELOPMENT: no top SPEF $top_spef, the top's nets are timed without parasitics"
    set top_spef ""
  } else {
    fail "missing input $top_spef"
  }
}
stop_if_failed

# netlists, the lane bound into each of its instances
foreach library $libraries {
  checked "liberty [file tail $library]" { read_liberty $library }
}
checked "netlist" {
  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design -no_black_boxes hzd_top
}
stop_if_failed

set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == hzd_lane" *] {get_full_name $cell}]]
if {![llength $lanes]} {
  fail "netlist: no instance of hzd_lane in the top"
}
foreach lane $lanes {
  set count [llength [get_cells -quiet $lane/*]]
  if {![get_property [get_cells $lane] is_hierarchical] || !$count} {
    fail "netlist: $lane is not bound to the lane netlist"
  }
  puts "flat: $lane bound to [file tail $lane_netlist], $count cells"
}
stop_if_failed

# parasitics, the top's first, since it makes the network of every net that crosses into a lane
# and each lane's part is then joined to it at the lane's pin
if {$top_spef ne ""} {
  checked "parasitics [file tail $top_spef]" { read_spef $top_spef }
}
foreach lane $lanes {
  checked "parasitics [file tail $lane_spef] on $lane" { read_spef -path $lane $lane_spef }
}
stop_if_failed

# port budgets count from the mean clock arrival at the top's own registers, as in the top's timing,
# where each lane is a macro; flat, the lanes' registers are leaf cells that would move that mean,
# so they and the memories are left out of it: the sdc's own procedure is wrapped once it is sourced
proc own_registers {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies] eq ""} return
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set ::register_latencies [all_latencies $skip]
    set top [sta::top_instance]
    dict map {clock pins} $::register_latencies {
      dict filter $pins script {pin corners} {
        set instance [$pin instance]
        expr {[$instance parent] eq $top && ![string match RM_IHPSG13_* [[$instance cell] name]]}
      }
    }
  }
}
trace add execution source leave own_registers

# constraints of the mode, as for the top's final timing
# the sdc's hierarchical pins, such as u_lane*/mbist_en in bist, stay hierarchical pins of the
# bound lanes, and their case analysis reaches the lane's cells; this is checked below
set ::clock_tree_built 1
checked "constraints [file tail $sdc]" { read_sdc $sdc }
stop_if_failed
set_propagated_clock [all_clocks]

# hierarchical pins named by the constraints
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
foreach {match braced bare} [regexp -all -inline {get_pins\s+(?:\{([^\}]*)\}|([^\]\s]+))} $sdc_text] {
  foreach pattern [concat $braced $bare] {
    set hierarchical {}
    foreach pin [get_pins -quiet $pattern] {
      if {[$pin is_hierarchical]} { lappend hierarchical $pin }
    }
    if {![llength $hierarchical]} continue
    puts "flat: $pattern names [llength $hierarchical] hierarchical pins: [lmap pin $hierarchical {get_full_name $pin}]"
    foreach pin $hierarchical {
      set value [sta::pin_case_logic_value $pin]
      if {$value ni {0 1}} continue
      set inside "[get_full_name [$pin instance]]/"
      set leaves 0
      set wrong {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {![$load is_leaf] || ![$load is_load] || [string first $inside [get_full_name $load]] != 0} continue
        incr leaves
        if {[sta::pin_sim_logic_value $load] ne $value} { lappend wrong [get_full_name $load] }
      }
      $iterator finish
      if {!$leaves || [llength $wrong]} {
        fail "constraints: case $value on [get_full_name $pin] reaches [expr {$leaves - [llength $wrong]}] of $leaves leaf loads[expr {[llength $wrong] ? ", not [lindex $wrong 0]" : ""}]"
      } else {
        puts "flat: case $value on [get_full_name $pin] holds at its $leaves leaf loads inside the lane"
      }
    }
  }
}

# reference registers of the port budgets and the clock insertion at the lanes' registers
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock label
  puts "flat: $clock port budgets from $label"
}
if {![info exists ::register_latencies]} {
  fail "constraints: the port budgets were not measured from the clock arrival (at_mean_arrival)"
} else {
  dict for {clock pins} $::register_latencies {
    set groups {}
    dict for {pin corners} $pins {
      set parent [[$pin instance] parent]
      set group [expr {$parent eq [sta::top_instance] ? "top" : [get_full_name $parent]}]
      dict lappend groups $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    foreach group [lsort [dict keys $groups]] {
      set times [dict get $groups $group]
      puts [format "flat: %s insertion at the %s registers %.3f to %.3f ns, mean %.3f ns, %d registers" $clock \
        $group [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }
}

# every endpoint constrained, every clock defined, no loop
# in bist the top holds scan_en at 0 and the lanes' mbist_en at 1, which together stop the gates of
# the lanes' pixel registers; an endpoint fed only by registers whose clock the mode holds constant
# sees a static value there and is counted apart, and any other unconstrained endpoint fails
sta::redirect_string_begin
check_setup -verbose
set setup_report [sta::redirect_string_end]
set channel [open $reports/check_setup.rpt w]
puts $channel $setup_report
close $channel
set section ""
set unconstrained 0
set static 0
set live {}
foreach line [split $setup_report \n] {
  if {[regexp {^(?:Warning|Error)} $line]} {
    set section [expr {[string match "*unconstrained endpoints*" $line] ? "unconstrained" : "other"}]
    if {$section eq "other"} { fail "check_setup: $line" }
  } elseif {$section eq "unconstrained" && [regexp {^  (\S.*)$} $line -> name]} {
    incr unconstrained
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend live $name
      continue
    }
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    set held [llength $starts]
    foreach start $starts {
      if {[sta::pin_sim_logic_value $start] in {0 1}} continue
      if {[$start is_top_level_port]} {
        set held 0
        continue
      }
      set clocks {}
      foreach other [get_pins -of_objects [$start instance]] {
        if {[get_property $other is_register_clock]} { lappend clocks [sta::pin_sim_logic_value $other] }
      }
      if {![llength $clocks] || [llength [lsearch -all -inline -not -regexp $clocks {^[01]$}]]} {
        set held 0
      }
    }
    if {$held} { incr static } else { lappend live $name }
  } elseif {$section ne "other" && [string trim $line] ne ""} {
    fail "check_setup: unparsed line '$line'"
  }
}
if {$unconstrained} {
  puts "flat: check_setup: $unconstrained unconstrained endpoints, $static of them fed only by registers whose clock the mode holds constant"
}
if {[llength $live]} {
  fail "check_setup: [llength $live] unconstrained endpoints, first [lindex $live 0]"
}

# parasitics on every net that is timed
# a driver with no load is not timed, such as the clock tree's dummy loads and unused memory outputs,
# so only drivers with a load count; with FLAT_NO_TOP_SPEF only nets inside the lanes are held to it
proc in_lane {name} {
  foreach lane $::lanes {
    if {[string first $lane/ $name] == 0} { return 1 }
  }
  return 0
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  fail "annotation: report_parasitic_annotation gave no counts"
} else {
  set section ""
  set drivers {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      dict set drivers $driver [list $section {}]
    } elseif {[regexp {^  (\S.*)$} $line -> load]} {
      dict set drivers $driver [list $section [concat [lindex [dict get $drivers $driver] 1] [list $load]]]
    } elseif {[string trim $line] ne ""} {
      fail "annotation: unparsed line '$line'"
    }
  }
  set timed {}
  set loadless 0
  dict for {driver entry} $drivers {
    lassign $entry section loads
    if {$development && ![in_lane $driver]} continue
    if {$section eq "unannotated"} {
      set pin [sta::find_pin $driver]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "annotation: driver $driver not found"
        continue
      }
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { lappend loads [get_full_name $other] }
      }
      $iterator finish
      if {![llength $loads]} {
        incr loadless
        continue
      }
    }
    if {$development} {
      set loads [lmap load $loads {expr {[in_lane $load] ? $load : [continue]}}]
    }
    if {[llength $loads]} {
      lappend timed "$driver to [lindex $loads 0] ($section)"
    }
  }
  puts "flat: parasitics: $unannotated unannotated drivers, $loadless of them without a load; $partial partially annotated"
  if {[llength $timed]} {
    fail "annotation: [llength $timed] timed drivers without full parasitics, first [lindex $timed 0]"
  }
}

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {check value} [list setup $setup hold $hold] {
  if {abs([sta::time_sta_ui $value]) > 1e6} {
    fail "slack: no $check path was timed"
    puts "FLAT STOPPED $mode $corner"
    exit 1
  }
}
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end > $reports/hold.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $reports/hold.rpt

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  set worst($check) ""
  foreach end [lrange $ends 0 2] {
    set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    if {$worst($check) eq ""} { set worst($check) $path }
    puts [format "FLAT PATH %s %s %s %.3f %s %s" $mode $corner $check [get_property $end slack] [$end check_role] $path]
  }
}

puts [format "FLAT RESULT %s %s setup %s hold %s violations %d %d%s" $mode $corner [ns $setup] [ns $hold] \
  $setup_violations $hold_violations [expr {$development ? " development" : ""}]]
if {[sta::time_sta_ui $setup] < 0} {
  fail "slack: setup [ns $setup] ns at $setup_violations endpoints, worst $worst(setup)"
}
if {[sta::time_sta_ui $hold] < 0} {
  fail "slack: hold [ns $hold] ns at $hold_violations endpoints, worst $worst(hold)"
}
exit [expr {[llength $failures] > 0}]
