read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]

# edge and centre of each signal port
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  if {[llength [$bterm getBPins]] != 1 || [llength $boxes] != 1} {
    error "[$bterm getName] has [llength [$bterm getBPins]] pins, and not one shape"
  }
  set box [lindex $boxes 0]
  if {[$box yMin] == 0} {
    set edge south
    set along [$box xMin]
  } elseif {[$box yMax] == $height} {
    set edge north
    set along [$box xMin]
  } elseif {[$box xMin] == 0} {
    set edge west
    set along [$box yMin]
  } elseif {[$box xMax] == $width} {
    set edge east
    set along [$box yMin]
  } else {
    error "[$bterm getName] lies on no edge of the block"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  lappend ports [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $x $y]
}

# edges counter-clockwise from the south-west corner
# Positions count west to east on the south and north edges and south to north on the west and east edges.
set stream [open $::env(OUTPUT) w]
puts $stream "port,direction,edge,position,layer,x_um,y_um"
foreach edge {south east north west} {
  set position 0
  foreach port [lsort -integer -index 1 [lsearch -all -inline -index 0 $ports $edge]] {
    lassign $port edge along name direction layer x y
    incr position
    puts $stream [format "%s,%s,%s,%d,%s,%.3f,%.3f" $name $direction $edge $position $layer $x $y]
  }
}
close $stream
puts "pin order: [llength $ports] ports in $::env(OUTPUT)"
