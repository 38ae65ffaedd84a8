# openroad -exit scripts/utilization.tcl, with CHECK_DB and UTILIZATION_MAX (percent) in the environment
# Utilization is standard cells and macros over the core. Fill cells are left out, and so are tap cells, which
# this kit does not use.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]
puts [format "%d standard cells %.0f um2, macros %.0f um2, core %.0f um2: utilization %.1f%%" \
  $count $cells $macros $core_area $utilization]
if {$count == 0 || $utilization > $::env(UTILIZATION_MAX)} {
  puts [format "FAIL: utilization %.1f%%, limit %s%%" $utilization $::env(UTILIZATION_MAX)]
  exit 1
}
puts [format "pass: utilization %.1f%%, limit %s%%" $utilization $::env(UTILIZATION_MAX)]
