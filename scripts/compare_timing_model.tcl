set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)
file mkdir $work

# points of the comparison
# None of them is a point of the models' tables, so the tables are also checked between their points. The
# load of 0.02 pF is the SDC's.
set ::env(TRANSITIONS) {0.05 0.2 0.5}
set ::env(LOADS) {0.005 0.02 0.05 0.1 0.2}

# A model figure on the optimistic side of the block's by more than the figures' last digit fails.
set tolerance 0.00001

# the three sides, each timed in a session of its own, at the same time
set start [clock seconds]
set sides {block {} "late model" LATE_MODEL "early model" EARLY_MODEL}
foreach {side model} $sides {
  set name [string map {" " _} $side]_${mode}_$corner
  if {$model ne ""} {
    set ::env(MODEL) $::env($model)
  }
  set sessions($side) [open "|sta -threads $::env(NUM_THREADS) -no_splash -exit flow/port_timing.tcl \
    > $work/$name.txt 2> $work/$name.log" w]
  unset -nocomplain ::env(MODEL)
}

# figures of each side
# A figure is keyed by port, check, edge and the transition or load at which it was timed.
set clock_transitions {}
foreach {side model} $sides {
  set name [string map {" " _} $side]_${mode}_$corner
  if {[catch {close $sessions($side)} message]} {
    puts "FAIL: the $side can't be timed, see $work/$name.log: $message"
    exit 1
  }
  set found {}
  set stream [open $work/$name.txt]
  while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
      figure {
        lassign $line - port clock check edge condition value
        dict set found [list $port $check $edge $condition] $value
      }
      clock_transition {
        if {$side eq "block"} {
          lassign $line - port edge extreme value
          dict set clock_transitions $port "$edge $extreme" $value
        }
      }
      default {
        if {[string trim $line] ne "" && ![string match "Warning*" $line]} {
          puts "FAIL: unexpected line from the $side: $line"
          exit 1
        }
      }
    }
  }
  close $stream
  if {[dict size $found] == 0} {
    puts "FAIL: no figures from the $side"
    exit 1
  }
  set figures($side) $found
}
set seconds [expr {[clock seconds] - $start}]

# figures that no side can time
# The reset ports have no hold check (false path in the SDC), and s_axil_bresp[0] and s_axil_rresp[0] are
# tied, since the block answers OKAY or SLVERR only. rst_sample_n reaches reset pins only, its synchronizer's
# in func and its domain's in shift, whose recovery check times its rising edge alone.
set untimed {}
foreach port {rst_axi_n rst_core_n rst_sample_n} {
  foreach edge {rise fall} {
    lappend untimed [list $port hold $edge]
  }
}
foreach port {s_axil_bresp[0] s_axil_rresp[0]} {
  foreach check {late early} {
    foreach edge {rise fall} {
      lappend untimed [list $port $check $edge]
    }
  }
}
lappend untimed {rst_sample_n setup fall}

# each figure against the model that the chip reads for it
# Setup and hold are in both models, and the less pessimistic of the two counts. Pessimism is the model less
# the block, except for the minimum clock to output, where it is the block less the model.
set names {setup setup hold hold late "clock to output" early "min clock to output"}
set units {setup ns hold ns late pF early pF}
puts "$mode mode, $corner corner, ns: block from the routed netlist and SPEF with the SDC's derates, models\
  [file tail $::env(LATE_MODEL)] and [file tail $::env(EARLY_MODEL)], at input transitions of\
  [join $::env(TRANSITIONS) {, }] ns and loads of [join $::env(LOADS) {, }] pF"
set transition_text {}
dict for {port values} $clock_transitions {
  lappend transition_text "$port [format %.3f [tcl::mathfunc::min {*}[dict values $values]]] to\
    [format %.3f [tcl::mathfunc::max {*}[dict values $values]]]"
}
puts "clock ports at the transitions of the SDC's driving cell, ns: [join $transition_text {, }]"
puts [format "%-18s %-22s %-4s %6s %9s %9s %9s  %s" port check edge at block model pessimism result]
set optimistic 0
set missing 0
set listed 0
set ports {}
foreach check [dict keys $names] {
  dict set counts $check 0
}
set largest {}
set smallest {}
foreach key [lsort -dictionary -index 0 [lsort -index 1 [lsort -index 2 [lsort -real -index 3 [dict keys $figures(block)]]]]] {
  lassign $key port check edge condition
  set value [dict get $figures(block) $key]
  set name [dict get $names $check]
  set models {}
  foreach side [dict get {setup {late early} hold {late early} late late early early} $check] {
    if {[dict exists $figures($side model) $key]} {
      lappend models [dict get $figures($side model) $key]
    } else {
      lappend models none
    }
  }
  if {[list $port $check $edge] in $untimed} {
    if {$value eq "none" && [lsort -unique $models] eq "none"} {
      puts [format "%-18s %-22s %-4s %6s %9s %9s %9s  %s" $port $name $edge $condition none none "" untimed]
      incr listed
    } else {
      puts [format "%-18s %-22s %-4s %6s %9s %9s %9s  %s" $port $name $edge $condition $value [join $models /] "" \
        "FAIL, listed as untimed"]
      incr missing
    }
    continue
  }
  if {$value eq "none" || "none" in $models} {
    puts [format "%-18s %-22s %-4s %6s %9s %9s %9s  %s" $port $name $edge $condition $value [join $models /] "" \
      "FAIL, not timed"]
    incr missing
    continue
  }
  if {$check eq "early"} {
    set model [tcl::mathfunc::max {*}$models]
    set pessimism [expr {$value - $model}]
  } else {
    set model [tcl::mathfunc::min {*}$models]
    set pessimism [expr {$model - $value}]
  }
  set result ok
  if {$pessimism < -$tolerance} {
    set result OPTIMISTIC
    incr optimistic
  }
  dict incr counts $check
  if {$port ni $ports} {
    lappend ports $port
  }
  if {![dict exists $largest $check] || $pessimism > [lindex [dict get $largest $check] 0]} {
    dict set largest $check [list $pessimism $port $edge $condition]
  }
  if {![dict exists $smallest $check] || $pessimism < [lindex [dict get $smallest $check] 0]} {
    dict set smallest $check [list $pessimism $port $edge $condition]
  }
  puts [format "%-18s %-22s %-4s %6s %9.5f %9.5f %9.5f  %s" $port $name $edge $condition $value $model $pessimism \
    $result]
}

# figures that only a model gives
foreach side {"late model" "early model"} {
  foreach key [dict keys $figures($side)] {
    if {![dict exists $figures(block) $key]} {
      puts "FAIL, the $side times $key, which the block does not have"
      incr missing
    }
  }
}

# summary
foreach check [dict keys $names] {
  if {[dict exists $largest $check]} {
    lassign [dict get $largest $check] pessimism port edge condition
    lassign [dict get $smallest $check] least least_port least_edge least_condition
    puts [format "%s: %d figures, pessimism %.3f ns at most (%s %s at %s %s), %.3f ns at least (%s %s at %s %s)" \
      [dict get $names $check] [dict get $counts $check] $pessimism $port $edge $condition [dict get $units $check] \
      $least $least_port $least_edge $least_condition [dict get $units $check]]
  } else {
    puts "FAIL: no [dict get $names $check] figure compared"
    incr missing
  }
}
set compared [::tcl::mathop::+ {*}[dict values $counts]]
set largest_all [tcl::mathfunc::max {*}[lmap check [dict keys $largest] {lindex [dict get $largest $check] 0}]]
set verdict [expr {$optimistic || $missing ? "FAIL" : "pass"}]
puts [format "%s: %s mode, %s corner, %d figures at %d ports, largest pessimism %.3f ns, %d optimistic, %d not\
  timed, %d untimed as listed, %d s" $verdict $mode $corner $compared [llength $ports] $largest_all $optimistic \
  $missing $listed $seconds]
if {$verdict eq "FAIL"} {
  exit 1
}
