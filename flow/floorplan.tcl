source flow/load.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
  read_lef $lef
}
read_verilog $::env(INPUT)
link_design $::env(TOP)
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $::env(REPORTS)
set report [open $::env(REPORTS)/floorplan.txt w]

# abc buffers, which repair puts back where they are needed
remove_buffers

# synthesized area
proc instance_areas {block dbu} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}
lassign [instance_areas $block $dbu] cell_area macro_area

# outline fixed at RTL freeze
# The die was sized from the frozen synthesis for 52% starting utilization at an aspect of 1.5:1,
# with a 10 um margin for the pins around the core. It no longer follows each synthesis.
set die_width 2530.65
set die_height 1687.10
set margin 10.0
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(TECH_DIR)/tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $report [format "standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "starting utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# synthesized areas, kept in the database for the utilization check
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block synthesized_macro_area $macro_area

# macros by role
set banks {}
set symbol_buffer {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master ni $macro_names} {
    error "[$inst getName] is a $master, which the kit set-up does not list"
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_bank\[?([0-7])\]?\.} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match *u_symbol_buffer* $name]} {
    lappend symbol_buffer $inst
  } else {
    error "macro [$inst getName] has no place in the floorplan"
  }
}
if {[dict size $banks] != 8 || [llength $symbol_buffer] != 1} {
  error "expected eight capture banks and one symbol buffer, found [dict size $banks] and [llength $symbol_buffer]"
}

# three columns, the outer ones flush with the core edges
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set buffer_master [[lindex $symbol_buffer 0] getMaster]
set buffer_width [expr {[$buffer_master getWidth] / double($dbu)}]
set column_x [list $core_x0 [expr {($core_x0 + $core_x1 - $bank_width) / 2.0}] [expr {$core_x1 - $bank_width}]]
set channel [expr {([lindex $column_x 1] - $core_x0 - $bank_width)}]
puts $report [format "column channels %.1f um" $channel]
if {$channel < 60.0} {
  error [format "column channels of %.1f um are under 60 um" $channel]
}

# rows from the north edge
# Banks 0 to 2 face south and banks 3 to 5 north onto one pin channel. Between the second and third rows only
# non-pin edges meet.
set halo 20.0
set pin_channel 120.0
set row_gap 60.0
set row_y [list [expr {$core_y1 - $bank_height}]]
lappend row_y [expr {[lindex $row_y 0] - $pin_channel - $bank_height}]
lappend row_y [expr {[lindex $row_y 1] - $row_gap - $bank_height}]
if {[lindex $row_y 2] - $core_y0 < 0.3 * ($core_y1 - $core_y0)} {
  error "the logic band below the macros is under 30% of the core height"
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

proc place_macro_at {inst x y orientation} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set row_site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
foreach index {0 1 2 3 4 5 6 7} {
  set row [expr {$index / 3}]
  set column [expr {$index % 3}]
  set orientation [expr {$row == 1 ? "MX" : "R0"}]
  set x [snap [lindex $column_x $column] $core_x0 $site_width]
  set y [snap [lindex $row_y $row] $core_y0 $row_height]
  place_macro_at [dict get $banks $index] $x $y $orientation
}

# symbol buffer at the east end of the third row, pins level with banks 6 and 7
set x [snap [expr {$core_x1 - $buffer_width}] $core_x0 $site_width]
set y [snap [lindex $row_y 2] $core_y0 $row_height]
place_macro_at [lindex $symbol_buffer 0] $x $y R0

foreach inst [concat [dict values $banks] $symbol_buffer] {
  set box [$inst getBBox]
  puts $report [format "%-48s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# no rows in column channels too narrow to be sure of a TopMetal1 strap of each supply
set strap_pitch 75.6
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set bottom [expr {[$box yMin] / double($dbu)}]
  if {$bottom >= [lindex $row_y 2] - $halo && $left > $core_x0 + 1.0 && $right < $core_x1 - 1.0 && $right - $left < $strap_pitch} {
    odb::dbRow_destroy $row
  }
}

# soft blockages in the narrow channels
# The column channels beside the macros and the strip between the second and third rows carry the vertical
# buses and the supply straps. Only repair buffers may go there.
set narrow 200.0
set bank_top_y [expr {[lindex $row_y 0] + $bank_height}]
set second_top_y [expr {[lindex $row_y 1] + $bank_height}]
set third_top_y [expr {[lindex $row_y 2] + $bank_height}]
if {$channel < $narrow} {
  foreach column {0 1} {
    set left [expr {[lindex $column_x $column] + $bank_width + $halo}]
    set right [expr {[lindex $column_x [expr {$column + 1}]] - $halo}]
    create_blockage -soft -region [list $left [expr {[lindex $row_y 0] - $halo}] $right $bank_top_y]
    create_blockage -soft -region [list $left [expr {[lindex $row_y 2]}] $right [expr {$second_top_y + $halo}]]
  }
}
create_blockage -soft -region [list $core_x0 $third_top_y $core_x1 [lindex $row_y 1]]

# pins by interface
proc ports_named {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set width [expr {$die_width}]
set height [expr {$die_height}]
set_io_pin_constraint -pin_names [ports_named $block {clk_* rst_* scan_*}] -region bottom:[expr {$margin}]-[expr {0.12 * $width}]
set_io_pin_constraint -pin_names [ports_named $block {s_axil_* irq}] -region bottom:[expr {0.25 * $width}]-[expr {0.75 * $width}]
set_io_pin_constraint -pin_names [ports_named $block {smp_*}] -region left:[expr {$margin}]-[expr {0.5 * $height}]
set_io_pin_constraint -pin_names [ports_named $block {sym_*}] -region right:[expr {$margin}]-[expr {0.5 * $height}]
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 1

# scan flops
# The swap has to come ahead of the power grid, after which it crashes on this kit.
proc count_masters {block pattern} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set flops [count_masters $block sg13g2_df*]
scan_replace
set plain [count_masters $block sg13g2_df*]
puts $report "scan_replace: [count_masters $block sg13g2_sdf*] scan flops, $plain of $flops plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

lassign [instance_areas $block $dbu] cell_area macro_area
puts $report [format "after scan swap: standard cells %.0f um2, utilization %.1f%%" $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [read [open $::env(REPORTS)/floorplan.txt]]

write_db $::env(OUTPUT)
