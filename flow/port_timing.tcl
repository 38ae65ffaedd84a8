set corner $::env(CORNER)
set top $::env(TOP)
set work $::env(WORK)
file mkdir $work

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
  set wrapper $work/[file rootname [file tail $::env(MODEL)]]_$::env(MODE)_wrapper.v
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

# port driver without delay
# OpenSTA can neither remove the SDC's driving cell nor let set_input_transition override it, so every input
# gets this driver in its place instead. Its output follows the transition set at its input, with no delay.
set driver_library $work/port_driver_[pid].lib
set stream [open $driver_library w]
puts $stream {library (port_driver) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1;
  lu_table_template (follow) {
    variable_1 : input_net_transition;
    index_1 ("0, 1");
  }
  cell (port_driver) {
    pin (A) {
      direction : input;
      capacitance : 0;
    }
    pin (Y) {
      direction : output;
      function : "A";
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("0");
        }
        cell_fall (scalar) {
          values ("0");
        }
        rise_transition (follow) {
          values ("0, 1");
        }
        fall_transition (follow) {
          values ("0, 1");
        }
      }
    }
  }
}}
close $stream
read_liberty $driver_library
file delete $driver_library

# constraints of the mode
# The SDC refers its port budgets to a register's clock pin once the tree is built, and OpenSTA can't
# replace such a delay, so it is read before the clocks are propagated. Its path exceptions lie inside the
# block, where a model's arcs hold them already, so a model is timed without them. With them the reset
# ports' bound would apply twice.
if {[info exists ::env(MODEL)]} {
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command {}
    proc $command {args} {}
  }
}
set SIGNOFF_MODE $::env(MODE)
source $::env(SDC)
set_propagated_clock [all_clocks]

# clock transitions of the SDC's driver
# Each clock port keeps the transition that the SDC's driving cell gives it and loses the cell's delay. Only
# the block's transitions matter, since no arc of a model depends on its clock pin's transition.
set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    lappend clock_ports $name
    foreach edge {rise fall} {
      foreach side {min max} {
        set clock_transition($name,$edge,$side) [get_property $port slew_${side}_$edge]
        puts [list clock_transition $name $edge $side [format %.5f $clock_transition($name,$edge,$side)]]
      }
    }
  }
}
foreach name $clock_ports {
  foreach side {min max} {
    set_driving_cell -lib_cell port_driver -pin Y -$side -input_transition_rise $clock_transition($name,rise,$side) \
      -input_transition_fall $clock_transition($name,fall,$side) [get_ports $name]
  }
}

# data inputs with an ideal edge until a transition is set
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clock_ports VDD VSS]} {
    lappend data_inputs $port
  }
}
set_driving_cell -lib_cell port_driver -pin Y -input_transition_rise 0 -input_transition_fall 0 $data_inputs

# conditions of the figures
# Both sides are timed without the source latency and the uncertainty, which the chip gives again. The
# block keeps the SDC's derates. A model holds its derates already.
if {[info exists ::env(MODEL)]} {
  unset_timing_derate
}
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# clock of each port
# The clock ports, the supplies of the database, scan_en and scan_mode carry no data clock. Scan chains 0 to
# 5 shift on clk_core, chain 6 on clk_axi and chain 7 on clk_sample.
set untimed {VDD VSS scan_en scan_mode}
set clock_patterns {
  clk_axi {s_axil_* irq rst_axi_n scan_in[6] scan_out[6]}
  clk_sample {smp_* rst_sample_n scan_in[7] scan_out[7]}
  clk_core {sym_* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $untimed || $name in $clock_ports} {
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
  if {[get_property $port direction] eq "input"} {
    lappend inputs [list $name $found]
  } else {
    lappend outputs [list $name $found]
  }
}

# zero port delays
foreach entry $inputs {
  lassign $entry name clock
  set_input_delay 0 -clock $clock [get_ports $name]
}
foreach entry $outputs {
  lassign $entry name clock
  set_output_delay 0 -clock $clock [get_ports $name]
}

# A port's slack is that of its worst path from or to it, and an untimed port has none.
proc slack {port side edge} {
  set value [get_property $port slack_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return $value
}

# setup and hold at the inputs, for each input transition
# Each figure is taken against the port's clock edge with the period of that clock, so that it also bounds
# the reset ports' delay limit and paths captured by another clock: a chip check with the figure leaves the
# same slack as the block. The data inputs, scan_en and scan_mode included, are driven with the transition.
foreach transition $::env(TRANSITIONS) {
  set_driving_cell -lib_cell port_driver -pin Y -input_transition_rise $transition -input_transition_fall $transition \
    $data_inputs
  foreach entry $inputs {
    lassign $entry name clock
    set period [get_property [get_clocks $clock] period]
    set port [get_ports $name]
    foreach edge {rise fall} {
      set setup [slack $port max $edge]
      set hold [slack $port min $edge]
      if {$setup ne "none"} {
        set setup [format %.5f [expr {$period - $setup}]]
      }
      if {$hold ne "none"} {
        set hold [format %.5f [expr {-$hold}]]
      }
      puts [list figure $name $clock setup $edge $transition $setup]
      puts [list figure $name $clock hold $edge $transition $hold]
    }
  }
}

# output nets of the block's parasitics
# OpenSTA keeps a net's parasitics reduced with the load that it had when they were first used, so after
# each set_load the output nets are read again, from a file of their own that is much faster to read.
if {![info exists ::env(MODEL)] && [llength $::env(LOADS)]} {
  set stream [open $::env(SPEF)]
  set text [read $stream]
  close $stream
  set map_start [string first "\n*NAME_MAP\n" $text]
  set ports_start [string first "\n*PORTS\n" $text]
  set nets_start [string first "\n*D_NET " $text]
  if {$map_start < 0 || $ports_start < $map_start || $nets_start < $ports_start} {
    error "no name map, ports and nets in $::env(SPEF)"
  }
  set nets {}
  foreach match [regexp -all -inline -indices {\n\*P \S+ O\n} $text] {
    set start [string last "\n*D_NET " $text [lindex $match 0]]
    set end [string first "\n*END\n" $text [lindex $match 0]]
    lappend nets [string range $text [expr {$start + 1}] [expr {$end + 5}]]
  }
  if {[llength $nets] != [llength $outputs]} {
    error "found [llength $nets] output nets in $::env(SPEF) for [llength $outputs] outputs"
  }
  set used {}
  foreach net $nets {
    foreach token [regexp -all -inline {\*[0-9]+} $net] {
      dict set used $token 1
    }
  }
  set names {}
  foreach line [split [string range $text $map_start $ports_start] \n] {
    if {[dict exists $used [lindex [split $line] 0]]} {
      lappend names $line
    }
  }
  set output_spef $work/${top}_${corner}_$::env(MODE)_outputs.spef
  set stream [open $output_spef w]
  puts $stream [string range $text 0 $map_start]
  puts $stream "*NAME_MAP\n[join $names \n]\n"
  puts $stream [string range $text $ports_start $nets_start]
  puts $stream [join $nets \n\n]
  close $stream
  unset text
}

# clock to output and output transition at the outputs, for each load
foreach load $::env(LOADS) {
  set_load $load [all_outputs]
  if {![info exists ::env(MODEL)]} {
    read_spef $output_spef
  }
  foreach entry $outputs {
    lassign $entry name clock
    set period [get_property [get_clocks $clock] period]
    set port [get_ports $name]
    foreach edge {rise fall} {
      set late [slack $port max $edge]
      set early [slack $port min $edge]
      if {$late ne "none"} {
        set late [format %.5f [expr {$period - $late}]]
      }
      if {$early ne "none"} {
        set early [format %.5f $early]
      }
      puts [list figure $name $clock late $edge $load $late [format %.5f [get_property $port slew_max_$edge]]]
      puts [list figure $name $clock early $edge $load $early [format %.5f [get_property $port slew_min_$edge]]]
    }
  }
}
