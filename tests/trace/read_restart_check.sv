module read_restart_check (
  input logic clk,
  input logic rst_n,
  input logic read_start,
  input logic reading
);

  // no pass starts while one reads
  // The two-cycle bank read rests on reads visiting the banks in turn, which a restart in mid-pass
  // could break.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_start && reading));
    end
  end

endmodule
