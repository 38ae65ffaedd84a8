set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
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
# Every cell of release 1.0 is held, and so is every net of it that no new cell touches, so the repairs
# buffer the patch's own nets and the released nets that now reach new cells. The hold misses that
# the first extraction showed lie on the paths that the new gates ahead of released flops shortened,
# and on the scan hops between new and released registers.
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
proc hold_release {held} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $::patch_cells [$inst getName]]} {
      $inst setDoNotTouch $held
      incr count
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $::patch_nets [$net getName]]} {
      continue
    }
    set boundary 0
    foreach iterm [$net getITerms] {
      if {[dict exists $::patch_cells [[$iterm getInst] getName]]} {
        set boundary 1
      }
    }
    if {!$boundary} {
      $net setDoNotTouch $held
      incr count
    }
  }
  return $count
}
utl::info FLW 100 "[hold_release 1] cells and nets of release 1.0 held"
report_worst_slack -max
report_worst_slack -min

source flow/wires.tcl
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]
remove_fillers
global_route -start_incremental

# fanout, slew and load of the patch's nets
# The copied logic leaves ABC's buffers out, so a released register that feeds many new gates (the
# EVM's sign bit reaches 22) and the enable of the 16 EVM_LIMIT multiplexers get theirs here.
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20

# hold with the worst slack of release 1.0 kept
# Release 1.0 signed off with +0.065 ns of hold at the fast corner. The repair aims 0.08 ns above
# zero on the flow's timing, which read 0.014 ns apart from the sign-off's on release 1.0's paths.
repair_timing -hold -hold_margin 0.08
report_worst_slack -max
report_worst_slack -min
hold_release 0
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
