set corners {slow}
source flow/load.tcl
read_db $::env(INPUT)
source $::env(TECH_DIR)/rc.tcl
file mkdir $::env(REPORTS)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc route {name} {
  set ::drc_report $::env(REPORTS)/$name.rpt
  file delete $::drc_report
  detailed_route \
    -output_drc $::drc_report \
    -save_guide_updates \
    -verbose 1
}

route route_drc

# antennas: diodes and a reroute, up to three rounds
# Only the diodes are legalized, and the nets on any cell that moved lose their wires, so that no
# kept wire ends short of a moved pin.
source flow/wires.tcl
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas -report_file $::env(REPORTS)/antennas_$round.txt] == 0} {
    break
  }
  set cells [cell_snapshot $block]
  set connections [connection_snapshot $block]
  repair_antennas sg13g2_antennanp -iterations 1
  legalize_changed $block $cells
  check_placement -verbose
  set dropped [drop_changed_wires $block $cells $connections]
  utl::info FLW 41 "antenna round $round: [llength [unrouted_nets $block]] nets to route again"
  route route_drc_antenna_$round
}
set antennas [check_antennas -report_file $::env(REPORTS)/antennas.txt]

# the router's own markers, from its last report
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [regexp -all -nocase -line {violation type} [read $report]]
  close $report
  if {$markers == 0 && [file size $drc_report] > 0} {
    set markers 1
  }
}

write_db $::env(OUTPUT)
if {$antennas > 0 || $markers > 0} {
  utl::error FLW 40 "routing left $markers markers and $antennas antenna violations"
}
