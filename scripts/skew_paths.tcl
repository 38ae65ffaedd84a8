# worst setup paths with the clock arrival at each end, one corner a session
# openroad -exit scripts/skew_paths.tcl, with INPUT, SPEF (none for placement estimates), CORNER, COUNT and
# OUTPUT in the environment. The loss to skew is the launch clock's arrival less the capture clock's, less
# the reconvergence credit, as the path report gives them. With the derate on, it counts the derate of
# branches that the two ends do not share.
source $::env(TECH_DIR)/kit.tcl
set corner $::env(CORNER)
read_liberty $cell_lib($corner)
foreach lib $macro_lib($corner) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
if {$::env(SPEF) ne "none"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(SDC)
set_propagated_clock [all_clocks]

# one report a path, read for the clock pin times of its two ends
# The report expands each clock path. The launch time is that of the start register's clock pin, and the
# capture time that of the end register's, less the capture edge.
proc clock_figures {text start_instance end_instance} {
  set launch {}
  set capture {}
  set edge {}
  set credit 0.0
  set in_capture 0
  foreach line [split $text \n] {
    if {[regexp {data arrival time} $line]} {
      set in_capture 1
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \(rise edge\)} $line -> delay time] && $in_capture} {
      set edge $time
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)/(CLK|A_CLK|B_CLK)\s} $line -> time instance pin]} {
      if {!$in_capture && $instance eq $start_instance && $launch eq ""} {
        set launch $time
      } elseif {$in_capture && $instance eq $end_instance && $capture eq ""} {
        set capture $time
      }
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      set credit $value
    }
  }
  if {$launch eq "" || $capture eq "" || $edge eq ""} {
    error "no clock pin times for $start_instance and $end_instance in the path report"
  }
  return [list $launch [expr {$capture - $edge}] $credit]
}

set report_file $::env(OUTPUT).path
set stream [open $::env(OUTPUT) w]
puts $stream [format "%8s %8s %8s %8s %8s  %s" slack launch capture credit loss path]
# ends and slacks first, since each report frees the paths that the search found
set ends {}
set paths [find_timing_paths -path_delay max -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$::env(COUNT) - 1}]] {
  lappend ends [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
}
foreach end_figures $ends {
  lassign $end_figures start_pin end_pin slack
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
    puts $stream [format "%+8.3f %8s %8s %8s %8s  %s -> %s" $slack port port - - $start $end]
    continue
  }
  report_checks -from $start_pin -to $end_pin -path_delay max -format full_clock_expanded -digits 3 > $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  lassign [clock_figures $text [get_full_name [$start_pin instance]] [get_full_name [$end_pin instance]]] launch capture credit
  set loss [expr {$launch - $capture - $credit}]
  puts $stream [format "%+8.3f %8.3f %8.3f %8.3f %+8.3f  %s -> %s" $slack $launch $capture $credit $loss $start $end]
}
close $stream
file delete $report_file
