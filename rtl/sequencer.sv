module sequencer #(
  parameter int LANES = 4,
  parameter int BUDGET = 30000
) (
  input  logic             gclk,
  input  logic             rst_n,
  output logic             gate_enable,

  input  logic             ctrl_enable,
  input  logic             ctrl_adapt,
  input  logic [4:0]       ctrl_mu,
  input  logic             cnt_clear,
  output logic             flush,
  output logic [4:0]       mu,

  input  logic             sample_valid,
  input  logic             symbol_open,
  input  logic             symbol_realign,
  input  logic             symbol_dropped,
  input  logic             symbol_head,
  input  logic             symbol_complete,
  input  logic             event_slot,
  input  logic             burst_start,
  input  logic             burst_busy,
  input  logic             capture_busy,
  input  logic             writeback_busy,
  output logic             burst_go,
  output logic             burst_slot,
  output logic             burst_corrected,
  output logic             filter_slot,
  output logic             writeback_discard,

  input  logic             rem_complete,
  input  logic             rem_abandon,
  output logic             rem_awaited,

  input  logic             taps_ready,
  input  logic             tap_access_busy,
  input  logic             update_busy,
  output logic             engine_busy,

  input  logic             queue_room,
  input  logic             queue_empty,
  output logic             results_to_taps,

  output logic             op_valid,
  output logic             op_first,
  output logic [1:0]       op_mode,
  output logic [8:0]       op_index,
  output logic [8:0]       op_base,
  output logic [LANES-1:0] op_mask,
  output logic             feed_valid,
  output logic             feed_zero,
  output logic [8:0]       feed_offset,
  output logic             shadow_valid,
  output logic             shadow_zero,
  output logic [2:0]       shadow_lane,
  output logic [8:0]       shadow_offset,

  output logic             lane_gate_enable,
  output logic             lane_valid,
  output logic             lane_first,
  output logic             lane_last,
  output logic             lane_gradient,

  output logic [15:0]      cnt_symbols,
  output logic [15:0]      cnt_corrected,
  output logic [15:0]      cnt_late,
  output logic [15:0]      cnt_dropped,
  output logic [15:0]      cnt_realign
);

  localparam logic [1:0] MODE_FILTER = 2'd0;
  localparam logic [1:0] MODE_GRADIENT = 2'd1;
  localparam logic [1:0] MODE_ERRORS = 2'd2;

  localparam int GROUPS = (320 + LANES - 1) / LANES;
  localparam logic [8:0] LAST_BASE = 9'((GROUPS - 1) * LANES);
  localparam logic [8:0] STEP = 9'(LANES);
  localparam logic [15:0] DEADLINE = 16'(BUDGET - 1);

  localparam logic [1:0] HISTORY_NONE = 2'd0;
  localparam logic [1:0] HISTORY_PENDING = 2'd1;
  localparam logic [1:0] HISTORY_READY = 2'd2;

  typedef enum logic [3:0] {
    IDLE,
    PREP_ADAPT,
    ERRORS,
    ERRORS_DRAIN,
    PROLOGUE,
    GRADIENT,
    GRADIENT_DRAIN,
    PREP_FILTER,
    FILTER,
    FILTER_DRAIN
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // enable
  logic enable_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ctrl_enable;
    end
  end

  assign flush = !enable_q;

  // symbol records, one per buffer slot
  logic [1:0] live;
  logic [1:0] linked;
  logic [1:0] head;
  logic [1:0] complete;
  logic [1:0] filtered;
  logic       front;
  logic       next_linked;
  logic [1:0] history;
  logic       filter_cancel;
  logic       last_corrected;
  logic       adapt_candidate;
  logic [15:0] loop_count;

  logic engine_idle;
  logic can_start;
  logic adapt_start;
  logic filter_ready;
  logic filter_start;
  logic corrected_ready;
  logic burst_ready;
  logic burst_now;
  logic filter_done;
  logic deadline_missed;

  assign engine_idle = phase == IDLE;
  assign can_start = engine_idle & taps_ready & !capture_busy & !burst_go;
  assign adapt_start = can_start & adapt_candidate & ctrl_adapt;
  assign filter_ready = live[front] & linked[front] & head[front] & !filtered[front] & (history == HISTORY_READY);
  assign filter_start = can_start & !adapt_candidate & filter_ready;
  assign corrected_ready = linked[front] & (history == HISTORY_READY);
  assign burst_ready = live[front] & complete[front] & !burst_busy & !burst_go & (history != HISTORY_PENDING)
                       & (!corrected_ready | filtered[front]);
  assign burst_now = engine_idle & !adapt_candidate & !filter_start & burst_ready & !flush;
  assign filter_done = (phase == FILTER_DRAIN) & queue_empty & !writeback_busy;
  assign deadline_missed = rem_awaited & !rem_complete & (rem_abandon | (loop_count == DEADLINE));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      linked <= '0;
      head <= '0;
      complete <= '0;
      filtered <= '0;
      front <= 1'b0;
      next_linked <= 1'b0;
    end else if (flush) begin
      live <= '0;
      next_linked <= 1'b0;
    end else begin
      if (symbol_open) begin
        live[event_slot] <= 1'b1;
        linked[event_slot] <= next_linked & !symbol_realign;
        head[event_slot] <= 1'b0;
        complete[event_slot] <= 1'b0;
        filtered[event_slot] <= 1'b0;
        if (!live[!event_slot]) begin
          front <= event_slot;
        end
      end
      if (symbol_head) begin
        head[event_slot] <= 1'b1;
      end
      if (symbol_complete) begin
        complete[event_slot] <= 1'b1;
      end
      if (symbol_open | symbol_dropped) begin
        next_linked <= 1'b0;
      end else if (symbol_complete) begin
        next_linked <= 1'b1;
      end
      if (filter_done & !filter_cancel) begin
        filtered[filter_slot] <= 1'b1;
      end
      if (burst_now) begin
        live[front] <= 1'b0;
        front <= !front;
      end
    end
  end

  // burst requests
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      burst_go <= 1'b0;
      burst_slot <= 1'b0;
      burst_corrected <= 1'b0;
      last_corrected <= 1'b0;
    end else begin
      burst_go <= burst_now;
      if (burst_now) begin
        burst_slot <= front;
        burst_corrected <= corrected_ready;
        last_corrected <= corrected_ready;
      end
    end
  end

  // loop from burst start to the last remodulated sample
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rem_awaited <= 1'b0;
      loop_count <= '0;
      history <= HISTORY_NONE;
      adapt_candidate <= 1'b0;
    end else begin
      if (flush) begin
        rem_awaited <= 1'b0;
      end else if (burst_start) begin
        rem_awaited <= 1'b1;
      end else if (rem_complete | deadline_missed) begin
        rem_awaited <= 1'b0;
      end

      if (burst_start) begin
        loop_count <= '0;
      end else if (rem_awaited) begin
        loop_count <= loop_count + 16'd1;
      end

      if (flush) begin
        history <= HISTORY_NONE;
      end else if (burst_now) begin
        history <= HISTORY_PENDING;
      end else if (rem_awaited & rem_complete) begin
        history <= HISTORY_READY;
      end else if (deadline_missed) begin
        history <= HISTORY_NONE;
      end

      if (rem_awaited & rem_complete) begin
        adapt_candidate <= last_corrected;
      end else if (adapt_start | !ctrl_adapt) begin
        adapt_candidate <= 1'b0;
      end
    end
  end

  // lane phases
  logic [8:0]  lo_base;
  logic [8:0]  hi_base;
  logic        take_high;
  logic [8:0]  groups_left;
  logic        in_group;
  logic [8:0]  base;
  logic [8:0]  length;
  logic [8:0]  step_count;
  logic [LANES-1:0] mask;
  logic [2:0]  shadow_left;
  logic [2:0]  shadow_next_lane;
  logic [8:0]  shadow_base;
  logic [6:0]  error_count;
  logic [3:0]  drain_count;
  logic        gradient_phase;

  logic [8:0]  pick_base;
  logic [8:0]  pick_length;
  logic [LANES-1:0] pick_mask;
  logic        group_start;
  logic        group_step;
  logic [8:0]  op_step;
  logic [8:0]  op_group_base;
  logic [8:0]  next_feed;
  logic        next_feed_zero;
  logic [9:0]  shadow_sum;
  logic        shadow_masked;
  logic [8:0]  next_shadow;
  logic        shadow_conflict;
  logic        shadow_fetch;

  assign pick_base = take_high ? hi_base : lo_base;

  always_comb begin
    if (gradient_phase) begin
      pick_length = (pick_base + STEP < 9'd90) ? pick_base + STEP : 9'd90;
    end else begin
      pick_length = 9'd320 - pick_base;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pick_mask[lane] = (pick_base + 9'(lane)) < 9'd320;
    end
  end

  assign group_step = (phase == GRADIENT || phase == FILTER) && in_group;
  assign group_start = (phase == GRADIENT || phase == FILTER) && !in_group && groups_left != '0 && queue_room
                       && !filter_cancel;
  assign op_step = group_start ? 9'd0 : step_count;
  assign op_group_base = group_start ? pick_base : base;

  // history offsets, counted from x[3776]
  always_comb begin
    if (gradient_phase) begin
      next_feed = 9'd319 - op_group_base + op_step;
    end else begin
      next_feed = 9'd319 - op_step;
    end
  end

  assign next_feed_zero = next_feed > 9'd319;

  assign shadow_sum = 10'(shadow_base) + 10'(shadow_next_lane);
  assign shadow_masked = shadow_sum > 10'd319;
  assign next_shadow = 9'(10'd319 - shadow_sum);

  // the feed and the shadow read one bank each. a fetch that would hit the bank of the feed waits one cycle, and
  // after that their banks drift apart by an odd amount, so one wait per group is the most.
  assign shadow_conflict = (group_start | group_step) & !next_feed_zero & !shadow_masked
                           & (next_shadow[1:0] == next_feed[1:0]);
  assign shadow_fetch = (shadow_left != '0) && (phase == PROLOGUE || (phase == GRADIENT && group_step))
                        && !shadow_conflict;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (adapt_start) begin
          phase_next = PREP_ADAPT;
        end else if (filter_start) begin
          phase_next = PREP_FILTER;
        end
      end
      PREP_ADAPT: begin
        if (!tap_access_busy) begin
          phase_next = ERRORS;
        end
      end
      ERRORS: begin
        if (error_count == 7'd89) begin
          phase_next = ERRORS_DRAIN;
        end
      end
      ERRORS_DRAIN: begin
        if (drain_count == '0) begin
          phase_next = PROLOGUE;
        end
      end
      PROLOGUE: begin
        if (shadow_left == 3'd1) begin
          phase_next = GRADIENT;
        end
      end
      GRADIENT: begin
        if (!in_group && groups_left == '0) begin
          phase_next = GRADIENT_DRAIN;
        end
      end
      GRADIENT_DRAIN: begin
        if (queue_empty && !update_busy) begin
          phase_next = IDLE;
        end
      end
      PREP_FILTER: begin
        if (!tap_access_busy) begin
          phase_next = FILTER;
        end
      end
      FILTER: begin
        if (!in_group && (groups_left == '0 || filter_cancel)) begin
          phase_next = FILTER_DRAIN;
        end
      end
      FILTER_DRAIN: begin
        if (filter_done) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      gradient_phase <= 1'b0;
      filter_slot <= 1'b0;
      filter_cancel <= 1'b0;
      mu <= '0;
      error_count <= '0;
      drain_count <= '0;
      lo_base <= '0;
      hi_base <= '0;
      take_high <= 1'b0;
      groups_left <= '0;
      in_group <= 1'b0;
      base <= '0;
      length <= '0;
      step_count <= '0;
      mask <= '0;
      shadow_left <= '0;
      shadow_next_lane <= '0;
      shadow_base <= '0;
    end else begin
      phase <= phase_next;

      // phase set-up
      if (phase == IDLE && adapt_start) begin
        gradient_phase <= 1'b1;
      end else if (phase == IDLE && filter_start) begin
        gradient_phase <= 1'b0;
        filter_slot <= front;
      end

      if (phase == IDLE) begin
        filter_cancel <= 1'b0;
      end else if ((phase == PREP_FILTER || phase == FILTER || phase == FILTER_DRAIN)
                   && (flush || (symbol_realign && event_slot == filter_slot))) begin
        filter_cancel <= 1'b1;
      end

      if (phase == PREP_ADAPT) begin
        error_count <= '0;
      end else if (phase == ERRORS) begin
        error_count <= error_count + 7'd1;
      end

      if (phase == ERRORS) begin
        drain_count <= 4'd7;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 4'd1;
      end

      if (phase == ERRORS_DRAIN) begin
        mu <= ctrl_mu;
      end

      // group order: the last group, the first, the second last, the second, and so on
      if (phase == PREP_ADAPT || phase == PREP_FILTER) begin
        lo_base <= '0;
        hi_base <= LAST_BASE;
        take_high <= 1'b1;
        groups_left <= 9'(GROUPS);
        in_group <= 1'b0;
      end else if (group_start) begin
        take_high <= !take_high;
        if (take_high) begin
          hi_base <= hi_base - STEP;
        end else begin
          lo_base <= lo_base + STEP;
        end
        groups_left <= groups_left - 9'd1;
        base <= pick_base;
        length <= pick_length;
        mask <= pick_mask;
        step_count <= 9'd1;
        in_group <= pick_length != 9'd1;
      end else if (group_step) begin
        step_count <= step_count + 9'd1;
        if (step_count == length - 9'd1) begin
          in_group <= 1'b0;
        end
      end

      // shadow window fetches for the group after the current one
      if (phase == ERRORS_DRAIN) begin
        shadow_base <= LAST_BASE;
        shadow_next_lane <= 3'd1;
        shadow_left <= 3'(LANES - 1);
      end else if (phase == GRADIENT && group_start) begin
        shadow_base <= take_high ? lo_base : hi_base;
        shadow_next_lane <= 3'd1;
        shadow_left <= (groups_left > 9'd1) ? 3'(LANES - 1) : 3'd0;
      end else if (shadow_fetch) begin
        shadow_next_lane <= shadow_next_lane + 3'd1;
        shadow_left <= shadow_left - 3'd1;
      end
    end
  end

  // operation issue (S0)
  logic op_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_mode <= MODE_FILTER;
      op_index <= '0;
      op_base <= '0;
      op_mask <= '0;
      feed_valid <= 1'b0;
      feed_zero <= 1'b0;
      feed_offset <= '0;
      shadow_valid <= 1'b0;
      shadow_zero <= 1'b0;
      shadow_lane <= '0;
      shadow_offset <= '0;
    end else begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      feed_valid <= 1'b0;
      shadow_valid <= 1'b0;

      if (phase == ERRORS) begin
        op_valid <= !error_count[0];
        op_mode <= MODE_ERRORS;
        op_index <= 9'(error_count >> 1);
      end

      if (group_start | group_step) begin
        op_valid <= 1'b1;
        op_first <= group_start;
        op_last <= group_start ? (pick_length == 9'd1) : (step_count == length - 9'd1);
        op_mode <= gradient_phase ? MODE_GRADIENT : MODE_FILTER;
        op_index <= gradient_phase ? op_step : op_group_base + op_step;
        op_base <= op_group_base;
        op_mask <= group_start ? pick_mask : mask;
        feed_valid <= 1'b1;
        feed_zero <= next_feed_zero;
        feed_offset <= next_feed;
      end

      if (shadow_fetch) begin
        shadow_valid <= 1'b1;
        shadow_zero <= shadow_masked;
        shadow_lane <= shadow_next_lane;
        shadow_offset <= next_shadow;
      end
    end
  end

  assign engine_busy = phase != IDLE;
  assign results_to_taps = gradient_phase;
  assign writeback_discard = filter_cancel;
  assign lane_gate_enable = !rst_n | (phase != IDLE);

  // lane controls follow the operands, four cycles behind the issue
  logic [3:0] lane_valid_pipe;
  logic [3:0] lane_first_pipe;
  logic [3:0] lane_last_pipe;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_pipe <= '0;
      lane_first_pipe <= '0;
      lane_last_pipe <= '0;
    end else begin
      lane_valid_pipe <= {lane_valid_pipe[2:0], op_valid & (op_mode != MODE_ERRORS)};
      lane_first_pipe <= {lane_first_pipe[2:0], op_first};
      lane_last_pipe <= {lane_last_pipe[2:0], op_last};
    end
  end

  assign lane_valid = lane_valid_pipe[3];
  assign lane_first = lane_first_pipe[3];
  assign lane_last = lane_last_pipe[3];
  assign lane_gradient = gradient_phase;

  // clock gate enable
  // Every register here holds unless one of these terms is set, so the clock stops while the block waits for
  // smp_first with nothing pending. The gate is also open in reset, for a two-state simulation that starts in
  // reset.
  assign gate_enable = !rst_n | (ctrl_enable ^ enable_q) | sample_valid | cnt_clear | !engine_idle | filter_cancel
                       | burst_go | burst_start | rem_awaited | adapt_candidate | (live[front] & complete[front])
                       | filter_ready | (flush & ((|live) | next_linked | (history != HISTORY_NONE)))
                       | (|lane_valid_pipe);

  // event counters
  logic late_event;
  logic corrected_event;

  assign late_event = deadline_missed;
  assign corrected_event = burst_now & corrected_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_symbols <= '0;
      cnt_corrected <= '0;
      cnt_late <= '0;
      cnt_dropped <= '0;
      cnt_realign <= '0;
    end else if (cnt_clear) begin
      cnt_symbols <= '0;
      cnt_corrected <= '0;
      cnt_late <= '0;
      cnt_dropped <= '0;
      cnt_realign <= '0;
    end else begin
      if (symbol_complete && cnt_symbols != '1) begin
        cnt_symbols <= cnt_symbols + 16'd1;
      end
      if (corrected_event && cnt_corrected != '1) begin
        cnt_corrected <= cnt_corrected + 16'd1;
      end
      if (late_event && cnt_late != '1) begin
        cnt_late <= cnt_late + 16'd1;
      end
      if (symbol_dropped && cnt_dropped != '1) begin
        cnt_dropped <= cnt_dropped + 16'd1;
      end
      if (symbol_realign && cnt_realign != '1) begin
        cnt_realign <= cnt_realign + 16'd1;
      end
    end
  end

endmodule
