module power_estimate_top;

  qam_analyzer_tb bench ();

  // pulse counts of the cascaded clock gates, generated for each netlist
  power_estimate_probes probes ();

  // activity of the whole run, written when the bench finishes
  string saif_path = "workload.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_path));
    $dumpfile(saif_path);
    $dumpvars(0, bench.dut);
  end

endmodule
