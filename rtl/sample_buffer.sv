module sample_buffer (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,
  output logic             gate_enable,
  output logic             sample_valid,

  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [11:0]      smp_i,
  input  logic [11:0]      smp_q,
  input  logic             smp_first,

  output logic             fft_valid,
  input  logic             fft_ready,
  output logic [11:0]      fft_i,
  output logic [11:0]      fft_q,
  output logic             fft_first,

  input  logic             ctrl_enable,
  input  logic             flush,
  output logic             symbol_open,
  output logic             symbol_realign,
  output logic             symbol_dropped,
  output logic             symbol_head,
  output logic             symbol_complete,
  output logic             event_slot,

  input  logic             burst_go,
  input  logic             burst_slot,
  input  logic             burst_corrected,
  output logic             burst_start,
  output logic             burst_busy,
  output logic             capture_busy,
  output logic             head_write,
  output logic [5:0]       head_row,
  output logic [23:0]      head_pair_i,
  output logic [23:0]      head_pair_q,

  input  logic             filter_slot,
  input  logic             writeback_discard,
  input  logic             results_to_taps,
  input  logic             result_valid,
  input  logic [8:0]       result_index,
  input  logic [35:0]      result_i,
  input  logic [35:0]      result_q,
  output logic             result_pop,
  output logic             writeback_busy,

  output logic [3:0]       buffer_select,
  output logic [3:0]       buffer_write,
  output logic [3:0][9:0]  buffer_addr,
  output logic [3:0][63:0] buffer_wdata,
  output logic [3:0][63:0] buffer_wmask,
  input  logic [3:0][63:0] buffer_rdata
);

  localparam logic [63:0] LOW_SAMPLE = {40'd0, {24{1'b1}}};
  localparam logic [63:0] HIGH_SAMPLE = {8'd0, {24{1'b1}}, 32'd0};

  // port handshake on the free-running clock
  logic        ready_q;
  logic        port_valid;
  logic        port_first;
  logic [11:0] port_i;
  logic [11:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      ready_q <= ctrl_enable;
      port_valid <= smp_valid & ready_q;
    end
  end

  assign smp_ready = ready_q;
  assign sample_valid = port_valid;

  // port data on the gated clock, which smp_valid opens
  always_ff @(posedge gclk) begin
    if (smp_valid) begin
      port_first <= smp_first;
      port_i <= smp_i;
      port_q <= smp_q;
    end
  end

  // symbol framing
  logic        open;
  logic        fill_slot;
  logic [12:0] count;
  logic [1:0]  occupied;
  logic        bursting;
  logic        burst_slot_q;
  logic        burst_done;
  logic        taking;
  logic        start;
  logic        sample;
  logic        incoming;
  logic [11:0] useful_index;
  logic [1:0]  incoming_macro;
  logic [1:0]  keep_slot;

  assign taking = port_valid & !flush;
  assign symbol_realign = taking & port_first & open;
  assign symbol_dropped = taking & port_first & !open & occupied[fill_slot];
  assign start = taking & port_first & !open & !occupied[fill_slot];
  assign symbol_open = start | symbol_realign;
  assign sample = taking & !port_first & open;
  assign symbol_head = sample & (count == 13'd351);
  assign symbol_complete = sample & (count == 13'd4127);
  assign event_slot = fill_slot;

  assign useful_index = 12'(count - 13'd32);
  assign incoming = sample & (count >= 13'd32);
  assign incoming_macro = {fill_slot, useful_index[11]};

  // a flush keeps the slot that is being burst
  assign keep_slot[0] = (bursting & !burst_slot_q) | (burst_go & !burst_slot);
  assign keep_slot[1] = (bursting & burst_slot_q) | (burst_go & burst_slot);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      fill_slot <= 1'b0;
      count <= '0;
      occupied <= '0;
    end else if (flush) begin
      open <= 1'b0;
      occupied <= occupied & keep_slot & ~{2{burst_done}};
    end else begin
      if (symbol_open) begin
        open <= 1'b1;
        count <= 13'd1;
      end else if (sample) begin
        count <= count + 13'd1;
        if (symbol_complete) begin
          open <= 1'b0;
          fill_slot <= !fill_slot;
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (symbol_complete && fill_slot == 1'(slot)) begin
          occupied[slot] <= 1'b1;
        end else if (burst_done && burst_slot_q == 1'(slot)) begin
          occupied[slot] <= 1'b0;
        end
      end
    end
  end

  // head write-back: c = sat12(y - t), with t = sat13((A + 2^12) >>> 13)
  typedef enum logic [1:0] {
    WRITEBACK_IDLE,
    WRITEBACK_READ,
    WRITEBACK_WAIT,
    WRITEBACK_WRITE
  } writeback_state_t;

  writeback_state_t   writeback_state;
  logic [8:0]         writeback_index;
  logic signed [35:0] tail_sum_i;
  logic signed [35:0] tail_sum_q;
  logic signed [12:0] tail_i;
  logic signed [12:0] tail_q;
  logic [23:0]        corrected;
  logic [1:0]         writeback_macro;
  logic               writeback_request;
  logic               writeback_grant;
  logic [2:0]         writeback_pipe;

  function automatic logic signed [12:0] round_tail(input logic signed [35:0] sum);
    logic signed [36:0] rounded;
    rounded = (37'(sum) + 37'sd4096) >>> 13;
    if (rounded > 37'sd4095) begin
      return 13'sd4095;
    end else if (rounded < -37'sd4096) begin
      return -13'sd4096;
    end
    return rounded[12:0];
  endfunction

  function automatic logic [11:0] subtract_tail(input logic signed [11:0] value, input logic signed [12:0] tail);
    logic signed [13:0] difference;
    difference = 14'(value) - 14'(tail);
    if (difference > 14'sd2047) begin
      return 12'h7FF;
    end else if (difference < -14'sd2048) begin
      return 12'h800;
    end
    return difference[11:0];
  endfunction

  assign writeback_macro = {filter_slot, 1'b0};
  assign writeback_request = (writeback_state == WRITEBACK_READ || writeback_state == WRITEBACK_WRITE)
                             && !writeback_discard;
  assign writeback_grant = writeback_request && !(incoming && incoming_macro == writeback_macro);
  assign result_pop = (writeback_state == WRITEBACK_IDLE) & result_valid & !results_to_taps;
  assign writeback_busy = writeback_state != WRITEBACK_IDLE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_state <= WRITEBACK_IDLE;
    end else begin
      case (writeback_state)
        WRITEBACK_IDLE: begin
          if (result_pop && !writeback_discard) begin
            writeback_state <= WRITEBACK_READ;
          end
        end
        WRITEBACK_READ: begin
          if (writeback_discard) begin
            writeback_state <= WRITEBACK_IDLE;
          end else if (writeback_grant) begin
            writeback_state <= WRITEBACK_WAIT;
          end
        end
        WRITEBACK_WAIT: begin
          if (writeback_pipe[2]) begin
            writeback_state <= WRITEBACK_WRITE;
          end
        end
        default: begin
          if (writeback_discard || writeback_grant) begin
            writeback_state <= WRITEBACK_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (result_pop) begin
      writeback_index <= result_index;
      tail_sum_i <= result_i;
      tail_sum_q <= result_q;
    end
    tail_i <= round_tail(tail_sum_i);
    tail_q <= round_tail(tail_sum_q);
    if (writeback_pipe[2]) begin
      if (writeback_index[0]) begin
        corrected <= {subtract_tail(buffer_rdata[writeback_macro][55:44], tail_q),
                      subtract_tail(buffer_rdata[writeback_macro][43:32], tail_i)};
      end else begin
        corrected <= {subtract_tail(buffer_rdata[writeback_macro][23:12], tail_q),
                      subtract_tail(buffer_rdata[writeback_macro][11:0], tail_i)};
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pipe <= '0;
    end else begin
      writeback_pipe <= {writeback_pipe[1:0], writeback_grant & (writeback_state == WRITEBACK_READ)};
    end
  end

  // burst reads, two samples a word
  logic        corrected_q;
  logic [11:0] read_word;
  logic [2:0]  outstanding;
  logic        burst_issue;
  logic        burst_grant;
  logic [1:0]  burst_macro;
  logic [2:0]  burst_pipe;
  logic [2:0][1:0] burst_macro_pipe;
  logic [2:0][5:0] burst_word_pipe;
  logic [2:0]  capture_pipe;
  logic        word_pop;

  assign burst_macro = {burst_slot_q, read_word[10]};
  assign burst_issue = bursting & !read_word[11] & (outstanding != 3'd4);
  assign burst_grant = burst_issue && !(incoming && incoming_macro == burst_macro)
                       && !(writeback_request && writeback_macro == burst_macro);
  assign burst_busy = bursting | burst_go;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bursting <= 1'b0;
      burst_slot_q <= 1'b0;
      corrected_q <= 1'b0;
      capture_busy <= 1'b0;
      read_word <= '0;
      outstanding <= '0;
      burst_pipe <= '0;
      capture_pipe <= '0;
    end else begin
      if (burst_go) begin
        bursting <= 1'b1;
        burst_slot_q <= burst_slot;
        corrected_q <= burst_corrected;
        capture_busy <= burst_corrected;
        read_word <= '0;
      end else begin
        if (burst_done) begin
          bursting <= 1'b0;
        end
        if (burst_grant) begin
          read_word <= read_word + 12'd1;
        end
        if (head_write && head_row == 6'd44) begin
          capture_busy <= 1'b0;
        end
      end
      outstanding <= outstanding + 3'(burst_grant) - 3'(word_pop);
      burst_pipe <= {burst_pipe[1:0], burst_grant};
      capture_pipe <= {capture_pipe[1:0], burst_grant & corrected_q & (read_word < 12'd45)};
    end
  end

  always_ff @(posedge gclk) begin
    burst_macro_pipe <= {burst_macro_pipe[1:0], burst_macro};
    burst_word_pipe <= {burst_word_pipe[1:0], read_word[5:0]};
  end

  // capture of c[0..89] for the error pass
  logic [23:0] burst_even;
  logic [23:0] burst_odd;

  assign burst_even = buffer_rdata[burst_macro_pipe[2]][23:0];
  assign burst_odd = buffer_rdata[burst_macro_pipe[2]][55:32];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      head_write <= 1'b0;
    end else begin
      head_write <= capture_pipe[2];
    end
  end

  always_ff @(posedge gclk) begin
    if (capture_pipe[2]) begin
      head_row <= burst_word_pipe[2];
      head_pair_i <= {burst_odd[11:0], burst_even[11:0]};
      head_pair_q <= {burst_odd[23:12], burst_even[23:12]};
    end
  end

  // word queue between the macros and the output slice
  logic [3:0][47:0] queue_word;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_half;
  logic [11:0]      sample_count;
  logic [23:0]      queue_sample;
  logic             slice_push;
  logic             skid_valid;
  logic [11:0]      skid_i;
  logic [11:0]      skid_q;
  logic             skid_first;
  logic             skid_last;
  logic             main_last;

  assign queue_sample = queue_half ? queue_word[queue_read][47:24] : queue_word[queue_read][23:0];
  assign slice_push = (queue_count != '0) & !skid_valid;
  assign word_pop = slice_push & queue_half;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      queue_half <= 1'b0;
      sample_count <= '0;
    end else begin
      if (burst_pipe[2]) begin
        queue_write <= queue_write + 2'd1;
      end
      if (word_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(burst_pipe[2]) - 3'(word_pop);
      if (slice_push) begin
        queue_half <= !queue_half;
        sample_count <= sample_count + 12'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (burst_pipe[2]) begin
      queue_word[queue_write] <= {burst_odd, burst_even};
    end
  end

  // output slice at the fft_ pins
  logic main_load;

  assign main_load = !fft_valid | fft_ready;
  assign burst_done = fft_valid & fft_ready & main_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      skid_valid <= 1'b0;
      burst_start <= 1'b0;
    end else begin
      burst_start <= 1'b0;
      if (main_load) begin
        if (skid_valid) begin
          fft_valid <= 1'b1;
          skid_valid <= 1'b0;
          burst_start <= skid_first;
        end else begin
          fft_valid <= slice_push;
          burst_start <= slice_push & (sample_count == '0);
        end
      end else if (slice_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fft_first <= 1'b0;
    end else if (main_load) begin
      fft_first <= skid_valid ? skid_first : sample_count == '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (main_load) begin
      if (skid_valid) begin
        fft_i <= skid_i;
        fft_q <= skid_q;
        main_last <= skid_last;
      end else begin
        fft_i <= queue_sample[11:0];
        fft_q <= queue_sample[23:12];
        main_last <= sample_count == 12'd4095;
      end
    end else if (slice_push) begin
      skid_i <= queue_sample[11:0];
      skid_q <= queue_sample[23:12];
      skid_first <= sample_count == '0;
      skid_last <= sample_count == 12'd4095;
    end
  end

  // macro requests (S0)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_select <= '0;
      buffer_write <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        buffer_select[macro] <= (incoming && incoming_macro == 2'(macro))
                                || (writeback_grant && writeback_macro == 2'(macro))
                                || (burst_grant && burst_macro == 2'(macro));
        buffer_write[macro] <= (incoming && incoming_macro == 2'(macro))
                               || (writeback_grant && writeback_macro == 2'(macro)
                                   && writeback_state == WRITEBACK_WRITE);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (incoming && incoming_macro == 2'(macro)) begin
        buffer_addr[macro] <= useful_index[10:1];
        buffer_wdata[macro] <= {8'd0, port_q, port_i, 8'd0, port_q, port_i};
        buffer_wmask[macro] <= useful_index[0] ? HIGH_SAMPLE : LOW_SAMPLE;
      end else if (writeback_request && writeback_macro == 2'(macro)) begin
        buffer_addr[macro] <= {2'd0, writeback_index[8:1]};
        buffer_wdata[macro] <= {8'd0, corrected, 8'd0, corrected};
        buffer_wmask[macro] <= writeback_index[0] ? HIGH_SAMPLE : LOW_SAMPLE;
      end else begin
        buffer_addr[macro] <= read_word[9:0];
        buffer_wdata[macro] <= {8'd0, corrected, 8'd0, corrected};
        buffer_wmask[macro] <= LOW_SAMPLE;
      end
    end
  end

  // The gate also opens in reset, so that gated registers take their reset values even where the reset never
  // toggles, as in a two-state simulation that starts in reset. smp_valid comes straight from the pin, so that the
  // port data register is clocked at the edge that takes the sample.
  assign gate_enable = !rst_n | smp_valid | port_valid | burst_go | bursting | burst_start | head_write
                       | writeback_busy | (result_valid & !results_to_taps) | (|buffer_select) | (|burst_pipe)
                       | (|writeback_pipe) | (flush & (open | (|occupied)));

endmodule
