module power_estimate_top;

  qam_analyzer_tb bench ();

  // activity of the whole run, written when the bench finishes
  string saif_path = "workload.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_path));
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  end

endmodule
