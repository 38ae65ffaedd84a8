yosys -import

set adders $::env(ADDERS)
set tech $::env(TECH_DIR)
set report $::env(REPORT)
set period_ns [expr {$::env(CLOCK_PERIOD_PS) / 1000.0}]
source $tech/kit.tcl

read_liberty -lib $cell_lib(slow)
read_verilog $adders

# short module names for the timing run
# The mapped adders keep their instance path in the module name, which holds brackets and dots that
# the timer would have to take escaped.
set modules [lsort [lsearch -all -inline -not [split [string trim [yosys tee -q -s result.string select -list prefix_adder*]] \n] */*]]
if {[llength $modules] == 0} {
  error "$adders holds no prefix_adder module"
}
set index 0
foreach module $modules {
  set short($module) adder_$index
  yosys rename $module $short($module)
  incr index
}

# one wire a port bit, so that the top sum bit is a selection of its own
splitnets -ports -format __

# sum width of each adder
foreach module $modules {
  set name $short($module)
  set indices [lsort -integer [lmap wire [split [string trim [yosys tee -q -s result.string select -list $name/w:sum_*_]] \n] {
    regsub {^.*/sum_([0-9]+)_$} $wire {\1}
  }]]
  set sum_width($module) [expr {[lindex $indices end] + 1}]
  if {[llength $indices] != $sum_width($module)} {
    error "$module has sum bits $indices"
  }
}

# slow corner delays, top sum bit and worst output
# Inputs are driven by a 4x buffer and every output carries 6 fF, as in the mapping constraints. Each adder
# gets a timer run of its own, since the timer crashed when linking a second design in one run. A path
# found by the timer is read at once, as the next search frees it.
set work [file rootname $report]
foreach module $modules {
  set name $short($module)
  select $name
  write_verilog -noattr -selected $work.$name.v
  select -clear

  set stream [open $work.$name.sta w]
  puts $stream "read_liberty $cell_lib(slow)"
  puts $stream "read_verilog $work.$name.v"
  puts $stream "link_design $name"
  puts $stream "create_clock -name virtual -period $period_ns"
  puts $stream "set_input_delay 0 -clock virtual \[all_inputs\]"
  puts $stream "set_output_delay 0 -clock virtual \[all_outputs\]"
  puts $stream "set_driving_cell -lib_cell sg13g2_buf_4 \[all_inputs\]"
  puts $stream "set_load 0.006 \[all_outputs\]"
  puts $stream "set top \[get_property \[lindex \[find_timing_paths -to \[get_ports sum_[expr {$sum_width($module) - 1}]_\] -path_delay max\] 0\] slack\]"
  puts $stream "set worst \[get_property \[lindex \[find_timing_paths -path_delay max\] 0\] slack\]"
  puts $stream "puts \"delay \[expr {$period_ns - \$top}\] \[expr {$period_ns - \$worst}\]\""
  close $stream

  set timer [exec sta -no_init -exit $work.$name.sta 2>@1]
  if {![regexp -line {^delay (\S+) (\S+)$} $timer -> top worst]} {
    error "no delay for $module from the timer: $timer"
  }
  set top_delay($name) [format %.3f $top]
  set worst_delay($name) [format %.3f $worst]
}

set stream [open $report w]
puts $stream [format "%-56s %5s %6s %6s %6s %9s %9s %9s" adder width cells depth worst area top_ns worst_ns]
set total_cells 0
set total_area 0.0
foreach module $modules {
  set name $short($module)
  set width $sum_width($module)

  # cells on the longest path to the top sum bit, and to any output
  set text [yosys tee -q -s result.string ltp -noff $name/w:sum_[expr {$width - 1}]_ %ci*]
  if {![regexp {length=([0-9]+)} $text -> depth]} {
    error "no path length for $module in: $text"
  }
  set text [yosys tee -q -s result.string ltp -noff $name]
  if {![regexp {length=([0-9]+)} $text -> worst]} {
    error "no path length for $module in: $text"
  }

  # cells and area
  set text [yosys tee -q -s result.string stat -liberty $cell_lib(slow) $name]
  if {![regexp -line {^\s+([0-9]+)\s+\S+\s+cells$} $text -> cells]} {
    error "no cell count for $module in: $text"
  }
  if {![regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area]} {
    error "no area for $module in: $text"
  }
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
  puts $stream [format "%-56s %5d %6d %6d %6d %9.1f %9s %9s" [string map {prefix_adder\$qam_analyzer. ""} $module] $width $cells $depth $worst $area $top_delay($name) $worst_delay($name)]
}
puts $stream [format "%-56s %5s %6d %6s %6s %9.1f" total "" $total_cells "" "" $total_area]
close $stream
