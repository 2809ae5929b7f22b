// ---------------------------------------------------------------------------
// fence_unit.sv : fence issue and acknowledgment collection
// ---------------------------------------------------------------------------

module fence_unit
  import luque_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             init_done,
  input  epoch_t           epoch,

  input  logic             mf_valid,
  output logic             mf_ready,
  input  fence_req_t       mf_req,

  input  logic [7:0]       fr_valid,
  output logic [7:0]       fr_ready,
  input  fence_req_t [7:0] fr_req,

  output logic [7:0]       fd_valid,
  input  logic [7:0]       fd_ready,
  output tag_t [7:0]       fd_tag,
  output chmask_t [7:0]    fd_fenced,

  output logic             fn_req_valid,
  input  logic             fn_req_ready,
  output logic [31:0]      fn_req_data,

  input  logic             fn_ack_valid,
  output logic             fn_ack_ready,
  input  logic [31:0]      fn_ack_data,

  output logic             cnt_stale_ack
);

  // ==========================================================================
  // Outstanding-fence table
  // ==========================================================================
  localparam int ENTRIES = 64;

  typedef logic [5:0] entry_idx_t;

  typedef enum logic [1:0] {
    ENTRY_FREE = 2'd0,
    ENTRY_OUT  = 2'd1,
    ENTRY_DONE = 2'd2
  } entry_state_e;

  entry_state_e [ENTRIES-1:0] entry_state;
  tag_t         [ENTRIES-1:0] entry_tag;
  chmask_t      [ENTRIES-1:0] entry_outstanding;
  chmask_t      [ENTRIES-1:0] entry_union;

  // lowest set bit of eight, one-hot
  function automatic logic [7:0] lowest_hot8(logic [7:0] bits);
    logic [7:0] below;
    below = bits | (bits << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return bits & ~(below << 1);
  endfunction

  // lowest set bit of 64 as {found, index}, in two levels of eight
  function automatic logic [6:0] first_set(logic [ENTRIES-1:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] group_bits;
    logic [2:0] low;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = bits[g*8 +: 8] != '0;
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    group_bits = bits[group*8 +: 8];
    low = '0;
    for (int b = 7; b >= 0; b--) begin
      if (group_bits[b]) begin
        low = 3'(b);
      end
    end
    return {group_any != '0, group, low};
  endfunction

  // ==========================================================================
  // Intake, round robin between the match FIFO and the lanes
  // ==========================================================================
  logic       prefer_fifo;
  logic [2:0] lane_last;
  logic [2:0] lane_pick;
  logic       lane_any;
  logic       take_fifo;
  logic       take_lane;
  logic       intake_open;
  logic       intake_load;

  logic       a_valid;
  fence_req_t a_req;
  logic       a_leaves;

  // next lane after the last one served
  always_comb begin
    lane_pick = lane_last;
    lane_any  = 1'b0;
    for (int step = 8; step >= 1; step--) begin
      if (fr_valid[3'(lane_last + 3'(step))]) begin
        lane_pick = 3'(lane_last + 3'(step));
        lane_any  = 1'b1;
      end
    end
  end

  assign take_fifo   = mf_valid && (!lane_any || prefer_fifo);
  assign take_lane   = lane_any && !take_fifo;
  assign intake_open = !a_valid || a_leaves;
  assign intake_load = intake_open && (take_fifo || take_lane);

  assign mf_ready = intake_open && take_fifo;

  always_comb begin
    fr_ready = '0;
    if (intake_open && take_lane) begin
      fr_ready[lane_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_fifo <= 1'b0;
      lane_last   <= 3'd7;
      a_valid     <= 1'b0;
    end else begin
      if (intake_load) begin
        prefer_fifo <= take_lane;
      end
      if (intake_open && take_lane) begin
        lane_last <= lane_pick;
      end
      if (intake_open) begin
        a_valid <= take_fifo || take_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_load) begin
      a_req <= take_fifo ? mf_req : fr_req[lane_pick];
    end
  end

  // ==========================================================================
  // Tag lookup, stage A
  // ==========================================================================
  logic [ENTRIES-1:0] cam_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      cam_hit[i] = (entry_state[i] != ENTRY_FREE) && (entry_tag[i] == a_req.tag);
    end
  end

  // ==========================================================================
  // Merge or allocate, stage B, one request per cycle
  // ==========================================================================
  logic               b_valid;
  fence_req_t         b_req;
  logic [ENTRIES-1:0] b_hit;
  logic               b_hit_any;

  logic               table_empty;
  entry_idx_t         free_slot;
  logic               free_any;
  logic               out_room;

  logic               fast_path;
  logic               b_go;
  logic               a_to_b;

  logic               proc_valid;
  fence_req_t         proc_req;
  logic               proc_alloc;
  logic [ENTRIES-1:0] proc_hit;
  logic [ENTRIES-1:0] alloc_hot;
  chmask_t            hit_outstanding;
  chmask_t            link_mask;
  chmask_t            new_bits;
  logic               push;
  logic [31:0]        push_data;

  logic [ENTRIES-1:0] done_take;
  logic               forward;

  // A request whose tag the table does not hold skips the merge stage and
  // takes a free entry at once, so the abort path keeps its six edges while
  // fences of other tags are outstanding. a_leaves is written without the
  // lookup, to keep it off the intake's ready path to the lanes.
  assign fast_path = a_valid && !b_valid && out_room && (table_empty || (free_any && (cam_hit == '0)));
  assign b_go      = b_valid && (b_hit_any || free_any) && out_room;
  assign a_to_b    = a_valid && !fast_path && (!b_valid || b_go);
  assign a_leaves  = a_valid && (!b_valid || b_go);

  assign proc_valid = fast_path || b_go;
  assign proc_req   = fast_path ? a_req : b_req;
  assign proc_alloc = fast_path || (b_go && !b_hit_any);
  assign proc_hit   = b_go ? b_hit : '0;

  always_comb begin
    alloc_hot = '0;
    if (proc_alloc) begin
      alloc_hot[free_slot] = 1'b1;
    end
  end

  always_comb begin
    hit_outstanding = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_outstanding = hit_outstanding | (entry_outstanding[i] & {16{proc_hit[i]}});
    end
  end

  // A command with no channel in use is fenced on all 16, because it may
  // still reach one. The union that returns to the lane keeps only the
  // channels that were in use, so a channel started later gets its own fence.
  assign link_mask = (proc_req.mask == '0) ? 16'hFFFF : proc_req.mask;
  assign new_bits  = link_mask & ~hit_outstanding;
  assign push      = proc_valid && (new_bits != '0);
  assign push_data = {epoch, 1'b0, proc_req.stage, proc_req.tag, new_bits};

  // a request just allocated for the same tag
  assign forward = proc_alloc && (proc_req.tag == a_req.tag);

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else if (a_to_b) begin
      b_valid <= 1'b1;
    end else if (b_go) begin
      b_valid <= 1'b0;
    end
  end

  // stage B request and hits, qualified by b_valid
  always_ff @(posedge clk) begin
    if (a_to_b) begin
      b_req     <= a_req;
      b_hit     <= forward ? alloc_hot : (cam_hit & ~done_take);
      b_hit_any <= forward || ((cam_hit & ~done_take) != '0);
    end
  end

  // ==========================================================================
  // Acknowledgments
  // ==========================================================================
  logic               ack_open;
  logic               ack_valid;
  logic               ack_current;
  tag_t               ack_tag;
  logic [3:0]         ack_channel;
  chmask_t            ack_bit;
  logic [ENTRIES-1:0] ack_hit;
  logic               ack_stale;

  // never back-pressured once initialized
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_open  <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      ack_open  <= init_done;
      ack_valid <= fn_ack_valid && fn_ack_ready;
    end
  end

  // The epoch only moves under reset, so it is compared at the pins. The
  // fields load on ack_open alone, so that their gate enable stays off the
  // reset, and ack_valid qualifies them.
  always_ff @(posedge clk) begin
    if (fn_ack_valid && ack_open) begin
      ack_current <= fn_ack_data[31:30] == epoch;
      ack_tag     <= fn_ack_data[26:16];
      ack_channel <= fn_ack_data[3:0];
    end
  end

  assign fn_ack_ready = ack_open && !rst;

  assign ack_bit = chmask_t'(1) << ack_channel;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ack_hit[i] = ack_valid
                && ack_current
                && (entry_state[i] == ENTRY_OUT)
                && (entry_tag[i] == ack_tag)
                && entry_outstanding[i][ack_channel];
    end
  end

  assign ack_stale = ack_valid && (ack_hit == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_stale_ack <= 1'b0;
    end else begin
      cnt_stale_ack <= ack_stale;
    end
  end

  // ==========================================================================
  // Fence done to the lanes, one entry per cycle
  // ==========================================================================
  // An entry is picked in one cycle and moved to its bank's fence-done
  // register in the next. The move is dropped if stage B holds the entry,
  // because the merge may reopen it, or if the bank register has just
  // been loaded. The entry is then picked again.
  logic [ENTRIES-1:0] done_ready;
  logic [7:0]         done_group;
  logic [7:0]         done_group_hot;
  logic [7:0][7:0]    done_in_group;
  logic [ENTRIES-1:0] pick_next;
  bank_t              pick_next_bank;

  logic               pick_valid;
  logic [ENTRIES-1:0] pick_hot;
  bank_t              pick_bank;
  logic               take;
  tag_t               done_tag;
  chmask_t            done_union;

  logic [7:0]         fd_valid_q;
  tag_t [7:0]         fd_tag_q;
  chmask_t [7:0]      fd_fenced_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      done_ready[i] = (entry_state[i] == ENTRY_DONE)
                   && !(b_valid && b_hit[i])
                   && !fd_valid_q[entry_tag[i][2:0]]
                   && !(pick_valid && pick_hot[i]);
    end
  end

  // lowest ready entry, from the lowest group of eight and, in parallel,
  // the lowest entry of every group
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      done_group[g]    = done_ready[g*8 +: 8] != '0;
      done_in_group[g] = lowest_hot8(done_ready[g*8 +: 8]);
    end
    done_group_hot = lowest_hot8(done_group);
    for (int g = 0; g < 8; g++) begin
      pick_next[g*8 +: 8] = done_in_group[g] & {8{done_group_hot[g]}};
    end
    pick_next_bank = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_next_bank = pick_next_bank | (entry_tag[i][2:0] & {3{pick_next[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= done_ready != '0;
    end
  end

  // pick, qualified by pick_valid
  always_ff @(posedge clk) begin
    if (done_ready != '0) begin
      pick_hot  <= pick_next;
      pick_bank <= pick_next_bank;
    end
  end

  always_comb begin
    done_tag   = '0;
    done_union = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      done_tag   = done_tag   | (entry_tag[i]   & {11{pick_hot[i]}});
      done_union = done_union | (entry_union[i] & {16{pick_hot[i]}});
    end
  end

  assign take      = pick_valid
                  && !(b_valid && ((b_hit & pick_hot) != '0))
                  && !fd_valid_q[pick_bank];
  assign done_take = take ? pick_hot : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fd_valid_q <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (fd_valid_q[b] && fd_ready[b]) begin
          fd_valid_q[b] <= 1'b0;
        end
      end
      if (take) begin
        fd_valid_q[pick_bank] <= 1'b1;
      end
    end
  end

  // fence-done words, qualified by fd_valid_q
  always_ff @(posedge clk) begin
    if (take) begin
      fd_tag_q[pick_bank]    <= done_tag;
      fd_fenced_q[pick_bank] <= done_union;
    end
  end

  assign fd_valid  = fd_valid_q;
  assign fd_tag    = fd_tag_q;
  assign fd_fenced = fd_fenced_q;

  // ==========================================================================
  // Table update
  // ==========================================================================
  chmask_t [ENTRIES-1:0] outstanding_next;

  // merged request bits in, acknowledged channel out
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      outstanding_next[i] = (entry_outstanding[i] | (link_mask & {16{proc_hit[i]}}))
                          & ~(ack_bit & {16{ack_hit[i]}});
    end
  end

  // States, in groups of eight entries under a gate of their own. A group
  // whose entries are all FREE, with none allocated, is left unclocked.
  localparam int GROUP  = 8;
  localparam int GROUPS = ENTRIES / GROUP;

  entry_state_e [ENTRIES-1:0] state_next;
  logic [GROUPS-1:0]          group_busy;
  entry_state_e [GROUP-1:0]   group_state [GROUPS];

  always_comb begin
    group_busy = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      state_next[i] = entry_state[i];
      if (alloc_hot[i]) begin
        state_next[i] = ENTRY_OUT;
      end else if (done_take[i]) begin
        state_next[i] = ENTRY_FREE;
      end else if (entry_state[i] != ENTRY_FREE) begin
        state_next[i] = (outstanding_next[i] != '0) ? ENTRY_OUT : ENTRY_DONE;
      end
      if (alloc_hot[i] || (entry_state[i] != ENTRY_FREE)) begin
        group_busy[i / GROUP] = 1'b1;
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_state
    logic                     group_clock;
    entry_state_e [GROUP-1:0] state;

    clock_gate u_gate (
      .clk  (clk),
      .en   (rst | group_busy[g]),
      .te   (scan_en),
      .gclk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int k = 0; k < GROUP; k++) begin
        state[k] <= rst ? ENTRY_FREE : state_next[g*GROUP + k];
      end
    end

    assign group_state[g] = state;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      entry_state[g*GROUP +: GROUP] = group_state[g];
    end
  end

  // payload is qualified by the state, so it has no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_hot[i]) begin
        entry_tag[i]         <= proc_req.tag;
        entry_outstanding[i] <= link_mask;
        entry_union[i]       <= proc_req.mask | proc_req.prior;
      end else begin
        if (proc_hit[i] || ack_hit[i]) begin
          entry_outstanding[i] <= outstanding_next[i];
        end
        if (proc_hit[i]) begin
          entry_union[i] <= entry_union[i] | proc_req.mask | proc_req.prior;
        end
      end
    end
  end

  // ==========================================================================
  // Free entry and idle flag, prepared a cycle ahead
  // ==========================================================================
  logic [ENTRIES-1:0] free_next;
  logic               all_free;

  always_comb begin
    all_free = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      free_next[i] = (entry_state[i] == ENTRY_FREE) && !alloc_hot[i];
      if (entry_state[i] != ENTRY_FREE) begin
        all_free = 1'b0;
      end
    end
  end

  logic [6:0] free_first;

  assign free_first = first_set(free_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slot   <= '0;
      free_any    <= 1'b0;
      table_empty <= 1'b0;
    end else begin
      free_any    <= free_first[6];
      free_slot   <= free_first[5:0];
      table_empty <= all_free && !proc_alloc;
    end
  end

  // ==========================================================================
  // Fence output, two entries with the head at the pins
  // ==========================================================================
  logic        out0_valid;
  logic [31:0] out0_data;
  logic        out1_valid;
  logic [31:0] out1_data;
  logic        out_taken;

  assign out_room  = !out1_valid;
  assign out_taken = out0_valid && fn_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out0_valid <= 1'b0;
      out1_valid <= 1'b0;
    end else begin
      if (!out0_valid || out_taken) begin
        if (out1_valid) begin
          out0_valid <= 1'b1;
          out1_valid <= push;
        end else begin
          out0_valid <= push;
        end
      end else if (push) begin
        out1_valid <= 1'b1;
      end
    end
  end

  // fence words, qualified by out0_valid and out1_valid
  always_ff @(posedge clk) begin
    if (!out0_valid || out_taken) begin
      if (out1_valid) begin
        out0_data <= out1_data;
        out1_data <= push_data;
      end else begin
        out0_data <= push_data;
      end
    end else if (push) begin
      out1_data <= push_data;
    end
  end

  assign fn_req_valid = out0_valid && !rst;
  assign fn_req_data  = out0_data;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (a_valid) begin
        assert ((cam_hit & (cam_hit - 1)) == 0)
          else $error("fence table holds tag %0d twice", a_req.tag);
      end
      assert ((ack_hit & (ack_hit - 1)) == 0)
        else $error("acknowledgment matches two fence entries");
      if (fast_path) begin
        assert (cam_hit == '0)
          else $error("fence table holds tag %0d on the fast path", a_req.tag);
      end
      assert (a_leaves == (fast_path || a_to_b))
        else $error("stage A leaves without a path");
      if (proc_alloc) begin
        assert (entry_state[free_slot] == ENTRY_FREE)
          else $error("fence entry %0d allocated while in use", free_slot);
      end
      if (push) begin
        assert (!out1_valid)
          else $error("fence output overrun");
      end
      if (take) begin
        assert (((pick_hot & (pick_hot - 1)) == 0) && (done_tag[2:0] == pick_bank))
          else $error("fence entry pick is not one entry of bank %0d", pick_bank);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_state[i] == ENTRY_OUT) begin
          assert (entry_outstanding[i] != '0)
            else $error("fence entry %0d open with no channel", i);
        end
        if (entry_state[i] == ENTRY_DONE) begin
          assert (entry_outstanding[i] == '0)
            else $error("fence entry %0d done with channels open", i);
        end
        if (take && pick_hot[i]) begin
          assert (entry_state[i] == ENTRY_DONE)
            else $error("fence entry %0d taken while not done", i);
        end
      end
    end
  end

endmodule
