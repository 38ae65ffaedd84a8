--- a/tb/qam_analyzer_tb.sv
+++ b/tb/qam_analyzer_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [11:0] ADDRESS_PASS_CYCLES = 12'h118;
   localparam logic [11:0] ADDRESS_TIMING_STEP_EST = 12'h11C;
   localparam logic [11:0] ADDRESS_CARRIER_FREQ_EST = 12'h120;
+  localparam logic [11:0] ADDRESS_EVM_LIMIT = 12'h124;
 
   localparam logic [31:0] ID_VALUE = 32'h514D_0001;
   localparam logic [31:0] TIMING_GAIN_RESET = 32'h0003_5857;
@@ -36,12 +37,14 @@
   localparam int STATUS_BUSY = 2;
   localparam int STATUS_DONE = 3;
   localparam int STATUS_CORE_IN_RESET = 5;
+  localparam int STATUS_OVER_LIMIT = 6;
 
   localparam logic [31:0] IRQ_DONE = 32'h1;
   localparam logic [31:0] IRQ_CAPTURED = 32'h2;
   localparam logic [31:0] IRQ_REFUSED = 32'h4;
   localparam logic [31:0] IRQ_ABORTED = 32'h8;
   localparam logic [31:0] IRQ_ALL = 32'hF;
+  localparam logic [31:0] IRQ_OVER_LIMIT = 32'h10;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -165,9 +168,16 @@
   end
 
   // clk_axi rises on every other clk_core rising edge, a little late as from the chip's divider
+  // axi_slip holds clk_axi for one clk_core cycle, which the resets run uses to reach the other phase.
+  bit axi_slip = 1'b0;
+
   always @(posedge clk_core) begin
     #(axi_lag_ns);
-    clk_axi = ~clk_axi;
+    if (axi_slip) begin
+      axi_slip = 1'b0;
+    end else begin
+      clk_axi = ~clk_axi;
+    end
   end
 
   initial begin
@@ -758,9 +768,9 @@
   task automatic expect_irq_status(input logic [31:0] expected, input string label);
     logic [31:0] value;
     read_register(ADDRESS_IRQ_STATUS, value);
-    check(value[3:0] == expected[3:0], $sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", label, value[3:0], expected[3:0]));
-    if (value[3:0] != 4'h0) begin
-      clear_irq_status({28'h0, value[3:0]});
+    check(value[4:0] == expected[4:0], $sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", label, value[4:0], expected[4:0]));
+    if (value[4:0] != 5'h0) begin
+      clear_irq_status({27'h0, value[4:0]});
     end
   endtask
 
@@ -774,6 +784,7 @@
   int irq_rises = 0;
   logic irq_last = 1'b0;
   longint irq_rise_core_cycle = 0;
+  longint irq_rise_axi_cycle = 0;
   bit monitors_on = 1'b0;
 
   always @(negedge clk_axi) begin
@@ -781,6 +792,7 @@
       if (irq === 1'b1 && irq_last !== 1'b1) begin
         irq_rises++;
         irq_rise_core_cycle = core_cycles;
+        irq_rise_axi_cycle = axi_cycles;
       end
       irq_last = irq;
     end else begin
@@ -1614,6 +1626,7 @@
     measure_and_stream("after sample reset");
 
     scan_mode_resets();
+    test_limit_resets();
   endtask
 
   // With scan_mode at 1 the reset ports bypass the synchronizers, so each domain leaves reset two edges of its
@@ -1715,7 +1728,7 @@
   task automatic clear_all_events();
     logic [31:0] value;
     read_register(ADDRESS_IRQ_STATUS, value);
-    if (value[3:0] != 4'h0) begin
+    if (value[4:0] != 5'h0) begin
       clear_irq_status(value);
     end
   endtask
@@ -2243,7 +2256,7 @@
     quiet_check(value == 32'h0000_C3A5, $sformatf("TRIGGER keeps bits 15 to 0 (0x%08h)", value));
     write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFF5, OKAY, "");
     read_register(ADDRESS_IRQ_ENABLE, value);
-    quiet_check(value == 32'h0000_0005, $sformatf("IRQ_ENABLE keeps bits 3 to 0 (0x%08h)", value));
+    quiet_check(value == 32'h0000_0015, $sformatf("IRQ_ENABLE keeps bits 4 to 0 (0x%08h)", value));
     write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL, OKAY, "");
     write_register(ADDRESS_MF_COEF, 32'hFFFF_8001, OKAY, "");
     read_register(ADDRESS_MF_COEF, value);
@@ -2270,7 +2283,7 @@
     check(error_count == errors_before, "partial wstrb writes refused and ignored");
 
     // unmapped addresses
-    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h074, 12'h0FC, 12'h124, 12'h200, 12'h414, 12'h818, 12'hFFC, 12'h015,
+    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h074, 12'h0FC, 12'h128, 12'h200, 12'h414, 12'h818, 12'hFFC, 12'h015,
                  12'h016, 12'h01B};
     errors_before = error_count;
     read_register(ADDRESS_EQ_STEP, previous);
@@ -2457,6 +2470,7 @@
     // TIMING_STEP, as far as steps of 8.0 to 12.0 samples allow.
     zero_record_measurement(32'h9A5A_A5A5, 32'h5A5A_A5A5);
     zero_record_measurement(32'hA5A5_5A5A, 32'hA5A5_5A5A);
+    test_limit();
   endtask
 
   task automatic zero_record_measurement(input logic [31:0] timing_step, input logic [31:0] carrier_frequency);
@@ -2521,6 +2535,541 @@
                     label, count, taken, nonzero, wrong_last));
   endtask
 
+  // EVM limit test of release 1.1
+  // START is always accepted on one phase of clk_axi and DONE follows it by a fixed count, so every measurement
+  // of one record ends on the same clk_axi edge after its START response. The first measurement finds that edge,
+  // and the later ones place their requests on it.
+  // A START whose handshake is two clk_axi edges before the interrupt reaches the core before DONE, so the race
+  // starts there with a refusal.
+  localparam int LIMIT_START_FIRST_OFFSET = -2;
+  localparam int LIMIT_START_ATTEMPTS = 4;
+
+  logic [31:0] limit_evm = '0;
+  int limit_pass_cycles = 0;
+  longint limit_start_core = 0;
+  longint limit_start_axi = 0;
+  longint limit_end_core = 0;
+  longint limit_end_axi = 0;
+  int limit_failing = 0;
+  longint done_first_edge = 64'h7FFF_FFFF;
+  longint clear_last_edge = -1;
+
+  task automatic wait_axi_edge(input longint target);
+    quiet_check(axi_cycles <= target, $sformatf("bench reaches clk_axi edge %0d in time (at %0d)", target, axi_cycles));
+    while (axi_cycles < target) begin
+      axi_step(1);
+    end
+  endtask
+
+  task automatic limit_start(input string label);
+    start_measurement(label, limit_start_core);
+    limit_start_axi = axi_cycles;
+  endtask
+
+  // the reference measurement: its interrupt edge, PASS_CYCLES and EVM
+  task automatic limit_reference(input string label);
+    logic [31:0] value;
+    limit_start(label);
+    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
+    limit_end_core = irq_rise_core_cycle - limit_start_core;
+    limit_end_axi = irq_rise_axi_cycle - limit_start_axi;
+    expect_irq_status(IRQ_DONE, {label, ": DONE without OVER_LIMIT"});
+    read_register(ADDRESS_PASS_CYCLES, value);
+    limit_pass_cycles = int'(value);
+    limit_finish(label, 1'b0);
+    read_register(ADDRESS_EVM, limit_evm);
+    check(limit_evm > 32'h0 && limit_evm < 32'hFFFF,
+          $sformatf("%s: EVM 0x%04h (%0.2f%%), interrupt %0d clk_axi edges after the START response, PASS_CYCLES %0d",
+                    label, limit_evm, 100.0 * real'(limit_evm) / 65536.0, limit_end_axi, limit_pass_cycles));
+  endtask
+
+  // STATUS, results and PASS_CYCLES after DONE; the caller checks the events
+  task automatic limit_finish(input string label, input bit over);
+    logic [31:0] status;
+    logic [31:0] value;
+    read_status(status);
+    check(status[STATUS_DONE] && !status[STATUS_BUSY] && status[STATUS_OVER_LIMIT] == over,
+          $sformatf("%s: STATUS 0x%08h has DONE and OVER_LIMIT %0d", label, status, over));
+    compare_results(label);
+    read_register(ADDRESS_PASS_CYCLES, value);
+    check(int'(value) == limit_pass_cycles, $sformatf("%s: PASS_CYCLES %0d as with the limit at 0", label, value));
+  endtask
+
+  task automatic expect_end_edge(input string label);
+    check(irq_rise_axi_cycle - limit_start_axi == limit_end_axi,
+          $sformatf("%s: interrupt %0d clk_axi edges after the START response, as with the limit at 0", label,
+                    irq_rise_axi_cycle - limit_start_axi));
+  endtask
+
+  // STATUS read back to back over the end of a measurement, one read every five clk_axi edges. Each failing
+  // measurement starts one edge later than the one before, so five of them read STATUS on every edge around DONE.
+  task automatic watch_status(input string label, input bit over);
+    logic [31:0] status;
+    longint read_edge;
+    int reads;
+    int together;
+    bit done_seen;
+    wait_axi_edge(limit_start_axi + limit_end_axi - 20 + (over ? limit_failing % 5 : 0) - 4);
+    reads = 0;
+    together = 0;
+    done_seen = 1'b0;
+    while (!done_seen && reads < 12) begin
+      read_status(status);
+      read_edge = read_handshake_axi_cycle + 1 - limit_start_axi;
+      reads++;
+      if (status[STATUS_OVER_LIMIT] == (over && status[STATUS_DONE])) begin
+        together++;
+      end
+      done_seen = status[STATUS_DONE];
+      if (over && done_seen && read_edge < done_first_edge) begin
+        done_first_edge = read_edge;
+      end
+      if (over && !done_seen && read_edge > clear_last_edge) begin
+        clear_last_edge = read_edge;
+      end
+    end
+    check(done_seen && reads > 1 && together == reads,
+          $sformatf("%s: %0d STATUS reads to clk_axi edge %0d show OVER_LIMIT %0d with DONE", label, reads, read_edge,
+                    over));
+    if (over) begin
+      limit_failing++;
+    end
+  endtask
+
+  // compare, interrupt, refusals and the requests that meet, on one record
+  task automatic test_limit();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] events;
+    logic [31:0] status_before;
+    logic [31:0] events_before;
+    logic [31:0] patterns[3];
+    logic [11:0] unaligned[3];
+    logic [1:0] response;
+    logic [1:0] unaligned_response;
+    longint end_edge;
+    int errors_before;
+    int rises;
+    int offset;
+    int refused;
+    bit accepted;
+    string label;
+    load_case("large_offset");
+    if (!case_ready) begin
+      return;
+    end
+
+    // register field
+    read_register(ADDRESS_EVM_LIMIT, value);
+    check(value == 32'h0, $sformatf("EVM_LIMIT reads its reset value 0 (0x%08h)", value));
+    errors_before = error_count;
+    patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
+    foreach (patterns[index]) begin
+      write_register(ADDRESS_EVM_LIMIT, patterns[index], OKAY, "");
+      read_register(ADDRESS_EVM_LIMIT, value);
+      quiet_check(value == {16'h0, patterns[index][15:0]},
+                  $sformatf("EVM_LIMIT written with 0x%08h reads 0x%08h", patterns[index], value));
+    end
+    check(error_count == errors_before, "EVM_LIMIT keeps bits 15 to 0, and bits 31 to 16 read 0");
+
+    // decode errors
+    errors_before = error_count;
+    for (int strobe = 0; strobe < 15; strobe++) begin
+      axi_write(ADDRESS_EVM_LIMIT, 32'h0000_1234, strobe[3:0], response);
+      quiet_check(response == SLVERR, $sformatf("EVM_LIMIT write with wstrb 0x%0h answers SLVERR", strobe));
+    end
+    unaligned = '{12'h125, 12'h126, 12'h127};
+    foreach (unaligned[index]) begin
+      axi_write(unaligned[index], 32'h0000_1234, 4'hF, response);
+      quiet_check(response == SLVERR, $sformatf("write to unaligned 0x%03h answers SLVERR", unaligned[index]));
+      axi_read(unaligned[index], value, response);
+      quiet_check(value == 32'h0 && response == SLVERR,
+                  $sformatf("read of unaligned 0x%03h gives 0 and SLVERR", unaligned[index]));
+    end
+    read_register(ADDRESS_EVM_LIMIT, value);
+    quiet_check(value == 32'h0000_5A5A, $sformatf("EVM_LIMIT unchanged by the refused writes (0x%08h)", value));
+    check(error_count == errors_before, "EVM_LIMIT writes with partial strobes or unaligned addresses change nothing");
+    expect_irq_status(0, "EVM_LIMIT decode errors do not set REFUSED");
+
+    // capture, with the limit written while armed
+    configure(1'b0);
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
+    arm("limit");
+    write_register(ADDRESS_EVM_LIMIT, 32'h0, OKAY, "EVM_LIMIT write while ARMED");
+    expect_irq_status(0, "EVM_LIMIT write while ARMED raises no event");
+    sample_step(8);
+    push_stream(0);
+    wait_captured("limit");
+    wait_samples_drained();
+
+    // limit 0 tests nothing, whatever the EVM
+    limit_reference("limit 0");
+
+    // limit equal to the EVM passes; a write while BUSY is refused and the old limit is compared
+    write_register(ADDRESS_EVM_LIMIT, limit_evm, OKAY, "");
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_DONE, OKAY, "");
+    limit_start("limit equal");
+    write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, SLVERR, "EVM_LIMIT write while BUSY");
+    expect_irq_status(IRQ_REFUSED, "EVM_LIMIT write while BUSY sets REFUSED");
+    read_register(ADDRESS_EVM_LIMIT, value);
+    check(value == limit_evm, $sformatf("EVM_LIMIT unchanged by the refused write (0x%08h)", value));
+
+    // decode errors while BUSY, which are no refusals
+    axi_write(ADDRESS_EVM_LIMIT, limit_evm - 1, 4'h7, response);
+    axi_write(12'h126, limit_evm - 1, 4'hF, unaligned_response);
+    check(response == SLVERR && unaligned_response == SLVERR,
+          "EVM_LIMIT partial strobe and unaligned writes while BUSY answer SLVERR");
+    expect_irq_status(0, "EVM_LIMIT decode errors while BUSY do not set REFUSED");
+    watch_status("limit equal", 1'b0);
+    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "limit equal measurement");
+    expect_end_edge("limit equal");
+    read_status(status_before);
+    read_register(ADDRESS_IRQ_STATUS, events_before);
+    write_register(ADDRESS_EVM_LIMIT, 32'hFFFF_0000 | (limit_evm - 1), OKAY, "EVM_LIMIT write after DONE");
+    read_status(status);
+    read_register(ADDRESS_IRQ_STATUS, events);
+    read_register(ADDRESS_EVM_LIMIT, value);
+    check(status == status_before && events == events_before && value == limit_evm - 1,
+          $sformatf("EVM_LIMIT write after DONE: STATUS 0x%08h and IRQ_STATUS 0x%0h unchanged, EVM_LIMIT 0x%08h",
+                    status, events, value));
+    expect_irq_status(IRQ_DONE, "limit equal, compared with the old limit: DONE without OVER_LIMIT");
+    limit_finish("limit equal", 1'b0);
+
+    // limit one below fails, and OVER_LIMIT alone raises irq on DONE's edge
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, OKAY, "");
+    limit_start("limit below");
+    watch_status("limit below", 1'b1);
+    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "limit below measurement");
+    expect_end_edge("limit below, IRQ_ENABLE bit 4 alone");
+    read_status(status_before);
+    read_register(ADDRESS_IRQ_STATUS, events_before);
+    check(events_before[4:0] == 5'(IRQ_DONE | IRQ_OVER_LIMIT),
+          $sformatf("limit below: IRQ_STATUS 0x%0h has DONE and OVER_LIMIT", events_before));
+    write_register(ADDRESS_EVM_LIMIT, 32'h0, OKAY, "");
+    write_register(ADDRESS_EVM_LIMIT, limit_evm + 1, OKAY, "");
+    read_status(status);
+    read_register(ADDRESS_IRQ_STATUS, events);
+    check(status == status_before && events == events_before,
+          $sformatf("EVM_LIMIT writes of 0 and one above after a failure keep STATUS 0x%08h and IRQ_STATUS 0x%0h",
+                    status, events));
+
+    // enable and clear of bit 4
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL & ~IRQ_DONE, OKAY, "");
+    check(irq === 1'b0, "irq low by the response of the write clearing IRQ_ENABLE bit 4");
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, OKAY, "");
+    check(irq === 1'b1, "irq high by the response of the write setting IRQ_ENABLE bit 4");
+    write_register(ADDRESS_IRQ_STATUS, IRQ_ALL, OKAY, "");
+    read_register(ADDRESS_IRQ_STATUS, events);
+    check(events[4:0] == 5'(IRQ_OVER_LIMIT) && irq === 1'b1,
+          $sformatf("writing IRQ_STATUS bits 3 to 0 keeps OVER_LIMIT and irq (0x%0h)", events));
+    write_register(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, OKAY, "");
+    check(irq === 1'b0, "irq low by the response of the write clearing OVER_LIMIT");
+    expect_irq_status(0, "writing 1 to bit 4 clears OVER_LIMIT");
+    limit_finish("limit below", 1'b1);
+
+    // limit one above passes, with no interrupt from bit 4 alone
+    rises = irq_rises;
+    limit_start("limit above");
+    read_status(status);
+    check(status[STATUS_BUSY] && !status[STATUS_DONE] && !status[STATUS_OVER_LIMIT],
+          $sformatf("START clears DONE and OVER_LIMIT (STATUS 0x%08h)", status));
+    watch_status("limit above", 1'b0);
+    wait_axi_edge(limit_start_axi + limit_end_axi + 4);
+    check(irq_rises == rises && irq === 1'b0, "limit above: no interrupt with IRQ_ENABLE bit 4 alone");
+    expect_irq_status(IRQ_DONE, "limit above: DONE without OVER_LIMIT");
+    limit_finish("limit above", 1'b0);
+    write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, OKAY, "");
+
+    // OVER_LIMIT and a write clearing it on one edge
+    limit_start("clear on the event");
+    end_edge = limit_start_axi + limit_end_axi;
+    fork
+      watch_status("clear on the event", 1'b1);
+      begin
+        wait_axi_edge(end_edge - 4);
+        axi_write(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, 4'hF, response);
+      end
+    join
+    read_register(ADDRESS_IRQ_STATUS, events);
+    check(write_handshake_axi_cycle + 1 == end_edge && irq_rise_axi_cycle == end_edge
+          && events[4:0] == 5'(IRQ_DONE | IRQ_OVER_LIMIT),
+          $sformatf("OVER_LIMIT set by the event on the edge of a write clearing it: the bit stays set (0x%0h)",
+                    events));
+    write_register(ADDRESS_IRQ_STATUS, IRQ_OVER_LIMIT, OKAY, "");
+    expect_irq_status(IRQ_DONE, "a write one transfer later clears OVER_LIMIT");
+    limit_finish("clear on the event", 1'b1);
+
+    // OVER_LIMIT and the write enabling it on one edge
+    write_register(ADDRESS_IRQ_ENABLE, 32'h0, OKAY, "");
+    rises = irq_rises;
+    limit_start("enable on the event");
+    end_edge = limit_start_axi + limit_end_axi;
+    fork
+      watch_status("enable on the event", 1'b1);
+      begin
+        wait_axi_edge(end_edge - 4);
+        axi_write(ADDRESS_IRQ_ENABLE, IRQ_OVER_LIMIT, 4'hF, response);
+      end
+    join
+    check(write_handshake_axi_cycle + 1 == end_edge && irq_rises == rises + 1 && irq_rise_axi_cycle == end_edge,
+          "OVER_LIMIT set by the event on the edge of the write setting IRQ_ENABLE bit 4: irq rises on that edge");
+    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "enable on the event: DONE and OVER_LIMIT");
+    limit_finish("enable on the event", 1'b1);
+
+    // START written one clk_axi cycle later at each end until the first that is accepted
+    accepted = 1'b0;
+    refused = 0;
+    offset = LIMIT_START_FIRST_OFFSET;
+    label = $sformatf("race %0d", offset);
+    limit_start(label);
+    while (!accepted && refused < LIMIT_START_ATTEMPTS) begin
+      end_edge = limit_start_axi + limit_end_axi;
+      label = $sformatf("race %0d", offset);
+
+      // the first attempt must be refused, so DONE stays for the reads
+      fork
+        begin
+          if (refused == 0) begin
+            watch_status(label, 1'b1);
+          end
+        end
+        begin
+          wait_axi_edge(end_edge + offset - 3);
+          axi_write(ADDRESS_COMMAND, COMMAND_START, 4'hF, response);
+        end
+      join
+      if (response == OKAY) begin
+        accepted = 1'b1;
+        limit_start_core = core_cycles;
+        limit_start_axi = axi_cycles;
+        read_status(status);
+        read_register(ADDRESS_IRQ_STATUS, events);
+        check(refused > 0 && status[STATUS_BUSY] && !status[STATUS_DONE] && !status[STATUS_OVER_LIMIT]
+              && irq_rise_axi_cycle == end_edge && events[4:0] == 5'(IRQ_DONE | IRQ_OVER_LIMIT),
+              $sformatf("%s: first START accepted, STATUS 0x%08h without DONE and OVER_LIMIT, IRQ_STATUS 0x%0h",
+                        label, status, events));
+        clear_all_events();
+      end else begin
+        refused++;
+        wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, {label, " measurement"});
+        expect_end_edge(label);
+        expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT | IRQ_REFUSED, {label, ": START before the end refused"});
+        limit_finish(label, 1'b1);
+        offset++;
+        limit_start($sformatf("race %0d", offset));
+      end
+    end
+    check(accepted, "a START after the end accepted");
+    watch_status("after the first START", 1'b1);
+    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "after the first START measurement");
+    expect_end_edge("after the first START");
+    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "after the first START: DONE and OVER_LIMIT");
+    limit_finish("after the first START", 1'b1);
+
+    // the reads of all failing measurements together
+    check(clear_last_edge + 1 == done_first_edge,
+          $sformatf("STATUS read on each clk_axi edge: the first with DONE (edge %0d) has OVER_LIMIT, edge %0d neither",
+                    done_first_edge, clear_last_edge));
+  endtask
+
+  // each reset alone around the end of a failing measurement
+  // E is the clk_core edge that ends the fit. For this record it is a clk_axi edge, and the clk_axi edge that
+  // follows it 0.19 ns later already sees DONE and raises the interrupt, so E is one clk_core edge before the
+  // monitor's count. One clk_axi cycle stretched to three clk_core cycles in pass 1 moves every later clk_axi
+  // edge by one clk_core edge and puts E between two of them. No other stimulus reaches that phase.
+  localparam int LIMIT_SLIP_CYCLE = 2000;
+
+  longint limit_fit_core = 0;
+  longint axi_edge_core = 0;
+
+  always @(posedge clk_axi) begin
+    axi_edge_core = core_cycles;
+  end
+
+  task automatic core_step_to(input longint cycle);
+    while (core_cycles < cycle) begin
+      @(posedge clk_core);
+      #(drive_delay_ns);
+    end
+  endtask
+
+  task automatic limit_start_phase(input string label, input bit between);
+    limit_start(label);
+    if (between) begin
+      core_step_to(limit_start_core + LIMIT_SLIP_CYCLE);
+      axi_slip = 1'b1;
+    end
+  endtask
+
+  // steps to 1 ns after edge E + offset and tells whether E is a clk_axi edge
+  task automatic step_to_fit_offset(input int offset, output bit fit_on_axi);
+    core_step_to(limit_start_core + limit_fit_core + offset);
+    fit_on_axi = (limit_start_core + limit_fit_core - axi_edge_core) % 2 == 0;
+  endtask
+
+  function automatic string phase_name(input bit between);
+    return between ? "E between clk_axi edges" : "E on a clk_axi edge";
+  endfunction
+
+  task automatic test_limit_resets();
+    logic [31:0] status;
+    logic [31:0] events;
+    logic [31:0] value;
+    logic [31:0] enable;
+    logic [31:0] expected_events;
+    logic [1:0] response;
+    logic [1:0] read_response;
+    longint release_cycle;
+    int axi_offsets[4];
+    bit axi_between[4];
+    bit axi_kept[4];
+    int core_offsets[6];
+    bit core_between[6];
+    logic [4:0] core_events[6];
+    bit fit_on_axi;
+    bit kept;
+    string label;
+    string outcome;
+    load_case("large_offset");
+    if (!case_ready) begin
+      return;
+    end
+    clear_all_events();
+    configure(1'b0);
+    write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
+    write_register(ADDRESS_EVM_LIMIT, 32'h0, OKAY, "");
+    capture("limit resets", 0);
+    limit_reference("limit resets reference");
+    limit_fit_core = limit_end_core - 1;
+    write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, OKAY, "");
+
+    // the stretched clk_axi cycle changes nothing
+    limit_start_phase("other phase", 1'b1);
+    step_to_fit_offset(-10, fit_on_axi);
+    check(!fit_on_axi, "other phase: E falls between two clk_axi edges after the stretched cycle");
+    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "other phase measurement");
+    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "other phase: DONE and OVER_LIMIT");
+    limit_finish("other phase", 1'b1);
+
+    // clk_sample reset over the end changes nothing
+    limit_start("sample reset at the end");
+    core_step_until(limit_start_core + limit_end_core - 40);
+    rst_sample_n = 1'b0;
+    core_step_until(limit_start_core + limit_end_core + 20);
+    rst_sample_n = 1'b1;
+    wait_irq(MEASUREMENT_TIMEOUT_CORE / 2, "sample reset at the end measurement");
+    expect_end_edge("sample reset at the end");
+    expect_irq_status(IRQ_DONE | IRQ_OVER_LIMIT, "sample reset at the end: DONE and OVER_LIMIT");
+    limit_finish("sample reset at the end", 1'b1);
+    expect_status(STATUS_RECORD, 1'b1, "sample reset at the end: the record stays complete");
+
+    // clk_axi reset: the port falls 1 ns after edge E + offset, just inside and just outside the window
+    axi_offsets = '{-5, -4, -4, -3};
+    axi_between = '{1'b0, 1'b0, 1'b1, 1'b1};
+    axi_kept = '{1'b0, 1'b1, 1'b0, 1'b1};
+    foreach (axi_offsets[point]) begin
+      label = $sformatf("clk_axi reset at E%0d, %s", axi_offsets[point], phase_name(axi_between[point]));
+      limit_start_phase(label, axi_between[point]);
+      step_to_fit_offset(axi_offsets[point], fit_on_axi);
+      rst_axi_n = 1'b0;
+      axi_resets++;
+      axi_quiet = 1'b1;
+      axi_step(2);
+      fork
+        begin
+          axi_step(4);
+          rst_axi_n = 1'b1;
+          release_cycle = axi_cycles;
+          release_quiet_axi();
+        end
+        begin
+          axi_step(1);
+          fork
+            axi_write(ADDRESS_EVM_LIMIT, limit_evm + 1, 4'hF, response);
+            axi_read(ADDRESS_EVM_LIMIT, value, read_response);
+          join
+        end
+      join
+      check(response == OKAY && read_response == OKAY && value == 32'h0
+            && write_handshake_axi_cycle == release_cycle + 4 && read_handshake_axi_cycle == release_cycle + 4,
+            $sformatf("%s: EVM_LIMIT read on the fourth edge after the release gives 0 (0x%08h)", label, value));
+      core_step_until(limit_start_core + limit_end_core + 100);
+      read_status(status);
+      read_register(ADDRESS_IRQ_STATUS, events);
+      read_register(ADDRESS_EVM_LIMIT, value);
+      read_register(ADDRESS_IRQ_ENABLE, enable);
+      kept = axi_kept[point];
+      outcome = "aborted without DONE and OVER_LIMIT";
+      if (kept) begin
+        outcome = "with DONE and OVER_LIMIT";
+      end
+
+      // a completed fit is compared with the limit set at START, one below the EVM, so it fails
+      check(fit_on_axi == !axi_between[point] && !status[STATUS_BUSY] && status[STATUS_RECORD]
+            && status[STATUS_DONE] == kept && status[STATUS_OVER_LIMIT] == kept && events[4:0] == 5'h0
+            && value == limit_evm + 1 && enable == 32'h0,
+            $sformatf("%s: STATUS 0x%08h %s, IRQ_STATUS 0x%0h, EVM_LIMIT from the write after it", label, status,
+                      outcome, events[4:0]));
+      configure(1'b0);
+      write_register(ADDRESS_IRQ_ENABLE, IRQ_ALL | IRQ_OVER_LIMIT, OKAY, "");
+      write_register(ADDRESS_EVM_LIMIT, limit_evm - 1, OKAY, "");
+    end
+
+    // clk_core reset: the port falls 1 ns after edge E + offset, and the core's flops are cleared on E + offset + 3
+    // Each phase has one offset that reports DONE, OVER_LIMIT and ABORTED together, and the points sit on it and
+    // on either side of it.
+    core_offsets = '{-3, -2, -1, -2, -1, 0};
+    core_between = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
+    core_events = '{5'(IRQ_ABORTED), 5'(IRQ_ABORTED | IRQ_DONE | IRQ_OVER_LIMIT), 5'(IRQ_DONE | IRQ_OVER_LIMIT),
+                    5'(IRQ_ABORTED), 5'(IRQ_ABORTED | IRQ_DONE | IRQ_OVER_LIMIT), 5'(IRQ_DONE | IRQ_OVER_LIMIT)};
+    foreach (core_offsets[point]) begin
+      label = $sformatf("core reset at E%0d, clear on E%s, %s", core_offsets[point],
+                        core_offsets[point] == -3 ? "" : $sformatf("+%0d", core_offsets[point] + 3),
+                        phase_name(core_between[point]));
+      if (point > 0) begin
+        arm_after_reset(label);
+        sample_step(8);
+        push_stream(0);
+        wait_captured(label);
+        wait_samples_drained();
+      end
+      limit_start_phase(label, core_between[point]);
+      step_to_fit_offset(core_offsets[point], fit_on_axi);
+      rst_core_n = 1'b0;
+      core_quiet = 1'b1;
+
+      // released between two clk_axi edges, with the STATUS read's data taken on the next one
+      fork
+        begin
+          axi_step(CORE_RESET_MINIMUM);
+          core_step(1);
+          rst_core_n = 1'b1;
+          release_cycle = axi_cycles;
+          release_quiet_core();
+        end
+        begin
+          axi_step(CORE_RESET_MINIMUM - 3);
+          axi_read(ADDRESS_STATUS, status, read_response);
+        end
+      join
+      check(read_handshake_axi_cycle == release_cycle && status[STATUS_CORE_IN_RESET] && !status[STATUS_DONE]
+            && !status[STATUS_OVER_LIMIT],
+            $sformatf("%s: STATUS 0x%08h read one clk_core edge after the release, CORE_IN_RESET alone", label,
+                      status));
+      axi_step(10);
+      read_status(status);
+      read_register(ADDRESS_IRQ_STATUS, events);
+      read_register(ADDRESS_EVM_LIMIT, value);
+      check(!status[STATUS_DONE] && !status[STATUS_OVER_LIMIT] && !status[STATUS_CORE_IN_RESET]
+            && value == limit_evm - 1,
+            $sformatf("%s: STATUS 0x%08h without DONE and OVER_LIMIT, EVM_LIMIT unchanged", label, status));
+      expected_events = 32'(core_events[point]);
+      check(fit_on_axi == !core_between[point] && events[4:0] == expected_events[4:0],
+            $sformatf("%s: IRQ_STATUS 0x%0h, expected 0x%0h", label, events[4:0], expected_events[4:0]));
+      clear_all_events();
+    end
+  endtask
+
   // main; each test has its own process
   bit tests_may_start = 1'b0;
 
@@ -2660,10 +3209,10 @@
       "phase_start": watchdog_us = 1500.0;
       "backpressure": watchdog_us = 2500.0;
       "phases": watchdog_us = 4500.0;
-      "resets": watchdog_us = 3000.0;
+      "resets": watchdog_us = 6000.0;
       "reset_sweep": watchdog_us = 2500.0;
       "capture": watchdog_us = 6000.0;
-      "axi": watchdog_us = 1800.0;
+      "axi": watchdog_us = 5500.0;
       default: watchdog_us = 100.0;
     endcase
     #(watchdog_us * 1000.0);
