module history_store #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    gclk,
  input  logic                    rst_n,
  output logic                    gate_enable,

  input  logic                    rem_valid,
  output logic                    rem_ready,
  input  logic [11:0]             rem_i,
  input  logic [11:0]             rem_q,
  input  logic                    rem_first,

  input  logic                    rem_awaited,
  input  logic                    burst_start,
  output logic                    rem_complete,
  output logic                    rem_abandon,

  input  logic                    engine_busy,
  input  logic                    op_valid,
  input  logic                    op_first,
  input  logic [1:0]              op_mode,
  input  logic [8:0]              op_index,
  input  logic                    feed_valid,
  input  logic                    feed_zero,
  input  logic [8:0]              feed_offset,
  input  logic                    shadow_valid,
  input  logic                    shadow_zero,
  input  logic [2:0]              shadow_lane,
  input  logic [8:0]              shadow_offset,

  output logic [LANES-1:0][11:0]  window_i,
  output logic [LANES-1:0][11:0]  window_q,
  output logic [23:0]             remod_pair_i,
  output logic [23:0]             remod_pair_q,

  output logic [3:0]              bank_select,
  output logic [3:0]              bank_write,
  output logic [3:0][7:0]         bank_addr,
  output logic [3:0][31:0]        bank_wdata,
  input  logic [3:0][31:0]        bank_rdata
);

  localparam logic [1:0] MODE_FILTER = 2'd0;
  localparam logic [1:0] MODE_ERRORS = 2'd2;

  // port handshake on the free-running clock
  logic        port_valid;
  logic        port_first;
  logic [11:0] port_i;
  logic [11:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rem_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      rem_ready <= 1'b1;
      port_valid <= rem_valid & rem_ready;
    end
  end

  // port data on the gated clock, which rem_valid opens
  always_ff @(posedge gclk) begin
    if (rem_valid) begin
      port_first <= rem_first;
      port_i <= rem_i;
      port_q <= rem_q;
    end
  end

  // remodulated symbol framing
  logic        rem_open;
  logic [11:0] rem_count;
  logic        recent_half;
  logic        sample_taken;
  logic [11:0] sample_index;

  assign sample_taken = port_valid & rem_awaited & (port_first ? !rem_open : rem_open);
  assign sample_index = port_first ? 12'd0 : rem_count;
  assign rem_complete = port_valid & !port_first & rem_open & rem_awaited & (rem_count == 12'd4095);
  assign rem_abandon = port_valid & port_first & rem_open & rem_awaited;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rem_open <= 1'b0;
      rem_count <= '0;
      recent_half <= 1'b0;
    end else begin
      if (burst_start | rem_complete | rem_abandon) begin
        rem_open <= 1'b0;
      end else if (sample_taken & port_first) begin
        rem_open <= 1'b1;
      end
      if (sample_taken) begin
        rem_count <= sample_index + 12'd1;
      end
      if (rem_complete) begin
        recent_half <= !recent_half;
      end
    end
  end

  // head samples r[0..89] go to the half that holds the previous history, at word 80 and up, and the tail
  // x[3776..4095] to the other half. the gradient and the error pass read the older half, the filter the newer.
  logic       write_head;
  logic       write_tail;
  logic [6:0] write_word;
  logic       write_half;

  assign write_head = sample_taken & (sample_index < 12'd90);
  assign write_tail = sample_taken & (sample_index >= 12'd3776);
  assign write_word = write_head ? 7'(7'd80 + 7'(sample_index[11:2])) : 7'(sample_index[8:2] - 7'd48);
  assign write_half = write_head ? recent_half : !recent_half;

  // lane reads (S0)
  logic       read_half;
  logic [1:0] feed_bank;
  logic [1:0] shadow_bank;
  logic       pair_high;
  logic       feed_read;
  logic       shadow_read;
  logic       pair_read;

  assign read_half = (op_mode == MODE_FILTER) ? recent_half : !recent_half;
  assign feed_bank = feed_offset[1:0];
  assign shadow_bank = shadow_offset[1:0];
  assign pair_high = op_index[0];
  assign feed_read = feed_valid & !feed_zero;
  assign shadow_read = shadow_valid & !shadow_zero;
  assign pair_read = op_valid & (op_mode == MODE_ERRORS);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
      bank_write <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_select[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        if (feed_read && feed_bank == 2'(bank)) begin
          bank_select[bank] <= 1'b1;
        end else if (shadow_read && shadow_bank == 2'(bank)) begin
          bank_select[bank] <= 1'b1;
        end else if (pair_read && bank[1] == pair_high) begin
          bank_select[bank] <= 1'b1;
        end else if ((write_head | write_tail) && sample_index[1:0] == 2'(bank)) begin
          bank_select[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (feed_read && feed_bank == 2'(bank)) begin
        bank_addr[bank] <= {read_half, feed_offset[8:2]};
      end else if (shadow_read && shadow_bank == 2'(bank)) begin
        bank_addr[bank] <= {read_half, shadow_offset[8:2]};
      end else if (pair_read && bank[1] == pair_high) begin
        bank_addr[bank] <= {read_half, 7'(7'd80 + 7'(op_index[8:1]))};
      end else begin
        bank_addr[bank] <= {write_half, write_word};
      end
      bank_wdata[bank] <= {8'd0, port_q, port_i};
    end
  end

  // read tags, S1 to S3
  logic [2:0]       tag_op;
  logic [2:0]       tag_first;
  logic [2:0]       tag_filter;
  logic [2:0]       tag_feed;
  logic [2:0][1:0]  tag_feed_bank;
  logic [2:0]       tag_shadow;
  logic [2:0]       tag_shadow_zero;
  logic [2:0][1:0]  tag_shadow_bank;
  logic [2:0][2:0]  tag_shadow_lane;
  logic [2:0]       tag_pair;
  logic [2:0]       tag_pair_high;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag_op <= '0;
      tag_shadow <= '0;
      tag_pair <= '0;
    end else begin
      tag_op <= {tag_op[1:0], op_valid & (op_mode != MODE_ERRORS)};
      tag_shadow <= {tag_shadow[1:0], shadow_valid};
      tag_pair <= {tag_pair[1:0], pair_read};
    end
  end

  always_ff @(posedge gclk) begin
    tag_first <= {tag_first[1:0], op_first};
    tag_filter <= {tag_filter[1:0], op_mode == MODE_FILTER};
    tag_feed <= {tag_feed[1:0], feed_read};
    tag_feed_bank <= {tag_feed_bank[1:0], feed_bank};
    tag_shadow_zero <= {tag_shadow_zero[1:0], shadow_zero};
    tag_shadow_bank <= {tag_shadow_bank[1:0], shadow_bank};
    tag_shadow_lane <= {tag_shadow_lane[1:0], shadow_lane};
    tag_pair_high <= {tag_pair_high[1:0], pair_high};
  end

  // rotator and window (S3 to S4)
  logic [23:0] feed_sample;
  logic [23:0] shadow_sample;
  logic [LANES-1:1][11:0] shadow_i;
  logic [LANES-1:1][11:0] shadow_q;

  assign feed_sample = tag_feed[2] ? bank_rdata[tag_feed_bank[2]][23:0] : 24'd0;
  assign shadow_sample = tag_shadow_zero[2] ? 24'd0 : bank_rdata[tag_shadow_bank[2]][23:0];

  always_ff @(posedge gclk) begin
    if (tag_shadow[2]) begin
      for (int lane = 1; lane < LANES; lane++) begin
        if (tag_shadow_lane[2] == 3'(lane)) begin
          shadow_i[lane] <= shadow_sample[11:0];
          shadow_q[lane] <= shadow_sample[23:12];
        end
      end
    end

    if (tag_op[2]) begin
      window_i[0] <= feed_sample[11:0];
      window_q[0] <= feed_sample[23:12];
      for (int lane = 1; lane < LANES; lane++) begin
        if (tag_first[2] && tag_filter[2]) begin
          window_i[lane] <= '0;
          window_q[lane] <= '0;
        end else if (tag_first[2]) begin
          window_i[lane] <= shadow_i[lane];
          window_q[lane] <= shadow_q[lane];
        end else begin
          window_i[lane] <= window_i[lane-1];
          window_q[lane] <= window_q[lane-1];
        end
      end
    end

    if (tag_pair[2]) begin
      if (tag_pair_high[2]) begin
        remod_pair_i <= {bank_rdata[3][11:0], bank_rdata[2][11:0]};
        remod_pair_q <= {bank_rdata[3][23:12], bank_rdata[2][23:12]};
      end else begin
        remod_pair_i <= {bank_rdata[1][11:0], bank_rdata[0][11:0]};
        remod_pair_q <= {bank_rdata[1][23:12], bank_rdata[0][23:12]};
      end
    end
  end

  // rem_valid comes straight from the pin, so that the port data register is clocked at the edge that takes the
  // sample
  assign gate_enable = !rst_n | rem_valid | port_valid | engine_busy | burst_start | (|bank_select) | (|tag_op)
                       | (|tag_shadow) | (|tag_pair);

endmodule
