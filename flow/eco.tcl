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

# misses on the extracted layout
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS)/$::env(TOP)_$corner.spef
}

# constraints on the extracted clock tree
# The port budgets name the register at the mean clock arrival, which the constraints pick when they
# are read. Read ahead of the parasitics in route_5, they picked a later AXI register, and hold repair
# saw +0.059 ns on an input that reads -0.017 ns against the register picked on extracted delays.
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

source flow/wires.tcl
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]

# repair on extracted parasitics
# The untouched nets keep their wires, so repair reads the parasitics that sign-off extracts. The
# 20% design margin covers the estimate of the nets that repair splits, which are routed again.
remove_fillers
global_route -start_incremental
# The smallest buffer is left out, since repair on a routed block put buf_1 cells on long SRAM
# address and data nets whose routed slew then reached 2 ns.
set_dont_use [get_lib_cells sg13g2_buf_1]
repair_design -slew_margin 20 -cap_margin 20

# nets still over a slew or load limit
# Design repair judges a net that it splits by a Steiner estimate, which lies below the routed wire
# of long SRAM data nets, so eco_1 left them over the limit after two passes. Each net with a pin
# over its limit on the extracted layout gets a buffer halfway between its driver and its loads.
proc find_iterm {block name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set pin_name [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\[ \\\[ \] \\\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin_name]
    }
  }
  return NULL
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set violators {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
    lappend violators $pin
  }
}
set violators [lsort -unique $violators]
set dbu [$block getDbUnitsPerMicron]
set split_nets {}
foreach name $violators {
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 66 "no pin $name to buffer"
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [dict exists $split_nets [$net getName]]} {
    continue
  }
  set driver_x {}
  set load_x 0
  set load_y 0
  set loads 0
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {[$pin getIoType] eq "OUTPUT"} {
      set driver_x $x
      set driver_y $y
    } elseif {[$pin getIoType] eq "INPUT"} {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  if {$driver_x eq "" || $loads == 0} {
    utl::warn FLW 67 "net [$net getName] has no placed driver or load to buffer between"
    continue
  }
  set x [expr {($driver_x + $load_x / double($loads)) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y / double($loads)) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
    -buffer_name electrical_buffer -net_name electrical
  dict set split_nets [$net getName] $name
}
utl::info FLW 68 "[llength $violators] pins over a slew or load limit, [dict size $split_nets] nets split"

# long wires on paths below the guard band
# Sizing alone cannot mend a small gate driving a long wire. In run candidate_3_1 the equalizer's final sum
# missed by 0.147 ns after routing, and 0.94 ns of it was one nor2 driving a 0.173 pF net. Each output on
# such a path whose net holds over 0.08 pF of wire at the slow corner gets a buffer halfway between its
# driver and its loads, as above. The paths are read whole before the first buffer, since each insertion
# frees the paths that the search found.
set setup_guard 0.025
set wire_limit 0.08e-12
set scene [sta::find_scene slow]
if {$scene eq "NULL" || $scene eq ""} {
  utl::error FLW 81 "no slow scene to read wire capacitance in"
}
set long_pins {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_guard -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      dict set long_pins [get_full_name $pin] $pin
    }
  }
}
set long_nets {}
foreach name [dict keys $long_pins] {
  set net [get_nets -of_objects [dict get $long_pins $name]]
  if {[$net wire_capacitance $scene max] <= $wire_limit} {
    continue
  }
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 83 "no pin $name to buffer"
  }
  set db_net [$iterm getNet]
  if {[$db_net getSigType] ne "SIGNAL" || [dict exists $split_nets [$db_net getName]]} {
    continue
  }
  set driver_x {}
  set load_x 0
  set load_y 0
  set loads 0
  foreach pin [$db_net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {[$pin getIoType] eq "OUTPUT"} {
      set driver_x $x
      set driver_y $y
    } elseif {[$pin getIoType] eq "INPUT"} {
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  if {$driver_x eq "" || $loads == 0} {
    continue
  }
  set x [expr {($driver_x + $load_x / double($loads)) / 2.0 / $dbu}]
  set y [expr {($driver_y + $load_y / double($loads)) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$db_net getName] -location [list $x $y] \
    -buffer_name long_wire_buffer -net_name long_wire
  dict set split_nets [$db_net getName] $name
  lappend long_nets [$db_net getName]
}
utl::info FLW 82 "[llength $long_nets] long nets on paths below $setup_guard ns split: $long_nets"

# no rebuffering on the routed block, whose chains (flow/repair.tcl) could not be taken out here
# No pin swaps either. In release 3.0 each stage's 27 to 36 swaps read about 0.2 ns in this session that
# the next extraction took back. Without them, this view of release 3.0's last stage lay within 0.021 ns
# of the sign-off's at its 50 worst endpoints (runs/measure_3_1.rst), which the setup guard band
# covers. Hold repair keeps the same band, since its delay cells may spend setup slack.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_pin_swap -setup_margin $setup_guard
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_guard

# the stage's own view, endpoint by endpoint
source flow/endpoints.tcl
write_endpoint_slacks $::env(REPORTS)/[file rootname [file tail $::env(OUTPUT)]]_endpoints.tsv $corners 200
set changed [legalize_changed $block $cells]
utl::info FLW 60 "$changed cells added or resized"
drop_changed_wires $block $cells $connections
set rerouted [unrouted_nets $block]
utl::info FLW 63 "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
if {[file exists $::env(REPORTS)/congestion_eco.rpt] && [file size $::env(REPORTS)/congestion_eco.rpt] > 0} {
  utl::error FLW 61 "the ECO's global route overflows, see $::env(REPORTS)/congestion_eco.rpt"
}

# detailed route of the changed nets and the trunks
lappend rerouted {*}[drop_rule_wires $block]
set drc_report $::env(REPORTS)/route_drc_eco.rpt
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
  utl::info FLW 64 "antenna round $round: [llength $again] nets to route again"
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
set listing [open $::env(REPORTS)/[file rootname [file tail $::env(OUTPUT)]]_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing
utl::info FLW 65 "[llength $rerouted] nets routed again in all"

set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells $fill_cells [file rootname $::env(OUTPUT)].v
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 62 "the ECO left $markers routing markers and $antennas antenna violations"
}
