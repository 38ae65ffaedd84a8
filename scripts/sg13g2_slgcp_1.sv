module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule
