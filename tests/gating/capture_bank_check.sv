module capture_bank_check (
  input logic       clk_sample,
  input logic [7:0] bank_write,
  input logic       record
);

  // write cycles of the capture banks
  // The gate_capture_completion run reads and judges the counts. record is the core's flag behind STATUS.RECORD.
  longint bank_writes = 0;
  longint record_writes = 0;

  always @(posedge clk_sample) begin
    if (bank_write != 8'd0) begin
      bank_writes++;
      if (record === 1'b1) begin
        record_writes++;
        if (record_writes <= 4) begin
          $display("capture bank write 0x%02h at %0.3f ns while RECORD is 1", bank_write, $realtime);
        end
      end
    end
  end

endmodule

bind qam_analyzer capture_bank_check u_capture_bank_check (.*);
