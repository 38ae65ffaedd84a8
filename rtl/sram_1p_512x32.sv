module sram_1p_512x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic select;

  assign select = read_enable | write_enable;

  // The read enable is high whenever no write is asked for. The macro then
  // does the same, and power analysis, which takes a Liberty condition's pins
  // as independent, no longer weighs a read by the product of the select's
  // and the read enable's duties.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write_enable),
    .A_REN       (!write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
