module capture_read_proof #(
  parameter bit SEQUENCER = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_in_reset,
  input  logic             command_toggle,
  input  logic [2:0]       command,
  input  logic             captured_seen,
  input  logic             done_seen,
  input  logic             equalized_valid,
  input  logic             equalized_last,
  input  logic [1:0]       equalized_pass,
  input  logic [31:0]      timing_step_estimate,
  input  logic [31:0]      carrier_frequency_estimate,
  input  logic             stream_enable,
  input  logic             store_write,
  input  logic             streaming,
  input  logic             fit_done,
  input  logic             fitter_active,
  input  logic             held_load,
  input  logic [31:0]      evm,
  input  logic [15:0]      evm_limit,
  input  logic [9:0]       stored_count,
  input  logic [7:0]       trigger_value_in,
  input  logic [7:0]       trigger_mask_in,
  input  logic             capture_acknowledge,
  input  logic             capture_done,
  input  logic [12:0]      write_pointer_gray,
  input  logic             sample_hold,
  input  logic [7:0][31:0] unsettled_data,
  input  logic             free_read_start,
  input  logic             free_read_reverse,
  input  logic             free_read_stop
);

  logic             armed;
  logic             record;
  logic             handshake_idle;
  logic             captured;
  logic             arm_accept;
  logic             disarm_accept;
  logic             read_start;
  logic             read_reverse;
  logic [1:0]       pass_number;
  logic             read_stop;
  logic             read_done;
  logic             sample_valid;
  logic             sample_first;
  logic             sample_last;
  logic [11:0]      sample_i;
  logic [11:0]      sample_q;
  logic [7:0]       bank_read;
  logic [8:0]       bank_address;
  logic [7:0][31:0] bank_data;

  // first cycle in reset
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (!rst_n);
    end
  end

  // read commands
  // With SEQUENCER set, the pass sequencer gives them as in the top. Without it they are free but for
  // the restart rule below, which then is an assumption in place of a proved property.
  if (SEQUENCER) begin : gen_sequencer
    pass_sequencer u_pass_sequencer (
      .clk                        (clk),
      .rst_n                      (rst_n),
      .axi_in_reset               (axi_in_reset),
      .command_toggle             (command_toggle),
      .command                    (command),
      .command_acknowledge        (),
      .command_accepted           (),
      .captured_toggle            (),
      .captured_seen              (captured_seen),
      .done_toggle                (),
      .done_seen                  (done_seen),
      .armed                      (armed),
      .record                     (record),
      .handshake_idle             (handshake_idle),
      .captured                   (captured),
      .arm_accept                 (arm_accept),
      .disarm_accept              (disarm_accept),
      .read_start                 (read_start),
      .read_stop                  (read_stop),
      .read_done                  (read_done),
      .clear                      (),
      .pass_start                 (),
      .pass_number                (pass_number),
      .equalized_valid            (equalized_valid),
      .equalized_last             (equalized_last),
      .equalized_pass             (equalized_pass),
      .timing_step_estimate       (timing_step_estimate),
      .carrier_frequency_estimate (carrier_frequency_estimate),
      .stream_enable              (stream_enable),
      .store_enable               (),
      .store_write                (store_write),
      .streaming                  (streaming),
      .stream_start               (),
      .fit_start                  (),
      .fit_done                   (fit_done),
      .fitter_active              (fitter_active),
      .held_load                  (held_load),
      .front_clock_enable         (),
      .equalizer_clock_enable     (),
      .fitter_clock_enable        (),
      .busy                       (),
      .done                       (),
      .pass_cycles                (),
      .timing_step_result         (),
      .carrier_frequency_result   (),
      .evm                        (evm),
      .evm_limit                  (evm_limit),
      .stored_count               (stored_count),
      .over_limit                 ()
    );
    assign read_reverse = !pass_number[0];
  end else begin : gen_free_commands
    assign read_start = free_read_start;
    assign read_reverse = free_read_reverse;
    assign read_stop = free_read_stop;
    assign arm_accept = 1'b0;
    assign disarm_accept = 1'b0;
  end

  // read side, connected as in the top
  capture_read u_capture_read (
    .clk                 (clk),
    .rst_n               (rst_n),
    .arm_accept          (arm_accept),
    .disarm_accept       (disarm_accept),
    .trigger_value_in    (trigger_value_in),
    .trigger_mask_in     (trigger_mask_in),
    .arm                 (),
    .trigger_value       (),
    .trigger_mask        (),
    .capture_acknowledge (capture_acknowledge),
    .capture_done        (capture_done),
    .write_pointer_gray  (write_pointer_gray),
    .armed               (armed),
    .record              (record),
    .handshake_idle      (handshake_idle),
    .captured            (captured),
    .fill                (),
    .read_start          (read_start),
    .read_reverse        (read_reverse),
    .read_stop           (read_stop),
    .read_done           (read_done),
    .sample_hold         (sample_hold),
    .sample_valid        (sample_valid),
    .sample_first        (sample_first),
    .sample_last         (sample_last),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .bank_read           (bank_read),
    .bank_address        (bank_address),
    .bank_data           (bank_data)
  );

  // macro read ports
  // A macro latches its address on an edge with its enable high and holds its data pins until its next
  // such edge. Within one period of the access the pins may show anything, which unsettled_data leaves
  // free, and from the second edge on they show the word at the latched address. A word here is its own
  // sample index, so a sample tells which access it came from. A port's age is 0 before its first read,
  // 1 in the period after a read, 2 in the period after that and 3 from then on.
  logic [7:0][1:0]  port_age = '0;
  logic [7:0][8:0]  port_address;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_port
    logic [11:0] word_index;

    always_ff @(posedge clk) begin
      if (bank_read[bank]) begin
        port_address[bank] <= bank_address;
        port_age[bank] <= 2'd1;
      end else if (port_age[bank] != 2'd0 && port_age[bank] != 2'd3) begin
        port_age[bank] <= port_age[bank] + 2'd1;
      end
    end

    assign word_index = {port_address[bank], 3'(bank)};
    assign bank_data[bank] = port_age[bank] >= 2'd2 ? {unsettled_data[bank][31:24], ~word_index, word_index}
                                                     : unsettled_data[bank];
  end

  // accesses as the macros see them
  logic        access_valid;
  logic [2:0]  access_bank;

  always_comb begin
    access_bank = 3'd0;
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_read[bank]) begin
        access_bank = 3'(bank);
      end
    end
  end

  assign access_valid = bank_read != 8'd0;

  // expected samples, four edges behind the access
  // A core reset drops the reads in flight, the access edge's own included.
  logic [3:0]       expected_valid = '0;
  logic [3:0][11:0] expected_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_valid <= 4'd0;
    end else begin
      expected_valid <= {expected_valid[2:0], access_valid};
    end
  end

  always_ff @(posedge clk) begin
    expected_index <= {expected_index[2:0], {bank_address, access_bank}};
  end

  // first and last flags of each access, which the read sets in issue order whichever way it runs
  logic [3:0] expected_first = '0;
  logic [3:0] expected_last = '0;

  always_ff @(posedge clk) begin
    expected_first <= {expected_first[2:0], access_valid && u_capture_read.address_first};
    expected_last <= {expected_last[2:0], access_valid && u_capture_read.address_last};
  end

  // two-cycle window of the bank registers
  // A bank register that loads on an edge takes its macro's pins from the access two edges before, and
  // its macro sees no access on the edge between, so its latched address and data pins hold over that
  // edge. The register at bank_select then holds the word that the sample register takes. The load
  // enable is the RTL's settle_valid and settle_bank, and the sample checks below hold whatever it is.
  logic [7:0] access_last;
  logic [7:0] access_before_last;
  logic [7:0] loaded_last;

  always_ff @(posedge clk) begin
    access_last <= bank_read;
    access_before_last <= access_last;
  end

  always_ff @(posedge clk) begin
    loaded_last <= 8'd0;
    if (u_capture_read.settle_valid) begin
      loaded_last[u_capture_read.settle_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (initialized) begin
      if (u_capture_read.settle_valid) begin
        assert (access_before_last[u_capture_read.settle_bank]);
        assert (!access_last[u_capture_read.settle_bank]);
        assert (port_address[u_capture_read.settle_bank] == expected_index[1][11:3]);
        assert (u_capture_read.settle_bank == expected_index[1][2:0]);
      end
      if (u_capture_read.bank_valid) begin
        assert (loaded_last[u_capture_read.bank_select]);
        assert (u_capture_read.bank_select == expected_index[2][2:0]);
      end
    end
  end

  // samples carry the word of their own access
  always_ff @(posedge clk) begin
    if (initialized) begin
      assert (sample_valid == expected_valid[3]);
      if (sample_valid) begin
        assert (sample_i == expected_index[3]);
        assert (sample_q == ~expected_index[3]);
        assert (sample_first == expected_first[3]);
        assert (sample_last == expected_last[3]);
      end
    end
  end

  // no pass starts while one reads
  if (SEQUENCER) begin : gen_restart_proved
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(read_start && u_capture_read.reading));
      end
    end
  end else begin : gen_restart_assumed
    always_comb begin
      if (rst_n) begin
        assume (!(read_start && u_capture_read.reading));
      end
    end
  end

  // reachable cases
  // Each cover shows the checks above see the case: a sample at all, a sample of a stalled read, a stop
  // and a core reset with reads in flight, and the bank address stepping to its next word in pass 1,
  // which reads from the record's end.
  logic stalled;
  logic stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      stopped <= 1'b0;
    end else begin
      if (sample_hold && u_capture_read.reading) begin
        stalled <= 1'b1;
      end
      if (read_stop && u_capture_read.reading) begin
        stopped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (initialized) begin
      cover (sample_valid);
      cover (sample_valid && stalled);
      cover (sample_valid && stopped);
      cover (!rst_n && expected_valid != 4'd0 && access_valid);
      cover (sample_valid && expected_index[3] == 12'd4087);
    end
  end

endmodule
