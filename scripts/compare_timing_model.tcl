# scripts/compare_timing_model.tcl, in sta with CORNER, MODE, VIEWS, NETLIST, TECH_DIR, SDC, TOP and WORK set:
# times the routed block and its timing model in two sessions and prints their figures side by side
set corner $::env(CORNER)
set mode $::env(MODE)
set top $::env(TOP)
set model $::env(VIEWS)/${top}_$corner.lib
set interfaces {axi irq sample stream}
if {$mode eq "shift"} {
  set interfaces {scan}
}

if {![info exists ::env(SIDE)]} {
  file mkdir $::env(WORK)
  set script [info script]
  set ::env(SIDE) block
  set block_lines [split [exec sta -no_splash -exit $script 2> $::env(WORK)/block_${mode}_$corner.log] \n]
  set ::env(PORTS) [lindex [lsearch -inline -index 0 $block_lines ports] 1]
  set ::env(SIDE) model
  set model_lines [split [exec sta -no_splash -exit $script 2> $::env(WORK)/model_${mode}_$corner.log] \n]

  # figures side by side
  foreach line $model_lines {
    if {[lindex $line 0] eq "figure"} {
      set model_figure([lrange $line 1 3]) [lindex $line 4]
    }
  }
  puts "$mode mode, $corner corner, ns: block from the routed netlist and SPEF, model from [file tail $model]"
  puts [format "%-8s %-36s %-17s %9s %9s %9s" interface path check block model difference]
  foreach line $block_lines {
    if {[lindex $line 0] ne "figure"} {
      continue
    }
    lassign $line - interface path check value
    set key [list $interface $path $check]
    if {[info exists model_figure($key)] && $model_figure($key) ne "none" && $value ne "none"} {
      set other $model_figure($key)
      set difference [format %9.3f [expr {$other - $value}]]
      set other [format %9.3f $other]
    } else {
      set other "none"
      set difference ""
    }
    if {$value ne "none"} {
      set value [format %9.3f $value]
    }
    puts [format "%-8s %-36s %-17s %9s %9s %9s" $interface $path $check $value $other $difference]
  }
  exit
}

# libraries and design of the side
source $::env(TECH_DIR)/kit.tcl
read_liberty $cell_lib($corner)
if {$::env(SIDE) eq "block"} {
  foreach lib $macro_lib($corner) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $top
  read_spef $::env(VIEWS)/${top}_$corner.spef
} else {
  read_liberty $model

  # wrapper around the model, with the block's ports
  set stream [open $::env(VIEWS)/${top}_pins.csv]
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
  set wrapper $::env(WORK)/${top}_model_wrapper.v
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
}

# constraints of the mode with ideal clocks
# The SDC refers its port budgets to a register's clock pin once the tree is built, and OpenSTA can't
# replace such a delay, so it is read before the clocks are propagated.
set SIGNOFF_MODE $mode
source $::env(SDC)
set_propagated_clock [all_clocks]

# conditions of the model
# The model holds the derated delays already, and neither side counts the port driver, the source
# latency or the uncertainty.
if {$::env(SIDE) eq "model"} {
  unset_timing_derate
}
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# interfaces with zero port delays
set clock(axi) clk_axi
set inputs(axi) [get_ports -filter "direction == input" s_axil_*]
set outputs(axi) [get_ports -filter "direction == output" s_axil_*]
set clock(irq) clk_axi
set inputs(irq) {}
set outputs(irq) [get_ports irq]
set clock(sample) clk_sample
set inputs(sample) [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set outputs(sample) {}
set clock(stream) clk_core
set inputs(stream) [get_ports sym_tready]
set outputs(stream) [get_ports {sym_tdata[*] sym_tvalid sym_tlast}]
set clock(scan) clk_core
set inputs(scan) [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set outputs(scan) [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
foreach interface $interfaces {
  if {[llength $inputs($interface)]} {
    set_input_delay 0 -clock $clock($interface) $inputs($interface)
  }
  if {[llength $outputs($interface)]} {
    set_output_delay 0 -clock $clock($interface) $outputs($interface)
  }
}

# Path ends last only until the next search, so each search gives one property at once.
proc worst {property args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] $property]
}

# worst ports of the block, which the model side measures too
if {$::env(SIDE) eq "block"} {
  set chosen {}
  foreach interface $interfaces {
    foreach group {inputs outputs} option {-from -to} point {startpoint endpoint} {
      set ports [set ${group}($interface)]
      if {[llength $ports]} {
        lappend chosen $interface $group [get_full_name [worst $point -path_delay max $option $ports]]
      }
    }
  }
  puts [list ports $chosen]
} else {
  set chosen $::env(PORTS)
}

# setup and hold at inputs, clock to output at outputs
foreach {interface group port} $chosen {
  set period [get_property [get_clocks $clock($interface)] period]
  if {$group eq "inputs"} {
    set setup [worst slack -path_delay max -from [get_ports $port]]
    set hold [worst slack -path_delay min -from [get_ports $port]]
    set figures [list setup [expr {$setup eq "none" ? "none" : $period - $setup}] hold [expr {$hold eq "none" ? "none" : -$hold}]]
  } else {
    set late [worst slack -path_delay max -to [get_ports $port]]
    set early [worst slack -path_delay min -to [get_ports $port]]
    set figures [list "clock to out" [expr {$late eq "none" ? "none" : $period - $late}] "min clock to out" $early]
  }
  foreach {check value} $figures {
    puts [list figure $interface $port $check $value]
  }
}

# register paths inside the interface's clock, which the model leaves out
# The register is the one that drives the interface's output, or for the sample input the one that takes it.
foreach {interface group port} $chosen {
  if {$group eq "inputs" && [llength $outputs($interface)]} {
    continue
  }
  if {$::env(SIDE) eq "model"} {
    puts [list figure $interface "register at $port" "setup slack" none]
    continue
  }
  if {$group eq "inputs"} {
    set register [[worst endpoint -path_delay max -from [get_ports $port]] instance]
    set slack [worst slack -path_delay max -from $register]
  } else {
    set register [[worst startpoint -path_delay max -to [get_ports $port]] instance]
    set slack [worst slack -path_delay max -to $register]
  }
  puts [list figure $interface "register at $port" "setup slack" $slack]
}
