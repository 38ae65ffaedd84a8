module port_trace (
  input logic        clk_core,
  input logic        clk_axi,
  input logic [31:0] sym_tdata,
  input logic        sym_tvalid,
  input logic        sym_tlast,
  input logic        s_axil_awready,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        irq
);

  integer       file;
  string        name;
  logic [33:0]  core_last;
  logic [43:0]  axi_last;
  logic [33:0]  core_now;
  logic [43:0]  axi_now;

  assign core_now = {sym_tdata, sym_tvalid, sym_tlast};
  assign axi_now = {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid, s_axil_arready, s_axil_rdata,
                    s_axil_rresp, s_axil_rvalid, irq};

  initial begin
    file = 0;
    if ($value$plusargs("trace=%s", name)) begin
      file = $fopen(name, "w");
    end
  end

  // core side, written at each clk_core edge where it changed
  always @(posedge clk_core) begin
    if (file != 0 && core_now !== core_last) begin
      $fwrite(file, "%0t core %h\n", $time, core_now);
    end
    core_last <= core_now;
  end

  // register side, written at each clk_axi edge where it changed
  always @(posedge clk_axi) begin
    if (file != 0 && axi_now !== axi_last) begin
      $fwrite(file, "%0t axi %h\n", $time, axi_now);
    end
    axi_last <= axi_now;
  end

endmodule
