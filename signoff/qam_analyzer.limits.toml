kind = "block"
kit = "ihp-sg13g2"

# twice the 33,000-cell estimate
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# every corner times the standard cells with the installed kit's own Liberty (revision 0.1.4);
# the SRAM macros take the kit's views by their names
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# functional clocks, setup uncertainty 3% of each period
# release 3.0 speed grade: clk_core 135 MHz, clk_axi divided from it by two
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.223]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 14.814
uncertainty_ns = [0.05, 0.445]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 16.27
uncertainty_ns = [0.05, 0.489]

# scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample input, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 7.3]

# symbol stream, east edge
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# axi4-lite and interrupt, south edge
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 7.6]
output_ns = [0.0, 7.6]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.6]

# every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# four passes over a 512-symbol record
[[goal]]
figure = "bench_pass_cycles"
max = 16500

# outline fixed at RTL freeze: 2,530.65 x 1,687.10 um, aspect 1.5:1, 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 4269000
max = 4270000

# release 2.0: power at the sustained workload, functional mode, typical corner, the whole run
[power]
workload = "test=workload"
mode = "func"

[[goal]]
figure = "power_mw"
max = 45.0
