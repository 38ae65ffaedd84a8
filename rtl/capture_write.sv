module capture_write (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic [7:0]  trigger_value,
  input  logic [7:0]  trigger_mask,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [7:0]  smp_tag,
  output logic [7:0]  bank_write,
  output logic [8:0]  bank_address,
  output logic [31:0] bank_data,
  output logic        capture_acknowledge,
  output logic        capture_done,
  output logic [12:0] write_pointer_gray
);

  logic        arm_synchronized;
  logic        input_valid;
  logic [31:0] input_word;
  logic [7:0]  value_copy;
  logic [7:0]  mask_copy;
  logic        triggered;
  logic [11:0] sample_index;
  logic        trigger_match;
  logic        write;
  logic [12:0] write_count;
  logic [12:0] write_count_next;

  // arm level
  sync_bits #(
    .WIDTH (1)
  ) u_arm_sync (
    .clk      (clk),
    .data_in  (arm),
    .data_out (arm_synchronized)
  );

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= {smp_tag, smp_q, smp_i};
  end

  // trigger compare
  assign trigger_match = ((input_word[31:24] ^ value_copy) & mask_copy) == 8'd0;

  assign write = arm_synchronized && capture_acknowledge && !capture_done && input_valid && (triggered || trigger_match);

  // capture control
  // the settings are taken from the core holding registers only on the
  // synchronized arm rise, when the core keeps them still
  always_ff @(posedge clk) begin
    if (arm_synchronized && !capture_acknowledge) begin
      value_copy <= trigger_value;
      mask_copy <= trigger_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_acknowledge <= 1'b0;
      triggered <= 1'b0;
      capture_done <= 1'b0;
      sample_index <= 12'd0;
    end else if (!arm_synchronized) begin
      capture_acknowledge <= 1'b0;
      triggered <= 1'b0;
      capture_done <= 1'b0;
      sample_index <= 12'd0;
    end else if (!capture_acknowledge) begin
      capture_acknowledge <= 1'b1;
      triggered <= 1'b0;
      capture_done <= 1'b0;
      sample_index <= 12'd0;
    end else if (write) begin
      triggered <= 1'b1;
      sample_index <= sample_index + 12'd1;
      if (sample_index == 12'd4095) begin
        capture_done <= 1'b1;
      end
    end
  end

  // bank write
  assign bank_address = sample_index[11:3];
  assign bank_data = input_word;

  always_comb begin
    bank_write = 8'd0;
    bank_write[sample_index[2:0]] = write;
  end

  // fill pointer
  assign write_count_next = write_count + {12'd0, write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 13'd0;
      write_pointer_gray <= 13'd0;
    end else begin
      write_count <= write_count_next;
      write_pointer_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

endmodule
