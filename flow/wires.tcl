# cells and connections as routed
# The wires of a net stay only while every cell on it keeps its master, place and orientation, so each
# step that moves cells compares against a snapshot.
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc connection_snapshot {block} {
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
    }
  }
  return $connections
}

# legalize only what changed
# Cells that kept master and place are locked, so the legalizer moves new and resized cells alone.
# An unlocked legalizer after antenna repair shifted cells under routed clock trunk nets, whose
# kept wires then ended short of the pins without a router marker.
proc legalize_changed {block cells} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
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
  return $changed
}

# drop the wires of every changed net
# A net is changed when its pins differ, or when a cell on it has a new master, place or orientation.
proc drop_changed_wires {block cells connections} {
  set dropped {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne $now} {
        set touched 1
      }
    }
    if {$touched} {
      odb::dbWire_destroy [$net getWire]
      lappend dropped $name
    }
  }
  return $dropped
}
proc unrouted_nets {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

# drop the wires of the non-default-rule nets
# Detailed routing over the kept wires of the clock trunks, the only nets with a non-default rule,
# left trunk and tap buffer pins unconnected without a router marker (route_4's database, twice).
# The same nets routed whole when routed again, so every detailed route in an ECO routes them again.
proc drop_rule_wires {block} {
  set dropped {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend dropped [$net getName]
    }
  }
  return $dropped
}
