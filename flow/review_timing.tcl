set corner $::env(CORNER)
source $::env(TECH_DIR)/kit.tcl

# standard-cell Liberty of the named revision
# The sign-off command and the kit ship the same corner files under the same names, so the kit's file name
# picks the corner in either folder.
set cell_liberty [file join $::env(CELL_LIB_DIR) [file tail $cell_lib($corner)]]
if {![file readable $cell_liberty]} {
  error "missing standard-cell Liberty $cell_liberty"
}
set liberty [open $cell_liberty]
set head [read $liberty 4000]
close $liberty
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> revision]} {
  error "no revision string in $cell_liberty"
}
if {$revision ne $::env(CELL_REVISION)} {
  error "$cell_liberty is revision $revision, not $::env(CELL_REVISION)"
}

read_liberty $cell_liberty
foreach lib $macro_lib($corner) {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)

read_db $::env(INPUT)
read_spef $::env(VIEWS)/$::env(TOP)_$corner.spef
set clock_tree_built 1
set SIGNOFF_MODE func
source $::env(SDC)
set_propagated_clock [all_clocks]

set lines {}
lappend lines "review timing, func mode, $corner corner, extracted"
lappend lines "standard-cell Liberty revision $revision, $cell_liberty"
lappend lines ""

proc path_text {path} {
  return [format "%+8.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst {title args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return [format "%-52s no path" $title]
  }
  return [format "%-52s %s" $title [path_text [lindex $paths 0]]]
}

# block worst and total negative slack
# A block without a timed path has no figure to give, so that fails.
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $check path timed"
  }
  lappend lines [format "%-6s worst slack %+8.3f ns  total negative slack %9.3f ns" $check \
    [worst_slack -$delay] [total_negative_slack -$delay]]
}
lappend lines ""

# ten worst endpoints of each check
foreach {check delay} {setup max hold min} {
  lappend lines "worst $check endpoints"
  set paths [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $paths 0 9] {
    lappend lines [path_text $path]
  }
  lappend lines ""
}

lappend lines "review paths"

# equalizer tap update, products then accumulate
set products [get_pins -quiet u_lms_equalizer.update_product_*/D]
set taps [get_pins -quiet u_lms_equalizer.ring_*/D]
lappend lines [worst "equalizer update products, setup" -path_delay max -to $products]
lappend lines [worst "equalizer tap accumulate, setup" -path_delay max -to $taps]

# crossings between clk_core and clk_axi
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
  lappend lines [worst "$from to $to, setup" -path_delay max -from [get_clocks $from] -to [get_clocks $to]]
  lappend lines [worst "$from to $to, hold" -path_delay min -from [get_clocks $from] -to [get_clocks $to]]
}

# AXI4-Lite and irq ports
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
lappend lines [worst "AXI inputs, setup" -path_delay max -from $axi_inputs]
lappend lines [worst "AXI inputs, hold" -path_delay min -from $axi_inputs]
lappend lines [worst "AXI and irq outputs, setup" -path_delay max -to $axi_outputs]
lappend lines [worst "AXI and irq outputs, hold" -path_delay min -to $axi_outputs]
lappend lines [worst "irq output, setup" -path_delay max -to [get_ports irq]]
lappend lines [worst "irq output, hold" -path_delay min -to [get_ports irq]]
lappend lines ""

# worst setup and hold path in full
# The timer's warning that clk_core and clk_sample share no period is left out of the report.
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  lappend lines "worst $check path"
  sta::redirect_string_begin
  report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  regsub -all -line {^\[WARNING STA-1010\].*\n} $text {} text
  lappend lines $text
}

# The report is written whole at the end, so that a session that stops leaves none.
set report [open $::env(OUTPUT) w]
puts $report [join $lines \n]
close $report
