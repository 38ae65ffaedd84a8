# hold the wires of the non-default-rule nets
# The detailed router reads a kept wire at its layer's default width, not at the rule's width stored with
# it, so a 0.4 um trunk wire looks 0.2 um wide. Where a trunk jogs by one track, its two ends then leave a
# 0.28 um gap against the rule's 0.42 um spacing, which the router marks as a spacing violation of the net
# with itself. It routes the net again inside each window with a mark, loses kept segments that leave the
# window, and cuts trunk and tap buffer pins off without a marker (74 of 123 nets marked and 188 pins cut
# off in a trial on release 2.0). A wire encoded as FIXED is left alone. The router reads the type from the
# wire's encoded paths, not from the net, so each wire is encoded again, and back to ROUTED after the route.
# The router writes paths, rules, points, vias and patch rectangles only. The decoder gives Tcl no
# rectangle offsets, so they come from the wire's raw data, four entries from each rectangle opcode.
proc encode_wire_type {net type} {
  set wire [$net getWire]
  set rectangles {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) == 14} {
      lappend rectangles [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set events {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 {
        lappend events [list path [$decoder getLayer]]
      }
      11 {
        lset events end end+1 [$decoder getRule]
      }
      4 {
        lappend events [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend events [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend events [list via [$decoder getVia]]
      }
      7 {
        lappend events [list tech_via [$decoder getTechVia]]
      }
      8 {
        lappend events [list rectangle {*}[lindex $rectangles 0]]
        set rectangles [lrange $rectangles 1 end]
      }
      default {
        utl::error FLW 110 "net [$net getName]: wire opcode $opcode cannot be encoded again"
      }
    }
  }
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach event $events {
    set arguments [lrange $event 1 end]
    switch [lindex $event 0] {
      path {
        $encoder newPath [lindex $arguments 0] $type {*}[lrange $arguments 1 end]
      }
      point {
        $encoder addPoint {*}$arguments
      }
      via {
        $encoder addVia {*}$arguments
      }
      tech_via {
        $encoder addTechVia {*}$arguments
      }
      rectangle {
        $encoder addRect {*}$arguments
      }
    }
  }
  $encoder end
  $net setWireType $type
}
proc hold_rule_wires {block} {
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      encode_wire_type $net FIXED
      lappend held [$net getName]
    }
  }
  return $held
}
proc release_rule_wires {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      encode_wire_type $net ROUTED
    }
  }
}

# wire elements of a net, in no particular order
# A segment is its layer, rule width or "taper", and its ends with their extensions, a via its name and
# place, and a patch rectangle its layer and origin. The router writes every element as a path of its
# own, so elements are compared, not encodings.
proc wire_elements {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set width taper
        set last {}
        if {$opcode == 1 && [info exists junctions([$decoder getJunctionValue])]} {
          set last $junctions([$decoder getJunctionValue])
        }
      }
      4 - 5 {
        set point [expr {$opcode == 5 ? [$decoder getPoint_ext] : [list {*}[$decoder getPoint] -]}]
        if {[llength $last] && [lrange $last 0 1] ne [lrange $point 0 1]} {
          lappend elements [list segment $layer $width {*}[join [lsort -dictionary [list $last $point]]]]
        }
        set last $point
        set junctions([$decoder getJunctionId]) $last
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend elements [list via [$via getName] {*}[lrange $last 0 1]]
        set layer [[$decoder getLayer] getName]
        set last [list {*}[lrange $last 0 1] -]
        set junctions([$decoder getJunctionId]) $last
      }
      8 {
        lappend elements [list rectangle $layer {*}[lrange $last 0 1]]
      }
      11 {
        set width [[$decoder getRule] getWidth]
      }
    }
  }
  return [lsort $elements]
}

# count and checksum of a net's wire elements
proc wire_signature {net} {
  set elements [wire_elements $net]
  return [list [llength $elements] [format %08x [zlib crc32 [join $elements \n]]]]
}
proc clock_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ([$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL")} {
      dict set signatures [$net getName] [wire_signature $net]
    }
  }
  return $signatures
}

# metal boxes of a net's wires, segments at their width and the pads of their vias
proc wire_boxes {net} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set boxes {}
  foreach element [wire_elements $net] {
    switch [lindex $element 0] {
      segment {
        lassign $element kind layer width x1 y1 begin x2 y2 end
        if {$width eq "taper"} {
          set width [[$tech findLayer $layer] getWidth]
        }
        set half [expr {$width / 2}]
        if {$begin eq "-"} {
          set begin $half
        }
        if {$end eq "-"} {
          set end $half
        }
        if {$y1 == $y2} {
          lappend boxes [list $layer [expr {$x1 - $begin}] [expr {$y1 - $half}] [expr {$x2 + $end}] [expr {$y2 + $half}]]
        } else {
          lappend boxes [list $layer [expr {$x1 - $half}] [expr {$y1 - $begin}] [expr {$x2 + $half}] [expr {$y2 + $end}]]
        }
      }
      via {
        lassign $element kind name x y
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      }
    }
  }
  return $boxes
}

# pins of a net that its wires do not join to its driver
# Boxes that touch on a layer are joined, a via joins its two pads, and a pin is its instance pin's box on
# Metal1, where the kit's cell pins lie, or its port's pin boxes. Stacked vias meet on their shared pads.
proc open_pins {net} {
  set boxes {}
  foreach element [wire_elements $net] {
    if {[lindex $element 0] eq "via"} {
      lassign $element kind name x y
      set via [[[ord::get_db] getTech] findVia $name]
      if {$via eq "NULL"} {
        set via [[ord::get_db_block] findVia $name]
      }
      lappend boxes [list [[$via getBottomLayer] getName] $x $y $x $y] [list [[$via getTopLayer] getName] $x $y $x $y via]
    }
  }
  lappend boxes {*}[lmap box [wire_boxes $net] {list {*}$box wire}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    dict set pins [llength $boxes] [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm isOutputSignal]]
    lappend boxes [list Metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pins [llength $boxes] [list [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}]]
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }
  }
  set count [llength $boxes]
  for {set index 0} {$index < $count} {incr index} {
    set parent($index) $index
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $boxes $index] layer ax1 ay1 ax2 ay2 kind
    if {$kind eq "via"} {
      set parent([find_root parent $index]) [find_root parent [expr {$index - 1}]]
    }
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      lassign [lindex $boxes $other] other_layer bx1 by1 bx2 by2
      if {$other_layer eq $layer && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        set parent([find_root parent $other]) [find_root parent $index]
      }
    }
  }
  set driver ""
  dict for {index pin} $pins {
    if {[lindex $pin 1]} {
      set driver [find_root parent $index]
    }
  }
  set open {}
  dict for {index pin} $pins {
    if {[find_root parent $index] ne $driver} {
      lappend open [lindex $pin 0]
    }
  }
  return $open
}
proc find_root {parents index} {
  upvar $parents parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# metal of the non-default-rule nets on the layers where the rule widens it, by layer
proc rule_boxes {block} {
  set tech [[ord::get_db] getTech]
  set boxes {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net isSpecial] || $rule eq "NULL"} {
      continue
    }
    foreach box [wire_boxes $net] {
      set layer [$tech findLayer [lindex $box 0]]
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        dict lappend boxes [lindex $box 0] [list {*}[lrange $box 1 4] [$net getName] [$layer_rule getWidth] [$layer_rule getSpacing]]
      }
    }
  }
  return $boxes
}

# a net's metal beside the metal of the non-default-rule nets
# The router spaces a new wire from a held trunk wire as if the trunk had the default width, so the
# distance to the real metal is checked here, against the kit's spacing beside a wire of the rule's width,
# and against the rule's own spacing, with which the trunks were extracted. The count of places below the
# kit's spacing is returned.
proc check_rule_clearance {block boxes net} {
  set tech [[ord::get_db] getTech]
  set count 0
  set own_boxes {}
  foreach own [wire_boxes $net] {
    if {[dict exists $boxes [lindex $own 0]]} {
      dict lappend own_boxes [lindex $own 0] [lrange $own 1 4]
    }
  }

  # rule metal near the net's extent on each layer
  dict for {layer_name owns} $own_boxes {
    set layer [$tech findLayer $layer_name]
    set left [tcl::mathfunc::min {*}[lmap box $owns {lindex $box 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $owns {lindex $box 1}]]
    set right [tcl::mathfunc::max {*}[lmap box $owns {lindex $box 2}]]
    set top [tcl::mathfunc::max {*}[lmap box $owns {lindex $box 3}]]
    set near {}
    foreach box [dict get $boxes $layer_name] {
      lassign $box bx1 by1 bx2 by2 other width spacing
      if {$bx2 > $left - $spacing && $bx1 < $right + $spacing && $by2 > $bottom - $spacing && $by1 < $top + $spacing} {
        lappend near $box
      }
    }
    foreach own $owns {
      lassign $own ax1 ay1 ax2 ay2
      foreach box $near {
        lassign $box bx1 by1 bx2 by2 other width spacing
        set dx [expr {max(0, $ax1 - $bx2, $bx1 - $ax2)}]
        set dy [expr {max(0, $ay1 - $by2, $by1 - $ay2)}]
        if {$dx >= $spacing || $dy >= $spacing} {
          continue
        }
        set distance [expr {hypot($dx, $dy)}]
        set parallel [expr {$dx > 0 && $dy > 0 ? 0 : max(0, min($ax2, $bx2) - max($ax1, $bx1), min($ay2, $by2) - max($ay1, $by1))}]
        set required [$layer getSpacing $width $parallel]
        set where "[$net getName] at ([expr {$ax1 / 1000.0}], [expr {$ay1 / 1000.0}]) on $layer_name, [expr {$distance / 1000.0}] um from $other"
        if {$distance < $required} {
          utl::warn FLW 111 "$where, below the kit's [expr {$required / 1000.0}] um beside a [expr {$width / 1000.0}] um wire"
          incr count
        } elseif {$distance < $spacing} {
          utl::warn FLW 112 "$where, inside the rule's [expr {$spacing / 1000.0}] um"
        }
      }
    }
  }
  return $count
}
