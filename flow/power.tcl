source flow/load.tcl
read_db $::env(INPUT)

# supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and TopMetal1 straps, which are the block's supply pins
# Rails run east-west like the Metal5 straps, so they drop straight from the upright TopMetal1 straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 37.8 -spacing 33.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Metal5 straps at a 25.2 um pitch cross the macros' upright Metal4 pins. VDD! covers only the lowest 47 um of a
# bank, so a coarser pitch could miss it.
define_pdn_grid -name macros -macro -cells $macro_names -halo {20 20 20 20} -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 2.2 -pitch 25.2 -offset 6.3 -spacing 10.4
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps over the whole core
# pdngen cuts Metal5 straps at every rail via stack under TopMetal1 and then trims the pieces, so these are drawn
# here. Each runs mid-row, 1.9 um from the rails' stacks, outside the macros and their halos, and joins every
# TopMetal1 strap of its net that crosses it through the via that the SRAM grids use.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set strap_width [expr {round(2.2 * $dbu)}]
set strap_via ""
foreach via [$block getVias] {
  set sizes {}
  foreach box [$via getBoxes] {
    dict set sizes [[$box getTechLayer] getName] [list [$box getDX] [$box getDY]]
  }
  if {[dict exists $sizes Metal5] && [dict exists $sizes TopMetal1] && [lindex [dict get $sizes Metal5] 1] == $strap_width && [lindex [dict get $sizes TopMetal1] 0] == round(4.0 * $dbu)} {
    set strap_via $via
    break
  }
}
if {$strap_via eq ""} {
  error "no Metal5 to TopMetal1 via of the SRAM grids to reuse"
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr {round(21.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

proc top_straps {net height} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] >= $height} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $found
}

set pitch [expr {22 * $row_height}]
set strap_count 0
foreach {name first_row} {VDD 4 VSS 15} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set columns [top_straps $net [$core dy]]
  for {set center [expr {[$core yMin] + $first_row * $row_height + $row_height / 2}]} {$center + $strap_width < [$core yMax]} {incr center $pitch} {
    set low [expr {$center - $strap_width / 2}]
    set high [expr {$low + $strap_width}]
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$high <= $y0 || $low >= $y1} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece left right
        if {$x0 > $left} {
          lappend kept [list $left [expr {min($right, $x0)}]]
        }
        if {$x1 < $right} {
          lappend kept [list [expr {max($left, $x1)}] $right]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece left right
      set crossings {}
      foreach column $columns {
        lassign $column x0 x1
        if {$x0 >= $left && $x1 <= $right} {
          lappend crossings [expr {($x0 + $x1) / 2}]
        }
      }
      if {![llength $crossings]} {
        continue
      }
      odb::dbSBox_create $swire $metal5 $left $low $right $high STRIPE
      foreach x $crossings {
        odb::dbSBox_create $swire $strap_via $x $center STRIPE
      }
      incr strap_count
    }
  }
}
puts "Metal5 core straps: $strap_count"

# every supply net must reach its pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(OUTPUT)
