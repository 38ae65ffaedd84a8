module symbol_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        clear,
  // pass 4 writes
  input  logic        store_enable,
  input  logic        equalized_valid,
  input  logic        equalized_store,
  input  logic [15:0] equalized_i,
  input  logic [15:0] equalized_q,
  output logic        store_write,
  output logic [9:0]  stored_count,
  // fitter read-back
  input  logic        fit_read,
  input  logic [8:0]  fit_address,
  output logic [31:0] fit_data,
  output logic        fit_data_valid,
  // symbol stream
  input  logic        stream_start,
  output logic        streaming,
  output logic [31:0] sym_tdata,
  output logic        sym_tvalid,
  output logic        sym_tlast,
  input  logic        sym_tready,
  // symbol buffer
  output logic        memory_read,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data
);

  logic        fit_read_delayed;
  logic [8:0]  stream_address;
  logic [8:0]  stream_end;
  logic        stream_fetching;
  logic        stream_issue;
  logic        stream_read_delayed;
  logic        stream_last_delayed;
  logic        stream_arrive;
  logic        stream_arrive_last;
  logic [2:0]  stream_credit;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        stream_pop;

  // buffer port
  // writes come only in pass 4 and the fitter reads only after it, so
  // they never meet, and the stream takes what cycles are left
  assign store_write = store_enable && equalized_valid && equalized_store && !stored_count[9];
  assign stream_credit = {2'd0, sym_tvalid} + {2'd0, skid_valid} + {2'd0, stream_read_delayed} + {2'd0, stream_arrive};
  assign stream_issue = stream_fetching && !store_write && !fit_read && stream_credit < 3'd2;

  assign memory_write = store_write;
  assign memory_read = fit_read || stream_issue;
  assign memory_write_data = {equalized_q, equalized_i};

  always_comb begin
    if (store_write) begin
      memory_address = stored_count[8:0];
    end else if (fit_read) begin
      memory_address = fit_address;
    end else begin
      memory_address = stream_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_write && fit_read));
    end
  end

  // symbol count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_count <= 10'd0;
    end else if (clear) begin
      stored_count <= 10'd0;
    end else if (store_write) begin
      stored_count <= stored_count + 10'd1;
    end
  end

  // read data register, beside the macro's data pins
  // A clear drops the fitter's reads still in flight, which an abort in the
  // read-back and a START at once would otherwise deliver to an idle fitter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_read_delayed <= 1'b0;
      fit_data_valid <= 1'b0;
      stream_read_delayed <= 1'b0;
      stream_last_delayed <= 1'b0;
      stream_arrive <= 1'b0;
      stream_arrive_last <= 1'b0;
    end else begin
      fit_read_delayed <= fit_read && !clear;
      fit_data_valid <= fit_read_delayed && !clear;
      stream_read_delayed <= stream_issue;
      stream_last_delayed <= stream_issue && stream_address == stream_end;
      stream_arrive <= stream_read_delayed;
      stream_arrive_last <= stream_last_delayed;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_read_delayed || stream_read_delayed) begin
      fit_data <= memory_read_data;
    end
  end

  // stream reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      stream_fetching <= 1'b0;
      stream_address <= 9'd0;
      stream_end <= 9'd0;
    end else begin
      if (stream_start && stored_count != 10'd0) begin
        streaming <= 1'b1;
        stream_fetching <= 1'b1;
        stream_address <= 9'd0;
        stream_end <= stored_count[8:0] - 9'd1;
      end else begin
        if (stream_issue) begin
          stream_address <= stream_address + 9'd1;
          if (stream_address == stream_end) begin
            stream_fetching <= 1'b0;
          end
        end
        if (stream_pop && sym_tlast) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  // two-word skid buffer
  assign stream_pop = sym_tvalid && sym_tready;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      sym_tvalid <= 1'b0;
      sym_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (stream_pop || !sym_tvalid) begin
        sym_tlast <= skid_valid ? skid_last : stream_arrive && stream_arrive_last;
      end
      if (stream_pop) begin
        sym_tvalid <= skid_valid || stream_arrive;
        skid_valid <= skid_valid && stream_arrive;
      end else if (stream_arrive) begin
        sym_tvalid <= 1'b1;
        skid_valid <= sym_tvalid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((stream_pop || !sym_tvalid) && (skid_valid || stream_arrive)) begin
      sym_tdata <= skid_valid ? skid_data : fit_data;
    end
    if (stream_arrive) begin
      skid_data <= fit_data;
      skid_last <= stream_arrive_last;
    end
  end

endmodule
