module busy_monitor #(
  parameter int SIGNALS = 20
) (
  input logic               clk,
  input logic [2:0]         state,
  input logic [1:0]         pass_number,
  input logic               start,
  input logic [SIGNALS-1:0] active
);

  // phases: 0 set-up, 1 to 4 passes, 5 drain, 6 fit, 7 between measurements
  localparam int PHASES = 8;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LAUNCH = 3'd1;
  localparam logic [2:0] DRAIN = 3'd4;
  localparam logic [2:0] FIT = 3'd5;

  longint cycles [PHASES];
  longint counts [PHASES][SIGNALS];
  int     measurements = 0;
  int     phase;

  always_comb begin
    if (state == IDLE) begin
      phase = measurements == 0 ? 0 : 7;
    end else if (state == LAUNCH) begin
      phase = 1;
    end else if (state == DRAIN) begin
      phase = 5;
    end else if (state == FIT) begin
      phase = 6;
    end else begin
      phase = 1 + int'(pass_number);
    end
  end

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      cycles[p] = 0;
      for (int s = 0; s < SIGNALS; s++) begin
        counts[p][s] = 0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      measurements <= measurements + 1;
    end
    cycles[phase] <= cycles[phase] + 1;
    for (int s = 0; s < SIGNALS; s++) begin
      if (active[s]) begin
        counts[phase][s] <= counts[phase][s] + 1;
      end
    end
  end

  // one line per phase, read by tests/power/busy_fraction.py
  final begin
    $display("BUSY measurements %0d", measurements);
    for (int p = 0; p < PHASES; p++) begin
      $write("BUSY phase %0d cycles %0d counts", p, cycles[p]);
      for (int s = 0; s < SIGNALS; s++) begin
        $write(" %0d", counts[p][s]);
      end
      $write("\n");
    end
  end

endmodule
