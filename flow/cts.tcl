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

# clock pins of registers and macros behind a net, through clock gates and taps
proc clock_sinks {net} {
  set found {}
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {[$gated getNet] ne "NULL"} {
        lappend found {*}[clock_sinks [$gated getNet]]
      }
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc gated_nets {net} {
  set found {}
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
      lappend found [$gated getNet] {*}[gated_nets [$gated getNet]]
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[gated_nets [[$inst findITerm X] getNet]]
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

# clock gates at the head of their subtrees
# The tree builder moves a clock gate that drives one of its nets to the root of that net's tree, after
# it has built the tree above the gate to the gate's old place. In release 1.0 it moved 103 of the 135
# core clock gates by over 100 um, and the wires to them came out up to 0.35 ns slower after routing
# than the estimate had them. So each gate moves here to the middle of its loads' extent, where the
# builder roots the tree below it, the inner gates of a cascade before the gate that feeds them, and
# stays FIRM while the trees are built.
proc gate_height {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set height 0
  if {$net ne "NULL"} {
    foreach iterm [signal_loads $net] {
      if {[[$iterm getInst] findITerm GCLK] ne "NULL"} {
        set height [expr {max($height, 1 + [gate_height [$iterm getInst]])}]
      }
    }
  }
  return $height
}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend clock_gates [list [gate_height $inst] $inst]
  }
}
set clock_gates [lsort -integer -index 0 $clock_gates]
set gate_moves {}
foreach entry $clock_gates {
  set inst [lindex $entry 1]
  set loads [signal_loads [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [center $inst] old_x old_y
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [center $iterm] load_x load_y
    lappend xs $load_x
    lappend ys $load_y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend gate_moves [expr {(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]
}
set clock_gates [lmap entry $clock_gates {lindex $entry 1}]

# taps below a gate of gates
# A gate that drives other gates, as a unit's gate above the synthesized ones does, gets two taps beside
# it, one for the inner gates and one for its own registers, each with a tree. The inner gates then hang
# high below it, as the gate taps of a trunk do, and delay for its registers goes ahead of their tap, not
# behind the gate, where it would delay the inner gates' registers too.
set tap_buffer sg13g2_buf_8
set inner_taps {}
foreach inst $clock_gates {
  set net [[$inst findITerm GCLK] getNet]
  set members {}
  foreach iterm [signal_loads $net] {
    dict lappend members [expr {[[$iterm getInst] findITerm GCLK] ne "NULL" ? "gates" : "registers"}] $iterm
  }
  if {![dict exists $members gates]} {
    continue
  }
  dict for {kind loads} $members {
    set buffer [add_buffer [$net getName]_tap_buffer_$kind $tap_buffer [center $inst]]
    [$buffer findITerm A] connect $net
    set tap [odb::dbNet_create $block [$net getName]_tap_$kind]
    $tap setSigType CLOCK
    [$buffer findITerm X] connect $tap
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $tap
    }
    dict set inner_taps [$net getName] $kind $tap
  }
}
utl::info FLW 26 "[llength $gate_moves] clock gates moved to the middle of their loads, by [format %.0f [tcl::mathfunc::max 0 {*}$gate_moves]] um at most"

# trees and balance groups below a gate: the gated net, or the taps below a gate of gates
proc gated_tree {clock net} {
  if {[dict exists $::inner_taps [$net getName]]} {
    dict for {kind tap} [dict get $::inner_taps [$net getName]] {
      lappend ::tree_nets $tap
      if {$kind eq "registers"} {
        lappend ::groups [list $clock $tap]
      }
    }
  } else {
    lappend ::tree_nets $net
    lappend ::groups [list $clock $net]
  }
}

# trunk rule, double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

# trunks of clk_core and clk_sample: buffers from the clock pin along the line to the
# centroid of the domain's registers and macro clock pins, ending in taps that split
# registers and clock gates by quadrant
# The clock gates and the macros are tapped one trunk stage early. A gate and the tree below
# it take about as long as that stage, so the gated registers then meet the others without
# delay being added to every tree. Gates over 50 registers, whose trees are deeper, are tapped
# two stages early.
# The step sets the count of trunk stages, and with it which stage each tap hangs on. At 700 um the count
# fell from four to three buffers when run c50's registers moved 70 um nearer the clock pin (1,395 um),
# the gates and large gates then shared the first stage, and the trees balanced to 2.74 ns against the
# 2.38 ns of release_3_1's four buffers, over the 2.7 ns insertion limit. At 600 um every centroid
# between 1,200 and 1,800 um gets four.
set trunk_step [expr {600 * $dbu}]
set large_gate 50
set trunk_buffer sg13g2_buf_16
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
  foreach net $gated {
    gated_tree $clock $net
  }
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
      if {[dict exists $inner_taps [[[$inst findITerm GCLK] getNet] getName]]} {
        dict lappend taps units_[llength [dict keys $taps units_*]] $iterm
      } elseif {[llength [clock_sinks [[$inst findITerm GCLK] getNet]]] >= $large_gate} {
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
      # each macro clock pin gets a buffer of its own beside it, so that each can be balanced alone;
      # the tap's net, up to 1,700 um long, gets a tree
      set tap [make_tap $clock $name $previous_net $members]
      lappend tree_nets $tap
      foreach iterm $members {
        set macro_net [make_tap $clock macro_[incr macro_count] $tap [list $iterm]]
        lappend groups [list $clock $macro_net]
      }
    } elseif {[string match units_* $name]} {
      # a gate of gates gets a feed of its own from the trunk buffer two stages early, driven from there
      set stage [expr {max(1, [llength $chain] - 4)}]
      set location [center [$block findInst ${clock}_trunk_buffer_$stage]]
      set buffer [add_buffer ${clock}_tap_buffer_$name $trunk_buffer $location]
      [$buffer findITerm A] connect [lindex $chain $stage]
      set feed [odb::dbNet_create $block ${clock}_tap_$name]
      $feed setSigType CLOCK
      [$buffer findITerm X] connect $feed
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $feed
      }
      lappend trunk_nets $feed
    } elseif {$name eq "gates_large"} {
      lappend tree_nets [make_tap $clock $name [lindex $chain [expr {max(1, [llength $chain] - 4)}]] $members]
    } elseif {[string match gates_* $name]} {
      lappend tree_nets [make_tap $clock $name [lindex $chain [expr {max(1, [llength $chain] - 3)}]] $members]
    } else {
      set tap [make_tap $clock $name $driver_net $members]
      lappend tree_nets $tap
      if {[string match registers_* $name]} {
        lappend groups [list $clock $tap]
      }
    }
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
foreach net $gated {
  gated_tree clk_axi $net
}

detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(core|sample|axi)_(trunk|tap)_buffer_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $clock_gates {
  $inst setPlacementStatus FIRM
}
dict for {name taps} $inner_taps {
  dict for {kind tap} $taps {
    [[$tap getFirstOutput] getInst] setPlacementStatus FIRM
  }
}

# trees below the taps; the kit's fanout limit of 8 binds the leaves
# Dummy loads would balance a leaf against its neighbours by loading it, which costs power on
# every cycle for skew that the limit does not need.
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
  -dont_use_dummy_load \
  -apply_ndr none
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}
dict for {name taps} $inner_taps {
  dict for {kind tap} $taps {
    [[$tap getFirstOutput] getInst] setPlacementStatus PLACED
  }
}

set_propagated_clock [all_clocks]

# buffers beside distant clock gates
# A gate's clock pin counts as a register clock pin, so the router keeps the net that feeds it on the signal
# layers. A gate farther than 100 um from its driver gets a buffer beside it, which makes the long net a
# tree net, routed on Metal4 and Metal5.
set gate_reach [expr {100 * $dbu}]
set gate_buffers 0
foreach inst $clock_gates {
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
  set clock_driver [expr {[[[$driver getInst] getMaster] getName] eq $clock_gate_cell}]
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

# registers on an inner tree buffer
# The tree builder hangs a few registers straight on buffers that also drive the next level, and those
# registers came out up to 0.25 ns ahead of the rest. They get a leaf of their own at their centroid.
set leaf_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [signal_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      incr buffers
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  incr leaf_buffers
  set buffer [add_buffer clock_leaf_buffer_$leaf_buffers sg13g2_buf_8 [mean_location $registers]]
  set leaf [odb::dbNet_create $block clock_leaf_$leaf_buffers]
  $leaf setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf
}
utl::info FLW 25 "$leaf_buffers inner tree buffers gave their registers a leaf of their own"

# leaves sized for their load
# The tree builder makes every buffer an sg13g2_buf_8. A leaf drives at most eight clock pins within
# 60 um, about 40 fF, which an sg13g2_buf_2 or _4 drives within the slew below at a third to half of
# the power. Each leaf gets the smallest of the three whose estimated slew at the slow corner stays
# under 0.15 ns, about 0.1 ns at typical against sign-off's 0.15 ns.
set leaf_slew 0.15
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|clock_split_buffer_|clock_gate_feed_buffer_|clock_leaf_buffer_)} [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set leaf 1
  foreach iterm [signal_loads $output] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend leaves $inst
  }
}
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set pending $leaves
foreach size $sizes {
  foreach inst $pending {
    $inst swapMaster [$db findMaster $size]
  }
  estimate_parasitics -placement
  set over {}
  foreach inst $pending {
    if {[get_property [get_pins [$inst getName]/X] slew_max] > $leaf_slew} {
      lappend over $inst
    }
  }
  dict set leaf_sizes $size [expr {[llength $pending] - [llength $over]}]
  set pending $over
}
utl::info FLW 27 "[llength $leaves] leaf buffers sized: $leaf_sizes, [llength $pending] over $leaf_slew ns as sg13g2_buf_8"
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

# one delay cell for a group, the longest that its shortfall holds
# The delays are those seen in the tree at the slow corner, so that a group is not pushed past the
# target, and a round measures what remains. Below a clock gate the cell follows the gate, whose tree
# root lies beside it, and switches only when the gate is open. Ahead of a buffer the cell drives that
# buffer alone, which keeps driving its long net as built.
proc delay_cell {shortfall} {
  foreach {master delay} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.39 sg13g2_dlygate4sd1_1 0.3} {
    if {$shortfall >= $delay} {
      return $master
    }
  }
  return sg13g2_buf_2
}
proc insert_delay {net master_name} {
  set driver [$net getFirstOutput]
  set name [$net getName]
  set count 0
  while {[$::block findNet ${name}_delay_$count] ne "NULL"} {
    incr count
  }
  set buffer [add_buffer ${name}_delay_buffer_$count $master_name [center [$driver getInst]]]
  set feed [odb::dbNet_create $::block ${name}_delay_$count]
  $feed setSigType CLOCK
  if {[[$driver getInst] findITerm GCLK] ne "NULL"} {
    foreach iterm [signal_loads $net] {
      $iterm disconnect
      $iterm connect $feed
    }
    [$buffer findITerm A] connect $net
  } else {
    set input [[$driver getInst] findITerm A]
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $feed
  }
  [$buffer findITerm X] connect $feed
}

# balance the trees: delay each early root to the latest tree of its domain, as built;
# the macros lead their registers slightly to help the read path, and clk_axi follows clk_core
# The symbol buffer leads by more. Its one-cycle read into the data register had 0.05 ns too little at
# 7.407 ns in run try_2 with the common lead, and 0.3 ns stays well inside the 0.6 ns skew limit.
set macro_lead 0.1
set buffer_lead 0.3
set tolerance 0.1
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
set delay_cells {}
for {set round 1} {$round <= 20} {incr round} {
  set inserted 0
  foreach group $groups {
    lassign $group clock net
    set shortfall [expr {[dict get $targets $clock] - [mean_arrival $clock $net]}]
    if {[string match *_tap_macro_* [$net getName]]} {
      set lead $macro_lead
      foreach name [group_sinks $net] {
        if {[string match RM_IHPSG13_1P_* [get_property [get_cells [file dirname $name]] ref_name]]} {
          set lead $buffer_lead
        }
      }
      set shortfall [expr {$shortfall - $lead}]
    }
    if {$shortfall > $tolerance} {
      set master [delay_cell $shortfall]
      insert_delay $net $master
      dict incr delay_cells $master
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 22 "trees balanced in $round rounds to $targets with $delay_cells"

detailed_placement

# non-default rule on the long nets above the leaves
# The kit's fitted wire table, which every estimate reads, gives Metal5 0.086 fF/um, as the trunks
# extract with their double spacing. Tree nets at minimum spacing extracted at 0.170 fF/um on Metal5
# in release 1.0, beside the supply straps, so their long nets were slower than estimated. Above 300 um
# the rule also halves the wire's share of the load. Shorter nets and the leaves keep the default rule.
set rule_length 300
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set pins [list [$net getFirstOutput]]
  set upper 1
  foreach iterm [signal_loads $net] {
    lappend pins $iterm
    if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      set upper 0
    }
  }
  if {!$upper || [llength $pins] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$length >= $rule_length} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend rule_nets [$net getName]
  }
}
utl::info FLW 28 "[llength $rule_nets] tree nets over $rule_length um take the trunk rule"

# port budgets count from the built tree
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

source flow/repair.tcl
repair_setup [ord::get_db_block] {estimate_parasitics -placement}
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency

# latency at the register and macro clock pins, slow corner, late
foreach clock {clk_core clk_sample clk_axi} {
  set source [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_max_rise]
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq $clock} {
      lappend latencies [expr {[get_property $pin arrival_max_rise] - $source}]
    }
  }
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  utl::info FLW 29 [format "%s latency %.3f to %.3f ns, skew %.3f ns, %d clock pins" $clock $earliest $latest [expr {$latest - $earliest}] [llength $latencies]]
}

write_db $::env(OUTPUT)
