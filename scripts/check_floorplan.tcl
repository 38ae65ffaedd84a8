read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.5) > 0.005} {
  fail [format "die aspect %.3f, planned 1.5 with the long side east-west" $aspect]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.1f%% (standard cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$utilization < 52.0 || $utilization > 70.0} {
  fail [format "utilization %.1f%%, expected from 52%% at the floorplan to 70%% after repair" $utilization]
}

# macros: role, orientation, grid, core, halo
set halo 20.0
set grid [expr {round(0.005 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[regexp {u_bank\[?([0-7])\]?\.} $name -> index]} {
    set wanted [expr {$index >= 3 && $index <= 5 ? "MX" : "R0"}]
  } elseif {[string match *u_symbol_buffer* $name]} {
    set wanted R0
  } else {
    fail "$name is a macro that the floorplan does not place"
    continue
  }
  if {$orientation ne $wanted} {
    fail "$name is $orientation, planned $wanted"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] != 9} {
  fail "[llength $macros] macros, planned nine"
}

# overlaps and column channels
foreach first $macros {
  lassign $first name x0 y0 x1 y1
  foreach second $macros {
    lassign $second other u0 v0 u1 v1
    if {$name eq $other} {
      continue
    }
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      fail "$name overlaps $other"
    }
    if {$y0 < $v1 && $v0 < $y1 && $u0 >= $x1 && [microns [expr {$u0 - $x1}]] < 60.0} {
      fail [format "channel of %.1f um between %s and %s, planned 60 at least" [microns [expr {$u0 - $x1}]] $name $other]
    }
  }
}

# keep-outs: no standard cell within the halo of a macro
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    set reach [expr {round($halo * $dbu) - 1}]
    if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
      incr crowded
      if {$crowded <= 3} {
        puts "  [$inst getName] lies within the halo of $name"
      }
    }
  }
}
if {$crowded} {
  fail "$crowded cells inside macro halos"
}

# pin sides
set width [$die dx]
set height [$die dy]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    fail "port $name is on $layer"
  }
  set side none
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  if {[regexp {^(clk_|rst_|scan_)} $name]} {
    set ok [expr {$side eq "south" && $x < 0.15 * $width}]
    set wanted "south, at the west end"
  } elseif {[regexp {^(s_axil_|irq$)} $name]} {
    set ok [expr {$side eq "south"}]
    set wanted south
  } elseif {[regexp {^smp_} $name]} {
    set ok [expr {$side eq "west" && $y < 0.5 * $height}]
    set wanted "west, lower half"
  } elseif {[regexp {^sym_} $name]} {
    set ok [expr {$side eq "east" && $y < 0.5 * $height}]
    set wanted "east, lower half"
  } else {
    set ok 0
    set wanted "an interface of the plan"
  }
  if {!$ok} {
    fail "port $name is on the $side side, planned $wanted"
  }
}

# supply pins on TopMetal1 only
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "$net pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# signal routing layers: Metal1 to Metal5, nothing above
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fail "[$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach script [glob flow/*.tcl] {
  set stream [open $script]
  set text [read $stream]
  close $stream
  foreach line [regexp -all -inline -line {^\s*set_routing_layers.*$} $text] {
    foreach {option kind layers} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $line] {
      if {![regexp {^Metal[1-5]-Metal[1-5]$} $layers]} {
        fail "$script routes $kind nets on $layers"
      }
    }
  }
  if {[regexp -line {global_route.*-layers|set_max_layer|TopMetal[12]-} $text line]} {
    fail "$script: $line"
  }
}

# scan: every register a scan flop, clock gates held by scan_en
set plain 0
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dl)} $master]} {
    incr plain
  }
  if {$master eq "sg13g2_slgcp_1"} {
    incr gates
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      incr loose_gates
    }
  }
}
if {$plain} {
  fail "$plain registers without scan"
}
if {$loose_gates} {
  fail "$loose_gates of $gates clock gates have no test enable"
}
foreach port {scan_en scan_mode} {
  if {[$block findBTerm $port] eq "NULL"} {
    fail "no $port port"
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "no $port port"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: the placed design matches the floorplan and scan targets"
