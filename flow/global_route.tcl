set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
file mkdir $::env(REPORTS)

# layers and capacity
# Clock nets above the leaves, the trunks among them, keep to Metal4 and Metal5. Metal2 carries the pin access
# of every row, so it gets the largest reduction.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# no pin_access here: its router data follows later edits, and on one placement the repair below
# then stopped in the incremental pin access (DRT-9419) and crashed
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# repair with global-route parasitics
set_propagated_clock [all_clocks]
# Routed slews and loads came out up to a third above the global-route estimate at the SRAM
# address pins and on wide fanouts, so design repair keeps a margin.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair_design.rpt

estimate_parasitics -global_routing
# no rebuffering here: taking out the chains that it strings crashed the global router (run try_3,
# Signal 11 in GlobalRouter::removeNet under remove_buffers), so this stage only sizes, swaps and clones
repair_timing -setup -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repair_timing.rpt
check_placement -verbose

# any overflow left fails the stage; the router writes a congestion report only when it has some
foreach name [glob -nocomplain $::env(REPORTS)/congestion*.rpt] {
  if {[file size $name] > 0} {
    utl::error FLW 30 "global route left overflow, see $name"
  }
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency

write_db $::env(OUTPUT)
