source flow/load.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : [file dirname $::env(OUTPUT)]}]
file mkdir $reports

# helpers
source flow/wires.tcl
source flow/rule_wires.tcl
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]

# wires as they came in
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [wire_signature $net]
  }
}
set clock_nets [dict keys [clock_signatures $block]]
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [$net getName]
  }
}
utl::info FLW 120 "[llength $clock_nets] clock nets recorded, [llength $rule_nets] with a non-default rule"

# the patch
# Each rewiring moves an input of a spare cell onto a net, or onto a spare's output, which then drives a
# net of its own named after it.
set rewirings {}
proc rewire {pin target} {
  lappend ::rewirings [list $pin $target]
}
source $::env(PATCH)

proc find_pin {block name} {
  set slash [string last / $name]
  set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$instance eq "NULL"} {
    utl::error FLW 121 "the patch names $name, whose cell is not in the database"
  }
  set iterm [$instance findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 122 "the patch names $name, which is no pin of [$instance getName]"
  }
  return $iterm
}

# a spare drives nothing, or only other spares that drive nothing
proc drives_nothing {instance} {
  set output [$instance getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 1
  }
  foreach load [[$output getNet] getITerms] {
    if {$load ne $output && (![string match spare_* [[$load getInst] getName]] || ![drives_nothing [$load getInst]])} {
      return 0
    }
  }
  return 1
}

# connections, inside an incremental global route
# Spares, their ties and tie nets are dont_touch, which refuses new connections, so the flag is lifted for
# each change and put back after it.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set spares {}
foreach entry $rewirings {
  lassign $entry pin target
  set iterm [find_pin $block $pin]
  set instance [$iterm getInst]
  if {![string match spare_* [$instance getName]] || ![$iterm isInputSignal]} {
    utl::error FLW 123 "the patch moves $pin, which is no input of a spare cell"
  }
  if {[string first / $target] >= 0} {
    set output [find_pin $block $target]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block eco_[string map {/ _} $target]]
      [$output getInst] setDoNotTouch 0
      $output connect $net
      [$output getInst] setDoNotTouch 1
      lappend spares [$output getInst]
    }
    set net [$output getNet]
  } else {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      utl::error FLW 124 "the patch moves $pin to $target, which is no net"
    }
  }
  set old [$iterm getNet]
  set held [list [$instance isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  $instance setDoNotTouch 0
  $old setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $instance setDoNotTouch [lindex $held 0]
  $old setDoNotTouch [lindex $held 1]
  $net setDoNotTouch [lindex $held 2]
  lappend spares $instance
}
foreach instance [lsort -unique $spares] {
  if {![drives_nothing $instance]} {
    utl::error FLW 125 "spare [$instance getName] drives a cell that is no free spare, so the patch changes a function"
  }
}
utl::info FLW 126 "[llength $rewirings] spare pins moved"

set dropped [drop_changed_wires $block $cells $connections]
set routed [unrouted_nets $block]
set patch_nets [lsort -unique [concat $dropped $routed]]
utl::info FLW 127 "[llength $dropped] nets lost their wires, [llength $routed] to route: $routed"
global_route -end_incremental -congestion_report_file $reports/congestion_trial.rpt
if {[file exists $reports/congestion_trial.rpt] && [file size $reports/congestion_trial.rpt] > 0} {
  utl::error FLW 128 "the trial's global route overflows, see $reports/congestion_trial.rpt"
}

# kept clock wires, held or dropped
# RULE_WIRES=drop routes the nets with a non-default rule again whole, as the stages before the fix did,
# which this stage's checks must reject.
set rule_wires [expr {[info exists ::env(RULE_WIRES)] ? $::env(RULE_WIRES) : "hold"}]
set held {}
if {$rule_wires eq "drop"} {
  foreach name $rule_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  utl::info FLW 129 "[llength $rule_nets] nets with a non-default rule dropped and routed again"
} else {
  set held [hold_rule_wires $block]
  utl::info FLW 130 "[llength $held] nets with a non-default rule held FIXED"
}
set drc_report $reports/route_drc_trial.rpt
file delete $drc_report
set route_start [clock seconds]
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
utl::info FLW 131 "detailed route in [expr {[clock seconds] - $route_start}] s"
release_rule_wires $block $held
set markers 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set stream [open $drc_report]
  set markers [expr {max(1, [regexp -all -nocase -line {violation type} [read $stream]])}]
  close $stream
}
set antennas [check_antennas -report_file $reports/antenna_trial.rpt]

# nets routed and their layers
set stream [open $reports/trial_nets.txt w]
foreach name [lsort -unique $routed] {
  set net [$block findNet $name]
  set layers {}
  foreach element [wire_elements $net] {
    if {[lindex $element 0] ne "via"} {
      lappend layers [lindex $element 1]
      continue
    }
    set via [$tech findVia [lindex $element 1]]
    if {$via eq "NULL"} {
      set via [$block findVia [lindex $element 1]]
    }
    foreach box [$via getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  puts $stream "$name [join $layers { }]"
  utl::info FLW 132 "routed $name on [join $layers {, }]"
}
close $stream

# checks
# Every clock net whose pins the patch left alone keeps its wires element for element. Other nets that the
# router moved are listed, since a metal-only ECO should leave them too.
set failures 0
set moved {}
dict for {name signature} $before {
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $patch_nets} {
    continue
  }
  set now [wire_signature $net]
  if {$now ne $signature} {
    if {$name in $clock_nets} {
      puts "FAIL clock net $name changed: [lindex $signature 0] wire elements before, [lindex $now 0] after"
      incr failures
    } else {
      lappend moved $name
    }
  }
}
if {[llength $moved]} {
  utl::warn FLW 133 "[llength $moved] signal nets outside the patch changed: [lrange $moved 0 19]"
}
set changed_rule_nets 0
foreach name $rule_nets {
  if {[wire_signature [$block findNet $name]] ne [dict get $before $name]} {
    incr changed_rule_nets
  }
}
utl::info FLW 134 "$changed_rule_nets of [llength $rule_nets] nets with a non-default rule changed"

set open_count 0
foreach name [lsort -unique [concat $routed $rule_nets]] {
  set open [open_pins [$block findNet $name]]
  if {[llength $open]} {
    puts "FAIL net $name leaves [llength $open] pins unconnected: [lrange $open 0 9]"
    incr failures
    incr open_count [llength $open]
  }
}

# clearance beside the held clock wires
set trunk_boxes [rule_boxes $block]
set crowded 0
foreach name $routed {
  incr crowded [check_rule_clearance $block $trunk_boxes [$block findNet $name]]
}
if {$crowded > 0} {
  puts "FAIL $crowded places of the patch's nets lie closer to a clock trunk than the kit allows"
  incr failures
}
if {$markers > 0} {
  puts "FAIL the router left $markers markers, see $drc_report"
  incr failures
}
if {$antennas > 0} {
  puts "FAIL $antennas nets break the antenna rule, see $reports/antenna_trial.rpt"
  incr failures
}

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
utl::info FLW 136 "[llength [lsort -unique $routed]] nets routed, $markers markers, $antennas antenna violations, $open_count pins unconnected, $failures failures"
if {$failures > 0} {
  puts "FAIL trial ECO with rule wires $rule_wires: $failures failures"
  utl::error FLW 137 "the trial ECO failed its checks"
}
puts "PASS trial ECO with rule wires $rule_wires: only the patch's nets were routed and every clock net kept its wires"
