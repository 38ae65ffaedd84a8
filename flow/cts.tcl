set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
source $::env(SDC)

# shift paths are timed and repaired too
unset_case_analysis [get_ports {scan_en scan_mode}]

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# clock pins of registers and macros behind a net, through clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [signal_loads $net] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$gated getNet] ne "NULL"} {
        lappend found {*}[clock_sinks [$gated getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc gated_nets {net} {
  set found {}
  foreach iterm [signal_loads $net] {
    set gated [[$iterm getInst] findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend found [$gated getNet] {*}[gated_nets [$gated getNet]]
    }
  }
  return $found
}

proc add_buffer {name master_name location} {
  set master [$::db findMaster $master_name]
  set inst [odb::dbInst_create $::block $master $name]
  set x [expr {[lindex $location 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $location 1] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc mean_location {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center $iterm] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# a buffer at the members' centroid that drives them on a net of its own
proc make_tap {clock name driver members} {
  set buffer [add_buffer ${clock}_tap_buffer_$name $::tap_buffer [mean_location $members]]
  [$buffer findITerm A] connect $driver
  set tap [odb::dbNet_create $::block ${clock}_tap_$name]
  $tap setSigType CLOCK
  [$buffer findITerm X] connect $tap
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $tap
  }
  return $tap
}

# trunk rule, double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# trunks of clk_core and clk_sample: buffers from the clock pin along the line to the
# centroid of the domain's registers and macro clock pins, ending in taps that split
# registers and clock gates by quadrant
# The clock gates and the macros are tapped one trunk stage early. A gate and the tree below
# it take about as long as that stage, so the gated registers then meet the others without
# delay being added to every tree.
set trunk_step [expr {700 * $dbu}]
set large_gate 50
set trunk_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set tree_nets {}
set trunk_nets {}
set groups {}
set macro_count 0
foreach clock {clk_core clk_sample} {
  set port [$block findBTerm $clock]
  set root [$port getNet]
  while {[llength [signal_loads $root]] == 1} {
    set port_buffer [[lindex [signal_loads $root] 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$port_buffer getMaster] getName]]} {
      break
    }
    set root [[$port_buffer findITerm X] getNet]
  }
  set pin [center [lindex [$port getBPins] 0]]
  set sinks [clock_sinks $root]
  set centroid [mean_location $sinks]
  lassign $centroid centroid_x centroid_y
  set distance [expr {abs($centroid_x - [lindex $pin 0]) + abs($centroid_y - [lindex $pin 1])}]
  set stages [expr {max(1, int(ceil(double($distance) / $trunk_step)))}]

  set loads [signal_loads $root]
  set gated [gated_nets $root]
  lappend tree_nets {*}$gated
  set driver_net $root
  set chain [list $root]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {int([lindex $pin 0] + $fraction * ($centroid_x - [lindex $pin 0]))}]
    set y [expr {int([lindex $pin 1] + $fraction * ($centroid_y - [lindex $pin 1]))}]
    set buffer [add_buffer ${clock}_trunk_buffer_$stage $trunk_buffer [list $x $y]]
    [$buffer findITerm A] connect $driver_net
    set previous_net $driver_net
    set driver_net [odb::dbNet_create $block ${clock}_trunk_$stage]
    $driver_net setSigType CLOCK
    [$buffer findITerm X] connect $driver_net
    lappend trunk_nets $driver_net
    lappend chain $driver_net
  }
  lappend trunk_nets $root

  set taps {}
  foreach iterm $loads {
    lassign [center $iterm] x y
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend taps macros_[expr {$x >= $centroid_x}] $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      if {[llength [clock_sinks [[$inst findITerm GCLK] getNet]]] >= $large_gate} {
        dict lappend taps gates_large $iterm
      } else {
        dict lappend taps gates_[expr {($x >= $centroid_x) + 2 * ($y >= $centroid_y)}] $iterm
      }
    } elseif {[$inst findITerm SCD] ne "NULL"} {
      dict lappend taps registers_[expr {($x >= $centroid_x) + 2 * ($y >= $centroid_y)}] $iterm
    } else {
      utl::error FLW 21 "$clock drives [$inst getName], which is no register, clock gate or macro"
    }
  }
  dict for {name members} $taps {
    if {[string match macros_* $name]} {
      # each macro clock pin gets a buffer of its own beside it, so that each can be balanced alone
      set tap [make_tap $clock $name $previous_net $members]
      foreach iterm $members {
        set macro_net [make_tap $clock macro_[incr macro_count] $tap [list $iterm]]
        lappend groups [list $clock $macro_net]
      }
    } elseif {[string match gates_* $name]} {
      lappend tree_nets [make_tap $clock $name [lindex $chain [expr {max(0, [llength $chain] - 3)}]] $members]
    } else {
      set tap [make_tap $clock $name $driver_net $members]
      lappend tree_nets $tap
      if {[string match registers_* $name]} {
        lappend groups [list $clock $tap]
      }
    }
  }
  foreach net $gated {
    lappend groups [list $clock $net]
  }
  utl::info FLW 20 "$clock trunk: [expr {$stages + 1}] buffers over [expr {$distance / $dbu}] um to ([expr {$centroid_x / $dbu}], [expr {$centroid_y / $dbu}]), taps [dict keys $taps], [llength $sinks] sinks"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# clk_axi has no trunk, since its registers sit by the south edge, but its own taps for
# registers and clock gates
set axi_port [$block findBTerm clk_axi]
set axi_root [$axi_port getNet]
set gated [gated_nets $axi_root]
set loads [signal_loads $axi_root]
set buffer [add_buffer clk_axi_trunk_buffer_0 $trunk_buffer [center [lindex [$axi_port getBPins] 0]]]
[$buffer findITerm A] connect $axi_root
set axi_trunk [odb::dbNet_create $block clk_axi_trunk_0]
$axi_trunk setSigType CLOCK
[$buffer findITerm X] connect $axi_trunk
set taps {}
foreach iterm $loads {
  if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
    dict lappend taps gates $iterm
  } else {
    dict lappend taps registers $iterm
  }
}
dict for {name members} $taps {
  set tap [make_tap clk_axi $name $axi_trunk $members]
  lappend tree_nets $tap
  if {$name eq "registers"} {
    lappend groups [list clk_axi $tap]
  }
}
lappend tree_nets {*}$gated
foreach net $gated {
  lappend groups [list clk_axi $net]
}

detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|sample|axi)_(trunk|tap)_buffer_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# trees below the taps; the kit's fanout limit of 8 binds the leaves
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
clock_tree_synthesis -clk_nets $tree_names \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 \
  -apply_ndr none

set_propagated_clock [all_clocks]

# buffers beside distant clock gates
# A gate's clock pin counts as a register clock pin, so the router keeps the net that feeds it on the signal
# layers, and the tree builder's few-sink trees leave gates up to 1,100 um from their leaf buffer. On Metal3
# that wire slowed one gated branch by 0.4 ns after extraction. A buffer beside each distant gate makes the
# long net a tree net, routed on Metal4 and Metal5.
set gate_reach [expr {100 * $dbu}]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [center [$net getFirstOutput]] driver_x driver_y
  lassign [center $clock_pin] gate_x gate_y
  if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) <= $gate_reach} {
    continue
  }
  incr gate_buffers
  set buffer [add_buffer clock_gate_feed_buffer_$gate_buffers sg13g2_buf_4 [list $gate_x $gate_y]]
  set feed [odb::dbNet_create $block clock_gate_feed_$gate_buffers]
  $feed setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $feed
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $feed
}
utl::info FLW 23 "$gate_buffers clock gates farther than [expr {$gate_reach / $dbu}] um from their driver got a buffer beside them"

# clock drivers over the kit's fanout of eight
# The tree builder's first buffer below a clock gate can drive 16 loads. Its loads are split from west
# to east among buffers at their centroids, eight at most each.
proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}
set split_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver_name [[$driver getInst] getName]
  set clock_driver [expr {[[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
  foreach pattern {clkbuf_* clk_* clock_*} {
    if {[string match $pattern $driver_name]} {
      set clock_driver 1
    }
  }
  set loads [signal_loads $net]
  if {!$clock_driver || [llength $loads] <= 8} {
    continue
  }
  set sorted [lsort -command by_x $loads]
  set parts [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $parts - 1) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    incr split_buffers
    set buffer [add_buffer clock_split_buffer_$split_buffers sg13g2_buf_8 [mean_location $members]]
    set branch [odb::dbNet_create $block clock_split_$split_buffers]
    $branch setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
}
utl::info FLW 24 "$split_buffers buffers split clock nets of more than eight loads"
detailed_placement

# register and macro clock pins behind a tree's root, not through clock gates
proc group_sinks {net} {
  set found {}
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend found {*}[group_sinks [$output getNet]]
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# mean latency from the clock port, source latency left out
proc mean_arrival {clock net} {
  set sum 0
  set pins [group_sinks $net]
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  set source [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_max_rise]
  return [expr {$sum / max(1, [llength $pins]) - $source}]
}

# delay after the tree's driver: the loads move behind a new buffer
proc delay_root {net master_name} {
  set driver [$net getFirstOutput]
  set name [$net getName]
  set count 0
  while {[$::block findNet ${name}_delay_$count] ne "NULL"} {
    incr count
  }
  if {$driver ne "NULL"} {
    set location [center [$driver getInst]]
  } else {
    set location [center [lindex [[lindex [$net getBTerms] 0] getBPins] 0]]
  }
  set buffer [add_buffer ${name}_delay_buffer_$count $master_name $location]
  set feed [odb::dbNet_create $::block ${name}_delay_$count]
  $feed setSigType CLOCK
  foreach iterm [signal_loads $net] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $feed
}

# balance the trees: delay each early root to the latest tree of its domain, as built;
# the macros lead their registers slightly to help the read path, and clk_axi follows clk_core
set macro_lead 0.1
set tolerance 0.04
estimate_parasitics -placement

# a gate that drives only other gates has no registers of its own
set kept {}
foreach group $groups {
  if {[llength [group_sinks [lindex $group 1]]]} {
    lappend kept $group
  }
}
set groups $kept

set targets {}
foreach group $groups {
  lassign $group clock net
  set mean [mean_arrival $clock $net]
  if {$clock ne "clk_axi" && (![dict exists $targets $clock] || $mean > [dict get $targets $clock])} {
    dict set targets $clock $mean
  }
}
dict set targets clk_axi [dict get $targets clk_core]
for {set round 1} {$round <= 60} {incr round} {
  set inserted 0
  foreach group $groups {
    lassign $group clock net
    set shortfall [expr {[dict get $targets $clock] - [mean_arrival $clock $net]}]
    if {[string match *_tap_macro_* [$net getName]]} {
      set shortfall [expr {$shortfall - $macro_lead}]
    }
    if {$shortfall > 0.4} {
      delay_root $net sg13g2_dlygate4sd1_1
      incr inserted
    } elseif {$shortfall > $tolerance} {
      delay_root $net sg13g2_buf_2
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 22 "trees balanced in $round rounds to $targets"

detailed_placement

# port budgets count from the built tree
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency

write_db $::env(OUTPUT)
