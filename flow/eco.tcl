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
set_propagated_clock [all_clocks]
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
report_tns

# the placement and connections before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# repair on extracted parasitics
# Repair reads the extracted values of the routed block, and global routing updates the guides of
# the nets it touches.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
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

# wires of every net whose pins changed, or whose cells changed size or place
# The router's incremental mode already drops the wires of the nets that repair rewires. This catches the rest.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
utl::info FLW 63 "$unrouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt
if {[file exists $::env(REPORTS)/congestion_eco.rpt] && [file size $::env(REPORTS)/congestion_eco.rpt] > 0} {
  utl::error FLW 61 "the ECO's global route overflows, see $::env(REPORTS)/congestion_eco.rpt"
}

# every wire routed again from the guides
# Detailed routing over the kept wires left four clock trunk nets of route_4, and one signal net
# of route_3, partly unconnected without a router marker, so the ECO routes the whole block again.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# detailed route and antennas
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

set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog -remove_cells $fill_cells [file rootname $::env(OUTPUT)].v
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 62 "the ECO left $markers routing markers and $antennas antenna violations"
}
