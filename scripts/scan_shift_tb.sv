`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chain_lengths.svh"

  localparam int CHAINS = 8;
  localparam int PERIOD = 40;

  logic       clk;
  logic       reset_n;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       scan_data [CHAINS][];
  int         cycles;
  int         errors;
  int         longest;

  qam_analyzer dut (
    .clk_core(clk),
    .clk_axi(clk),
    .clk_sample(clk),
    .rst_core_n(reset_n),
    .rst_axi_n(reset_n),
    .rst_sample_n(reset_n),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    clk = 1'b0;
    reset_n = 1'b1;
    scan_in = '0;
    errors = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_data[chain] = new[cycles];
      foreach (scan_data[chain][cycle]) scan_data[chain][cycle] = 1'($urandom);
    end

    // shift: new data after each falling edge, scan_out read just ahead of the next rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = scan_data[chain][cycle];
      #(PERIOD / 2 - 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== scan_data[chain][cycle - LENGTH[chain]]) begin
          if (errors < 10) $display("FAIL: chain %0d, cycle %0d: scan_out %b, shifted in %b", chain, cycle,
                                    scan_out[chain], scan_data[chain][cycle - LENGTH[chain]]);
          errors++;
        end
      end
      #1 clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) $display("chain %0d: %0d registers", chain, LENGTH[chain]);
    if (errors == 0) $display("pass: every chain flushed over %0d cycles", cycles);
    else $display("FAIL: %0d mismatches", errors);
    $finish;
  end
endmodule
