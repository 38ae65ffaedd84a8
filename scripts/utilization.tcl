# openroad -exit scripts/utilization.tcl, with CHECK_DB, UTILIZATION_TARGET and UTILIZATION_TOLERANCE (percent)
# in the environment
# Starting utilization is the synthesized standard cells, without ABC's buffers and before scan replacement,
# and the macros over the fixed core. The floorplan stage keeps those areas in the database. The final
# figure, with scan, tree and repair cells, is given beside it and holds to no limit. Fill cells are left out.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized areas
set start_cells [odb::dbDoubleProperty_find $block synthesized_cell_area]
set start_macros [odb::dbDoubleProperty_find $block synthesized_macro_area]
if {$start_cells eq "NULL" || $start_cells eq "" || $start_macros eq "NULL" || $start_macros eq ""} {
  puts "FAIL: the database holds no synthesized areas from the floorplan stage"
  exit 1
}
set start_cells [$start_cells getValue]
set start_macros [$start_macros getValue]

# final areas
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set start [expr {100.0 * ($start_cells + $start_macros) / $core_area}]
set final [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "die %.2f x %.2f um, core %.0f um2" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
puts [format "synthesized: standard cells %.0f um2, macros %.0f um2, utilization %.1f%%" $start_cells $start_macros $start]
puts [format "final: %d standard cells %.0f um2, macros %.0f um2, utilization %.1f%%" $count $cells $macros $final]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
if {$count == 0 || abs($start - $target) > $tolerance} {
  puts [format "FAIL: starting utilization %.1f%%, target %s%% within %s point (final %.1f%%)" $start $target $tolerance $final]
  exit 1
}
puts [format "pass: starting utilization %.1f%%, target %s%% within %s point (final %.1f%%)" $start $target $tolerance $final]
