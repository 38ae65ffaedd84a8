source flow/load.tcl
read_db $::env(INPUT)
set_dont_use [get_lib_cells $dont_use]
source $::env(TECH_DIR)/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_sdc $::env(SDC)
set reports $::env(REPORTS)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
# Timing-driven placement needs the resizer's estimates, and falls back to wire length alone where they fail.
# The target is 65% with no blockage between the east macros. At 60% release 3.2's netlist left 244 edges of
# global-route overflow where the strip between the second and third macro rows meets the west column channel
# (runs layout_3_2b at 60% and layout_3_2d at 62%), and at 65% it routed with none (run layout_3_2c). At 65%
# with a blockage (run release_3_1b) the equalizer's multipliers went up into the pin channel.
# PLACE_DENSITY overrides the target for a trial.
set density 0.65
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
if {[catch {global_placement -timing_driven -density $density -pad_left 1 -pad_right 1} message]} {
  puts "timing-driven placement failed ($message), placing by wire length"
  global_placement -density $density -pad_left 1 -pad_right 1
}
estimate_parasitics -placement

# port buffers
buffer_ports -inputs -outputs

# buffers at the SRAM outputs
# An SRAM output allows 64 fF at the slow corner. Each output whose net has more than one load, or a
# load beyond 50 um, gets a buffer at the pin, which then drives only that buffer's input.
set output_buffer sg13g2_buf_4
set reach [expr {50 * $dbu}]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set loads 0
    set far 0
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      lassign [$load getAvgXY] found load_x load_y
      if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $reach} {
        set far 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set far 1
    }
    if {$loads == 0 || ($loads == 1 && !$far)} {
      continue
    }
    if {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])} {
      set y [expr {[$box yMin] - 2 * $dbu}]
    } else {
      set y [expr {[$box yMax] + 2 * $dbu}]
    }
    insert_buffer -buffer_cell $output_buffer -net [$net getName] \
      -buffer_name sram_output_buffer -net_name sram_output \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
  }
}
utl::info FLW 10 "$buffered SRAM outputs buffered at the pin"

# electrical repair
# Wires over 400 um get repeaters. A 600 um branch of a write-data tree, driven by one buf_4, came out
# above the SRAM's 0.595 ns input slew limit once routed.
repair_design -max_wire_length 400

# tie cells next to their loads, up to the kit's fanout of eight
repair_tie_fanout -separation 5 -max_fanout 8 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 5 -max_fanout 8 [lindex $tie_low 0]/[lindex $tie_low 1]

source flow/spare_cells.tcl

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# timing at the slow corner, 5% derate and 3% uncertainty from the SDC
set stream [open $reports/place_timing.txt w]
puts $stream [format "worst setup slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "total negative setup slack %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "worst hold slack %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $reports/place_timing.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/place_timing.txt
report_design_area >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/place_timing.txt
puts [exec head -3 $reports/place_timing.txt]

# checks for continuous integration
# check_setup also lists register inputs that only a set_max_delay times (the reset synchronizers), and the scan
# data and enable pins that the scan stage joins after placement. Neither is counted as unconstrained here.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $reports/check_setup.txt
set stream [open $reports/check_setup.txt]
set lines [split [read $stream] \n]
close $stream

# pins by the warning that lists them
# Spare flops have their clock tied low, so they stand among the unclocked pins and are left out by name.
set unconstrained {}
set unclocked {}
set section ""
foreach line $lines {
  regexp {^Warning: There (?:is|are) \d+ (.+)\.$} $line -> section
  if {![regexp {^  (\S+)$} $line -> pin] || [regexp {/(SCD|SCE)$} $pin] || [string match spare_* $pin]} {
    continue
  }
  if {[string match unclocked* $section]} {
    lappend unclocked $pin
  } elseif {![llength [find_timing_paths -path_delay max -to [get_pins $pin]]]} {
    lappend unconstrained $pin
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
set stream [open $reports/place_checks.txt w]
puts $stream "unconstrained endpoints [llength $unconstrained]"
foreach pin $unconstrained {
  puts $stream "  $pin"
}
puts $stream "unclocked register pins [llength $unclocked]"
foreach pin $unclocked {
  puts $stream "  $pin"
}
puts $stream "unconnected supply pins $unconnected"
close $stream

write_db $::env(OUTPUT)
save_image -width 1000 $::env(IMAGE)
