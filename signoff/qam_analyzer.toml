include = "signoff/qam_analyzer.limits.toml"
design = "design.json"
patience = 4

# clk_axi is clk_core divided by two in the chip's clock generator
related_clocks = [["clk_core", "clk_axi"]]

# the flow's folder, as make's FLOW_DIR
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/12_eco.odb"
gds = "$flow/12_eco.gds"

# a release of over 10,000 cells leaves DRC's extra rule sets out, and working runs do the same
# because two of the sets (front end, latch-up) had not ended after 150 minutes on this die
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/qam_analyzer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qam_analyzer.sdc"]

# the eight chains are stitched by location after placement; the RTL leaves scan_in unread and scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_en selects their flops' scan inputs"

# AXI4-Lite answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

# capture handshake: arm, acknowledge and done are levels, the record-full bit and the fill
# pointer are a level and a Gray count, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_read.arm_reg", "u_capture_write.capture_acknowledge_reg", "u_capture_write.capture_done_reg", "u_capture_write.write_count[12]_reg", "u_capture_write.write_pointer_gray[*]_reg"]
reason = "level handshake of the capture, and the Gray fill pointer with its full bit"

# trigger settings, held in clk_core from the accepted arm and copied at the synchronized arm
[[crossing]]
scheme = "qualified"
from = ["u_capture_read.trigger_value[*]_reg", "u_capture_read.trigger_mask[*]_reg"]
to = ["u_capture_write.value_copy[*]_reg", "u_capture_write.mask_copy[*]_reg"]
reason = "held until the sample domain acknowledges the arm, and loaded on the synchronized arm"

# resets: flops read across clk_core and clk_axi are cleared by resets synchronized in assertion
# too; the others are asserted asynchronously and released through two stages; scan_mode bypasses all
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_axi_n"]
to = ["u_core_reset.gen_synchronous.u_sync.first_stage_reg", "u_axi_reset.gen_synchronous.u_sync.first_stage_reg"]
modes = ["func"]
reason = "flops that the other clock reads are cleared synchronously, from a reset sampled by two stages"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_core_n", "rst_axi_n"]
modes = ["func"]
reason = "reset synchronizers, released two clock edges after the port"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# every data port while shifting takes a quarter of the 40 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports in functional mode take a quarter of the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.85175]
output_ns = [0.0, 1.85175]

# the SRAM wrapper names the withdrawn macro, which synthesis refuses
[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth FLOW_DIR=build/fault_synth"
says = "names the withdrawn macro RM_IHPSG13_2P_1024x32_c2_bm_bist"

# chain 3 of the final netlist skips a register, which the scan shift simulation finds
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/faults/break_scan_chain.py"
command = "scripts/scan_shift.sh build/flow/12_eco.v build/flow/chains.txt build/fault_scan_shift"
says = "FAIL: chain 3"
needs = ["build/flow/12_eco.v", "build/flow/chains.txt"]

# the limit test fails an EVM equal to the limit, which the bench's limit checks find
[[fault]]
patch = "tests/faults/limit_equal_fails.patch"
fails = "bench"

# the datapath units' clock gate misses the launch, which the port comparison with release 2.1 finds
[[fault]]
patch = "tests/faults/gate_misses_launch.patch"
command = "make check-port-trace"
says = "traces differ"

# an aborted fit stops with the fitter's clock, and work then reaches the stopped fitter, which the design's
# assertion on the fitter's clock enable finds in the gating bench's abort run
[[fault]]
patch = "tests/faults/fitter_stops_after_abort.patch"
command = "scripts/gating_run.sh build/fault_gate_abort gate_abort"
says = "qam_analyzer.sv:290: Assertion failed"

# a measurement that stores no symbol passes the limit test again, which the gating bench's gate_zero run finds
# No register setting stores no symbol, and the sign-off bench may not force one.
[[fault]]
patch = "tests/faults/zero_count_passes.patch"
command = "scripts/gating_run.sh build/fault_gate_zero gate_zero"
says = "show OVER_LIMIT 1 with DONE: FAIL"

# the prefix adder drops its carry in, which the adder proof finds at every width
[[fault]]
patch = "tests/faults/adder_drops_carry.patch"
command = "scripts/adder_proof.sh rtl/prefix_adder.sv build/fault_adder"
says = "FAIL: width"

# a stalled read keeps its bank's enable, so the bank's data changes inside the two-cycle window, which the
# capture read proof finds
[[fault]]
patch = "tests/faults/read_changes_in_window.patch"
command = "make check-capture-read CAPTURE_READ_DIR=build/fault_capture_read"
says = "FAIL: proof joint"

# the turned carrier word drops its all-ones term and ends one short, which the back-end unit cases find
[[fault]]
patch = "tests/faults/turn_drops_ones.patch"
command = "make check-back-units BACK_UNITS_DIR=build/fault_back_units"
says = "FAIL"

# arm falls only on a synchronized acknowledge, so a reset of the sample domain at the capture's completion
# writes over the record, which the gating bench's capture completion run finds
[[fault]]
patch = "tests/faults/arm_waits_for_acknowledge.patch"
command = "scripts/gating_run.sh build/fault_capture_completion gate_capture_completion"
says = "no capture bank written"

# arm falls before any acknowledge, so ARM is accepted while clk_sample is stopped, which the bench's capture run finds
[[fault]]
patch = "tests/faults/arm_falls_before_acknowledge.patch"
fails = "bench"

# the carrier loop ignores the timing loop's folds at the seams, which the bench's cases find
[[fault]]
patch = "tests/faults/seam_folds_ignored.patch"
fails = "bench"

# steps stay at 6.0 or more at a low rate, which the bench's rate_6p05 case finds
[[fault]]
patch = "tests/faults/no_low_rate_steps.patch"
fails = "bench"
