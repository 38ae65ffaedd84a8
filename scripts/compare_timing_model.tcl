# scripts/compare_timing_model.tcl, in sta with CORNER, MODE, LATE_MODEL, EARLY_MODEL, PINS, SPEF, NETLIST,
# TECH_DIR, SDC, TOP and WORK set: times the routed block and its two timing models at every port, prints
# the figures side by side and fails where a model is optimistic or a figure is missing
set corner $::env(CORNER)
set mode $::env(MODE)
set tolerance 0.001
file mkdir $::env(WORK)

# figures of one side, from a session of its own
proc figures {side args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  set log $::env(WORK)/[string map {" " _} $side]_${::mode}_$::corner.log
  if {[catch {exec sta -no_splash -exit flow/port_timing.tcl 2> $log} output]} {
    puts "FAIL: the $side can't be timed, see $log"
    exit 1
  }
  foreach name [dict keys $args] {
    unset ::env($name)
  }
  set found {}
  foreach line [split $output \n] {
    if {[lindex $line 0] eq "figure"} {
      lassign $line - port clock check edge value load
      dict set found [list $port $check $edge {*}$load] $value
    } elseif {[string trim $line] ne "" && ![string match "Warning*" $line]} {
      puts "FAIL: unexpected line from the $side: $line"
      exit 1
    }
  }
  if {[dict size $found] == 0} {
    puts "FAIL: no figures from the $side"
    exit 1
  }
  return $found
}

# clock to output also at loads other than the SDC's, between and beyond the tables' points
set ::env(LOADS) {0.005 0.05 0.1 0.25 0.4}

set start [clock seconds]
set block [figures block]
set late [figures "late model" MODEL $::env(LATE_MODEL)]
set early [figures "early model" MODEL $::env(EARLY_MODEL)]

# figures that no side can time
# The reset ports have no hold check (false path in the SDC), and s_axil_bresp[0] and s_axil_rresp[0] are
# tied, since the block answers OKAY or SLVERR only.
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

# each figure against the model that the chip reads for it
# Setup and hold are in both models, and the less pessimistic of the two counts. Pessimism is the model less
# the block, except for the minimum clock to output, where it is the block less the model.
set names {setup setup hold hold late "clock to output" early "min clock to output"}
puts "$mode mode, $corner corner, ns: block from the routed netlist and SPEF with the SDC's derates, models\
  [file tail $::env(LATE_MODEL)] and [file tail $::env(EARLY_MODEL)]"
puts [format "%-18s %-28s %-4s %9s %9s %9s  %s" port check edge block model pessimism result]
set optimistic 0
set missing 0
set compared 0
set ports {}
set largest {}
set smallest {}
foreach key [lsort -dictionary [dict keys $block]] {
  lassign $key port check edge load
  set value [dict get $block $key]
  set name [dict get $names $check]
  if {$load ne ""} {
    set name "$name at $load"
    set key [list $port $check $edge]
  }
  set models {}
  set model_key [list $port $check $edge {*}$load]
  foreach side [dict get {setup {late early} hold {late early} late late early early} $check] {
    if {[dict exists [set $side] $model_key] && [dict get [set $side] $model_key] ne "none"} {
      lappend models [dict get [set $side] $model_key]
    } else {
      lappend models none
    }
  }
  if {$key in $untimed} {
    if {$value eq "none" && [lsort -unique $models] eq "none"} {
      puts [format "%-18s %-28s %-4s %9s %9s %9s  %s" $port $name $edge none none "" untimed]
    } else {
      puts [format "%-18s %-28s %-4s %9s %9s %9s  %s" $port $name $edge $value [join $models /] "" \
        "FAIL, listed as untimed"]
      incr missing
    }
    continue
  }
  if {$value eq "none" || "none" in $models} {
    puts [format "%-18s %-28s %-4s %9s %9s %9s  %s" $port $name $edge $value [join $models /] "" \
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
  if {$load eq ""} {
    incr compared
  }
  if {$load eq "" && $port ni $ports} {
    lappend ports $port
  }
  set kind [expr {$load eq "" ? $check : "$check loads"}]
  if {![dict exists $largest $kind] || $pessimism > [lindex [dict get $largest $kind] 0]} {
    dict set largest $kind [list $pessimism $port $edge]
  }
  if {![dict exists $smallest $kind] || $pessimism < [lindex [dict get $smallest $kind] 0]} {
    dict set smallest $kind [list $pessimism $port $edge]
  }
  puts [format "%-18s %-28s %-4s %9.3f %9.3f %9.3f  %s" $port $name $edge $value $model $pessimism $result]
}

# summary
dict set names "late loads" "clock to output at other loads"
dict set names "early loads" "min clock to output at other loads"
foreach check {setup hold late early "late loads" "early loads"} {
  if {[dict exists $largest $check]} {
    lassign [dict get $largest $check] pessimism port edge
    lassign [dict get $smallest $check] least least_port least_edge
    puts [format "%s: pessimism %.3f ns at most (%s %s), %.3f ns at least (%s %s)" [dict get $names $check] \
      $pessimism $port $edge $least $least_port $least_edge]
  }
}
set largest_all [tcl::mathfunc::max {*}[lmap check {setup hold late early} {lindex [dict get $largest $check] 0}]]
set verdict [expr {$optimistic || $missing ? "FAIL" : "pass"}]
puts [format "%s: %s corner, %d figures at %d ports, largest pessimism %.3f ns, %d optimistic beyond %.0f ps,\
  %d not timed, %d s" $verdict $corner $compared [llength $ports] $largest_all $optimistic [expr {$tolerance * 1000}] \
  $missing [expr {[clock seconds] - $start}]]
if {$verdict eq "FAIL"} {
  exit 1
}
