// ---------------------------------------------------------------------------
// bank_lane.sv : read, merge and write of one tag-state bank
// ---------------------------------------------------------------------------

module bank_lane
  import luque_pkg::*;
#(
  parameter int BANK        = 0,
  parameter int SWEEP_LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  output logic        init_done,

  input  logic        lq_valid,
  output logic        lq_ready,
  input  update_t     lq_update,

  input  logic        fd_valid,
  output logic        fd_ready,
  input  tag_t        fd_tag,
  input  chmask_t     fd_fenced,

  input  logic        sv_valid,
  output logic        sv_ready,
  input  tag_t        sv_tag,

  input  logic [EV_DEPTH:0] start_valid,
  input  tag_t [EV_DEPTH:0] start_tag,

  output logic        fr_valid,
  input  logic        fr_ready,
  output fence_req_t  fr_req,

  output logic        an_valid,
  input  logic        an_ready,
  output cpl_idx_t    an_idx,
  output logic        an_post,
  output logic        an_port,

  output logic        mk_valid,
  input  logic        mk_ready,
  output made_cpl_t   mk_cpl,

  output row_t        av_rd_row,
  input  logic        av_rd_l,
  input  logic        av_rd_a,
  input  logic        av_rd_d,
  output row_t        av_cmp_row,
  input  logic        av_cmp_l,
  output logic        av_set_l,
  output logic        av_clr_l,
  output logic        av_set_a,
  output logic        av_set_d,
  output logic        av_clr,
  output row_t        av_row,

  output logic        sv_set,
  output logic        sv_clr,
  output row_t        sv_row,

  input  logic        sweep_slot,
  input  row_t        sweep_row,
  input  logic        sweep_pass,
  input  logic        key_active,
  input  row_t        sweep_ptr,
  input  logic        sweep_tail,
  input  key_t        sweep_key,
  input  key_t        sweep_care,
  input  sweep_kind_e sweep_kind,
  output logic        sw_hit,
  output logic        sw_hit_new,
  output tag_t        sw_hit_tag,
  output chmask_t     sw_hit_mask,
  output stage_e      sw_hit_stage,

  /* verilator lint_off UNUSEDSIGNAL */
  output logic        share_view_valid,
  output entry_t      share_view_entry,
  output logic        share_view_aborted,
  input  logic        share_peer_valid,
  input  entry_t      share_peer_entry,
  input  logic        share_peer_aborted,
  input  logic        share_hit,
  input  tag_t        share_hit_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]  q_pushed,
  output logic [7:0]  q_retired,

  output logic        cnt_tag_conflict,
  output logic        cnt_drop_event,
  output logic        cnt_drop_lookup,
  output logic        cnt_abort,
  output logic        cnt_drop_request
);

  // ==========================================================================
  // Constants and local types
  // ==========================================================================
  localparam int    QUEUE_DEPTH = 8;
  localparam int    QUEUE_BITS  = $clog2(QUEUE_DEPTH);
  localparam int    PEER        = BANK + SWEEP_LANES;
  localparam bit    HAS_COMPARE = (BANK < SWEEP_LANES);
  localparam bit    HAS_PEER    = (PEER < BANKS);
  localparam bit    ALL_COMPARE = (SWEEP_LANES >= BANKS);
  localparam bank_t BANK_ID     = bank_t'(BANK % BANKS);
  localparam bank_t PEER_ID     = bank_t'(PEER % BANKS);

  typedef enum logic [1:0] {
    FROM_QUEUE   = 2'd0,
    FROM_DONE    = 2'd1,
    FROM_SERVICE = 2'd2
  } source_e;

  // ==========================================================================
  // Declarations
  // ==========================================================================
  logic                       lane_slot;
  logic                       reset_sweep;

  update_t                    queue_mem [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]      queue_rd_ptr;
  logic [QUEUE_BITS-1:0]      queue_wr_ptr;
  logic [QUEUE_BITS:0]        queue_count;
  logic [QUEUE_BITS:0]        queue_count_next;
  logic [QUEUE_DEPTH-1:0]     queue_valid;
  logic                       queue_push;
  logic                       queue_pop;
  update_t                    head;

  logic                       done_valid;
  row_t                       done_row;
  chmask_t                    done_fenced;
  logic                       done_accept;

  logic                       service_valid;
  row_t                       service_row;
  logic                       service_accept;
  logic                       clear_pending;
  row_t                       clear_row;
  logic                       queue_turn;
  logic                       abort_head;
  logic                       service_turn;
  logic                       fetch_defer;
  logic                       fetch_held;

  logic                       done_go;
  logic                       service_go;
  logic                       queue_go;
  logic                       candidate_valid;
  source_e                    candidate_source;
  row_t                       candidate_row;
  logic                       candidate_hit;

  logic                       read_now;
  logic                       write_now;
  logic                       merge_now;
  logic                       read_valid;
  source_e                    read_source;
  row_t                       read_row;

  logic                       flight_valid;
  row_t                       flight_row;
  entry_t                     flight_entry;
  logic                       flight_aborted;
  logic                       flight_drop;
  logic                       flight_dirty;
  logic [2:0]                 flight_merged;
  logic                       flight_match;
  logic                       mark_dirty;
  logic                       queue_change;
  logic                       queue_held;
  logic                       queue_free;
  logic                       free_retired;
  logic                       check_owed;

  logic                       row_passed;
  logic                       check_hit;
  logic                       check_abort;
  logic                       check_drop;

  entry_t                     stored_entry;
  entry_t                     read_entry;
  entry_t                     stored_view;
  logic                       apply;
  source_e                    op_source;
  row_t                       op_row;
  tag_t                       op_tag;
  entry_t                     op_entry;
  logic                       op_aborted;
  logic                       op_drop;
  logic                       queue_applied;
  logic                       start_waiting;
  logic                       fetch_ahead;

  entry_t                     next_entry;
  logic                       next_aborted;
  logic                       next_drop;
  chmask_t                    extra_mask;
  logic                       fence_load;
  fence_req_t                 fence_data;
  logic                       answer_load;
  logic                       answer_post;
  logic                       made_load;
  logic                       abort_set;
  logic                       abort_defer;
  logic                       fetch_clear;
  logic                       fields_change;
  logic                       done_mark;
  logic                       service_again;
  logic                       entry_gone;
  logic                       count_conflict;
  logic                       count_event;
  logic                       count_lookup;
  logic                       count_abort;
  logic                       count_request;

  logic                       bit_set;
  logic                       bit_clear;
  logic                       fold_clear;
  logic                       vector_request;

  logic                       compare_valid;
  row_t                       compare_row;
  logic                       compare_pass;
  logic                       own_turn;
  logic                       bypass;
  logic                       hit_blocked;
  logic                       view_aborted;
  entry_t                     view_entry;
  logic                       flight_hit;
  logic                       own_hit_flight;
  logic                       compare_merge;

  logic                       forward_now;
  row_t                       forward_now_row;
  logic                       forward_held;
  row_t                       forward_held_row;
  logic                       forward_hit;

  logic                       sram_ce;
  logic                       sram_we;
  row_t                       sram_addr;
  logic [127:0]               sram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]               sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  row_t                       init_row;

  assign lane_slot    = init_done & !sweep_slot;
  assign reset_sweep  = (sweep_kind == SWEEP_RESET);
  assign stored_entry = entry_t'(sram_rdata[ENTRY_BITS-1:0]);

  // ==========================================================================
  // Initialization
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 8'd1;
      init_done <= (init_row == 8'hFF);
    end
  end

  // ==========================================================================
  // Update queue
  // ==========================================================================
  assign head             = queue_mem[queue_rd_ptr];
  assign queue_push       = lq_valid & lq_ready;
  assign queue_pop        = queue_applied;
  assign queue_count_next = queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_rd_ptr <= '0;
      queue_wr_ptr <= '0;
      queue_count  <= '0;
      queue_valid  <= '0;
      lq_ready     <= 1'b0;
      q_pushed     <= '0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_wr_ptr] <= 1'b1;
        queue_wr_ptr              <= queue_wr_ptr + 1'b1;
        q_pushed                  <= q_pushed + 8'd1;
      end
      if (queue_pop) begin
        queue_valid[queue_rd_ptr] <= 1'b0;
        queue_rd_ptr              <= queue_rd_ptr + 1'b1;
      end
      queue_count <= queue_count_next;
      lq_ready    <= init_done & (queue_count_next != (QUEUE_BITS+1)'(QUEUE_DEPTH));
    end
  end

  // entries, qualified by queue_valid
  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_mem[queue_wr_ptr] <= lq_update;
    end
  end

  // ==========================================================================
  // Side slots
  // ==========================================================================
  assign fd_ready       = init_done & !done_valid;
  assign sv_ready       = init_done & !service_valid & !clear_pending;
  assign done_accept    = fd_valid & fd_ready;
  assign service_accept = sv_valid & sv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid    <= 1'b0;
      service_valid <= 1'b0;
    end else begin
      if (done_accept) begin
        done_valid <= 1'b1;
      end else if (apply & (op_source == FROM_DONE)) begin
        done_valid <= 1'b0;
      end
      if (service_accept) begin
        service_valid <= 1'b1;
      end else if (apply & (op_source == FROM_SERVICE)) begin
        service_valid <= 1'b0;
      end
    end
  end

  // slot payloads, qualified by done_valid and service_valid
  always_ff @(posedge clk) begin
    if (done_accept) begin
      done_row    <= fd_tag[10:3];
      done_fenced <= fd_fenced;
    end
    if (service_accept) begin
      service_row <= sv_tag[10:3];
    end
  end

  // A service that has to wait for a channel start lets the next queue
  // update go first. Without this, services offered again and again could
  // take every lane slot, and the channel start would never merge.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_turn <= 1'b0;
    end else if (service_again) begin
      queue_turn <= 1'b1;
    end else if (queue_applied | (queue_count == '0)) begin
      queue_turn <= 1'b0;
    end
  end

  // The service slot yields the lane to an abort by tag at the queue head,
  // and takes the next turn itself, so that the abort finds the fence slot
  // empty where it can and sends its fence at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      service_turn <= 1'b0;
    end else if (apply & (op_source == FROM_SERVICE)) begin
      service_turn <= 1'b0;
    end else if (queue_applied & abort_head & service_valid) begin
      service_turn <= 1'b1;
    end
  end

  // Fetch held for a dropped command
  // A fetch that finds a live command with A and D set waits at the head and
  // is tried again after each fence done or service, the only updates that
  // finish a command. The fence done of the command's last acknowledgment
  // takes longer through the fence unit than the fetch takes through
  // dispatch, and a dropped command gives the host no other sign of its end.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_held <= 1'b0;
    end else if (apply & (op_source != FROM_QUEUE)) begin
      fetch_held <= 1'b0;
    end else if (apply & (op_source == FROM_QUEUE) & (head.kind == UPD_FETCH) & fetch_defer) begin
      fetch_held <= 1'b1;
    end
  end

  // ==========================================================================
  // Candidate selection
  // ==========================================================================
  // A candidate blocked by a busy output register lets the next one go, but
  // one that only waits for the bank holds the lower ones. Otherwise a stream
  // of merges on the in-flight tag could starve it.
  assign abort_head = (queue_count != '0) & (head.kind == UPD_ABORT);
  assign done_go    = done_valid;
  assign service_go = service_valid & !fr_valid & !mk_valid & !(queue_turn & queue_go) & !(abort_head & !service_turn);
  assign queue_go   = (queue_count != '0)
                    & ((head.kind != UPD_LOOKUP) | !an_valid)
                    & !fetch_held;

  always_comb begin
    candidate_valid  = 1'b1;
    candidate_source = FROM_QUEUE;
    candidate_row    = head.tag[10:3];
    if (done_go) begin
      candidate_source = FROM_DONE;
      candidate_row    = done_row;
    end else if (service_go) begin
      candidate_source = FROM_SERVICE;
      candidate_row    = service_row;
    end else if (!queue_go) begin
      candidate_valid = 1'b0;
    end
  end

  assign candidate_hit = flight_valid & (candidate_row == flight_row);

  // ==========================================================================
  // Bank schedule
  // ==========================================================================
  // Slot use
  assign write_now = lane_slot & flight_dirty;
  assign read_now  = lane_slot & candidate_valid & !candidate_hit & !flight_dirty & !read_valid;
  assign merge_now = candidate_valid & candidate_hit & !read_valid;

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      read_source <= candidate_source;
      read_row    <= candidate_row;
    end
  end

  // SRAM port
  // The in-flight entry has no reset, so the initialization writes zeros
  // through the mask rather than that entry.
  assign sram_ce    = !init_done | sweep_slot | read_now | write_now;
  assign sram_we    = !init_done | write_now;
  assign sram_wdata = {{(128 - ENTRY_BITS){1'b0}}, flight_entry & {ENTRY_BITS{init_done}}};

  always_comb begin
    if (!init_done) begin
      sram_addr = init_row;
    end else if (sweep_slot) begin
      sram_addr = sweep_row;
    end else if (read_now) begin
      sram_addr = candidate_row;
    end else begin
      sram_addr = flight_row;
    end
  end

  sram_256x128 u_bank (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ==========================================================================
  // Key check on write
  // ==========================================================================
  // The check sees the state being written, ahead of a merge in the same
  // cycle, so that merge already sees the abort.
  assign flight_match = key_match(sweep_key, sweep_care, entry_key(flight_entry));
  assign row_passed   = (flight_row < sweep_ptr) | sweep_tail;
  assign check_hit    = write_now & key_active & flight_entry.valid & flight_match & row_passed;
  assign check_abort  = check_hit & !flight_aborted;
  assign check_drop   = check_hit & reset_sweep & !flight_drop;

  // ==========================================================================
  // Finish check
  // ==========================================================================
  // A channel start accepted before the finish may still wait in the flash
  // link's ingress or in this queue, behind the fence done or service that
  // would finish its command. The finish then waits, since that channel would
  // never be fenced. Other updates cannot add a channel, so they are not
  // looked for.
  // A fetch of the tag at the queue head was dispatched after every older
  // update of the bank, so the starts of the tag that still wait belong to
  // its new command.
  assign fetch_ahead = (queue_count != '0) & (head.kind == UPD_FETCH) & (head.tag[10:3] == op_row);

  always_comb begin
    start_waiting = 1'b0;
    for (int i = 0; i <= EV_DEPTH; i++) begin
      if (start_valid[i] & (start_tag[i] == op_tag)) begin
        start_waiting = 1'b1;
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i] & (queue_mem[i].kind == UPD_CH_START) & (queue_mem[i].tag[10:3] == op_row)) begin
        start_waiting = 1'b1;
      end
    end
    if (fetch_ahead) begin
      start_waiting = 1'b0;
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  // A sweep hit registered in the last two cycles may not be in the abort
  // vector yet, so it is forwarded into the data cycle. The word's valid bit
  // is stale once a command retires without a write, so L replaces it.
  assign av_rd_row = read_row;
  assign apply     = read_valid | merge_now;
  assign op_source = read_valid ? read_source : candidate_source;
  assign op_row    = read_valid ? read_row : flight_row;
  assign op_tag    = {op_row, BANK_ID};
  assign op_entry  = read_valid ? read_entry : flight_entry;

  always_comb begin
    read_entry       = stored_entry;
    read_entry.valid = av_rd_l;
  end

  assign forward_hit = (forward_now & (forward_now_row == read_row))
                     | (forward_held & (forward_held_row == read_row));

  always_comb begin
    if (read_valid) begin
      op_aborted = av_rd_a | forward_hit;
      op_drop    = av_rd_d | (forward_hit & reset_sweep);
    end else begin
      op_aborted = flight_aborted | check_abort;
      op_drop    = flight_drop | check_drop;
    end
  end

  assign fetch_defer   = op_entry.valid & op_aborted & op_drop;
  assign queue_applied = apply & (op_source == FROM_QUEUE) & !((head.kind == UPD_FETCH) & fetch_defer);
  assign extra_mask    = op_entry.mask & ~op_entry.fenced;

  always_comb begin
    next_entry        = op_entry;
    next_aborted      = op_aborted;
    next_drop         = op_drop;
    fence_data.tag    = op_tag;
    fence_data.mask   = op_entry.mask;
    fence_data.prior  = '0;
    fence_data.stage  = op_entry.stage;
    fence_load        = 1'b0;
    answer_load       = 1'b0;
    answer_post       = 1'b0;
    made_load         = 1'b0;
    abort_set         = 1'b0;
    abort_defer       = 1'b0;
    fetch_clear       = 1'b0;
    fields_change     = 1'b0;
    done_mark         = 1'b0;
    service_again     = 1'b0;
    entry_gone        = 1'b0;
    count_conflict    = 1'b0;
    count_event       = 1'b0;
    count_lookup      = 1'b0;
    count_abort       = 1'b0;
    count_request     = 1'b0;

    if (apply) begin
      case (op_source)

        // Fence done
        // A command whose channels are all fenced finishes here when no
        // channel start of it waits and the made-completion register is free
        // or not needed, which saves the service update. Channels started on
        // the aborted command since its fence was sent stay out of the union,
        // because they may have started after their sequencer acknowledged,
        // so the service fences them again.
        FROM_DONE: begin
          if (op_entry.valid) begin
            next_entry.fenced     = op_entry.fenced | (done_fenced & ~op_entry.started);
            next_entry.fence_seen = 1'b1;
            next_entry.started    = '0;
            if (op_aborted & ((op_entry.mask & ~next_entry.fenced) == '0) & (op_drop | !mk_valid) & !start_waiting) begin
              made_load        = !op_drop;
              next_entry.valid = 1'b0;
              entry_gone       = 1'b1;
            end else begin
              done_mark     = 1'b1;
              fields_change = 1'b1;
            end
          end
        end

        // Service of an aborted tag
        // A fence sent here covers every channel started so far, so the
        // started set is cleared. Only then does a service write the entry.
        FROM_SERVICE: begin
          if (op_entry.valid & op_aborted) begin
            if (!op_entry.fence_seen) begin
              fence_load         = 1'b1;
              next_entry.started = '0;
              fields_change      = (op_entry.started != '0);
            end else if (extra_mask != '0) begin
              fence_load         = 1'b1;
              fence_data.mask    = extra_mask;
              fence_data.prior   = op_entry.fenced;
              next_entry.started = '0;
              fields_change      = (op_entry.started != '0);
            end else if (start_waiting) begin
              service_again = 1'b1;
            end else begin
              made_load        = !op_drop;
              next_entry.valid = 1'b0;
              entry_gone       = 1'b1;
            end
          end
        end

        // Queue head
        default: begin
          case (head.kind)
            UPD_FETCH: begin
              if (op_entry.valid) begin
                count_conflict = !fetch_defer;
              end else begin
                next_entry.valid      = 1'b1;
                next_entry.owner      = head.owner;
                next_entry.sqid       = head.sqid;
                next_entry.cid        = head.cid;
                next_entry.nsid       = head.nsid;
                next_entry.stage      = STAGE_FETCH;
                next_entry.mask       = '0;
                next_entry.fenced     = '0;
                next_entry.fence_seen = 1'b0;
                next_entry.started    = '0;
                next_aborted          = 1'b0;
                next_drop             = 1'b0;
                fetch_clear           = 1'b1;
                fields_change         = 1'b1;
              end
            end
            UPD_CH_START: begin
              if (op_entry.valid) begin
                next_entry.mask = op_entry.mask | head.mask;
                if (op_entry.stage == STAGE_FETCH) begin
                  next_entry.stage = STAGE_FLASH;
                end
                // channels gained by an aborted command
                if (op_aborted) begin
                  next_entry.fenced  = op_entry.fenced & ~(head.mask & ~op_entry.mask);
                  next_entry.started = op_entry.started | (head.mask & ~op_entry.mask);
                end
                fields_change = 1'b1;
              end else begin
                count_event = 1'b1;
              end
            end
            UPD_CH_DONE: begin
              if (op_entry.valid) begin
                next_entry.mask = op_entry.mask & ~head.mask;
                fields_change   = 1'b1;
              end else begin
                count_event = 1'b1;
              end
            end
            UPD_XFER: begin
              if (op_entry.valid) begin
                next_entry.stage = STAGE_XFER;
                fields_change    = 1'b1;
              end else begin
                count_event = 1'b1;
              end
            end
            UPD_LOOKUP: begin
              answer_load = 1'b1;
              if (!op_entry.valid) begin
                count_lookup = !op_aborted;
              end else if (!op_aborted) begin
                answer_post      = 1'b1;
                next_entry.valid = 1'b0;
                entry_gone       = 1'b1;
              end
            end
            // An abort by tag never waits for the fence slot. Where the
            // slot is full, the command is aborted at once and its service
            // bit set, and the service sends the first fence, as for a
            // sweep's hit.
            UPD_ABORT: begin
              if (op_entry.valid & !op_aborted
                  & (op_entry.owner == head.owner)
                  & (op_entry.sqid == head.sqid)
                  & (op_entry.cid == head.cid)) begin
                next_aborted = 1'b1;
                abort_set    = 1'b1;
                fence_load   = !fr_valid;
                abort_defer  = fr_valid;
                count_abort  = 1'b1;
              end else begin
                count_request = 1'b1;
              end
            end
            default: begin
            end
          endcase
        end

      endcase
    end
  end

  // ==========================================================================
  // In-flight register
  // ==========================================================================
  // Only an update that changes a stored field marks the state dirty, and
  // one that writes nothing frees the bank for the next read. A merge in the
  // tag's own compare cycle is marked too, because its hit is not new and
  // only the key check of a write can abort the tag. A merge in the write
  // cycle leaves the state dirty again, because that write holds the state
  // from before the merge.
  assign compare_merge = merge_now & own_turn & bypass;
  assign mark_dirty    = fields_change | compare_merge;

  // Retire count for the sweep tail
  // A queue update that marks the state dirty retires with the write that
  // holds it, and any other when it is applied. The queue kinds are decoded
  // here again, which keeps the finish check of a fence done off the
  // counter's path, and an update retired when applied is counted one edge
  // later, which keeps the L select off it. The tail then waits one more
  // cycle at most.
  assign queue_change = op_entry.valid ? ((head.kind == UPD_CH_START) | (head.kind == UPD_CH_DONE) | (head.kind == UPD_XFER))
                                       : (head.kind == UPD_FETCH);
  assign queue_held   = queue_applied & (queue_change | compare_merge);
  assign queue_free   = queue_applied & !(queue_change | compare_merge);

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid   <= 1'b0;
      flight_aborted <= 1'b0;
      flight_drop    <= 1'b0;
      flight_dirty   <= 1'b0;
      flight_merged  <= '0;
      free_retired   <= 1'b0;
      q_retired      <= '0;
    end else begin
      flight_aborted <= next_aborted | (own_hit_flight & !hit_blocked);
      flight_drop    <= next_drop | (own_hit_flight & reset_sweep);
      flight_dirty   <= mark_dirty | (flight_dirty & !write_now);
      if (read_valid) begin
        flight_valid <= 1'b1;
      end
      free_retired   <= queue_free;
      if (write_now) begin
        flight_merged <= {2'b00, queue_held};
        q_retired     <= q_retired + {5'b00000, flight_merged} + {7'b0000000, free_retired};
      end else begin
        flight_merged <= flight_merged + {2'b00, queue_held};
        q_retired     <= q_retired + {7'b0000000, free_retired};
      end
    end
  end

  // Tag and entry, qualified by flight_valid
  // Without an update the next entry is the held one, so the entry loads
  // only when one is applied.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      flight_row <= read_row;
    end
    if (apply) begin
      flight_entry <= next_entry;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
      an_valid <= 1'b0;
      mk_valid <= 1'b0;
    end else begin
      if (fence_load) begin
        fr_valid <= 1'b1;
      end else if (fr_ready) begin
        fr_valid <= 1'b0;
      end
      if (answer_load) begin
        an_valid <= 1'b1;
      end else if (an_ready) begin
        an_valid <= 1'b0;
      end
      if (made_load) begin
        mk_valid <= 1'b1;
      end else if (mk_ready) begin
        mk_valid <= 1'b0;
      end
    end
  end

  // Payloads, qualified by their valid bits
  always_ff @(posedge clk) begin
    // Fence slot
    if (fence_load) begin
      fr_req <= fence_data;
    end
    // Lookup answer
    if (answer_load) begin
      an_idx  <= head.idx;
      an_post <= answer_post;
      an_port <= op_entry.owner;
    end
    // Made completion
    if (made_load) begin
      mk_cpl.port <= op_entry.owner;
      mk_cpl.sqid <= op_entry.sqid;
      mk_cpl.cid  <= op_entry.cid;
    end
  end

  // ==========================================================================
  // Abort vector and service bits
  // ==========================================================================
  // The clear of an accepted service waits in clear_pending when the
  // in-flight tag uses the port in the same cycle. No service is accepted
  // while a clear waits.
  assign bit_set    = done_mark | service_again | abort_defer | (check_abort & !(apply & (op_source == FROM_SERVICE)));
  assign bit_clear  = fetch_clear;
  assign fold_clear = service_again & clear_pending;

  assign vector_request = fetch_clear | entry_gone | abort_set | check_abort | check_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      av_set_l      <= 1'b0;
      av_clr_l      <= 1'b0;
      av_set_a      <= 1'b0;
      av_set_d      <= 1'b0;
      av_clr        <= 1'b0;
      sv_set        <= 1'b0;
      sv_clr        <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      // Abort vector
      av_set_l <= fetch_clear;
      av_clr_l <= entry_gone;
      av_set_a <= abort_set | check_abort;
      av_set_d <= check_drop;
      av_clr   <= fetch_clear;

      // Service bits
      // A service set again while the clear of its take still waits sends
      // both at once, so the clear cannot land after the set.
      if (bit_set | bit_clear) begin
        sv_set <= bit_set;
        sv_clr <= bit_clear | fold_clear;
        if (service_accept) begin
          clear_pending <= 1'b1;
        end else if (fold_clear) begin
          clear_pending <= 1'b0;
        end
      end else if (clear_pending) begin
        sv_set        <= 1'b0;
        sv_clr        <= 1'b1;
        clear_pending <= 1'b0;
      end else begin
        sv_set <= 1'b0;
        sv_clr <= service_accept;
      end
    end
  end

  // Rows, qualified by the requests and clear_pending
  always_ff @(posedge clk) begin
    if (vector_request) begin
      av_row <= op_row;
    end
    if (bit_set | bit_clear) begin
      sv_row <= op_row;
      if (service_accept) begin
        clear_row <= sv_tag[10:3];
      end
    end else if (clear_pending) begin
      sv_row <= clear_row;
    end else if (service_accept) begin
      sv_row <= sv_tag[10:3];
    end
  end

  // ==========================================================================
  // Counter pulses
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_tag_conflict <= 1'b0;
      cnt_drop_event   <= 1'b0;
      cnt_drop_lookup  <= 1'b0;
      cnt_abort        <= 1'b0;
      cnt_drop_request <= 1'b0;
    end else begin
      cnt_tag_conflict <= count_conflict;
      cnt_drop_event   <= count_event;
      cnt_drop_lookup  <= count_lookup;
      cnt_abort        <= count_abort | check_abort;
      cnt_drop_request <= count_request;
    end
  end

  // ==========================================================================
  // Sweep comparison
  // ==========================================================================
  // A tag in flight is compared as it stands before this cycle's merge, but a
  // merge that empties the entry (posted lookup, finished command) hides it,
  // so a command is never both completed and aborted. A tag that merges or
  // is written in its compare cycle gives no new hit. The key check of that
  // write, or of the write that follows the merge, aborts it instead.
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= sweep_slot;
    end
  end

  // row and pass, qualified by compare_valid
  always_ff @(posedge clk) begin
    if (sweep_slot) begin
      compare_row  <= sweep_row;
      compare_pass <= sweep_pass;
    end
  end

  // View of the compared tag
  // Outside the bypass the word's valid bit is replaced by L, in which the
  // abort vector forwards this lane's set or clear of the same cycle.
  assign own_turn   = compare_valid & (ALL_COMPARE | (HAS_COMPARE ? !compare_pass : compare_pass));
  assign bypass     = flight_valid & (flight_row == compare_row);
  assign av_cmp_row = compare_row;

  assign hit_blocked    = merge_now | write_now;
  assign view_aborted   = bypass & (flight_aborted | hit_blocked);
  assign flight_hit     = bypass & flight_entry.valid & !(merge_now & entry_gone) & flight_match;
  assign own_hit_flight = own_turn & flight_hit;

  always_comb begin
    stored_view       = stored_entry;
    stored_view.valid = av_cmp_l;
    if (bypass) begin
      view_entry       = flight_entry;
      view_entry.valid = flight_entry.valid & !(merge_now & entry_gone);
    end else begin
      view_entry = stored_view;
    end
  end

  generate
    if (HAS_COMPARE) begin : g_compare

      logic   peer_turn;
      entry_t compare_entry;
      logic   compare_match;
      logic   view_hit;
      logic   peer_hit;

      assign peer_turn = compare_valid & HAS_PEER & !ALL_COMPARE & compare_pass;

      if (HAS_PEER & !ALL_COMPARE) begin : g_peer_mux
        assign compare_entry = compare_pass ? share_peer_entry : stored_view;
      end else begin : g_own_only
        assign compare_entry = stored_view;
      end

      assign compare_match = key_match(sweep_key, sweep_care, entry_key(compare_entry));
      assign view_hit      = bypass ? flight_hit : (stored_view.valid & compare_match);
      assign peer_hit      = share_peer_valid & share_peer_entry.valid & compare_match;

      // Hit registers
      always_ff @(posedge clk) begin
        if (rst) begin
          sw_hit     <= 1'b0;
          sw_hit_new <= 1'b0;
        end else if (own_turn) begin
          sw_hit     <= view_hit;
          sw_hit_new <= view_hit & !view_aborted;
        end else if (peer_turn) begin
          sw_hit     <= peer_hit;
          sw_hit_new <= peer_hit & !share_peer_aborted;
        end else begin
          sw_hit     <= 1'b0;
          sw_hit_new <= 1'b0;
        end
      end

      // hit payload, qualified by sw_hit
      always_ff @(posedge clk) begin
        if (own_turn) begin
          sw_hit_tag   <= {compare_row, BANK_ID};
          sw_hit_mask  <= view_entry.mask;
          sw_hit_stage <= view_entry.stage;
        end else if (peer_turn) begin
          sw_hit_tag   <= {compare_row, PEER_ID};
          sw_hit_mask  <= share_peer_entry.mask;
          sw_hit_stage <= share_peer_entry.stage;
        end
      end

      assign share_view_valid   = 1'b0;
      assign share_view_entry   = '0;
      assign share_view_aborted = 1'b0;
      assign forward_now        = sw_hit & (sw_hit_tag[2:0] == BANK_ID);
      assign forward_now_row    = sw_hit_tag[10:3];

    end else begin : g_shared

      // Lane BANK - SWEEP_LANES compares this view in the second sweep read
      assign sw_hit             = 1'b0;
      assign sw_hit_new         = 1'b0;
      assign sw_hit_tag         = '0;
      assign sw_hit_mask        = '0;
      assign sw_hit_stage       = STAGE_FETCH;
      assign share_view_valid   = own_turn;
      assign share_view_entry   = view_entry;
      assign share_view_aborted = view_aborted;
      assign forward_now        = share_hit & (share_hit_tag[2:0] == BANK_ID);
      assign forward_now_row    = share_hit_tag[10:3];

    end
  endgenerate

  // Forwarded hits
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_held <= 1'b0;
    end else begin
      forward_held <= forward_now;
    end
  end

  // row, qualified by forward_held
  always_ff @(posedge clk) begin
    if (forward_now) begin
      forward_held_row <= forward_now_row;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // A hit that a merge in the compare cycle makes not new is owed a key
  // check, which the next write must make before the bank is read again.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_owed <= 1'b0;
    end else if (write_now | (apply & entry_gone)) begin
      check_owed <= 1'b0;
    end else if (own_hit_flight & merge_now & !flight_aborted) begin
      check_owed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      a_sweep_lanes: assert (SWEEP_LANES >= 4 && SWEEP_LANES <= BANKS);
      a_sweep_after_init: assert (!sweep_slot || init_done);
      a_slot_owner: assert (!(sweep_slot && (read_now || write_now)));
      a_read_clean: assert (!read_now || !flight_dirty);
      a_replace_clean: assert (!read_valid || (!flight_dirty && flight_merged == '0));
      a_merged_dirty: assert (flight_dirty || flight_merged == '0);
      a_compare_not_merge: assert (!(read_valid && compare_valid));
      a_push_bank: assert (!queue_push || lq_update.tag[2:0] == BANK_ID);
      a_done_bank: assert (!done_accept || fd_tag[2:0] == BANK_ID);
      a_service_bank: assert (!service_accept || sv_tag[2:0] == BANK_ID);
      a_push_room: assert (!queue_push || queue_count != (QUEUE_BITS+1)'(QUEUE_DEPTH));
      a_pop_valid: assert (!queue_pop || queue_count != '0);
      a_head_kind: assert (queue_count == '0 || head.kind <= UPD_ABORT);
      a_fence_free: assert (!fence_load || !fr_valid);
      a_answer_free: assert (!answer_load || !an_valid);
      a_made_free: assert (!made_load || !mk_valid);
      a_abort_once: assert (!(abort_set && check_abort));
      a_vector_op: assert (!((abort_set || check_abort) && fetch_clear));
      a_service_op: assert (!(bit_set && bit_clear));
      a_retire_bound: assert (8'(q_pushed - q_retired) <= 8'(QUEUE_DEPTH + 3));
      a_queue_valid: assert (32'(queue_count) == $countones(queue_valid));
      a_fold_row: assert (!fold_clear || clear_row == op_row);
      a_live_word: assert (!read_valid || !av_rd_l || stored_entry.valid);
      a_read_no_request: assert (!read_valid || !(av_set_l || av_clr_l || av_set_a || av_set_d || av_clr));
      a_compare_forward_bypass: assert (!(compare_valid && (av_set_l || av_clr_l) && av_row == compare_row) || bypass);
      a_fresh_entry: assert (!fetch_clear || (next_entry.fenced == '0 && !next_entry.fence_seen && next_entry.started == '0 && next_entry.mask == '0));
      a_queue_mark: assert (!queue_applied || ((queue_change | compare_merge) == mark_dirty));
      a_retire_count: assert (8'(q_pushed - q_retired) == 8'(queue_count) + 8'(flight_merged) + 8'(free_retired));
      a_owed_kept: assert (!(check_owed && read_valid));
      a_owed_checked: assert (!(write_now && check_owed && flight_entry.valid) || check_hit || flight_aborted);
      a_held_fetch: assert (!fetch_held || (queue_count != '0 && head.kind == UPD_FETCH));
      a_abort_goes: assert (!abort_head || queue_go);
      a_service_yields: assert (!((read_now || merge_now) && candidate_source == FROM_SERVICE && abort_head) || service_turn);
    end
  end

endmodule
