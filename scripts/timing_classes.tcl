# failing setup and hold endpoints by unit and class, one corner and mode a session
# INPUT is a database, SPEF its parasitics (or none for placement estimates), CORNER slow or fast, MODE func
# or shift, TREE 1 once the clock tree is built, OUTPUT the table. A path belongs to the first class whose rule it meets.
# SLACK_MAX, 0 unless given, lists endpoints below that slack, so that a met design still shows each class's worst.
# CELL_LIB_DIR, where given, takes the standard-cell Liberty of another revision, as make review-timing does
set corner $::env(CORNER)
source $::env(TECH_DIR)/kit.tcl
set cell_liberty $cell_lib($corner)
if {[info exists ::env(CELL_LIB_DIR)] && $::env(CELL_LIB_DIR) ne ""} {
  set cell_liberty [file join $::env(CELL_LIB_DIR) [file tail $cell_lib($corner)]]
}
read_liberty $cell_liberty
foreach lib $macro_lib($corner) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT)
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built [expr {[info exists ::env(TREE)] && $::env(TREE)}]
source $::env(TECH_DIR)/rc.tcl
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# unit of a pin: the first level of its flat instance name
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  return [lindex [split $name .] 0]
}

# class of a path from its start and end
proc class_of {start end start_unit end_unit} {
  set start_cell ""
  if {![$start is_top_level_port]} {
    set start_cell [get_property [$start instance] ref_name]
  }
  set end_cell ""
  if {![$end is_top_level_port]} {
    set end_cell [get_property [$end instance] ref_name]
  }
  if {[string match RM_IHPSG13_* $start_cell]} {
    return "sram read"
  }
  if {[string match RM_IHPSG13_* $end_cell]} {
    return "sram input"
  }
  if {$start_unit eq "port" || $end_unit eq "port"} {
    return port
  }
  if {[string match *lgcp* $end_cell]} {
    return "clock gate enable"
  }
  if {$start_unit eq "u_axil_registers" || $end_unit eq "u_axil_registers"} {
    return axi
  }
  if {$end_unit eq "u_carrier_loop"} {
    return "carrier loop"
  }
  if {$end_unit eq "u_timing_recovery"} {
    return "timing loop"
  }
  if {$end_unit eq "u_lms_equalizer" && [string match *coefficient* [get_full_name $end]]} {
    return "lms update"
  }
  return arithmetic
}

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]
set stream [open $::env(OUTPUT) w]
foreach check {setup hold} delay {max min} {
  array unset worst
  array unset count
  array unset example
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_unit [unit_of $start]
    set end_unit [unit_of $end]
    set class [class_of $start $end $start_unit $end_unit]
    set slack [get_property $path slack]
    set key [list $class $end_unit]
    if {![info exists worst($key)]} {
      set worst($key) $slack
      set count($key) 0
      set example($key) "[get_full_name $start] -> [get_full_name $end]"
    }
    incr count($key)
  }
  puts $stream "$check, corner $corner, mode $::env(MODE), [llength $paths] endpoints below $slack_max ns"
  puts $stream [format "%-18s %-26s %9s %6s  %s" class unit worst count "worst path"]
  foreach key [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : 1}}}} [array names worst]] {
    lassign $key class unit
    puts $stream [format "%-18s %-26s %9.3f %6d  %s" $class $unit $worst($key) $count($key) $example($key)]
  }
  puts $stream ""
}
close $stream
puts [exec cat $::env(OUTPUT)]
