module tap_store #(
  parameter int LANES = 4
) (
  input  logic                   gclk,
  input  logic                   rst_n,
  output logic                   gate_enable,

  input  logic                   engine_busy,
  input  logic                   op_valid,
  input  logic [1:0]             op_mode,
  input  logic [8:0]             op_index,
  input  logic [LANES-1:0]       op_mask,
  output logic [LANES-1:0][23:0] operand_i,
  output logic [LANES-1:0][23:0] operand_q,
  input  logic [23:0]            remod_pair_i,
  input  logic [23:0]            remod_pair_q,

  input  logic                   capture_busy,
  input  logic                   head_write,
  input  logic [5:0]             head_row,
  input  logic [23:0]            head_pair_i,
  input  logic [23:0]            head_pair_q,

  input  logic                   results_to_taps,
  input  logic                   result_valid,
  input  logic [8:0]             result_index,
  input  logic [35:0]            result_i,
  input  logic [35:0]            result_q,
  output logic                   result_pop,
  input  logic [4:0]             mu,
  output logic                   update_busy,

  input  logic                   tap_req,
  input  logic                   tap_write,
  input  logic [8:0]             tap_index,
  input  logic [23:0]            tap_wdata_i,
  input  logic [23:0]            tap_wdata_q,
  output logic                   tap_ack,
  output logic [23:0]            tap_rdata_i,
  output logic [23:0]            tap_rdata_q,
  output logic                   taps_ready,
  output logic                   tap_access_busy,

  output logic                   sram_select,
  output logic                   sram_write,
  output logic [8:0]             sram_addr,
  output logic [63:0]            sram_wdata,
  output logic [63:0]            sram_wmask,
  input  logic [57:0]            sram_rdata
);

  localparam logic [1:0] MODE_FILTER = 2'd0;
  localparam logic [1:0] MODE_GRADIENT = 2'd1;
  localparam logic [1:0] MODE_ERRORS = 2'd2;

  localparam logic [8:0] HEAD_ROWS = 9'd320;
  localparam logic [63:0] TAP_MASK = {16'd0, {48{1'b1}}};
  localparam logic [63:0] PAIR_MASK = {6'd0, {26{1'b1}}, 6'd0, {26{1'b1}}};

  localparam logic [2:0] READ_NONE = 3'd0;
  localparam logic [2:0] READ_TAP = 3'd1;
  localparam logic [2:0] READ_ERRORS = 3'd2;
  localparam logic [2:0] READ_HEAD = 3'd3;
  localparam logic [2:0] READ_UPDATE = 3'd4;
  localparam logic [2:0] READ_ACCESS = 3'd5;

  // tap clear after reset
  logic       clearing;
  logic [8:0] clear_row;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 9'd1;
      if (clear_row == 9'd319) begin
        clearing <= 1'b0;
      end
    end
  end

  assign taps_ready = !clearing;

  // error pass: e = c - r, written back over the captured head values
  logic        error_valid_s4;
  logic [5:0]  error_row_s4;
  logic [25:0] head_even_s4;
  logic [25:0] head_odd_s4;
  logic        error_valid_s5;
  logic [5:0]  error_row_s5;
  logic [63:0] error_word_s5;

  // requests (S0)
  logic        op_read;
  logic [8:0]  op_row;
  logic        update_read_request;
  logic        update_write_request;
  logic        access_start;
  logic        update_grant;
  logic [8:0]  update_row;
  logic [47:0] update_word;

  logic        request_select;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [63:0] request_wdata;
  logic [63:0] request_wmask;
  logic [2:0]  request_kind;

  always_comb begin
    op_read = 1'b0;
    op_row = op_index;
    if (op_valid) begin
      case (op_mode)
        MODE_FILTER: begin
          op_read = 1'b1;
          op_row = op_index;
        end
        MODE_GRADIENT: begin
          op_read = !op_index[0];
          op_row = HEAD_ROWS + 9'(op_index[8:1]);
        end
        default: begin
          op_read = 1'b1;
          op_row = HEAD_ROWS + op_index;
        end
      endcase
    end
  end

  always_comb begin
    request_select = 1'b1;
    request_write = 1'b0;
    request_addr = op_row;
    request_wdata = '0;
    request_wmask = TAP_MASK;
    request_kind = READ_NONE;
    update_grant = 1'b0;
    if (clearing) begin
      request_write = 1'b1;
      request_addr = clear_row;
    end else if (head_write) begin
      request_write = 1'b1;
      request_addr = HEAD_ROWS + 9'(head_row);
      request_wdata = {6'd0, head_pair_q[23], head_pair_q[23:12], head_pair_i[23], head_pair_i[23:12],
                       6'd0, head_pair_q[11], head_pair_q[11:0], head_pair_i[11], head_pair_i[11:0]};
      request_wmask = PAIR_MASK;
    end else if (op_read) begin
      request_kind = (op_mode == MODE_FILTER) ? READ_TAP : (op_mode == MODE_GRADIENT) ? READ_ERRORS : READ_HEAD;
    end else if (error_valid_s5) begin
      request_write = 1'b1;
      request_addr = HEAD_ROWS + 9'(error_row_s5);
      request_wdata = error_word_s5;
      request_wmask = PAIR_MASK;
    end else if (update_read_request | update_write_request) begin
      update_grant = 1'b1;
      request_write = update_write_request;
      request_addr = update_row;
      request_wdata = {16'd0, update_word};
      request_kind = update_write_request ? READ_NONE : READ_UPDATE;
    end else if (access_start && tap_index < HEAD_ROWS) begin
      request_write = tap_write;
      request_addr = tap_index;
      request_wdata = {16'd0, tap_wdata_q, tap_wdata_i};
      request_kind = tap_write ? READ_NONE : READ_ACCESS;
    end else begin
      request_select = 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_select <= request_select;
      sram_write <= request_write;
    end
  end

  always_ff @(posedge gclk) begin
    sram_addr <= request_addr;
    sram_wdata <= request_wdata;
    sram_wmask <= request_wmask;
  end

  // read and operation tags, S1 to S3
  logic [2:0][2:0]        kind_pipe;
  logic [2:0]             lane_op_pipe;
  logic [2:0]             gradient_pipe;
  logic [2:0]             odd_pipe;
  logic [2:0][LANES-1:0]  mask_pipe;
  logic [2:0][5:0]        row_pipe;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kind_pipe <= '0;
      lane_op_pipe <= '0;
    end else begin
      kind_pipe <= {kind_pipe[1:0], request_kind};
      lane_op_pipe <= {lane_op_pipe[1:0], op_valid & (op_mode != MODE_ERRORS)};
    end
  end

  always_ff @(posedge gclk) begin
    gradient_pipe <= {gradient_pipe[1:0], op_mode == MODE_GRADIENT};
    odd_pipe <= {odd_pipe[1:0], op_index[0]};
    mask_pipe <= {mask_pipe[1:0], op_mask};
    row_pipe <= {row_pipe[1:0], op_index[5:0]};
  end

  // broadcast (S3 to S4)
  logic [25:0] error_pending;
  logic [23:0] broadcast_i;
  logic [23:0] broadcast_q;

  always_comb begin
    if (!gradient_pipe[2]) begin
      broadcast_i = sram_rdata[23:0];
      broadcast_q = sram_rdata[47:24];
    end else if (odd_pipe[2]) begin
      broadcast_i = {error_pending[12:0], 11'd0};
      broadcast_q = {error_pending[25:13], 11'd0};
    end else begin
      broadcast_i = {sram_rdata[12:0], 11'd0};
      broadcast_q = {sram_rdata[25:13], 11'd0};
    end
  end

  always_ff @(posedge gclk) begin
    if (kind_pipe[2] == READ_ERRORS) begin
      error_pending <= sram_rdata[57:32];
    end
    if (lane_op_pipe[2]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        operand_i[lane] <= mask_pipe[2][lane] ? broadcast_i : '0;
        operand_q[lane] <= mask_pipe[2][lane] ? broadcast_q : '0;
      end
    end
  end

  // error pass pipeline (S3 to S5)
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid_s4 <= 1'b0;
      error_valid_s5 <= 1'b0;
    end else begin
      error_valid_s4 <= kind_pipe[2] == READ_HEAD;
      error_valid_s5 <= error_valid_s4;
    end
  end

  logic signed [12:0] error_even_i;
  logic signed [12:0] error_even_q;
  logic signed [12:0] error_odd_i;
  logic signed [12:0] error_odd_q;

  assign error_even_i = $signed(head_even_s4[12:0]) - 13'(signed'(remod_pair_i[11:0]));
  assign error_even_q = $signed(head_even_s4[25:13]) - 13'(signed'(remod_pair_q[11:0]));
  assign error_odd_i = $signed(head_odd_s4[12:0]) - 13'(signed'(remod_pair_i[23:12]));
  assign error_odd_q = $signed(head_odd_s4[25:13]) - 13'(signed'(remod_pair_q[23:12]));

  always_ff @(posedge gclk) begin
    head_even_s4 <= sram_rdata[25:0];
    head_odd_s4 <= sram_rdata[57:32];
    error_row_s4 <= row_pipe[2];
    error_row_s5 <= error_row_s4;
    error_word_s5 <= {6'd0, error_odd_q, error_odd_i, 6'd0, error_even_q, error_even_i};
  end

  // tap updates: w = sat24(w + (g >>> MU)), one tap at a time in the free cycles
  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_READ,
    UPDATE_WAIT,
    UPDATE_WRITE
  } update_state_t;

  // the sum and its saturation take a cycle each, because the 26-bit add alone fills most of the period at the
  // slow corner
  logic               sum_valid;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;

  update_state_t      update_state;
  logic signed [35:0] gradient_i;
  logic signed [35:0] gradient_q;
  logic signed [35:0] shifted_i;
  logic signed [35:0] shifted_q;
  logic signed [24:0] step_i;
  logic signed [24:0] step_q;

  function automatic logic signed [24:0] saturate_25(input logic signed [35:0] value);
    if (value > 36'sd16777215) begin
      return 25'sd16777215;
    end else if (value < -36'sd16777216) begin
      return -25'sd16777216;
    end
    return value[24:0];
  endfunction

  function automatic logic [23:0] saturate_24(input logic signed [25:0] sum);
    if (sum > 26'sd8388607) begin
      return 24'h7FFFFF;
    end else if (sum < -26'sd8388608) begin
      return 24'h800000;
    end
    return sum[23:0];
  endfunction

  assign update_read_request = update_state == UPDATE_READ;
  assign update_write_request = update_state == UPDATE_WRITE;
  assign result_pop = (update_state == UPDATE_IDLE) & result_valid & results_to_taps;
  assign update_busy = update_state != UPDATE_IDLE;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= kind_pipe[2] == READ_UPDATE;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      update_state <= UPDATE_IDLE;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (result_pop) begin
            update_state <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          if (update_grant) begin
            update_state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (sum_valid) begin
            update_state <= UPDATE_WRITE;
          end
        end
        default: begin
          if (update_grant) begin
            update_state <= UPDATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (result_pop) begin
      update_row <= result_index;
      gradient_i <= result_i;
      gradient_q <= result_q;
    end
    shifted_i <= gradient_i >>> mu;
    shifted_q <= gradient_q >>> mu;
    step_i <= saturate_25(shifted_i);
    step_q <= saturate_25(shifted_q);
    if (kind_pipe[2] == READ_UPDATE) begin
      sum_i <= 26'(signed'(sram_rdata[23:0])) + 26'(step_i);
      sum_q <= 26'(signed'(sram_rdata[47:24])) + 26'(step_q);
    end
    if (sum_valid) begin
      update_word <= {saturate_24(sum_q), saturate_24(sum_i)};
    end
  end

  // register access from the AXI side
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_ACK
  } access_state_t;

  access_state_t access_state;

  assign access_start = (access_state == ACCESS_IDLE) & tap_req & taps_ready & !engine_busy & !capture_busy
                        & !head_write;
  assign tap_access_busy = access_state == ACCESS_WAIT;
  assign tap_ack = access_state == ACCESS_ACK;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      tap_rdata_i <= '0;
      tap_rdata_q <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            if (tap_write || tap_index >= HEAD_ROWS) begin
              access_state <= ACCESS_ACK;
              tap_rdata_i <= '0;
              tap_rdata_q <= '0;
            end else begin
              access_state <= ACCESS_WAIT;
            end
          end
        end
        ACCESS_WAIT: begin
          if (kind_pipe[2] == READ_ACCESS) begin
            access_state <= ACCESS_ACK;
            tap_rdata_i <= sram_rdata[23:0];
            tap_rdata_q <= sram_rdata[47:24];
          end
        end
        default: begin
          if (!tap_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  assign gate_enable = !rst_n | clearing | engine_busy | head_write | tap_req | (access_state != ACCESS_IDLE) | sram_select
                       | (|kind_pipe) | (|lane_op_pipe) | error_valid_s4 | error_valid_s5
                       | update_busy | (result_valid & results_to_taps);

endmodule
