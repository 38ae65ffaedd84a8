# openroad -exit scripts/clock_tree.tcl from the project's root, with CHECK_DB, CHECK_CORNER, CHECK_MODE,
# CHECK_SDC, CHECK_SPEF (or "estimate" before routing) and TECH_DIR in the environment
set corners [list $::env(CHECK_CORNER)]
set mode $::env(CHECK_MODE)
set max_insertion {clk_core 2.7}
set max_skew 0.6
source flow/load.tcl
read_db $::env(CHECK_DB)
source $::env(TECH_DIR)/rc.tcl
set block [ord::get_db_block]

if {$::env(CHECK_SPEF) eq "estimate"} {
  estimate_parasitics -placement
} elseif {[file exists $::env(CHECK_SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CHECK_SPEF)] 1]
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
} else {
  puts "FAIL: no parasitics $::env(CHECK_SPEF)"
  exit 1
}

# clock slew limits that the SDC sets, by clock
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach object [lrange [lsearch -all -inline -not -glob $args -*] 1 end] {
      foreach clock [get_clocks -quiet $object] {
        dict set ::slew_limits [get_name $clock] $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set clock_tree_built 1
set SIGNOFF_MODE $mode
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set failures 0
proc judge {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

# latency at every register and macro clock pin, from the clock port
set latencies {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  if {[llength $clocks] > 1} {
    judge 0 "[get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set source [lindex [get_property [lindex $clocks 0] sources] 0]
  set latency [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
  dict lappend latencies $clock [list $latency [get_full_name $pin]]
}

puts "clock tree, $mode mode, $::env(CHECK_CORNER) corner (late arrivals, ns)"
puts [format "%-12s %6s %8s %8s %8s  %s" clock sinks earliest latest skew "latest pin"]
dict for {clock entries} $latencies {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%-12s %6d %8.3f %8.3f %8.3f  %s" $clock [llength $entries] $earliest $latest $skew $latest_pin]
  judge [expr {$skew <= $max_skew}] [format "%s skew %.3f ns, limit %.3f" $clock $skew $max_skew]
  if {[dict exists $max_insertion $clock]} {
    set limit [dict get $max_insertion $clock]
    judge [expr {$latest <= $limit}] [format "%s insertion %.3f ns, limit %.3f" $clock $latest $limit]
  }
}
foreach clock [dict keys $max_insertion] {
  if {![dict exists $latencies $clock]} {
    judge 0 "$clock reaches no register"
  }
}

# slew at every pin of each tree whose clock has a limit
if {[dict size $slew_limits] == 0} {
  puts "the SDC sets no clock slew limit in $mode mode"
}
# tree pins: from the clock port through buffers, gates and muxes to the clock pins
proc tree_pins {net} {
  set found {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {$load eq "NULL"} {
      continue
    }
    lappend found $load
    if {[get_property $load is_register_clock]} {
      continue
    }
    set inst [get_cells -of_objects $load]
    set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
    if {[get_full_name $load] ne "[get_full_name $inst]/CLK" && [llength [get_pins -quiet [get_full_name $inst]/GCLK]]} {
      continue
    }
    foreach output $outputs {
      if {$output eq "NULL"} {
        continue
      }
      lappend found $output
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] && $next ne "NULL"} {
        lappend found {*}[tree_pins $next]
      }
    }
  }
  return $found
}

dict for {clock limit} $slew_limits {
  set count 0
  set worst 0
  set worst_pin ""
  set over 0
  foreach source [get_property [get_clocks $clock] sources] {
    set port_net [[$block findBTerm [get_name $source]] getNet]
    foreach pin [tree_pins [get_nets [$port_net getName]]] {
      incr count
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr over
      }
    }
  }
  judge [expr {$count > 0 && $over == 0}] [format "%s slew at %d tree pins, worst %.3f ns at %s, limit %.3f, %d over" \
    $clock $count $worst $worst_pin $limit $over]
}

if {$failures} {
  puts "clock tree check failed: $failures"
  exit 1
}
puts "clock tree check passed"
exit 0
