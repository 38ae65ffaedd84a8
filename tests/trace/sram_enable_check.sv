module sram_enable_check (
  input logic clk,
  input logic write_enable
);

  // the macro never sees its read enable with a write
  always @(posedge clk) begin
    if (write_enable) begin
      assert (!u_sram.A_REN);
    end
  end

endmodule
