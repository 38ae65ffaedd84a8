module repair_monitor (
  input logic clk_core
);

  // Release 3.3 reads passes 1 and 3 from the record's end, so a measurement differs from release 3.0's
  // from its first read on. Its capture handshake differs only where arm falls on an acknowledge that a
  // reset of the sample domain has since cleared. The first such cycle of a run is written to the file
  // that +repairs names, and the port comparison accepts differences from then on.
  integer file;
  string  name;
  logic   reported = 1'b0;

  initial begin
    file = 0;
    if ($value$plusargs("repairs=%s", name)) begin
      file = $fopen(name, "w");
    end
  end

  // a read of the record from its end
  logic timing_differs;

  assign timing_differs = u_capture_read.rst_n && u_capture_read.issue && u_capture_read.issue_reverse;

  // arm lowered where release 3.0 waits for a new acknowledge
  logic capture_differs;

  assign capture_differs = u_capture_read.rst_n && !u_capture_read.arm_accept && u_capture_read.arm
                           && !u_capture_read.armed && u_capture_read.acknowledged
                           && !u_capture_read.acknowledge_synchronized;

  always @(posedge clk_core) begin
    if (file != 0 && !reported && (timing_differs || capture_differs)) begin
      $fwrite(file, "%0t %s\n", $time, timing_differs ? "direction" : "capture");
      $fflush(file);
      reported <= 1'b1;
    end
  end

endmodule
