`timescale 1ns / 1ps

module reset_x_tb;
  localparam real CORE_HALF = 4.255;
  localparam real SAMPLE_HALF = 8.135;

  logic        clk_core = 1'b0;
  logic        clk_axi = 1'b0;
  logic        clk_sample = 1'b0;
  logic        reset_n = 1'b0;
  logic [31:0] sym_tdata;
  logic        sym_tvalid;
  logic        sym_tlast;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        irq;
  logic [7:0]  scan_out;
  logic [17:0] control;
  int          errors = 0;

  qam_analyzer dut (
    .clk_core(clk_core), .clk_axi(clk_axi), .clk_sample(clk_sample),
    .rst_core_n(reset_n), .rst_axi_n(reset_n), .rst_sample_n(reset_n),
    .smp_valid(1'b0), .smp_i(12'd0), .smp_q(12'd0), .smp_tag(8'd0),
    .sym_tdata(sym_tdata), .sym_tvalid(sym_tvalid), .sym_tlast(sym_tlast), .sym_tready(1'b0),
    .s_axil_awaddr(12'd0), .s_axil_awvalid(1'b0), .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0), .s_axil_wstrb(4'd0), .s_axil_wvalid(1'b0), .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0), .s_axil_arvalid(1'b0), .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(1'b0),
    .irq(irq), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  // clk_axi is clk_core divided by two, in phase
  always #(CORE_HALF) clk_core = ~clk_core;
  always @(posedge clk_core) clk_axi <= ~clk_axi;
  always #(SAMPLE_HALF) clk_sample = ~clk_sample;

  assign control = {sym_tvalid, sym_tlast, s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                    s_axil_arready, s_axil_rresp, s_axil_rvalid, irq, scan_out[0], scan_out[7:1]};

  initial $timeformat(-9, 1, " ns", 0);

  // resets held for 16 core cycles, longer than each domain's minimum, then 200 core cycles of idle
  initial begin
    repeat (16) @(posedge clk_core);
    reset_n = 1'b1;
    repeat (200) @(posedge clk_core);
    if (errors == 0) $display("pass: no control output unknown from reset on");
    else $display("FAIL: %0d samples with an unknown control output", errors);
    $finish;
  end

  always @(negedge clk_core) begin
    if ($time > 20 && $isunknown(control)) begin
      if (errors < 10) $display("FAIL: at %0t control outputs %b", $time, control);
      errors++;
    end
  end
endmodule
