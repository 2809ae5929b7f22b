// ---------------------------------------------------------------------------
// update_dispatch.sv : sequence numbers and in-order dispatch to lanes
// ---------------------------------------------------------------------------

module update_dispatch
  import luque_pkg::*;
(
  // clock_reset
  input  logic                   clk,
  input  logic                   rst,

  // pin registers of event_ingress, cpl_ingress and host_port
  input  logic [SOURCES-1:0]     seq_new,
  output seq_t                   seq_given [SOURCES],

  // source heads of event_ingress, cpl_orderer and host_port
  input  logic [SOURCES-1:0]     src_valid,
  output logic [SOURCES-1:0]     src_ready,
  input  update_t                src_update [SOURCES],
  input  seq_t                   src_seq [SOURCES],

  // waiting updates of the six sources, then cpl_ingress
  input  logic [BANKS-1:0]       wait_bank [SOURCES+1],
  input  seq_t [BANKS-1:0]       wait_seq [SOURCES+1],

  // lane queues of bank_lane
  output logic [BANKS-1:0]       lq_valid,
  input  logic [BANKS-1:0]       lq_ready,
  output update_t                lq_update [BANKS],

  // sweep start and tail of sweep_engine
  input  logic                   sweep_busy,
  output logic                   early_pending,
  input  logic                   fetch_hold,
  output logic                   fetch_pending
);

  localparam int WAITERS   = SOURCES + 1;
  localparam int SEQ_RANGE = 1 << SEQ_BITS;
  localparam int FRESH_TOP = SOURCES - 1;
  localparam int SPREAD    = SEQ_RANGE - 40;

  typedef logic [SEQ_BITS:0] wide_rank_t;

  // ==========================================================================
  // Sequence allocator
  // ==========================================================================
  // The counter is kept with its next six values in registers, so a number
  // given this cycle is a select by the count of lower sources, not a sum.
  seq_t       seq_count;
  seq_t       count_plus [SOURCES+1];
  seq_t       rank_base;
  logic [2:0] lower_new [SOURCES];
  logic [2:0] all_new;

  assign seq_count = count_plus[0];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      lower_new[s] = '0;
      for (int j = 0; j < s; j++) begin
        lower_new[s] = lower_new[s] + 3'(seq_new[j]);
      end
      seq_given[s] = count_plus[lower_new[s]];
    end
    all_new = lower_new[SOURCES-1] + 3'(seq_new[SOURCES-1]);
  end

  // ==========================================================================
  // Ranks
  // ==========================================================================
  // Updates are ordered by rank = seq_count + 5 - seq, the larger the older.
  // Numbers given this cycle rank 0 to 5 in source order. An earlier number
  // ranks 6 to 63 while it is at most 58 numbers behind the counter, which
  // the spread limit below guarantees.
  seq_t rank_head [SOURCES];
  seq_t rank_wait [WAITERS][BANKS];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      rank_head[s] = rank_base - src_seq[s];
    end
    for (int w = 0; w < WAITERS; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        rank_wait[w][b] = rank_base - wait_seq[w][b];
      end
    end
  end

  // ==========================================================================
  // Spread limit
  // ==========================================================================
  // A head waiting on a full lane while other banks flow would otherwise fall
  // a whole lap behind the counter and compare as the youngest update. Every
  // number given and not yet dispatched is marked, the oldest marked number
  // is found from registers, and in the next cycle a head goes only if it is
  // less than SPREAD younger than that one. Updates further behind stay in
  // their sources, at most 31 of them, so the counter stays within
  // SPREAD + 31 of the oldest update.
  logic [SEQ_RANGE-1:0] outstanding;
  logic [SEQ_RANGE-1:0] given_mask;
  logic [SEQ_RANGE-1:0] gone_mask;
  logic [SEQ_RANGE-1:0] rotated;
  logic                 oldest_found;
  seq_t                 oldest_offset;
  wide_rank_t           oldest_rank_next;
  wide_rank_t           spread_floor;
  logic [SOURCES-1:0]   go;

  always_comb begin
    given_mask = '0;
    gone_mask  = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (seq_new[s]) begin
        given_mask[seq_given[s]] = 1'b1;
      end
      if (go[s]) begin
        gone_mask[src_seq[s]] = 1'b1;
      end
    end
  end

  // oldest marked number, the first mark above the counter going round
  assign rotated = SEQ_RANGE'({outstanding, outstanding} >> seq_count);

  always_comb begin
    oldest_found  = 1'b0;
    oldest_offset = '0;
    for (int j = SEQ_RANGE - 1; j >= 1; j--) begin
      if (rotated[j]) begin
        oldest_found  = 1'b1;
        oldest_offset = seq_t'(j);
      end
    end
    oldest_rank_next = '0;
    if (oldest_found) begin
      oldest_rank_next = wide_rank_t'(SEQ_RANGE + FRESH_TOP) - wide_rank_t'(oldest_offset) + wide_rank_t'(all_new);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= SOURCES; k++) begin
        count_plus[k] <= seq_t'(k);
      end
      rank_base    <= seq_t'(FRESH_TOP);
      outstanding  <= '0;
      spread_floor <= '0;
    end else begin
      for (int k = 0; k <= SOURCES; k++) begin
        count_plus[k] <= count_plus[all_new] + seq_t'(k);
      end
      rank_base   <= rank_base + seq_t'(all_new);
      outstanding <= (outstanding | given_mask) & ~gone_mask;
      if (oldest_rank_next >= wide_rank_t'(SPREAD)) begin
        spread_floor <= oldest_rank_next - wide_rank_t'(SPREAD - 1);
      end else begin
        spread_floor <= '0;
      end
    end
  end

  // ==========================================================================
  // Fetch hold
  // ==========================================================================
  // While fetch_hold is high, only fetches numbered before its first cycle
  // may go. The boundary ranks 5 in that cycle and follows the counter.
  wide_rank_t hold_rank;
  logic       fetch_pending_now;

  always_comb begin
    fetch_pending_now = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (fetch_hold && wait_bank[SRC_FETCH][b] && wide_rank_t'(rank_wait[SRC_FETCH][b]) > hold_rank) begin
        fetch_pending_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_rank     <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= fetch_pending_now;
      if (!fetch_hold) begin
        hold_rank <= wide_rank_t'(FRESH_TOP);
      end else if (hold_rank < wide_rank_t'(SEQ_RANGE - 1)) begin
        hold_rank <= hold_rank + wide_rank_t'(all_new);
      end
    end
  end

  // ==========================================================================
  // Sweep start
  // ==========================================================================
  // A sweep reads no row until every update numbered before its start has
  // been dispatched. The start is the cycle before sweep_busy rises, so the
  // boundary is set every cycle as if this one were the start and follows
  // the counter once the sweep runs. early_pending compares the oldest
  // number of the last cycle, so it stays high one cycle longer.
  wide_rank_t early_rank;
  wide_rank_t early_rank_next;

  always_comb begin
    if (!sweep_busy) begin
      early_rank_next = wide_rank_t'(FRESH_TOP) + wide_rank_t'(all_new);
    end else if (early_rank < wide_rank_t'(SEQ_RANGE - 1)) begin
      early_rank_next = early_rank + wide_rank_t'(all_new);
    end else begin
      early_rank_next = early_rank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_rank    <= wide_rank_t'(FRESH_TOP);
      early_pending <= 1'b0;
    end else begin
      early_rank    <= early_rank_next;
      early_pending <= oldest_found & (oldest_rank_next > early_rank_next);
    end
  end

  // ==========================================================================
  // Eligible heads
  // ==========================================================================
  // A head may go when its lane has room, no other waiter holds an older
  // update for the same bank, and neither the spread limit nor the fetch
  // hold stops it.
  bank_t              head_bank [SOURCES];
  logic [SOURCES-1:0] blocked;
  logic [SOURCES-1:0] eligible;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      head_bank[s] = src_update[s].tag[2:0];
      blocked[s]   = wide_rank_t'(rank_head[s]) < spread_floor;
      for (int w = 0; w < WAITERS; w++) begin
        if (w != s && wait_bank[w][head_bank[s]] && rank_wait[w][head_bank[s]] > rank_head[s]) begin
          blocked[s] = 1'b1;
        end
      end
      eligible[s] = src_valid[s] & lq_ready[head_bank[s]] & !blocked[s];
    end
    if (fetch_hold && wide_rank_t'(rank_head[SRC_FETCH]) <= hold_rank) begin
      eligible[SRC_FETCH] = 1'b0;
    end
  end

  // ==========================================================================
  // Two oldest eligible heads
  // ==========================================================================
  logic [2:0] older_eligible [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      older_eligible[s] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (j != s && eligible[j] && rank_head[j] > rank_head[s]) begin
          older_eligible[s] = older_eligible[s] + 3'd1;
        end
      end
      go[s] = eligible[s] & (older_eligible[s] < 3'd2);
    end
  end

  assign src_ready = go;

  // ==========================================================================
  // Lane push
  // ==========================================================================
  // An eligible head is the oldest update of its bank, so at most one head
  // goes to each lane and the select below is one-hot.
  localparam int UPDATE_BITS = $bits(update_t);

  logic [SOURCES-1:0]     lane_pick [BANKS];
  logic [UPDATE_BITS-1:0] lane_word [BANKS];
  seq_t                   lane_seq  [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_word[b] = '0;
      lane_seq[b]  = '0;
      for (int s = 0; s < SOURCES; s++) begin
        lane_pick[b][s] = go[s] & (head_bank[s] == bank_t'(b));
        if (lane_pick[b][s]) begin
          lane_word[b] = lane_word[b] | src_update[s];
          lane_seq[b]  = lane_seq[b] | src_seq[s];
        end
      end
      lq_valid[b]  = |lane_pick[b];
      lq_update[b] = update_t'(lane_word[b]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The last number pushed to each lane is kept, with its rank following the
  // counter, so every later push to the lane can be compared with it.
  seq_t                last_seq [BANKS];
  logic [BANKS-1:0]    last_valid;
  seq_t                last_rank [BANKS];
  logic [3:0]          push_count;
  logic [SEQ_BITS+1:0] in_flight;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      last_rank[b] = rank_base - last_seq[b];
    end
    push_count = '0;
    for (int s = 0; s < SOURCES; s++) begin
      push_count = push_count + 4'(go[s]);
    end
    in_flight = '0;
    for (int i = 0; i < SEQ_RANGE; i++) begin
      in_flight = in_flight + (SEQ_BITS+2)'(outstanding[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= '0;
      for (int b = 0; b < BANKS; b++) begin
        last_seq[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (lq_valid[b] && lq_ready[b]) begin
          last_seq[b]   <= lane_seq[b];
          last_valid[b] <= 1'b1;
        end else if (last_rank[b] > seq_t'(SEQ_RANGE - 1 - SOURCES)) begin
          last_valid[b] <= 1'b0;
        end
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_lane_check
    always_ff @(posedge clk) begin
      if (!rst) begin
        if (lq_valid[b] && lq_ready[b] && last_valid[b]) begin
          bank_in_order: assert (last_rank[b] > seq_t'(rank_base - lane_seq[b]));
        end
        one_head: assert ((lane_pick[b] & (lane_pick[b] - 1'b1)) == '0);
      end
    end
  end

  // A number is never given while the same number is still in flight, and
  // the oldest number in flight keeps a rank below the wrap.
  for (genvar s = 0; s < SOURCES; s++) begin : g_given_check
    always_ff @(posedge clk) begin
      if (!rst && seq_new[s]) begin
        number_free: assert (!outstanding[seq_given[s]]);
      end
    end
  end

  // Once early_pending has fallen in a sweep, no number from before the
  // sweep's start is left to go.
  logic early_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_done <= 1'b0;
    end else begin
      early_done <= sweep_busy & (early_done | !early_pending);
    end
  end

  for (genvar s = 0; s < SOURCES; s++) begin : g_early_check
    always_ff @(posedge clk) begin
      if (!rst && sweep_busy && (early_done || !early_pending) && go[s]) begin
        early_kept: assert (wide_rank_t'(rank_head[s]) <= early_rank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      window_kept: assert (!oldest_found || oldest_offset > seq_t'(FRESH_TOP));
      in_flight_32: assert (in_flight <= (SEQ_BITS+2)'(32));
      two_per_cycle: assert (push_count <= 4'd2);
    end
  end

endmodule
