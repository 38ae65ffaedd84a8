yosys -import

set top $::env(TOP)
set tech $::env(TECH_DIR)
set output $::env(OUTPUT)
set reports $::env(REPORTS)
file mkdir [file dirname $output] $reports
source $tech/kit.tcl

set files $::env(RTL_FILES)
if {$files eq ""} {
  set files [lsort [glob rtl/*.sv]]
}

# the withdrawn macro must not appear in any source or view
set views [concat $cell_lib(slow) $macro_lib(slow) $macro_lef]
foreach path [concat $files $views] {
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach name $withdrawn_macros {
    if {[string first $name $text] >= 0} {
      error "$path names the withdrawn macro $name"
    }
  }
}

# kit cells and macros as black boxes
read_liberty -lib $cell_lib(slow)
foreach lib $macro_lib(slow) {
  read_liberty -lib $lib
}

read_slang --keep-hierarchy --ignore-assertions --top $top {*}$files
hierarchy -check -top $top
foreach name $withdrawn_macros {
  select -assert-none t:$name
}

# generic synthesis, hierarchy kept
# Booth multipliers and Han-Carlson carry trees, since ripple adders at the slow corner miss the period.
# State machines keep the RTL's encoding: recoded ones left their registers and everything they steer
# without a partner in the RTL comparison of sign-off.
synth -top $top -booth -nofsm -extra-map +/choices/han-carlson.v -run :fine
synth -top $top -booth -nofsm -extra-map +/choices/han-carlson.v -noabc -run fine:check

# generic gate optimization, prefix adders left out
# Its area rewriting (dc2) folds a prefix adder's carry tree into a chain of some 40 cells, which the
# mapping below cannot undo.
abc * prefix_adder* %d
opt -fast

# clock gates on the RTL's wrapper
# The test enable is tied low here and joined to scan_en once the design is flat.
set gate_ports [split $::env(CLOCK_GATE_PORTS) :]
lassign $gate_ports gate_enable gate_clock gate_output gate_test
set clock_gate_module $::env(CLOCK_GATE_MODULE)
clockgate -pos $clock_gate_module $gate_enable:$gate_clock:$gate_output -tie_lo $gate_test -min_net_size 4

# the wrapper's own module, unless the RTL already instantiated it
set modules [split [string trim [yosys tee -q -s result.string select -list A:top $clock_gate_module %u]] \n]
if {$clock_gate_module ni $modules} {
  read_slang --ignore-assertions --top $clock_gate_module {*}$files
}
hierarchy -check -top $top

# flops and logic
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt
setundef -zero

# delay-oriented mapping at the core period
set constraints [file join $reports abc.constr]
set stream [open $constraints w]
puts $stream "set_driving_cell sg13g2_buf_4"
puts $stream "set_load 6.0"
close $stream
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# flop names from the registers they drive
splitnets
opt_clean -purge
yosys rename -wire -suffix _reg t:sg13g2_*df*

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# hierarchical statistics
set liberty_args [list -liberty $cell_lib(slow)]
foreach lib $macro_lib(slow) {
  lappend liberty_args -liberty $lib
}
tee -q -o $reports/synth_stat_hierarchical.txt stat {*}$liberty_args -top $top

# mapped adders for scripts/adder_depth.tcl
select prefix_adder*
write_verilog -noattr -selected $reports/synth_adders.v
select -clear

flatten
delete t:\$scopeinfo
opt_clean -purge

# clock gate test enables to scan_en
set gates [split [string trim [yosys tee -q -s result.string select -list $top/t:$clock_gate_cell]] \n]
yosys cd $top
foreach cell $gates {
  connect -port [string range $cell [string length $top/] end] SCE scan_en
}
yosys cd ..
select -assert-count [llength $gates] $top/w:scan_en %co:+\[SCE\] $top/t:$clock_gate_cell %i

# cells per unit, two levels deep
proc instance_path {name depth} {
  set path {}
  set parts [split [string map [list "\$flatten\\" "" "\\" ""] $name] .]
  foreach part [lrange $parts 0 end-1] {
    if {[string index $part 0] eq "\$" || [llength $path] == $depth} {
      break
    }
    lappend path $part
  }
  if {$path eq ""} {
    return "(top)"
  }
  return [join $path .]
}

set all [split [string trim [yosys tee -q -s result.string select -list $top/t:*]] \n]
set buffers [split [string trim [yosys tee -q -s result.string select -list $top/t:sg13g2_buf_*]] \n]
set stream [open $reports/synth_units.txt w]
puts $stream [format "%-44s %8s %8s %10s" unit cells buffers "no buffers"]
foreach depth {1 2} {
  array unset count
  array unset buffered
  foreach cell $all {
    set unit [instance_path [string range $cell [string length $top/] end] $depth]
    incr count($unit)
    incr buffered($unit) 0
  }
  foreach cell $buffers {
    incr buffered([instance_path [string range $cell [string length $top/] end] $depth])
  }
  foreach unit [lsort [array names count]] {
    if {$depth == 1 || [llength [split $unit .]] == 2} {
      puts $stream [format "%-44s %8d %8d %10d" $unit $count($unit) $buffered($unit) [expr {$count($unit) - $buffered($unit)}]]
    }
  }
  puts $stream ""
}
set total [llength $all]
set total_buffers [llength $buffers]
puts $stream [format "%-44s %8d %8d %10d" total $total $total_buffers [expr {$total - $total_buffers}]]
close $stream

tee -o $reports/synth_stat.txt stat {*}$liberty_args

# undriven and multiply driven nets are reported, unmapped cells stop the run
tee -o $reports/synth_check.txt check -mapped
select -assert-none $top/t:\$*
foreach name $withdrawn_macros {
  select -assert-none t:$name
}

write_verilog -noattr -noexpr -nohex -nodec $output
