module reset_sync #(
  parameter bit ASYNCHRONOUS = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synchronized_n;

  if (ASYNCHRONOUS) begin : gen_asynchronous
    logic first_stage_n;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        first_stage_n <= 1'b0;
        synchronized_n <= 1'b0;
      end else begin
        first_stage_n <= 1'b1;
        synchronized_n <= first_stage_n;
      end
    end
  end else begin : gen_synchronous
    // assertion also waits for a clock edge, so flops that the other
    // synchronous domain reads change only on timed edges
    sync_bits #(
      .WIDTH (1)
    ) u_sync (
      .clk      (clk),
      .data_in  (rst_in_n),
      .data_out (synchronized_n)
    );
  end

  // scan bypass
  assign rst_n = scan_mode ? rst_in_n : synchronized_n;

endmodule
