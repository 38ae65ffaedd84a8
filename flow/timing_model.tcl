set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
read_db $::env(INPUT)
read_spef $::env(VIEWS)/$::env(TOP)_$corner.spef

# constraints of the mode
set clock_tree_built 1
set SIGNOFF_MODE $::env(MODE)
source $::env(SDC)
set_propagated_clock [all_clocks]

# The port budgets refer to clock pins inside the block, which only this session can resolve, so the
# constraints as signed off are written out with those pins named.
write_sdc -no_timestamp $::env(VIEWS)/$::env(TOP)_$::env(MODE)_$corner.sdc

# one model for both modes
# The flops' setup and hold at the data and the scan input do not depend on scan_en, so the shift session
# would write the functional model again, within 0.1 ps. scan_en and scan_mode, constant in both modes,
# get no arcs, and write_timing_model leaves the derating out.
if {$::env(MODE) ne "func"} {
  exit
}

# The model would count the port driver into every arc and the clock's source latency into its clock
# arrivals, and the chip gives both again.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set model $::env(VIEWS)/$::env(TOP)_$corner.lib
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $model

# supplies as power pins
# The model lists VDD and VSS as signal inputs, which the netlist does not have.
set stream [open $model]
set text [read $stream]
close $stream
set voltage [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+)} $text] 1]
set count 0
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pin "pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}"
  set power "pg_pin(\"$supply\") \{\n      voltage_name : $supply;\n      pg_type : $type;\n    \}"
  incr count [regsub -all -- [string map {( \\( ) \\) . \\. \{ \\\{ \} \\\}} $pin] $text $power text]
}
if {$count != 2} {
  error "found $count of the supply pins VDD and VSS in $model"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text

# what the model leaves out, for the chip's reader
set note "$::env(TOP) at the $corner corner, arcs of the func and shift modes together.\
  The delays carry no on-chip variation derating and are the late ones, also for hold. The block's\
  register paths, clock crossings and reset bounds are signed off inside it."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
  error "no comment field in $model"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
