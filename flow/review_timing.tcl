set corner $::env(CORNER)
set corners [list $corner]
source flow/load.tcl
read_db $::env(INPUT)
read_spef $::env(VIEWS)/$::env(TOP)_$corner.spef
set clock_tree_built 1
set SIGNOFF_MODE func
source $::env(SDC)
set_propagated_clock [all_clocks]

proc worst {title args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%-52s no path" $title]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-52s %8.3f ns  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "review paths, func mode, $corner corner, extracted"

# equalizer tap update, products then accumulate
set products [get_pins -quiet u_lms_equalizer.update_product_*/D]
set taps [get_pins -quiet u_lms_equalizer.ring_*/D]
worst "equalizer update products, setup" -path_delay max -to $products
worst "equalizer tap accumulate, setup" -path_delay max -to $taps

# crossings between clk_core and clk_axi
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
  worst "$from to $to, setup" -path_delay max -from [get_clocks $from] -to [get_clocks $to]
  worst "$from to $to, hold" -path_delay min -from [get_clocks $from] -to [get_clocks $to]
}

# AXI4-Lite and irq ports
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
worst "AXI inputs, setup" -path_delay max -from $axi_inputs
worst "AXI inputs, hold" -path_delay min -from $axi_inputs
worst "AXI and irq outputs, setup" -path_delay max -to $axi_outputs
worst "AXI and irq outputs, hold" -path_delay min -to $axi_outputs
worst "irq output, setup" -path_delay max -to [get_ports irq]
worst "irq output, hold" -path_delay min -to [get_ports irq]
