// ---------------------------------------------------------------------------
// sweep_engine.sv : sweep requests, row schedule, matches and tail
// ---------------------------------------------------------------------------

module sweep_engine
  import luque_pkg::*;
#(
  parameter int SWEEP_LANES = 8
) (
  // clock_reset
  input  logic             clk,
  input  logic             rst,

  // sweep requests of host_port 0 and 1
  input  logic [1:0]       sq_valid,
  output logic [1:0]       sq_ready,
  input  sweep_req_t       sq_req [2],

  // schedule and key, to every bank_lane
  output logic             sweep_slot,
  output row_t             sweep_row,
  output logic             sweep_pass,
  output logic             key_active,
  output row_t             sweep_ptr,
  output logic             sweep_tail,
  output key_t             sweep_key,
  output key_t             sweep_care,
  output sweep_kind_e      sweep_kind,

  // registered hits of bank_lane
  input  logic [BANKS-1:0] sw_hit,
  input  logic [BANKS-1:0] sw_hit_new,
  input  tag_t             sw_hit_tag [BANKS],
  input  chmask_t          sw_hit_mask [BANKS],
  input  stage_e           sw_hit_stage [BANKS],

  // queue counters of bank_lane
  input  logic [7:0]       q_pushed [BANKS],
  input  logic [7:0]       q_retired [BANKS],

  // abort_vector, row sw_row of every bank
  output row_t             sw_row,
  input  logic [BANKS-1:0] sw_a,
  input  logic [BANKS-1:0] sw_d,
  output logic [BANKS-1:0] sw_set_a,
  output logic [BANKS-1:0] sw_set_d,

  // service_scanner, matches the FIFO has no room for
  output logic [BANKS-1:0] sw_sv_set,
  output row_t             sw_sv_row,

  // match FIFO to fence_unit
  output logic             mf_valid,
  input  logic             mf_ready,
  output fence_req_t       mf_req,

  // fetch counters of event_ingress, fetch hold with update_dispatch
  input  logic [7:0]       fetch_accepted,
  input  logic [7:0]       fetch_dispatched,
  output logic             fetch_hold,
  input  logic             fetch_pending,

  // updates numbered before the sweep's start, from update_dispatch
  input  logic             early_pending,

  // cfg_regs and cpl_orderer
  output logic             sweep_busy,
  output logic [1:0]       drop_window,
  output logic [1:0]       ctrl_reset_pulse,
  output logic [15:0]      sweep_cycles,
  output logic             cnt_sweep,
  output logic [3:0]       cnt_abort_amount
);

  localparam int PASSES      = (SWEEP_LANES < BANKS) ? 2 : 1;
  localparam int STEP_BITS   = (PASSES == 2) ? 10 : 9;
  localparam int READ_STEPS  = ROWS * 2 * PASSES;
  localparam int MATCH_DEPTH = 32;

  typedef logic [STEP_BITS-1:0] step_t;

  typedef enum logic [3:0] {
    ST_IDLE        = 4'd0,
    ST_READ        = 4'd1,
    ST_DRAIN       = 4'd2,
    ST_SNAP        = 4'd3,
    ST_RETIRE      = 4'd4,
    ST_HOLD_START  = 4'd5,
    ST_HOLD_FETCH  = 4'd6,
    ST_HOLD_SNAP   = 4'd7,
    ST_HOLD_RETIRE = 4'd8,
    ST_SETTLE      = 4'd9,
    ST_SETTLE_WAIT = 4'd10
  } state_e;

  state_e state;

  // ==========================================================================
  // Request queue
  // ==========================================================================
  // Two entries in acceptance order. One port is made ready at a time,
  // alternating when both have a request waiting.
  sweep_req_t queue_req [2];
  logic [1:0] queue_valid;
  sweep_req_t queue_req_next [2];
  logic [1:0] queue_valid_next;
  sweep_req_t incoming;
  logic [1:0] accept;
  logic       start;
  logic       last_port;
  logic       last_port_next;
  logic       grant_port;
  logic [1:0] ready_next;

  assign accept = sq_valid & sq_ready;
  assign start  = (state == ST_IDLE) & queue_valid[0];

  always_comb begin
    incoming      = accept[1] ? sq_req[1] : sq_req[0];
    incoming.port = accept[1];

    queue_req_next   = queue_req;
    queue_valid_next = queue_valid;
    if (start) begin
      queue_req_next[0]   = queue_req[1];
      queue_valid_next[0] = queue_valid[1];
      queue_req_next[1]   = '0;
      queue_valid_next[1] = 1'b0;
    end
    if (accept != 2'b00) begin
      if (!queue_valid_next[0]) begin
        queue_req_next[0]   = incoming;
        queue_valid_next[0] = 1'b1;
      end else begin
        queue_req_next[1]   = incoming;
        queue_valid_next[1] = 1'b1;
      end
    end

    last_port_next = (accept != 2'b00) ? accept[1] : last_port;
    grant_port     = sq_valid[!last_port_next] ? !last_port_next : last_port_next;
    ready_next     = '0;
    if (!queue_valid_next[1]) begin
      ready_next[grant_port] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid      <= '0;
      last_port        <= 1'b1;
      sq_ready         <= '0;
      ctrl_reset_pulse <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      last_port   <= last_port_next;
      sq_ready    <= ready_next;
      for (int p = 0; p < 2; p++) begin
        ctrl_reset_pulse[p] <= accept[p] & (sq_req[p].kind == SWEEP_RESET);
      end
    end
  end

  // requests, qualified by queue_valid
  always_ff @(posedge clk) begin
    if (start || (accept != 2'b00)) begin
      queue_req <= queue_req_next;
    end
  end

  // ==========================================================================
  // Sweep control
  // ==========================================================================
  // A sweep first settles. It reads no row until every update numbered
  // before its start has been dispatched and has retired in its lane, so the
  // lanes compare states that hold every update taken before the request.
  // Busy, the key and the drop window are set from the start of this wait.
  // Reads take READ_STEPS cycles with a sweep slot in every even one. The
  // tail then waits, with sweep_busy high, until every fetch accepted before
  // the last read has retired in its lane. After sweep_busy falls the key
  // stays active while dispatch holds fetches numbered after the fall and the
  // earlier ones retire, so a fetch accepted before the fall is checked
  // against the key and none accepted after it is. A lane retires a fetch
  // that creates a command with the write that holds it.
  step_t       step;
  logic        run_port;
  logic [7:0]  fetch_snap;
  logic [7:0]  lane_snap [BANKS];
  logic        hits_pending;
  logic        fetch_reached;
  logic        lanes_retired;
  logic        lanes_idle;
  logic [7:0]  fetch_lag;
  logic [7:0]  lane_lag [BANKS];

  state_e      state_next;
  step_t       step_next;
  logic        slot_next;
  row_t        row_next;
  logic        pass_next;
  row_t        ptr_next;
  logic        tail_next;
  logic        key_next;
  logic        busy_next;
  logic        hold_next;
  logic        load_key;
  logic        fetch_snap_load;
  logic        lane_snap_load;
  logic        cycles_load;
  logic        sweep_done;
  logic        read_start;

  // A count has reached its snapshot when it is at most 127 past it.
  always_comb begin
    fetch_lag     = fetch_dispatched - fetch_snap;
    fetch_reached = fetch_lag < 8'd128;
    lanes_retired = 1'b1;
    lanes_idle    = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (q_retired[b] != q_pushed[b]) begin
        lanes_idle = 1'b0;
      end
      lane_lag[b] = q_retired[b] - lane_snap[b];
      if (lane_lag[b] >= 8'd128) begin
        lanes_retired = 1'b0;
      end
    end
  end

  always_comb begin
    state_next      = state;
    step_next       = step;
    slot_next       = 1'b0;
    row_next        = sweep_row;
    pass_next       = 1'b0;
    ptr_next        = sweep_ptr;
    tail_next       = sweep_tail;
    key_next        = key_active;
    busy_next       = sweep_busy;
    hold_next       = fetch_hold;
    load_key        = 1'b0;
    fetch_snap_load = 1'b0;
    lane_snap_load  = 1'b0;
    cycles_load     = 1'b0;
    sweep_done      = 1'b0;
    read_start      = 1'b0;

    // a row counts as passed once its first read slot is over
    if (sweep_slot && !sweep_pass) begin
      ptr_next = sweep_row + 8'd1;
      if (sweep_row == '1) begin
        tail_next = 1'b1;
      end
    end

    case (state)
      ST_IDLE: begin
        if (queue_valid[0]) begin
          state_next = ST_SETTLE;
          ptr_next   = '0;
          tail_next  = 1'b0;
          key_next   = 1'b1;
          busy_next  = 1'b1;
          load_key   = 1'b1;
        end
      end

      // The lane snapshot is taken in every cycle of the wait, and the one
      // taken when early_pending is low holds every early update.
      ST_SETTLE: begin
        lane_snap_load = 1'b1;
        if (!early_pending) begin
          if (lanes_idle) begin
            read_start = 1'b1;
          end else begin
            state_next = ST_SETTLE_WAIT;
          end
        end
      end

      ST_SETTLE_WAIT: begin
        if (lanes_retired) begin
          read_start = 1'b1;
        end
      end

      ST_READ: begin
        if (step == step_t'(READ_STEPS - 2)) begin
          fetch_snap_load = 1'b1;
        end
        if (step == step_t'(READ_STEPS - 1)) begin
          state_next  = ST_DRAIN;
          cycles_load = 1'b1;
        end else begin
          step_next = step + 1'b1;
          slot_next = !step_next[0];
          if (PASSES == 2) begin
            pass_next = step_next[1];
            row_next  = row_t'(step_next >> 2);
          end else begin
            row_next  = row_t'(step_next >> 1);
          end
        end
      end

      ST_DRAIN: begin
        if (!hits_pending && fetch_reached) begin
          state_next = ST_SNAP;
        end
      end

      ST_SNAP: begin
        lane_snap_load = 1'b1;
        state_next     = ST_RETIRE;
      end

      ST_RETIRE: begin
        if (lanes_retired) begin
          state_next = ST_HOLD_START;
          busy_next  = 1'b0;
          hold_next  = 1'b1;
          sweep_done = 1'b1;
        end
      end

      // fetch_pending is registered in dispatch, so its first cycle is skipped
      ST_HOLD_START: begin
        state_next = ST_HOLD_FETCH;
      end

      ST_HOLD_FETCH: begin
        if (!fetch_pending) begin
          state_next = ST_HOLD_SNAP;
        end
      end

      ST_HOLD_SNAP: begin
        lane_snap_load = 1'b1;
        state_next     = ST_HOLD_RETIRE;
      end

      ST_HOLD_RETIRE: begin
        if (lanes_retired) begin
          state_next = ST_IDLE;
          hold_next  = 1'b0;
          key_next   = 1'b0;
          tail_next  = 1'b0;
        end
      end

      default: begin
        state_next = ST_IDLE;
      end
    endcase

    if (read_start) begin
      state_next = ST_READ;
      step_next  = '0;
      slot_next  = 1'b1;
      row_next   = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= ST_IDLE;
      step       <= '0;
      sweep_slot <= 1'b0;
      sweep_row  <= '0;
      sweep_pass <= 1'b0;
      sweep_ptr  <= '0;
      sweep_tail <= 1'b0;
      key_active <= 1'b0;
      sweep_busy <= 1'b0;
      fetch_hold <= 1'b0;
      cnt_sweep  <= 1'b0;
    end else begin
      state      <= state_next;
      step       <= step_next;
      sweep_slot <= slot_next;
      sweep_row  <= row_next;
      sweep_pass <= pass_next;
      sweep_ptr  <= ptr_next;
      sweep_tail <= tail_next;
      key_active <= key_next;
      sweep_busy <= busy_next;
      fetch_hold <= hold_next;
      cnt_sweep  <= sweep_done;
    end
  end

  // ==========================================================================
  // Key, snapshots and figures
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_kind <= SWEEP_ID;
      run_port   <= 1'b0;
    end else if (load_key) begin
      sweep_kind <= queue_req[0].kind;
      run_port   <= queue_req[0].port;
    end
  end

  // The key is read only while key_active is high, the snapshots only in the
  // tail states after their loads, and the sweep length only at cnt_sweep.
  always_ff @(posedge clk) begin
    if (load_key) begin
      sweep_key  <= queue_req[0].key;
      sweep_care <= queue_req[0].care;
    end
    if (fetch_snap_load) begin
      fetch_snap <= fetch_accepted;
    end
    if (lane_snap_load) begin
      for (int b = 0; b < BANKS; b++) begin
        lane_snap[b] <= q_pushed[b];
      end
    end
    if (cycles_load) begin
      sweep_cycles <= 16'(step) + 16'd1;
    end
  end

  // ==========================================================================
  // Drop window
  // ==========================================================================
  // From the edge that accepts a controller reset until sweep_busy falls, as
  // STATUS shows it.
  sweep_kind_e kind_next;
  logic        port_next;
  logic [1:0]  drop_next;

  always_comb begin
    kind_next = load_key ? queue_req[0].kind : sweep_kind;
    port_next = load_key ? queue_req[0].port : run_port;
    for (int p = 0; p < 2; p++) begin
      drop_next[p] = busy_next & (kind_next == SWEEP_RESET) & (port_next == 1'(p));
      for (int i = 0; i < 2; i++) begin
        if (queue_valid_next[i] && queue_req_next[i].kind == SWEEP_RESET && queue_req_next[i].port == 1'(p)) begin
          drop_next[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_window <= '0;
    end else begin
      drop_window <= drop_next;
    end
  end

  // ==========================================================================
  // Hit pipeline
  // ==========================================================================
  // A sweep read in cycle c is compared by the lanes in cycle c+1 and their
  // registered hits arrive in cycle c+2, with sw_row on that row.
  logic slot_d1;
  logic slot_d2;
  logic pass_d1;
  logic pass_d2;
  row_t row_d1;
  row_t row_d2;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_d1 <= 1'b0;
      slot_d2 <= 1'b0;
      pass_d1 <= 1'b0;
      pass_d2 <= 1'b0;
      row_d1  <= '0;
      row_d2  <= '0;
    end else begin
      slot_d1 <= sweep_slot;
      slot_d2 <= slot_d1;
      pass_d1 <= sweep_pass;
      pass_d2 <= pass_d1;
      row_d1  <= sweep_row;
      row_d2  <= row_d1;
    end
  end

  assign sw_row = row_d2;

  // ==========================================================================
  // Bank view
  // ==========================================================================
  // With fewer than eight comparators, lane k reports bank k in the first
  // pass and bank k + SWEEP_LANES in the second.
  logic [BANKS-1:0] bank_hit;
  logic [BANKS-1:0] bank_new;
  tag_t             bank_tag [BANKS];
  chmask_t          bank_mask [BANKS];
  stage_e           bank_stage [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_view
    if (k < SWEEP_LANES) begin : g_own
      assign bank_hit[k]   = !pass_d2 & sw_hit[k];
      assign bank_new[k]   = !pass_d2 & sw_hit_new[k];
      assign bank_tag[k]   = sw_hit_tag[k];
      assign bank_mask[k]  = sw_hit_mask[k];
      assign bank_stage[k] = sw_hit_stage[k];
    end else begin : g_shared
      assign bank_hit[k]   = pass_d2 & sw_hit[k - SWEEP_LANES];
      assign bank_new[k]   = pass_d2 & sw_hit_new[k - SWEEP_LANES];
      assign bank_tag[k]   = sw_hit_tag[k - SWEEP_LANES];
      assign bank_mask[k]  = sw_hit_mask[k - SWEEP_LANES];
      assign bank_stage[k] = sw_hit_stage[k - SWEEP_LANES];
    end
  end

  // ==========================================================================
  // New aborts
  // ==========================================================================
  // The abort vector is set in the cycle the hits arrive, which the lanes'
  // forwarding of their own registered hit relies on. A controller reset
  // sets D on every hit where it is still clear, new abort or not.
  logic       reset_kind;
  logic [3:0] abort_count;

  assign reset_kind = sweep_kind == SWEEP_RESET;

  always_comb begin
    abort_count = '0;
    for (int k = 0; k < BANKS; k++) begin
      sw_set_a[k] = slot_d2 & bank_new[k] & !sw_a[k];
      sw_set_d[k] = slot_d2 & bank_hit[k] & reset_kind & !sw_d[k];
      abort_count = abort_count + 4'(sw_set_a[k]);
    end
  end

  logic [BANKS-1:0] match_valid;
  row_t             match_row;
  chmask_t          match_mask [BANKS];
  stage_e           match_stage [BANKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid      <= '0;
      cnt_abort_amount <= '0;
    end else begin
      match_valid      <= sw_set_a;
      cnt_abort_amount <= abort_count;
    end
  end

  // match words, qualified by match_valid
  always_ff @(posedge clk) begin
    if (sw_set_a != '0) begin
      match_row <= row_d2;
    end
    for (int k = 0; k < BANKS; k++) begin
      if (sw_set_a[k]) begin
        match_mask[k]  <= bank_mask[k];
        match_stage[k] <= bank_stage[k];
      end
    end
  end

  assign hits_pending = slot_d1 | slot_d2 | (match_valid != '0);

  // ==========================================================================
  // Match FIFO
  // ==========================================================================
  // The 32 entries are kept as one 4-entry queue per bank, so each of the up
  // to eight matches of a row is written by its own bank with no write
  // crossbar. A match whose queue is full sets its service bit instead and
  // the sweep carries on. An output register takes one head per cycle, round
  // robin over the banks. The order of fences between tags is free.
  localparam int QUEUE_DEPTH = MATCH_DEPTH / BANKS;
  localparam int MATCH_BITS  = $bits(row_t) + $bits(chmask_t) + $bits(stage_e);

  typedef logic [MATCH_BITS-1:0] match_word_t;
  typedef logic [1:0]            queue_ptr_t;
  typedef logic [2:0]            queue_count_t;

  match_word_t      queue_word  [BANKS][QUEUE_DEPTH];
  queue_ptr_t       queue_wr    [BANKS];
  queue_ptr_t       queue_rd    [BANKS];
  queue_count_t     queue_count [BANKS];
  logic [BANKS-1:0] queue_any;
  logic [BANKS-1:0] match_fits;
  logic [BANKS-1:0] queue_pop;
  match_word_t      head_word   [BANKS];
  logic             out_load;
  bank_t            out_bank;
  bank_t            last_bank;
  logic             out_found;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      queue_any[k]  = queue_count[k] != '0;
      match_fits[k] = match_valid[k] & (queue_count[k] < queue_count_t'(QUEUE_DEPTH));
      head_word[k]  = queue_word[k][queue_rd[k]];
    end
  end

  // next non-empty queue after the last one served
  always_comb begin
    out_bank  = last_bank;
    out_found = 1'b0;
    for (int offset = BANKS; offset >= 1; offset--) begin
      if (queue_any[bank_t'(last_bank + bank_t'(offset))]) begin
        out_bank  = bank_t'(last_bank + bank_t'(offset));
        out_found = 1'b1;
      end
    end
    out_load  = out_found & (!mf_valid | mf_ready);
    queue_pop = '0;
    if (out_load) begin
      queue_pop[out_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (match_fits[k]) begin
        queue_word[k][queue_wr[k]] <= {match_row, match_mask[k], match_stage[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < BANKS; k++) begin
        queue_wr[k]    <= '0;
        queue_rd[k]    <= '0;
        queue_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (match_fits[k]) begin
          queue_wr[k] <= queue_wr[k] + 1'b1;
        end
        if (queue_pop[k]) begin
          queue_rd[k] <= queue_rd[k] + 1'b1;
        end
        queue_count[k] <= queue_count[k] + queue_count_t'(match_fits[k]) - queue_count_t'(queue_pop[k]);
      end
    end
  end

  // output register to fence_unit
  match_word_t out_word;

  assign out_word = head_word[out_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      mf_valid  <= 1'b0;
      last_bank <= '0;
      sw_sv_set <= '0;
    end else begin
      if (out_load) begin
        mf_valid  <= 1'b1;
        last_bank <= out_bank;
      end else if (mf_ready) begin
        mf_valid <= 1'b0;
      end
      sw_sv_set <= match_valid & ~match_fits;
    end
  end

  // fence request and service row, qualified by mf_valid and sw_sv_set
  always_ff @(posedge clk) begin
    if (out_load) begin
      mf_req.tag   <= {out_word[MATCH_BITS-1 -: $bits(row_t)], out_bank};
      mf_req.mask  <= out_word[$bits(stage_e) +: $bits(chmask_t)];
      mf_req.prior <= '0;
      mf_req.stage <= stage_e'(out_word[$bits(stage_e)-1:0]);
    end
    if (match_valid != '0) begin
      sw_sv_row <= match_row;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      queue_has_room: assert (accept == 2'b00 || !queue_valid[1] || start);
      one_port_ready: assert (sq_ready != 2'b11);
      hits_in_sweep: assert (!slot_d2 || key_active);
      reads_settled: assert (state != ST_READ || !early_pending);
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_hit_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        queue_bounded: assert (queue_count[k] <= queue_count_t'(QUEUE_DEPTH));
      end
      if (!rst && slot_d2 && bank_hit[k]) begin
        hit_tag_is_row: assert (bank_tag[k] == {row_d2, bank_t'(k)});
      end
      if (!rst && slot_d2) begin
        new_is_hit: assert (!bank_new[k] || bank_hit[k]);
      end
    end
  end

endmodule
