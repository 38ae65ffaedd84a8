# run time, for the log
set spare_start [clock milliseconds]

# kinds in the order that each group takes them, so that a small group is still a mix
set spare_order {inv nand2 nor2 buf aoi oai mux flop nand3 nor3 inv nand2 nor2 buf inv flop}
set spare_masters {
  inv sg13g2_inv_2
  nand2 sg13g2_nand2_1
  nand3 sg13g2_nand3_1
  nor2 sg13g2_nor2_1
  nor3 sg13g2_nor3_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  mux sg13g2_mux2_1
  buf sg13g2_buf_2
  flop sg13g2_sdfrbpq_1
}

# standard cells other than fill, decap and tap
proc is_standard_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} &&
    ![string match sg13g2_decap* [$master getName]]}]
}

# synthesized cells, as the stage's input holds them
# The block has gained port, repair and tie cells by now, so the count comes from the input database.
# One spare is planned for every hundred, a fifth of them on an even grid and the rest in unit groups.
set source [odb::dbDatabase_create]
odb::read_db $source $::env(INPUT)
set synthesized 0
foreach inst [[[$source getChip] getBlock] getInsts] {
  if {[is_standard_cell [$inst getMaster]]} {
    incr synthesized
  }
}
odb::dbDatabase_destroy $source
set spare_total [expr {($synthesized + 50) / 100}]
set grid_total [expr {$spare_total / 5}]
set unit_total [expr {$spare_total - $grid_total}]

# cells by bin of 50 um, and the unit cells of each bin
set bin [expr {50 * $dbu}]
set core [$block getCoreArea]
array unset bin_cells
array unset bin_x
array unset bin_y
array unset bin_unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master] || [string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  incr bin_cells($key)
  incr bin_x($key) $x
  incr bin_y($key) $y
  if {[regexp {^u_([A-Za-z0-9_]+)[./]} [$inst getName] -> unit]} {
    incr bin_unit([list $key $unit])
  }
}

# owner of each bin: the unit with the most named cells in it
array unset owner
array unset owner_count
foreach pair [array names bin_unit] {
  lassign $pair key unit
  if {![info exists owner($key)] || $bin_unit($pair) > $owner_count($key) ||
      ($bin_unit($pair) == $owner_count($key) && [string compare $unit $owner($key)] < 0)} {
    set owner($key) $unit
    set owner_count($key) $bin_unit($pair)
  }
}
set unit_bins {}
set unit_cells {}
foreach key [array names owner] {
  dict lappend unit_bins $owner($key) $key
  dict incr unit_cells $owner($key) $bin_cells($key)
}
set region_cells 0
dict for {unit count} $unit_cells {
  incr region_cells $count
}

# bins row by row, alternating direction, so that an even walk spreads its picks
proc serpentine_bins {keys} {
  set result {}
  set eastwards 1
  foreach row [lsort -integer -unique [lmap key $keys {lindex $key 1}]] {
    set sorted [lsort -integer -index 0 [lsearch -all -inline -index 1 $keys $row]]
    if {!$eastwards} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}$sorted
    set eastwards [expr {!$eastwards}]
  }
  return $result
}

# picks spaced evenly by cell count along the walk
proc even_picks {keys count} {
  global bin_cells
  set total 0
  foreach key $keys {
    incr total $bin_cells($key)
  }
  set picks {}
  set passed 0
  set next 0
  foreach key $keys {
    incr passed $bin_cells($key)
    while {$next < $count && ($next + 0.5) * $total / $count <= $passed} {
      lappend picks $key
      incr next
    }
  }
  return $picks
}

# one spare and its ties at the centroid of a bin's cells, inside the core
# Port buffers still stand at their pins before detailed placement, so a centroid at the edge can fall outside.
# Inputs are tied low but for the flop's active-low reset, which is tied high. Each spare has ties of its
# own, named tie_low_ and tie_high_ before its name, on nets that end in _low and _high after it, so that
# using it changes no other spare. A net may not share a cell's name in the Verilog netlist.
set db [ord::get_db]
set spares {}
set spare_numbers {}
proc add_spare {unit kind key} {
  global db block core spare_masters spare_numbers spares bin_cells bin_x bin_y tie_low tie_high
  set number [expr {[dict exists $spare_numbers "$unit $kind"] ? [dict get $spare_numbers "$unit $kind"] : 0}]
  dict set spare_numbers "$unit $kind" [expr {$number + 1}]
  set name spare_${unit}_${kind}_$number
  set master [$db findMaster [dict get $spare_masters $kind]]
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {$bin_x($key) / $bin_cells($key) - [$master getWidth] / 2}]
  set y [expr {$bin_y($key) / $bin_cells($key) - [$master getHeight] / 2}]
  set room [expr {[$master getWidth] + 2 * [[$db findMaster [lindex $tie_low 0]] getWidth]}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $room))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [$master getWidth]}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set level [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? "high" : "low"}]
    set tie_name tie_${level}_$name
    set net [$block findNet ${name}_$level]
    if {$net eq "NULL"} {
      lassign [set tie_$level] tie_master_name tie_pin
      set tie_master [$db findMaster $tie_master_name]
      set tie [odb::dbInst_create $block $tie_master $tie_name]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set x [expr {$x + [$tie_master getWidth]}]
      set net [odb::dbNet_create $block ${name}_$level]
      [$tie findITerm $tie_pin] connect $net
    }
    $iterm connect $net
  }
  lappend spares [list $name $unit $kind]
}

# unit groups, in proportion to the cells of each region and spread as its cells are
foreach unit [lsort [dict keys $unit_cells]] {
  set count [expr {round(double($unit_total) * [dict get $unit_cells $unit] / $region_cells)}]
  set index 0
  foreach key [even_picks [serpentine_bins [dict get $unit_bins $unit]] $count] {
    add_spare $unit [lindex $spare_order [expr {$index % [llength $spare_order]}]] $key
    incr index
  }
}

# even grid over the standard-cell area
# Bins with fewer than 20 cells are mostly halo or blockage, and are left out.
set area_bins {}
foreach key [array names bin_cells] {
  if {$bin_cells($key) >= 20} {
    lappend area_bins $key
  }
}
set area_bins [serpentine_bins $area_bins]
set index 0
for {set pick 0} {$pick < $grid_total} {incr pick} {
  set key [lindex $area_bins [expr {int(($pick + 0.5) * [llength $area_bins] / $grid_total)}]]
  add_spare grid [lindex $spare_order [expr {$index % [llength $spare_order]}]] $key
  incr index
}

# supplies, then dont_touch on the spares, their ties and tie nets
# A dont_touch cell refuses new connections, so its supply pins are joined first.
global_connect
foreach entry $spares {
  set name [lindex $entry 0]
  [$block findInst $name] setDoNotTouch 1
  foreach level {low high} {
    set tie [$block findInst tie_${level}_$name]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 1
      [$block findNet ${name}_$level] setDoNotTouch 1
    }
  }
}

# report by unit and kind
set kinds [lsort -unique [dict keys $spare_masters]]
set stream [open $::env(REPORTS)/spare_cells.txt w]
puts $stream "synthesized cells $synthesized"
puts $stream [format "spare cells %d, %.2f%% of the synthesized cells" [llength $spares] [expr {100.0 * [llength $spares] / $synthesized}]]
puts $stream "unit groups $unit_total over $region_cells region cells, grid $grid_total over [llength $area_bins] bins of 50 um"
puts $stream ""
puts $stream [format "%-22s %6s %6s %5s %s" unit cells bins spares [join [lmap kind $kinds {format %5s $kind}] " "]]
foreach unit [concat [lsort [dict keys $unit_cells]] grid] {
  set row {}
  set total 0
  foreach kind $kinds {
    set count [expr {[dict exists $spare_numbers "$unit $kind"] ? [dict get $spare_numbers "$unit $kind"] : 0}]
    lappend row [format %5d $count]
    incr total $count
  }
  if {$unit eq "grid"} {
    puts $stream [format "%-22s %6s %6d %5d %s" $unit - [llength $area_bins] $total [join $row " "]]
  } else {
    puts $stream [format "%-22s %6d %6d %5d %s" $unit [dict get $unit_cells $unit] [llength [dict get $unit_bins $unit]] $total [join $row " "]]
  }
}
puts $stream ""
puts $stream "locations in um, as inserted; detailed placement then moves each cell to a free site nearby"
puts $stream [format "%-22s %9s %9s %9s %9s %9s %9s" unit x_min y_min x_max y_max x_mean y_mean]
foreach unit [concat [lsort [dict keys $unit_cells]] grid] {
  set xs {}
  set ys {}
  foreach entry [lsearch -all -inline -index 1 $spares $unit] {
    set box [[$block findInst [lindex $entry 0]] getBBox]
    lappend xs [expr {[$box xMin] / double($dbu)}]
    lappend ys [expr {[$box yMin] / double($dbu)}]
  }
  if {![llength $xs]} {
    continue
  }
  puts $stream [format "%-22s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $unit [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts $stream ""
puts $stream "spares"
foreach entry [lsort -index 0 $spares] {
  set inst [$block findInst [lindex $entry 0]]
  set box [$inst getBBox]
  puts $stream [format "%-40s %-18s %9.2f %9.2f" [lindex $entry 0] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $stream
utl::info FLW 80 "[llength $spares] spare cells for $synthesized synthesized cells, in [expr {[clock milliseconds] - $spare_start}] ms"
