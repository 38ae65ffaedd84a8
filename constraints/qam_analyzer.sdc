# mode: func or shift
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}

# clock periods
# The core period bounds the resets and the crossings in both modes.
set core_function_period 7.407
if {$mode eq "func"} {
  set core_period 7.407
  set axi_period 14.814
  set sample_period 16.27
} else {
  set core_period 40.0
  set axi_period 40.0
  set sample_period 40.0
}

# setup uncertainty: 3% of the period, rounded up to the picosecond
proc setup_uncertainty {period} {
  return [expr {ceil(30.0 * $period) / 1000.0}]
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_axi
# clk_axi is clk_core divided by two in the chip's clock generator and enters in phase with it.
# The divider's output lags clk_core by 0.19 to 0.40 ns at the ports, which is modelled as source latency so that
# hold between the two clocks sees it.
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
set_clock_latency -source -early 0.19 [get_clocks clk_axi]
set_clock_latency -source -late 0.40 [get_clocks clk_axi]
set_clock_uncertainty -setup [setup_uncertainty $axi_period] [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]

# clk_sample
create_clock -name clk_sample -period $sample_period [get_ports clk_sample]
set_clock_uncertainty -setup [setup_uncertainty $sample_period] [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test mode
# scan_mode and scan_en are held at 1 while shifting and at 0 in functional operation.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set axi_outside [at_mean_arrival clk_axi]
set sample_outside [at_mean_arrival clk_sample]

# data ports while shifting take a quarter of the shift period
if {$mode eq "func"} {
  set sample_budget 7.3
  set stream_budget 3.8
  set axi_budget 7.6
} else {
  set sample_budget [expr {0.25 * $sample_period}]
  set stream_budget [expr {0.25 * $core_period}]
  set axi_budget [expr {0.25 * $axi_period}]
}

# sample input, west edge
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set_input_delay {*}$sample_outside -max $sample_budget $sample_inputs
set_input_delay {*}$sample_outside -min 0.0 $sample_inputs

# symbol stream, east edge
set_input_delay {*}$core_outside -max $stream_budget [get_ports sym_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports sym_tready]
set stream_outputs [get_ports {sym_tdata[*] sym_tvalid sym_tlast}]
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# axi4-lite and interrupt, south edge
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$axi_outside -max $axi_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan chains: six on clk_core, then one each on clk_axi and clk_sample
foreach chain {0 1 2 3 4 5 6 7} {
  if {$chain < 6} {
    set outside $core_outside
    set period $core_period
  } elseif {$chain == 6} {
    set outside $axi_outside
    set period $axi_period
  } else {
    set outside $sample_outside
    set period $sample_period
  }
  set_input_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_in[$chain]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$chain]]
  set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out[$chain]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$chain]]
}

# capture banks: two-cycle read
# Each bank register loads on the second core edge after its bank's access, and no bank is read on the edge
# between (capture_read's assertions), so the read has two periods. Hold stays on the access edge.
set bank_macros [get_cells {u_bank*.u_sram}]
set bank_registers [get_cells {u_capture_read.bank_value*_reg}]
set_multicycle_path -setup 2 -from $bank_macros -to $bank_registers
set_multicycle_path -hold 1 -from $bank_macros -to $bank_registers

# resets
# Each reset is asserted asynchronously and released through a synchronizer of its own clock, so the ports carry no
# clock. The bound keeps the assertion within one core period, and hold does not apply.
# The bound ends at the registers and the clock gates' enables. Without an end it also took in every pin that drives
# nothing on a reset net, such as the antenna diodes that each layout places differently, and a gate input held
# constant by scan_mode.
set reset_ports [get_ports {rst_core_n rst_axi_n rst_sample_n}]
set reset_endpoints [concat [all_registers] [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
set_max_delay -ignore_clock_latency $core_function_period -from $reset_ports -to $reset_endpoints
set_false_path -hold -from $reset_ports

# crossings between clk_sample and clk_core
# clk_sample is asynchronous to the core clocks. Its crossings go through two-flop synchronizers, Gray-coded
# pointers and qualified data, so each path is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_function_period -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_function_period -from [get_clocks clk_core] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]
