set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
read_db $::env(INPUT)
read_spef $::env(VIEWS)/$::env(TOP)_$corner.spef

set clock_tree_built 1
set SIGNOFF_MODE func
source $::env(SDC)
set_propagated_clock [all_clocks]

# The model would count the port driver into every arc and the clock's source latency into its clock
# arrivals, and the chip gives both again.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEWS)/$::env(TOP)_$corner.lib
