set corners {slow fast}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
file mkdir $::env(REPORTS)
set clock_tree_built 1
source $::env(SDC)
unset_case_analysis [get_ports {scan_en scan_mode}]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# misses on the extracted layout
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS)/$::env(TOP)_$corner.spef
}
report_worst_slack -max
report_worst_slack -min

# fresh global routes
# Routes rebuilt from the detailed wiring miss pins, which stops the repair (RSZ-0074) or crashes it. The wires
# go, the placement stays, and the design is routed again around the repaired cells.
remove_fillers
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS)/congestion_eco_start.rpt
estimate_parasitics -global_routing

# the placement before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# only new and resized cells move
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 60 "$changed cells added or resized"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
foreach name [glob -nocomplain $::env(REPORTS)/congestion_eco*.rpt] {
  if {[file size $name] > 0} {
    utl::error FLW 61 "the ECO's global route overflows, see $name"
  }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set drc_report $::env(REPORTS)/route_drc_eco.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_placement
  file delete $drc_report
  detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
}
set antennas [check_antennas]
set markers 0
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  set report [open $drc_report]
  set markers [expr {max(1, [regexp -all -nocase -line {violation type} [read $report]])}]
  close $report
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_db $::env(OUTPUT)
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 62 "the ECO left $markers routing markers and $antennas antenna violations"
}
