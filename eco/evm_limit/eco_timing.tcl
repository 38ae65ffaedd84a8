set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# the functional ECO as extracted, then the constraints
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS)/$::env(TOP)_$corner.spef
}
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

# only the patch may change
# Every cell and net of release 1.0 is held for design repair, and every released net that a new cell
# reaches is freed for hold repair, so the repairs buffer only the patch's own nets and, for hold,
# the released nets that now reach new cells. The hold misses that the first extraction showed lie on
# the paths that the new gates ahead of released flops shortened, and on the scan hops between new and
# released registers.
proc read_names {path} {
  set stream [open $path]
  set names [dict create]
  foreach name [split [string trim [read $stream]] \n] {
    dict set names $name 1
  }
  close $stream
  return $names
}
set patch_cells [read_names $::env(REPORTS)/evm_limit_cells.txt]
set patch_nets [read_names $::env(REPORTS)/evm_limit_nets.txt]
source flow/wires.tcl
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]
set released_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $patch_cells [$inst getName]]} {
    dict set released_cells [$inst getName] 1
  }
}
set released_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patch_nets [$net getName]]} {
    dict set released_nets [$net getName] 1
  }
}
proc hold_release {held boundary} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::released_cells [$inst getName]]} {
      $inst setDoNotTouch $held
      incr count
    }
  }
  foreach net [$::block getNets] {
    if {![dict exists $::released_nets [$net getName]]} {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      if {![dict exists $::released_cells [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {!$touched || $boundary} {
      $net setDoNotTouch $held
      incr count
    }
  }
  return $count
}
utl::info FLW 100 "[hold_release 1 1] cells and nets of release 1.0 held"
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# new loads of released nets over the fanout limit
# The copied logic leaves ABC's buffers out, so a released register whose output now reaches many new
# gates (the EVM's sign bit reaches 22) gets one buffer for them here. Design repair can't split a
# released net itself, since the released loads on it are held, and stops with RSZ-3006.
set split 0
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]]} {
    continue
  }
  set new_loads {}
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr fanout
    if {![dict exists $released_cells [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$fanout <= 8 || [llength $new_loads] < 2} {
    continue
  }
  set x 0
  set y 0
  set pins {}
  foreach iterm $new_loads {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set location [list [expr {$x / [llength $new_loads] / double($dbu)}] [expr {$y / [llength $new_loads] / double($dbu)}]]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins -location $location \
    -buffer_name evm_limit_fanout_buffer -net_name evm_limit_fanout
  $net setDoNotTouch 1
  utl::info FLW 107 "[$net getName]: [llength $new_loads] of its $fanout loads moved behind a buffer"
  incr split
}

# fanout, slew and load of the patch's own nets
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20

# hold at the endpoints that the patch changed
# The data and scan inputs of the new registers, and those of released registers that a new cell now
# drives, are the only endpoints whose paths changed. Each below the target gets a delay cell beside
# it, up to four rounds. Timing repair would also take released endpoints under the target, whose
# held nets it cannot buffer (RSZ-3009 in release_1_1). Release 1.0 signed off with +0.065 ns of hold
# at the fast corner, and the target of 0.08 ns on the flow's timing, which read 0.014 ns apart from
# the sign-off's on release 1.0's paths, keeps that.
hold_release 0 1
set hold_target 0.08
set endpoints {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin_name {D SCD} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {![dict exists $released_cells [$inst getName]] || ![dict exists $released_nets [$net getName]]} {
      lappend endpoints "[$inst getName]/$pin_name"
    }
  }
}
utl::info FLW 108 "[llength $endpoints] endpoints changed by the patch"
set delays 0
for {set round 1} {$round <= 4} {incr round} {
  set late {}
  foreach name $endpoints {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $hold_target} {
      lappend late $pin
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach pin $late {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name evm_limit_hold_delay -net_name evm_limit_hold
    incr delays
  }
  utl::info FLW 109 "hold round $round: [llength $late] endpoints under $hold_target ns, [llength $late] delay cells"
}
utl::info FLW 110 "$delays delay cells for hold"
report_worst_slack -max
report_worst_slack -min
hold_release 0 1
set changed [legalize_changed $block $cells]
utl::info FLW 101 "$changed cells added or resized"
drop_changed_wires $block $cells $connections
set rerouted [unrouted_nets $block]
utl::info FLW 102 "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_evm_limit_timing.rpt
if {[file exists $::env(REPORTS)/congestion_evm_limit_timing.rpt] && [file size $::env(REPORTS)/congestion_evm_limit_timing.rpt] > 0} {
  utl::error FLW 103 "the timing ECO's global route overflows"
}

# detailed route of the changed nets and the trunks
lappend rerouted {*}[drop_rule_wires $block]
set drc_report $::env(REPORTS)/route_drc_evm_limit_timing.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1

# antennas: diodes on the routed nets, legalized alone
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  set cells [cell_snapshot $block]
  set connections [connection_snapshot $block]
  repair_antennas sg13g2_antennanp -iterations 1
  legalize_changed $block $cells
  drop_changed_wires $block $cells $connections
  drop_rule_wires $block
  set again [unrouted_nets $block]
  utl::info FLW 104 "antenna round $round: [llength $again] nets to route again"
  lappend rerouted {*}$again
  file delete $drc_report
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}
set antennas [check_antennas]
set markers 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set report [open $drc_report]
  set markers [expr {max(1, [regexp -all -nocase -line {violation type} [read $report]])}]
  close $report
}
set rerouted [lsort -unique $rerouted]
set listing [open $::env(REPORTS)/evm_limit_timing_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing
utl::info FLW 105 "[llength $rerouted] nets routed again in all"

# fill and write
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells $fill_cells [file rootname $::env(OUTPUT)].v
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 106 "the timing ECO left $markers routing markers and $antennas antenna violations"
}
