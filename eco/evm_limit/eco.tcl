set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# release 1.0 as extracted, then its constraints
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS)/$::env(TOP)_$corner.spef
}
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

source flow/wires.tcl
set cells [cell_snapshot $block]
set connections [connection_snapshot $block]
remove_fillers
global_route -start_incremental

# the patch that eco/evm_limit/cones.py took from the patched netlist
source $::env(PATCH)

# names as the database keeps them
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "no instance $name in release 1.0"
  }
  return $inst
}

proc create_instance {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 81 "no cell $master_name"
  }
  if {[$::block findInst [db_name $name]] ne "NULL"} {
    utl::error FLW 82 "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  lappend ::added $inst
  return $inst
}

proc create_net {name} {
  if {[$::block findNet [db_name $name]] ne "NULL"} {
    utl::error FLW 83 "net $name exists already"
  }
  set net [odb::dbNet_create $::block [db_name $name]]
  lappend ::created_nets $net
  return $net
}

# nets of the patch
# A net inside the patch keeps a kept RTL name (limit_*), and the synthesized name under the prefix
# evm_limit otherwise. Constants get a tie cell of their own at each pin, as in release 1.0.
set added {}
set created_nets {}
set patch_nets [dict create]
set ties 0
proc patch_net {name} {
  if {![dict exists $::patch_nets $name]} {
    set db_net_name [expr {[string match u_axil_registers.limit_* $name] ? $name : "evm_limit$name"}]
    dict set ::patch_nets $name [create_net $db_net_name]
  }
  return [dict get $::patch_nets $name]
}

proc port_net {name} {
  set bterm [$::block findBTerm [db_name $name]]
  if {$bterm eq "NULL"} {
    utl::error FLW 84 "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc connect_reference {iterm reference} {
  set colon [string first : $reference]
  set kind [string range $reference 0 [expr {$colon - 1}]]
  set name [string range $reference [expr {$colon + 1}] end]
  switch $kind {
    net {
      set net [patch_net $name]
    }
    released {
      set net [$::block findNet [db_name $name]]
      if {$net eq "NULL"} {
        utl::error FLW 85 "no net $name in release 1.0"
      }
    }
    pin {
      set slash [string last / $name]
      set inst [find_instance [string range $name 0 [expr {$slash - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    port {
      set net [port_net $name]
    }
    register {
      set net [dict get $::register_q $name]
    }
    constant {
      incr ::ties
      set tie [create_instance [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}] evm_limit_tie_$::ties]
      set net [create_net evm_limit_constant_$::ties]
      [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
    }
    default {
      utl::error FLW 86 "unknown reference $reference"
    }
  }
  $iterm connect $net
}

# new registers and their outputs
set register_q [dict create]
foreach register $patch_registers {
  lassign $register name clock data enable reset
  set inst [create_instance sg13g2_sdfrbpq_1 $name]
  set q [create_net [regsub {_reg$} $name {}]]
  [$inst findITerm Q] connect $q
  dict set register_q $name $q
}

# copied logic
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [create_instance $master evm_limit$name]
  foreach {pin reference} $pins {
    connect_reference [$inst findITerm $pin] $reference
  }
}

# data, enable and reset of the new registers
# A register behind a clock gate in the patched netlist takes its enable through a multiplexer that
# holds its output, so that every new register hangs on a leaf of the built tree.
foreach register $patch_registers {
  lassign $register name clock data enable reset
  set inst [find_instance $name]
  if {$enable eq "none"} {
    connect_reference [$inst findITerm D] $data
  } else {
    set hold [create_instance sg13g2_mux2_1 [regsub {_reg$} $name {}]_hold]
    [$hold findITerm A0] connect [dict get $register_q $name]
    connect_reference [$hold findITerm A1] $data
    connect_reference [$hold findITerm S] $enable
    set next [create_net [regsub {_reg$} $name {}]_next]
    [$hold findITerm X] connect $next
    [$inst findITerm D] connect $next
  }
  connect_reference [$inst findITerm RESET_B] $reset
}

# joins to the released flops
# The patched RTL keeps the override of each released flop on a net of its own (limit_*). The read
# data, refused-event and interrupt flops take it through an OR gate, and the two response flops
# whose SLVERR it cancels through an AND with the inverted term.
set joins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend joins [list u_axil_registers.s_axil_rdata\[$bit\]_reg u_axil_registers.limit_read_data\[$bit\] set]
}
lappend joins {u_axil_registers.s_axil_rresp[1]_reg u_axil_registers.limit_read_ok clear}
lappend joins {u_axil_registers.s_axil_bresp[1]_reg u_axil_registers.limit_write_ok clear}
lappend joins {u_axil_registers.irq_status[2]_reg u_axil_registers.limit_refused_event set}
lappend joins {u_axil_registers.irq_reg u_axil_registers.limit_interrupt set}
set kept_reference [dict create]
foreach kept $patch_kept {
  dict set kept_reference {*}$kept
}
foreach join $joins {
  lassign $join name kept kind
  set inst [find_instance $name]
  set data [$inst findITerm D]
  set released_data [$data getNet]
  $data disconnect
  set base [regsub {_reg$} [regsub {^u_axil_registers\.} $name {}] {}]
  set next [create_net u_axil_registers.${base}_limit]
  if {$kind eq "set"} {
    set gate [create_instance sg13g2_or2_1 u_axil_registers.${base}_limit_join]
    [$gate findITerm A] connect $released_data
    connect_reference [$gate findITerm B] [dict get $kept_reference $kept]
    [$gate findITerm X] connect $next
  } else {
    set gate [create_instance sg13g2_nor2b_1 u_axil_registers.${base}_limit_join]
    [$gate findITerm B_N] connect $released_data
    connect_reference [$gate findITerm A] [dict get $kept_reference $kept]
    [$gate findITerm Y] connect $next
  }
  $data connect $next
}
utl::info FLW 87 "[llength $added] cells added, [llength $patch_registers] of them registers"

# the patch's cells and nets, the only ones that the timing repair may change
foreach {kind objects} [list cells $added nets $created_nets] {
  set listing [open $::env(REPORTS)/evm_limit_$kind.txt w]
  foreach object $objects {
    puts $listing [$object getName]
  }
  close $listing
}

# places of the new cells
# Each new cell starts at the mean of the cells it connects to, released ones fixed and new ones
# moving. A new register then moves into the sinks of the clock leaf that takes it, the new logic
# settles around it again, and the legalizer takes the nearest free sites.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set position [dict create]
foreach inst $added {
  dict set position $inst {}
}
proc settle {moving} {
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $moving {
      settle_one $inst
    }
  }
}
proc settle_one {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $::position $other]} {
        set place [dict get $::position $other]
        if {$place eq ""} {
          continue
        }
        lassign $place other_x other_y
      } else {
        lassign [$other getLocation] other_x other_y
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
    if {$count} {
      dict set ::position $inst [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
}
settle $added

# clock leaves
# Each new register goes on the nearest leaf net of its own clock's tree whose buffer drives fewer
# than eight sinks, the fanout limit of the kit's Liberty. The trunks hold delay cells that balance
# clk_axi to clk_core, which the trace to the port passes like buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbpq* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set root [clock_root $net]
  if {$root eq ""} {
    continue
  }
  lappend leaves [list $net $root [lindex [[[$net getFirstOutput] getInst] getLocation] 0] [lindex [[[$net getFirstOutput] getInst] getLocation] 1]]
}
proc fanout {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
foreach register $patch_registers {
  lassign $register name clock
  set inst [find_instance $name]
  lassign [dict get $position $inst] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net root leaf_x leaf_y
    if {$root ne $clock || [fanout $net] >= 8} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 90 "no leaf of $clock with room for $name"
  }
  [$inst findITerm CLK] connect $best
  set sink_x 0
  set sink_y 0
  set sinks 0
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] sink_x_now sink_y_now
      incr sink_x $sink_x_now
      incr sink_y $sink_y_now
      incr sinks
    }
  }
  dict set position $inst [list [expr {$sink_x / $sinks}] [expr {$sink_y / $sinks}]]
  utl::info FLW 91 "$name on [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from its buffer"
}

set registers {}
foreach register $patch_registers {
  lappend registers [find_instance [lindex $register 0]]
}
set logic {}
foreach inst $added {
  if {$inst ni $registers} {
    lappend logic $inst
  }
}
settle $logic
foreach inst $added {
  set place [dict get $position $inst]
  if {$place eq ""} {
    utl::error FLW 88 "[$inst getName] connects to no placed cell"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# legalize the new cells alone
legalize_changed $block $cells
set moved 0
foreach inst $added {
  lassign [dict get $position $inst] x y
  lassign [$inst getLocation] legal_x legal_y
  set moved [expr {max($moved, abs($legal_x - $x) + abs($legal_y - $y))}]
}
utl::info FLW 89 "new cells legalized within [format %.1f [expr {double($moved) / $dbu}]] um of their targets"

# scan chains
# Each new register joins the chain of its clock after the nearest register of that chain, taking
# that register's scan input net and driving its successor's, so no chain gains an end.
set stream [open $::env(CHAINS_IN)]
set chain_heads {}
set chain_members [dict create]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "chain"} {
    set chain [lindex $line 1]
    lappend chain_heads $line
    dict set chain_members $chain {}
  } elseif {[string trim $line] ne ""} {
    dict lappend chain_members $chain [string trim $line]
  }
}
close $stream
foreach register $patch_registers {
  lassign $register name clock
  set inst [find_instance $name]
  lassign [$inst getLocation] x y
  set best ""
  foreach head $chain_heads {
    set chain [lindex $head 1]
    if {[lindex $head 2] ne $clock} {
      continue
    }
    set members [dict get $chain_members $chain]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set member [$block findInst [lindex $members $index]]
      lassign [$member getLocation] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $chain
        set best_index $index
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 92 "no scan chain on $clock for $name"
  }
  set members [dict get $chain_members $best]
  set successor [$block findInst [lindex $members [expr {$best_index + 1}]]]
  set scan_input [$successor findITerm SCD]
  set scan_net [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SCD] connect $scan_net
  $scan_input connect [dict get $register_q $name]
  [$inst findITerm SCE] connect [[$successor findITerm SCE] getNet]
  dict set chain_members $best [linsert $members [expr {$best_index + 1}] [db_name $name]]
  utl::info FLW 93 "$name joins chain $best after [lindex $members $best_index]"
}
set stream [open $::env(CHAINS_OUT) w]
foreach head $chain_heads {
  set chain [lindex $head 1]
  set members [dict get $chain_members $chain]
  puts $stream [lreplace $head end end [llength $members]]
  foreach member $members {
    puts $stream $member
  }
}
close $stream

# supplies of the new cells
global_connect

# route the changed nets
drop_changed_wires $block $cells $connections
set rerouted [unrouted_nets $block]
utl::info FLW 94 "[llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_evm_limit.rpt
if {[file exists $::env(REPORTS)/congestion_evm_limit.rpt] && [file size $::env(REPORTS)/congestion_evm_limit.rpt] > 0} {
  utl::error FLW 95 "the ECO's global route overflows, see $::env(REPORTS)/congestion_evm_limit.rpt"
}
lappend rerouted {*}[drop_rule_wires $block]
set drc_report $::env(REPORTS)/route_drc_evm_limit.rpt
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
  utl::info FLW 96 "antenna round $round: [llength $again] nets to route again"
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
set listing [open $::env(REPORTS)/evm_limit_rerouted.txt w]
puts $listing [join $rerouted \n]
close $listing
utl::info FLW 97 "[llength $rerouted] nets routed again in all"

# fill and write
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells $fill_cells [file rootname $::env(OUTPUT)].v
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 98 "the ECO left $markers routing markers and $antennas antenna violations"
}
