set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set_dont_use [get_lib_cells sg13g2_buf_1]
set block [ord::get_db_block]
file mkdir $::env(REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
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
source flow/wires.tcl
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]

# late branches of the core clock
# The tree balanced the gated branches to an estimate of 2.35 ns, and in route_5 the routed
# branches of four capture-read clock gates came out at 2.73 to 2.77 ns against the 2.7 ns
# insertion limit. Each branch with a register later than 2.68 ns at the slow corner has the delay
# cell of its balancing chain swapped for a buffer, which takes about 0.14 ns off that branch.
# The same limit keeps the skew. In run release_3_1 the symbol buffer's clock, which leads by design,
# came at 2.010 ns and the fitter's latest registers at 2.656 ns, 0.646 ns against the 0.6 ns limit, so
# the limit comes down to 0.55 ns after the earliest clock pin of the domain where that is sooner.
set insertion_limit 2.68
set skew_budget 0.55
set earliest {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
}
set late_limit [expr {min($insertion_limit, $earliest + $skew_budget)}]
utl::info FLW 73 [format "earliest clk_core clock pin at %.3f ns, branches later than %.3f ns made earlier" $earliest $late_limit]
set delay_cells {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival <= $late_limit} {
    continue
  }
  set load $pin
  for {set stage 0} {$stage < 12} {incr stage} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match *_delay_buffer_* [get_full_name $cell]] && [string match sg13g2_dlygate* [get_property $cell ref_name]]} {
      dict set delay_cells [get_full_name $cell] $arrival
      break
    }
    set load [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach name [dict keys $delay_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "no delay cell $name in the database"
  }
  $inst swapMaster $buffer_master
}
utl::info FLW 71 "[dict size $delay_cells] delay cells of late clk_core branches swapped for sg13g2_buf_2: [dict keys $delay_cells]"

# timing on the earlier branches
# The swapped cells keep their extracted wires, so repair reads routed parasitics on them.
remove_fillers
global_route -start_incremental

# useful skew on the failing paths
# In run release_3_1c the clock of the equalizer's output_q registers came 0.38 ns before the clock of
# the products that they sum (0.26 ns after reconvergence credit), and the interpolator's second Horner
# operand lost 0.25 ns the same way, while the paths that those registers launch kept 0.09 and 0.28 ns.
# The skew of the tree is used on purpose there, up to 0.58 ns after the domain's earliest clock pin,
# 20 ps inside the 0.6 ns limit. A search frees the paths of the one before, so the failing paths
# are listed first. The guard band is the repair's, below.
set setup_guard 0.025
set skew_limit 0.58
set failing {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 200 -endpoint_path_count 1] {
  lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
}

# later captures
# A clk_core register whose launched paths keep more slack, less the delay, than its own gets a delay
# cell ahead of its clock pin, one for each leaf net, or a buffer where the delay cell would clock it too
# late.
set skew_cells {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
set skew_loads {}
foreach {name capture} $failing {
  set pin [get_pins $name]
  if {[get_property $pin lib_pin_name] ne "D"} {
    continue
  }
  set register [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
  if {$clock_pin eq ""} {
    continue
  }
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
    continue
  }
  set launches [find_timing_paths -path_delay max -from [get_pins -of_objects $register -filter "lib_pin_name == Q"]]
  if {[llength $launches] == 0} {
    continue
  }
  set launch [get_property [lindex $launches 0] slack]
  set arrival [get_property $clock_pin arrival_max_rise]
  foreach {cell delay} $skew_cells {
    if {$launch - $delay > $capture && $arrival + $delay <= $earliest + $skew_limit} {
      dict set skew_loads [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] $cell
      break
    }
  }
}
set skew_names {}
set units [$block getDbUnitsPerMicron]
dict for {net loads} $skew_loads {
  set cell sg13g2_dlygate4sd1_1
  if {"sg13g2_buf_2" in [dict values $loads]} {
    set cell sg13g2_buf_2
  }
  set pins [get_pins [dict keys $loads]]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($units)}]
    set y [expr {$y + $pin_y / double($units)}]
  }
  set count [llength $pins]
  set location [list [expr {$x / $count}] [expr {$y / $count}]]
  if {$count == 1} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name useful_skew \
      -net_name useful_skew_clock
  } else {
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location $location -buffer_name useful_skew \
      -net_name useful_skew_clock
  }
  lappend skew_names "$cell ahead of [join [dict keys $loads] { }]"
}
utl::info FLW 74 "[dict size $skew_loads] cells of useful skew: [join $skew_names {, }]"

# The cell's delay above is an estimate. A delay cell whose registers clock too late becomes a buffer.
set swapped {}
dict for {net loads} $skew_loads {
  foreach name [dict keys $loads] {
    set clock_pin [get_pins $name]
    if {[get_property $clock_pin arrival_max_rise] <= $earliest + $skew_limit} {
      continue
    }
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] 0]
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} {
      $inst swapMaster $buffer_master
      lappend swapped [$inst getName]
    }
  }
}
utl::info FLW 75 "[llength $swapped] skew cells made buffers: $swapped"

# slow edges on the failing paths
# With the useful skew alone, this stage left the equalizer's final sum 0.05 ns short on release_3_1c's
# database, and 2.5 ns of the path's 6.3 ns lay in three gates, an xnor2_1 and a nand2_2 among them,
# whose outputs rose in 0.8 to 1.1 ns through 0.08 to 0.16 pF. Each gate output on a path below the
# guard band with a slew over 0.5 ns at the slow corner gets a buffer beside it that drives its loads.
set edge_limit 0.5
set slow_outputs {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_guard -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {[get_property $pin slew_max] > $edge_limit} {
      dict set slow_outputs [get_full_name $pin] 1
    }
  }
}
set split {}
foreach name [dict keys $slow_outputs] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $split} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list [expr {$x / double($units)}] \
    [expr {$y / double($units)}]] -buffer_name slow_edge_buffer -net_name slow_edge
  lappend split [$net getName]
}
utl::info FLW 77 "[llength $split] nets with a slow edge on paths below $setup_guard ns split: $split"

# clock pins with a slow edge
# The buffers go in after the incremental global route has started, so that their new nets get
# guides. Inserted before it, four of eleven such nets in trial_2 were never routed.
# Sign-off holds every clock pin to 150 ps at the typical corner, and route_5 left one register on
# a tree net 600 um from its driver at 189 ps. A clock pin over 0.20 ns at the slow corner, about
# 137 ps at typical, gets a buffer beside it that drives that pin alone.
# The pins are picked before any buffer goes in. In layout_3_4 a limit of 0.22 ns, judged again after
# each insertion, buffered two pins of a sample-clock leaf and left four at 0.218 to 0.223 ns, which
# the leaf's new wires took to 0.237 to 0.268 ns, or 196 ps at typical.
set slew_limit 0.20
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0 || [get_property $pin slew_max] <= $slew_limit} {
    continue
  }
  lappend slow_pins $pin
}
set buffered {}
foreach pin $slow_pins {
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name $net] -load_pins [list $pin] \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name clock_pin_buffer -net_name clock_pin
  lappend buffered [get_full_name $pin]
}
utl::info FLW 72 "[llength $buffered] clock pins over $slew_limit ns at the slow corner buffered: $buffered"

# no rebuffering on the routed block, whose chains (flow/repair.tcl) could not be taken out here
# No pin swaps either. In release 3.0 each stage's 27 to 36 swaps read about 0.2 ns in this session that
# the next extraction took back. Without them, this view of release 3.0's last stage lay within 0.021 ns
# of the sign-off's at its 50 worst endpoints (runs/measure_3_1.rst), which the setup guard band
# covers. Hold repair keeps the same band, since its delay cells may spend setup slack.
# Buffer removal is left out too. In run release_3_1 its trial on a 9 um net in the pin channel stopped
# the stage with RSZ-0074, a global route that reached one of the net's two pins.
repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -setup_margin $setup_guard
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_guard

set changed [legalize_changed $block $cells]
utl::info FLW 60 "$changed cells added or resized"
drop_changed_wires $block $cells $connections
set rerouted [unrouted_nets $block]
utl::info FLW 63 "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco_clock.rpt
if {[file exists $::env(REPORTS)/congestion_eco_clock.rpt] && [file size $::env(REPORTS)/congestion_eco_clock.rpt] > 0} {
  utl::error FLW 61 "the ECO's global route overflows, see $::env(REPORTS)/congestion_eco_clock.rpt"
}

# detailed route of the changed nets and the trunks
lappend rerouted {*}[drop_rule_wires $block]
set drc_report $::env(REPORTS)/route_drc_eco_clock.rpt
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

# every net with two pins or more has wires
set open_nets [unrouted_nets $block]
if {[llength $open_nets] > 0} {
  utl::error FLW 66 "[llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}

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

# the stage's own view, endpoint by endpoint, on the routed block
# The cells that this stage adds drive nets without parasitics until they are routed. Timed before routing,
# the trial on release_3_1c's database read -0.193 ns at a register that sign-off timed at +0.592 ns, so the
# routed block is extracted here as flow/extract.tcl does it, after the database is written. The port budgets keep the registers that the
# constraints picked on the stage's input parasitics.
set extraction [file rootname $::env(OUTPUT)]_extraction
file mkdir $extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_root/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $extraction/slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $extraction/fast.spef
foreach corner $corners {
  read_spef -corner $corner $extraction/$corner.spef
}
file delete -force $extraction
source flow/endpoints.tcl
write_endpoint_slacks $::env(REPORTS)/[file rootname [file tail $::env(OUTPUT)]]_endpoints.tsv $corners 200
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 62 "the ECO left $markers routing markers and $antennas antenna violations"
}
