--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -38,6 +38,7 @@
   input  logic         core_record,
   input  logic         core_busy,
   input  logic         core_done,
+  input  logic         core_over_limit,
   input  logic         core_streaming,
   input  logic [12:0]  core_fill,
   // configuration
@@ -51,6 +52,7 @@
   output logic [31:0]  config_carrier_freq,
   output logic [31:0]  config_carrier_gain,
   output logic [31:0]  config_eq_step,
+  output logic [15:0]  config_evm_limit,
   output logic [13*16-1:0] config_coefficients,
   // results
   input  logic [31:0]  result_evm,
@@ -118,6 +120,7 @@
   localparam logic [9:0] PASS_CYCLES = 10'h046;
   localparam logic [9:0] TIMING_STEP_EST = 10'h047;
   localparam logic [9:0] CARRIER_FREQ_EST = 10'h048;
+  localparam logic [9:0] EVM_LIMIT = 10'h049;
 
   typedef enum logic [1:0] {
     WRITE_IDLE,
@@ -144,10 +147,10 @@
   logic         write_aligned;
   logic         read_aligned;
   logic [9:0]   read_word;
-  logic [3:0]   irq_status;
-  logic [3:0]   irq_status_next;
-  logic [3:0]   irq_enable_next;
-  logic [3:0]   irq_enable;
+  logic [4:0]   irq_status;
+  logic [4:0]   irq_status_next;
+  logic [4:0]   irq_enable_next;
+  logic [4:0]   irq_enable;
   logic [15:0][15:0] coefficient;
 
   logic         configuration_word;
@@ -165,6 +168,15 @@
   logic [31:0]  read_value;
   logic         read_error;
 
+  // EVM limit terms, kept as nets so that the release 1.1 netlist change
+  // joins the released logic at the flops
+  logic         limit_write_word;
+  (* keep *) logic         limit_write_ok;
+  (* keep *) logic         limit_refused_event;
+  (* keep *) logic         limit_interrupt;
+  (* keep *) logic         limit_read_ok;
+  (* keep *) logic [15:0]  limit_read_data;
+
   // write channel, both halves taken in one handshake
   assign s_axil_awready = write_ready;
   assign s_axil_wready = write_ready;
@@ -209,6 +221,14 @@
 
   assign register_write = write_state == WRITE_EXECUTE && !write_error && !write_refused;
 
+  // EVM limit write
+  // The decode above still takes EVM_LIMIT for an unmapped address, and these
+  // terms override it. Each carries its state and reset condition, so the
+  // netlist change is one gate ahead of each flop that the override reaches.
+  assign limit_write_word = write_word == EVM_LIMIT && write_strobe_full && write_aligned;
+  assign limit_write_ok = write_state == WRITE_EXECUTE && limit_write_word && !core_busy;
+  assign limit_refused_event = rst_n && write_state == WRITE_EXECUTE && limit_write_word && core_busy;
+
   // write response
   always_ff @(posedge clk or negedge port_rst_n) begin
     if (!port_rst_n) begin
@@ -228,7 +248,7 @@
           end else begin
             write_state <= WRITE_RESPONSE;
             s_axil_bvalid <= 1'b1;
-            s_axil_bresp <= write_error || write_refused ? SLVERR : OKAY;
+            s_axil_bresp <= (write_error || write_refused) && !limit_write_ok ? SLVERR : OKAY;
           end
         end
         WRITE_COMMAND: begin
@@ -320,14 +340,20 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!rst_n || limit_write_ok) begin
+      config_evm_limit <= write_value[15:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n || register_write && write_word == IRQ_ENABLE) begin
-      irq_enable <= write_value[3:0];
+      irq_enable <= write_value[4:0];
     end
   end
 
   assign config_timing_gain = {14'd0, timing_gain};
 
-  assign irq_enable_next = register_write && write_word == IRQ_ENABLE ? write_data[3:0] : irq_enable;
+  assign irq_enable_next = register_write && write_word == IRQ_ENABLE ? write_data[4:0] : irq_enable;
 
   // matched-filter coefficients, tap k and tap TAPS-1-k share one register
   for (genvar index = 0; index < 16; index++) begin : gen_coefficient
@@ -364,7 +390,7 @@
   always_comb begin
     irq_status_next = irq_status;
     if (register_write && write_word == IRQ_STATUS) begin
-      irq_status_next = irq_status & ~write_data[3:0];
+      irq_status_next = irq_status & ~write_data[4:0];
     end
     if (done_toggle != done_seen) begin
       irq_status_next[0] = 1'b1;
@@ -372,19 +398,22 @@
     if (captured_toggle != captured_seen) begin
       irq_status_next[1] = 1'b1;
     end
-    if (refused_event) begin
+    if (refused_event || limit_refused_event) begin
       irq_status_next[2] = 1'b1;
     end
     if (aborted_event) begin
       irq_status_next[3] = 1'b1;
     end
+    if (done_toggle != done_seen && core_over_limit) begin
+      irq_status_next[4] = 1'b1;
+    end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       core_in_reset_seen <= 1'b0;
       core_busy_seen <= 1'b0;
-      irq_status <= 4'd0;
+      irq_status <= 5'd0;
     end else begin
       core_in_reset_seen <= core_in_reset;
       core_busy_seen <= core_busy;
@@ -400,10 +429,14 @@
     end else if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status_next & irq_enable_next);
+      irq <= |(irq_status_next[3:0] & irq_enable_next[3:0]) || limit_interrupt;
     end
   end
 
+  // The released line misses REFUSED from a refused EVM_LIMIT write too, so
+  // the term carries it beside the new interrupt.
+  assign limit_interrupt = rst_n && (irq_status_next[4] && irq_enable_next[4] || limit_refused_event && irq_enable_next[2]);
+
   // read channel
   assign s_axil_arready = read_ready;
 
@@ -426,8 +459,8 @@
         ID: read_value = 32'h514D_0001;
         COMMAND: read_value = 32'd0;
         STATUS: read_value = {3'd0, core_fill, 10'd0, core_in_reset, core_streaming, core_done, core_busy, core_record, core_armed};
-        IRQ_STATUS: read_value = {28'd0, irq_status};
-        IRQ_ENABLE: read_value = {28'd0, irq_enable};
+        IRQ_STATUS: read_value = {28'd0, irq_status[3:0]};
+        IRQ_ENABLE: read_value = {28'd0, irq_enable[3:0]};
         MODE: read_value = {26'd0, 1'b0, config_stream_enable, 2'd0, config_order};
         TRIGGER: read_value = {16'd0, config_tag_mask, config_tag_value};
         SLICER_SCALE: read_value = config_slicer_scale;
@@ -450,6 +483,24 @@
     end
   end
 
+  // EVM limit read
+  // The read mux above still answers EVM_LIMIT with SLVERR and holds 0 in
+  // the new bits, and these terms are ORed in at the read data flops.
+  assign limit_read_ok = read_state == READ_DECODE && read_aligned && read_word == EVM_LIMIT;
+
+  always_comb begin
+    limit_read_data = 16'd0;
+    if (read_state == READ_DECODE && read_aligned) begin
+      case (read_word)
+        STATUS: limit_read_data[6] = core_done && core_over_limit;
+        IRQ_STATUS: limit_read_data[4] = irq_status[4];
+        IRQ_ENABLE: limit_read_data[4] = irq_enable[4];
+        EVM_LIMIT: limit_read_data = config_evm_limit;
+        default: limit_read_data = 16'd0;
+      endcase
+    end
+  end
+
   always_ff @(posedge clk or negedge port_rst_n) begin
     if (!port_rst_n) begin
       read_ready <= 1'b0;
@@ -468,8 +519,8 @@
         READ_DECODE: begin
           read_state <= READ_RESPONSE;
           s_axil_rvalid <= 1'b1;
-          s_axil_rresp <= read_error ? SLVERR : OKAY;
-          s_axil_rdata <= read_value;
+          s_axil_rresp <= read_error && !limit_read_ok ? SLVERR : OKAY;
+          s_axil_rdata <= read_value | {16'd0, limit_read_data};
         end
         READ_RESPONSE: begin
           if (s_axil_rready) begin
--- a/rtl/pass_sequencer.sv
+++ b/rtl/pass_sequencer.sv
@@ -45,7 +45,11 @@
   output logic        done,
   output logic [23:0] pass_cycles,
   output logic [31:0] timing_step_result,
-  output logic [31:0] carrier_frequency_result
+  output logic [31:0] carrier_frequency_result,
+  // limit test
+  input  logic [31:0] evm,
+  input  logic [15:0] evm_limit,
+  output logic        over_limit
 );
 
   typedef enum logic [2:0] {
@@ -67,6 +71,7 @@
   logic        count_load;
   logic        cycles_latch;
   logic        estimates_latch;
+  logic        evm_over;
 
   // command decode
   assign command_pending = command_toggle != command_acknowledge;
@@ -229,4 +234,18 @@
     end
   end
 
+  // limit test at the end of the fit
+  // The result is written with the done toggle and held until the next
+  // measurement ends, so a START accepted just after DONE cannot clear it
+  // before clk_axi has seen the event. STATUS shows it only while DONE is 1.
+  assign evm_over = evm_limit != 16'd0 && evm > {16'd0, evm_limit};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      over_limit <= 1'b0;
+    end else if (fit_done && state == FIT) begin
+      over_limit <= evm_over;
+    end
+  end
+
 endmodule
--- a/rtl/qam_analyzer.sv
+++ b/rtl/qam_analyzer.sv
@@ -172,6 +172,8 @@
   logic [31:0] fit_data;
   logic        fit_data_valid;
   logic [31:0] result_evm;
+  logic [15:0] config_evm_limit;
+  logic        over_limit;
   logic [31:0] result_offset_i;
   logic [31:0] result_offset_q;
   logic [31:0] result_gain_imbalance;
@@ -297,6 +299,7 @@
     .core_record             (record),
     .core_busy               (busy),
     .core_done               (done),
+    .core_over_limit         (over_limit),
     .core_streaming          (streaming),
     .core_fill               (fill),
     .config_order            (config_order),
@@ -309,6 +312,7 @@
     .config_carrier_freq     (config_carrier_freq),
     .config_carrier_gain     (config_carrier_gain),
     .config_eq_step          (config_eq_step),
+    .config_evm_limit        (config_evm_limit),
     .config_coefficients     (config_coefficients),
     .result_evm              (result_evm),
     .result_offset_i         (result_offset_i),
@@ -362,7 +366,10 @@
     .done                       (done),
     .pass_cycles                (pass_cycles),
     .timing_step_result         (timing_step_result),
-    .carrier_frequency_result   (carrier_frequency_result)
+    .carrier_frequency_result   (carrier_frequency_result),
+    .evm                        (result_evm),
+    .evm_limit                  (config_evm_limit),
+    .over_limit                 (over_limit)
   );
 
   // capture write, clk_sample
