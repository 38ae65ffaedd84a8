module RM_IHPSG13_2P_512x32_c2_bm_bist #(
  parameter real READ_DELAY_NS = 9.0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] core_data;
  logic        read_clock;
  logic        read_access;
  logic        read_settled = 1'b1;
  int unsigned read_count = 0;
  real         read_delay_ns = READ_DELAY_NS;

  // the kit's array and ports
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (B_CLK),
    .B_DLY       (B_DLY),
    .B_MEN       (B_MEN),
    .B_ADDR      (B_ADDR),
    .B_DIN       (B_DIN),
    .B_BM        (B_BM),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_DOUT      (core_data),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_CLK  (B_BIST_CLK)
  );

  // run's delay
  initial begin
    void'($value$plusargs("read_delay_ns=%f", read_delay_ns));
  end

  // reads as the kit's port takes them
  assign read_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign read_access = B_BIST_EN ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN;

  // Only a read moves the data pins, so they stay valid over edges without one. The flag falls with a
  // nonblocking assignment, so that registers on the read edge still take the previous read's data.
  task automatic settle(input int unsigned read_number);
    #(read_delay_ns);
    if (read_count == read_number) begin
      read_settled <= 1'b1;
    end
  endtask

  always @(posedge read_clock) begin
    if (read_access) begin
      read_count = read_count + 1;
      read_settled <= 1'b0;
      fork
        settle(read_count);
      join_none
    end
  end

  // inverted data until the read settles
  assign B_DOUT = read_settled ? core_data : ~core_data;

  final begin
    $display("slow read port %m: %0d reads, data wrong for %0.3f ns after each", read_count, read_delay_ns);
  end

endmodule
