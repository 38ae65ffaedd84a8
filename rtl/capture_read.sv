module capture_read (
  input  logic            clk,
  input  logic            rst_n,
  // arm handshake
  input  logic            arm_accept,
  input  logic            disarm_accept,
  input  logic [7:0]      trigger_value_in,
  input  logic [7:0]      trigger_mask_in,
  output logic            arm,
  output logic [7:0]      trigger_value,
  output logic [7:0]      trigger_mask,
  input  logic            capture_acknowledge,
  input  logic            capture_done,
  input  logic [12:0]     write_pointer_gray,
  output logic            armed,
  output logic            record,
  output logic            handshake_idle,
  output logic            captured,
  output logic [12:0]     fill,
  // record read
  input  logic            read_start,
  input  logic            read_reverse,
  input  logic            read_stop,
  output logic            read_done,
  input  logic            sample_hold,
  output logic            sample_valid,
  output logic            sample_first,
  output logic            sample_last,
  output logic [11:0]     sample_i,
  output logic [11:0]     sample_q,
  // bank read ports
  output logic [7:0]      bank_read,
  output logic [8:0]      bank_address,
  input  logic [7:0][31:0] bank_data
);

  logic        acknowledge_synchronized;
  logic        done_synchronized;
  logic [12:0] pointer_gray;
  logic [12:0] pointer;
  logic [12:0] fill_base;

  logic        reading;
  logic [11:0] read_index;
  logic [11:0] issue_index;
  logic        issue;
  logic        reverse;
  logic        issue_reverse;
  logic        repeat_bank;
  logic [11:0] issue_address;

  logic        address_valid;
  logic [2:0]  address_bank;
  logic        address_first;
  logic        address_last;
  logic        macro_valid;
  logic [2:0]  macro_bank;
  logic        macro_first;
  logic        macro_last;
  logic        settle_valid;
  logic [2:0]  settle_bank;
  logic        settle_first;
  logic        settle_last;
  logic [7:0][23:0] bank_value;
  logic        bank_valid;
  logic [2:0]  bank_select;
  logic        bank_first;
  logic        bank_last;
  logic [7:0]  bank_read_previous;

  // handshake levels from the sample domain
  sync_bits #(
    .WIDTH (15)
  ) u_capture_sync (
    .clk      (clk),
    .data_in  ({capture_acknowledge, capture_done, write_pointer_gray}),
    .data_out ({acknowledge_synchronized, done_synchronized, pointer_gray})
  );

  assign handshake_idle = !arm && !acknowledge_synchronized && !done_synchronized;

  // arm and record
  // arm stays high after DISARM until the sample domain has acknowledged, so the holding registers never
  // change while it may still copy them. Once an acknowledge of this arm has been seen, arm falls with
  // armed even where a reset of the sample domain has since cleared the acknowledge, because that domain
  // would otherwise acknowledge the arm again and write over the record.
  logic acknowledged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      armed <= 1'b0;
      record <= 1'b0;
      captured <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      captured <= 1'b0;
      if (arm_accept) begin
        arm <= 1'b1;
        armed <= 1'b1;
        record <= 1'b0;
        acknowledged <= 1'b0;
      end else begin
        if (acknowledge_synchronized) begin
          acknowledged <= 1'b1;
        end
        if (disarm_accept) begin
          armed <= 1'b0;
        end else if (armed && done_synchronized) begin
          armed <= 1'b0;
          record <= 1'b1;
          captured <= 1'b1;
        end
        if (!armed && (acknowledged || acknowledge_synchronized)) begin
          arm <= 1'b0;
        end
      end
    end
  end

  // trigger holding registers
  always_ff @(posedge clk) begin
    if (arm_accept) begin
      trigger_value <= trigger_value_in;
      trigger_mask <= trigger_mask_in;
    end
  end

  // fill level
  always_comb begin
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      pointer[bit_index] = ^(pointer_gray >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_base <= pointer;
      fill <= 13'd0;
    end else begin
      if (arm_accept) begin
        fill_base <= pointer;
      end
      fill <= pointer - fill_base;
    end
  end

  // read address
  // the last issue is reported in its own cycle, so the sequencer's next
  // read_start lands in the following cycle and the passes read without a gap
  // Passes 1 and 3 read the record from its end, so that pass 4 reads it forward. A pass that turns
  // round starts on the bank that the last pass ended on, so its first read waits a cycle.
  assign issue_index = read_start ? 12'd0 : read_index;
  assign issue_reverse = read_start ? read_reverse : reverse;
  assign issue_address = issue_reverse ? ~issue_index : issue_index;
  assign repeat_bank = address_valid && address_bank == issue_address[2:0];
  assign issue = (read_start || reading) && !read_stop && !sample_hold && !repeat_bank;
  assign read_done = issue && issue_index == 12'd4095;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 12'd0;
      reverse <= 1'b0;
    end else if (read_stop) begin
      reading <= 1'b0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
        reverse <= read_reverse;
      end
      if (issue && issue_index == 12'd4095) begin
        reading <= 1'b0;
      end
      if (read_start || issue) begin
        read_index <= issue_index + {11'd0, issue};
      end
    end
  end

  // address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      bank_read <= 8'd0;
    end else begin
      address_valid <= issue;
      bank_read <= 8'd0;
      bank_read[issue_address[2:0]] <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_address <= issue_address[11:3];
      address_bank <= issue_address[2:0];
      address_first <= issue_index == 12'd0;
      address_last <= issue_index == 12'd4095;
    end
  end

  // macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      macro_bank <= address_bank;
      macro_first <= address_first;
      macro_last <= address_last;
    end
  end

  // settle cycle
  // A bank's data pins take most of a period from its clock at the slow corner, so each bank register
  // loads on the second edge after the access, a two-cycle path in the constraints. Reads go to the
  // banks in turn, so no bank is read again on the edge between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      settle_bank <= macro_bank;
      settle_first <= macro_first;
      settle_last <= macro_last;
    end
  end

  // bank registers, placed beside each macro's data pins
  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank_register
    always_ff @(posedge clk) begin
      if (settle_valid && settle_bank == bank) begin
        bank_value[bank] <= bank_data[bank][23:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= settle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (settle_valid) begin
      bank_select <= settle_bank;
      bank_first <= settle_first;
      bank_last <= settle_last;
    end
  end

  // interpolator input register, straight from the bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= bank_valid;
      sample_first <= bank_valid && bank_first;
      sample_last <= bank_valid && bank_last;
    end
  end

  logic [23:0] selected_value;

  assign selected_value = bank_value[bank_select];

  always_ff @(posedge clk) begin
    if (bank_valid) begin
      sample_i <= selected_value[11:0];
      sample_q <= selected_value[23:12];
    end
  end

  // two-cycle read window
  // A bank read on two edges in a row would change its data pins before its register loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_previous <= 8'd0;
    end else begin
      bank_read_previous <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((bank_read & bank_read_previous) == 8'd0);
    end
    if (rst_n && settle_valid) begin
      assert (!bank_read_previous[settle_bank]);
    end
  end

  // read latency
  logic [3:0] issue_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_history <= 4'd0;
    end else begin
      issue_history <= {issue_history[2:0], address_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (sample_valid == issue_history[3]);
    end
  end

endmodule
