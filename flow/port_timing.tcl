set corner $::env(CORNER)
set top $::env(TOP)

# libraries and design: the routed block, or its timing model in a wrapper with the block's ports
source $::env(TECH_DIR)/kit.tcl
read_liberty $cell_lib($corner)
if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  set stream [open $::env(PINS)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] port direction
    if {[regexp {^(\w+)\[(\d+)\]$} $port - base bit]} {
      if {![info exists width($base)] || $width($base) <= $bit} {
        set width($base) [expr {$bit + 1}]
      }
    } else {
      set base $port
      set width($base) 0
    }
    set kind($base) $direction
  }
  close $stream
  set wrapper $::env(WORK)/[file rootname [file tail $::env(MODEL)]]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${top}_wrapper ([join [lsort [array names kind]] {, }]);"
  foreach base [lsort [array names kind]] {
    set range [expr {$width($base) ? "\[[expr {$width($base) - 1}]:0\] " : ""}]
    puts $stream "  $kind($base) $range$base;"
  }
  set connections {}
  foreach base [lsort [array names kind]] {
    lappend connections ".$base\($base\)"
  }
  puts $stream "  $top model ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${top}_wrapper
} else {
  foreach lib $macro_lib($corner) {
    read_liberty $lib
  }
  if {[info exists ::env(NETLIST)]} {
    read_verilog $::env(NETLIST)
    link_design $top
  } else {
    read_db $::env(INPUT)
  }
  read_spef $::env(SPEF)
}

# constraints of the mode with ideal clocks
# The SDC refers its port budgets to a register's clock pin once the tree is built, and OpenSTA can't
# replace such a delay, so it is read before the clocks are propagated.
set SIGNOFF_MODE $::env(MODE)
source $::env(SDC)
set_propagated_clock [all_clocks]

# conditions of the figures
# Both sides are timed without the port driver, the source latency and the uncertainty, which the chip
# gives again. The block keeps the SDC's derates and port load. A model holds its derates already.
if {[info exists ::env(MODEL)]} {
  unset_timing_derate
}
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# clock of each port
# The clock ports, the supplies of the database, scan_en and scan_mode carry no data clock. Scan chains 0 to 5 shift on clk_core,
# chain 6 on clk_axi and chain 7 on clk_sample.
set untimed {clk_core clk_axi clk_sample VDD VSS scan_en scan_mode}
set clock_patterns {
  clk_axi {s_axil_* irq rst_axi_n scan_in[6] scan_out[6]}
  clk_sample {smp_* rst_sample_n scan_in[7] scan_out[7]}
  clk_core {sym_* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $untimed} {
    continue
  }
  set found ""
  dict for {clock patterns} $clock_patterns {
    foreach pattern $patterns {
      if {$pattern eq $name || [string match $pattern $name]} {
        set found $clock
      }
    }
  }
  if {$found eq ""} {
    error "port $name has no clock in flow/port_timing.tcl"
  }
  lappend ports [list $name [get_property $port direction] $found]
}

# zero port delays
foreach entry $ports {
  lassign $entry name direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# Path ends last only until the next search, so each search gives one slack.
proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# setup and hold at inputs, clock to output at outputs, for each edge at the port
# Each figure is taken against the port's clock edge with the period of that clock, so that it also bounds
# the reset ports' delay limit and paths captured by another clock: a chip check with the figure leaves the
# same slack as the block.
foreach entry $ports {
  lassign $entry name direction clock
  set period [get_property [get_clocks $clock] period]
  set port [get_ports $name]
  foreach edge {rise fall} {
    if {$direction eq "input"} {
      set setup [worst -path_delay max -${edge}_from $port]
      set hold [worst -path_delay min -${edge}_from $port]
      set figures [list setup [expr {$setup eq "none" ? "none" : $period - $setup}] \
        hold [expr {$hold eq "none" ? "none" : -$hold}]]
    } else {
      set late [worst -path_delay max -${edge}_to $port]
      set early [worst -path_delay min -${edge}_to $port]
      set figures [list late [expr {$late eq "none" ? "none" : $period - $late}] early $early]
    }
    foreach {check value} $figures {
      if {$value ne "none"} {
        set value [format %.5f $value]
      }
      puts [list figure $name $clock $check $edge $value]
    }
  }
}

# clock to output at other loads
# The load stands in for the SDC's, one load at a time on every output. The block's parasitics are read
# again after each, since OpenSTA times a load set after them wrongly until then.
if {[info exists ::env(LOADS)]} {
  foreach load $::env(LOADS) {
    set_load $load [all_outputs]
    if {![info exists ::env(MODEL)]} {
      read_spef $::env(SPEF)
    }
    foreach entry $ports {
      lassign $entry name direction clock
      if {$direction ne "output"} {
        continue
      }
      set period [get_property [get_clocks $clock] period]
      foreach edge {rise fall} {
        set late [worst -path_delay max -${edge}_to [get_ports $name]]
        set early [worst -path_delay min -${edge}_to [get_ports $name]]
        if {$late ne "none"} {
          set late [format %.5f [expr {$period - $late}]]
        }
        if {$early ne "none"} {
          set early [format %.5f $early]
        }
        puts [list figure $name $clock late $edge $late $load]
        puts [list figure $name $clock early $edge $early $load]
      }
    }
  }
}
