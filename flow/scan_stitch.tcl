set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
source $::env(SDC)

# shift paths are timed and repaired too
unset_case_analysis [get_ports {scan_en scan_mode}]

set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_axi clk_sample}
set scan_buffer sg13g2_buf_2

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]
}

proc is_tie {master} {
  return [regexp {^sg13g2_tie(hi|lo)$} [$master getName]]
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# first stage of a synchronizer: data from a register of another clock, from a tie cell or from a
# reset port (the first stage of a reset synchronizer)
proc is_first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[string match rst_* [$bterm getName]]} {
          return 1
        }
      }
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[is_tie $master]} {
      return 1
    }
    if {[$source findITerm CLK] ne "NULL" && [$source findITerm GCLK] eq "NULL"} {
      return [expr {[clock_port [[$source findITerm CLK] getNet]] ne $clock}]
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[lindex [signal_inputs $source] 0] getNet]
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows bottom to top, alternating direction; or top to bottom
proc serpentine {entries row_height upwards} {
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $row_height}] $entry
  }
  set order [lsort -integer [dict keys $rows]]
  if {!$upwards} {
    set order [lreverse $order]
  }
  set result {}
  set eastwards 1
  foreach row $order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastwards} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set eastwards [expr {!$eastwards}]
  }
  return $result
}

# a bus bit, as the netlist reader names it or as an escaped scalar
proc find_port {name bit} {
  foreach form [list "$name\[$bit\]" "$name\\\[$bit\\\]" $name] {
    set port [$::block findBTerm $form]
    if {$port ne "NULL"} {
      return $port
    }
  }
  utl::error FLW 16 "no port $name\[$bit\]"
}

# net that drives the loads of an input port, behind the port buffers
proc port_load_net {port} {
  set net [$port getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set next [[output_iterm [[lindex $loads 0] getInst]] getNet]
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc add_buffer {name near} {
  set master [$::db findMaster $::scan_buffer]
  set inst [odb::dbInst_create $::block $master $name]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([lindex $near 0], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([lindex $near 1], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_location {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# remove a dead driver chain of buffers and tie cells
proc sweep {net} {
  while {$net ne "NULL" && [sink_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_buffer $master] && ![is_tie $master]} {
      return
    }
    set inputs [signal_inputs $inst]
    set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

set db [ord::get_db]

# registers by clock
# Spare flops, named spare_ by the placement stage, stay out of the chains with their pins tied.
set registers {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      utl::error FLW 10 "no clock port found behind [$inst getName]"
    }
    lassign [center $inst] x y
    dict lappend registers $clock [list $inst $x $y [is_first_stage $inst $clock]]
  } elseif {[regexp {^sg13g2_(df|dl)} [$master getName]]} {
    lappend unscanned [$inst getName]
  }
}
if {[llength $unscanned]} {
  utl::error FLW 11 "[llength $unscanned] registers are not scan cells, for example [lindex $unscanned 0]"
}
foreach clock [dict keys $registers] {
  if {$clock ni $chain_clocks} {
    utl::error FLW 12 "registers on $clock, which has no chain"
  }
}

# split each clock's registers into vertical stripes, one a chain
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set chains {}
set clocks {}
foreach clock $chain_clocks {
  if {$clock ni $clocks} {
    lappend clocks $clock
  }
}
foreach clock $clocks {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set entries [lsort -integer -index 1 [dict get $registers $clock]]
  set total [llength $entries]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set part [lrange $entries $first $last]
    set half [expr {[llength $part] / 2}]
    set order [concat [serpentine [lrange $part 0 [expr {$half - 1}]] $row_height 1] \
                      [serpentine [lrange $part $half end] $row_height 0]]
    # end on a register that is no synchronizer's first stage
    set end [llength $order]
    while {$end > 0 && [lindex $order [expr {$end - 1}] 3]} {
      incr end -1
    }
    if {$end == 0} {
      utl::error FLW 13 "every register of a $clock chain is a synchronizer's first stage"
    }
    set order [concat [lrange $order 0 [expr {$end - 2}]] [lrange $order $end end] [list [lindex $order [expr {$end - 1}]]]]
    lappend chains $clock $order
  }
}

# connect the chains
set scan_enable [port_load_net [find_port scan_en 0]]
set chain_file [open [file join [file dirname $::env(OUTPUT)] chains.txt] w]
set index 0
foreach {clock order} $chains {
  set scan_in [find_port scan_in $index]
  set scan_out [find_port scan_out $index]

  set head [port_load_net $scan_in]
  if {$head eq [$scan_in getNet]} {
    set buffer [add_buffer scan_in_buffer_$index [port_location $scan_in]]
    set head [odb::dbNet_create $block scan_in_buffered_$index]
    [$buffer findITerm A] connect [$scan_in getNet]
    [$buffer findITerm X] connect $head
  }

  set previous $head
  foreach entry $order {
    set inst [lindex $entry 0]
    set enable [$inst findITerm SCE]
    if {[$enable getNet] eq "NULL"} {
      $enable connect $scan_enable
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      set old [$scan_data getNet]
      $scan_data disconnect
      sweep $old
    }
    $scan_data connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block scan_chain_${index}_[$inst getId]]
    }
    set previous [$q getNet]
  }

  # the chain's last register replaces the tie on the output
  set old [$scan_out getNet]
  $scan_out disconnect
  sweep $old
  set tail [odb::dbNet_create $block [$scan_out getName]]
  if {$tail eq "NULL"} {
    set tail [odb::dbNet_create $block scan_out_net_$index]
  }
  $scan_out connect $tail
  set buffer [add_buffer scan_out_buffer_$index [port_location $scan_out]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $tail

  puts $chain_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
  foreach entry $order {
    puts $chain_file [[lindex $entry 0] getName]
  }
  utl::info FLW 14 "chain $index on $clock: [llength $order] registers"
  incr index
}
close $chain_file

# check enables and tie-offs left behind
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    utl::error FLW 15 "[$inst getName] has no scan enable"
  }
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT)
