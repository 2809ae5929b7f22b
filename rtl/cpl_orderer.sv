// ---------------------------------------------------------------------------
// cpl_orderer.sv : completion buffer and ordered posting to the hosts
// ---------------------------------------------------------------------------

module cpl_orderer
  import luque_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 init_done,

  input  logic                 ci_valid,
  output logic                 ci_ready,
  input  logic [127:0]         ci_data,
  input  seq_t                 ci_seq,

  output logic                 lk_valid,
  input  logic                 lk_ready,
  output update_t              lk_update,
  output seq_t                 lk_seq,
  output logic [7:0]           wait_bank,
  output seq_t [7:0]           wait_seq,

  input  logic [7:0]           an_valid,
  output logic [7:0]           an_ready,
  input  cpl_idx_t [7:0]       an_idx,
  input  logic [7:0]           an_post,
  input  logic [7:0]           an_port,

  input  logic [7:0]           mk_valid,
  output logic [7:0]           mk_ready,
  input  made_cpl_t [7:0]      mk_cpl,

  input  logic [1:0]           ctrl_reset_pulse,
  input  logic [1:0]           drop_window,

  output logic [1:0]           po_valid,
  input  logic [1:0]           po_ready,
  output logic [1:0][127:0]    po_data,

  output logic [8:0]           free_count
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int           ENTRIES   = CPL_DEPTH;
  localparam int           RESERVE   = 8;
  localparam logic [127:0] HOST_MASK = ~((128'h1 << 112) | (128'({48{1'b1}}) << 32));

  // ==========================================================================
  // Entry flags
  // ==========================================================================
  // entry_used      holds a completion
  // entry_resolved  has joined the posting order
  // entry_port      owner port, once resolved
  // entry_drop      freed at the head without posting
  logic [ENTRIES-1:0] entry_used;
  logic [ENTRIES-1:0] entry_resolved;
  logic [ENTRIES-1:0] entry_port;
  logic [ENTRIES-1:0] entry_drop;

  logic [8:0]         free_total;
  cpl_idx_t           free_index;
  logic               free_any;

  // ==========================================================================
  // Lookup register, the SRC_CIN head
  // ==========================================================================
  logic     lk_valid_q;
  tag_t     lk_tag;
  cpl_idx_t lk_idx;
  seq_t     lk_seq_q;

  always_comb begin
    lk_update      = '0;
    lk_update.kind = UPD_LOOKUP;
    lk_update.tag  = lk_tag;
    lk_update.idx  = lk_idx;
  end

  assign lk_valid = lk_valid_q;
  assign lk_seq   = lk_seq_q;

  always_comb begin
    wait_bank = '0;
    if (lk_valid_q) begin
      wait_bank[lk_tag[2:0]] = 1'b1;
    end
    for (int b = 0; b < 8; b++) begin
      wait_seq[b] = lk_seq_q;
    end
  end

  // ==========================================================================
  // Posting order
  // ==========================================================================
  logic [15:0][15:0][7:0] order_mem;
  cpl_idx_t               order_wr;
  cpl_idx_t               order_rd;
  logic [8:0]             order_count;
  logic                   append;
  cpl_idx_t               append_idx;

  logic                   fetch;
  logic                   fetch_valid;
  logic [3:0]             fetch_row;
  logic [15:0][7:0]       fetch_column;

  logic [1:0]             queue_valid;
  logic [1:0][7:0]        queue_idx;
  logic [1:0]             queue_used;

  logic                   head_valid;
  cpl_idx_t               head_idx;
  logic                   head_drop;
  logic                   head_pop;

  assign head_valid = queue_valid[0];
  assign head_idx   = queue_idx[0];
  assign head_drop  = entry_drop[head_idx];

  // ==========================================================================
  // Buffer read pipeline and post queue
  // ==========================================================================
  logic         read1_valid;
  cpl_idx_t     read1_idx;
  logic         read2_valid;
  cpl_idx_t     read2_idx;
  logic [127:0] buffer_rdata;

  logic [1:0]        post_valid;
  logic [1:0]        post_port;
  logic [1:0][127:0] post_data;
  logic [2:0]        post_used;

  always_comb begin
    post_used = 3'd0;
    if (post_valid[0]) begin
      post_used = post_used + 3'd1;
    end
    if (post_valid[1]) begin
      post_used = post_used + 3'd1;
    end
    if (read1_valid) begin
      post_used = post_used + 3'd1;
    end
    if (read2_valid) begin
      post_used = post_used + 3'd1;
    end
  end

  // ==========================================================================
  // Lane answers and made completions, round robin
  // ==========================================================================
  logic [2:0] answer_last;
  logic [2:0] answer_pick;
  logic       answer_any;
  logic [2:0] made_last;
  logic [2:0] made_pick;
  logic       made_any;

  always_comb begin
    answer_pick = answer_last;
    answer_any  = 1'b0;
    made_pick   = made_last;
    made_any    = 1'b0;
    for (int step = 8; step >= 1; step--) begin
      if (an_valid[3'(answer_last + 3'(step))]) begin
        answer_pick = 3'(answer_last + 3'(step));
        answer_any  = 1'b1;
      end
      if (mk_valid[3'(made_last + 3'(step))]) begin
        made_pick = 3'(made_last + 3'(step));
        made_any  = 1'b1;
      end
    end
  end

  made_cpl_t made;
  logic      made_discard;
  cpl_idx_t  answer_idx;
  logic      answer_port;
  logic      answer_drop;

  // A made completion for a port in its drop window is taken from its lane
  // and dropped at once, with no entry and no buffer write. A command aborted
  // by tag before the reset can finish before the sweep sets its D.
  assign made         = mk_cpl[made_pick];
  assign made_discard = drop_window[made.port] || ctrl_reset_pulse[made.port];
  assign answer_idx   = an_idx[answer_pick];
  assign answer_port  = an_port[answer_pick];
  assign answer_drop  = !an_post[answer_pick]
                     || drop_window[answer_port]
                     || ctrl_reset_pulse[answer_port];

  // ==========================================================================
  // Buffer port arbitration
  // ==========================================================================
  logic prefer_read;
  logic prefer_made;
  logic want_read;
  logic want_cin;
  logic want_made;
  logic made_first;
  logic grant_read;
  logic grant_cin;
  logic grant_made;
  logic take_made;
  logic take_answer;
  logic alloc;
  logic read_issue;

  // Accepted completions stop short of the last eight entries, which are
  // kept for the made completions of the lanes (one register per lane).
  // The head's drop flag stays out of the grants, to keep the 256:1 flag
  // mux off the ready paths. A read granted to a drop head does nothing.
  assign want_read  = head_valid && (post_used < 3'd2);
  assign want_cin   = ci_valid && init_done && !lk_valid_q && free_any && (free_total > 9'(RESERVE));
  assign want_made  = made_any && !made_discard && free_any;

  // The lookup register lets a cin write through every other cycle at
  // most, so it goes ahead of reads and the reads fill the gaps. Made
  // writes take turns with cin writes and with reads.
  assign made_first  = want_made && prefer_made;
  assign grant_cin   = want_cin && (!made_first || (want_read && prefer_read));
  assign grant_made  = want_made && !grant_cin && (!want_read || !prefer_read);
  assign grant_read  = want_read && !grant_cin && !grant_made;
  assign alloc       = grant_cin || grant_made;
  assign read_issue  = grant_read && !head_drop;

  assign take_made   = grant_made || (made_any && made_discard);
  assign take_answer = answer_any && !grant_made;

  assign ci_ready = grant_cin;

  always_comb begin
    mk_ready = '0;
    an_ready = '0;
    if (take_made) begin
      mk_ready[made_pick] = 1'b1;
    end
    if (take_answer) begin
      an_ready[answer_pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_read <= 1'b0;
      prefer_made <= 1'b0;
      answer_last <= 3'd7;
      made_last   <= 3'd7;
    end else begin
      if (want_read && want_made && (grant_read || grant_made)) begin
        prefer_read <= grant_made;
      end
      if (want_cin && want_made && (grant_cin || grant_made)) begin
        prefer_made <= grant_cin;
      end
      if (take_answer) begin
        answer_last <= answer_pick;
      end
      if (take_made) begin
        made_last <= made_pick;
      end
    end
  end

  // ==========================================================================
  // Buffer SRAM, inputs registered
  // ==========================================================================
  logic         sram_ce;
  logic         sram_we;
  cpl_idx_t     sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] made_word;

  assign made_word = {STATUS_ABORTED, 1'b0, made.cid, 6'd0, made.sqid, 80'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= read_issue || alloc;
      sram_we <= alloc;
    end
  end

  // address and data, qualified by sram_ce and sram_we
  always_ff @(posedge clk) begin
    if (read_issue) begin
      sram_addr <= head_idx;
    end else if (alloc) begin
      sram_addr <= free_index;
    end
    if (grant_cin) begin
      sram_wdata <= ci_data;
    end else if (grant_made) begin
      sram_wdata <= made_word;
    end
  end

  sram_256x128 u_buffer (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (buffer_rdata)
  );

  // ==========================================================================
  // Read pipeline and capture
  // ==========================================================================
  logic capture;
  logic capture_drop;
  logic capture_port;

  assign capture      = read2_valid;
  assign capture_drop = entry_drop[read2_idx];
  assign capture_port = entry_port[read2_idx];

  always_ff @(posedge clk) begin
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_issue;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read1_idx <= head_idx;
    end
    if (read1_valid) begin
      read2_idx <= read1_idx;
    end
  end

  // ==========================================================================
  // Post queue to the host ports
  // ==========================================================================
  logic         post_taken;
  logic         keep0;
  logic         keep1;
  logic         push_post;
  logic [127:0] push_data;

  assign post_taken = post_valid[0] && po_ready[post_port[0]];
  assign keep0      = post_valid[0] && !post_taken && !ctrl_reset_pulse[post_port[0]];
  assign keep1      = post_valid[1] && !ctrl_reset_pulse[post_port[1]];
  assign push_post  = capture && !capture_drop && !ctrl_reset_pulse[capture_port];
  assign push_data  = buffer_rdata & HOST_MASK;

  // A controller reset takes back what its port has not yet taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= '0;
    end else if (keep0) begin
      post_valid[0] <= 1'b1;
      post_valid[1] <= keep1 || push_post;
    end else if (keep1) begin
      post_valid[0] <= 1'b1;
      post_valid[1] <= push_post;
    end else begin
      post_valid[0] <= push_post;
      post_valid[1] <= 1'b0;
    end
  end

  // posted words, qualified by post_valid
  always_ff @(posedge clk) begin
    if (keep0) begin
      if (!keep1 && push_post) begin
        post_port[1] <= capture_port;
        post_data[1] <= push_data;
      end
    end else if (keep1) begin
      post_port[0] <= post_port[1];
      post_data[0] <= post_data[1];
      if (push_post) begin
        post_port[1] <= capture_port;
        post_data[1] <= push_data;
      end
    end else if (push_post) begin
      post_port[0] <= capture_port;
      post_data[0] <= push_data;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      po_valid[p] = post_valid[0] && (post_port[0] == 1'(p));
      po_data[p]  = post_data[0];
    end
  end

  // ==========================================================================
  // Posting order queue and head
  // ==========================================================================
  // The 256-entry order is read in two stages (column, then row) into a
  // two-entry head queue, to keep the wide mux out of one cycle.
  assign head_pop   = head_valid && (grant_read || head_drop);
  assign append     = grant_made || (take_answer && !answer_drop);
  assign append_idx = grant_made ? free_index : answer_idx;
  assign queue_used = 2'(queue_valid[0]) + 2'(queue_valid[1]) + 2'(fetch_valid);
  assign fetch      = (order_count != '0) && (queue_used < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_wr    <= '0;
      order_rd    <= '0;
      order_count <= '0;
      fetch_valid <= 1'b0;
    end else begin
      if (append) begin
        order_wr <= order_wr + 8'd1;
      end
      if (fetch) begin
        order_rd <= order_rd + 8'd1;
      end
      order_count <= order_count + 9'(append) - 9'(fetch);
      fetch_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_row <= order_rd[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      order_mem[order_wr[7:4]][order_wr[3:0]] <= append_idx;
    end
    if (fetch) begin
      for (int row = 0; row < 16; row++) begin
        fetch_column[row] <= order_mem[row][order_rd[3:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (head_pop) begin
      queue_valid[0] <= queue_valid[1] || fetch_valid;
      queue_valid[1] <= queue_valid[1] && fetch_valid;
    end else if (fetch_valid) begin
      if (!queue_valid[0]) begin
        queue_valid[0] <= 1'b1;
      end else begin
        queue_valid[1] <= 1'b1;
      end
    end
  end

  // head indexes, qualified by queue_valid
  always_ff @(posedge clk) begin
    if (head_pop) begin
      queue_idx[0] <= queue_valid[1] ? queue_idx[1] : fetch_column[fetch_row];
      queue_idx[1] <= fetch_column[fetch_row];
    end else if (fetch_valid) begin
      if (!queue_valid[0]) begin
        queue_idx[0] <= fetch_column[fetch_row];
      end else begin
        queue_idx[1] <= fetch_column[fetch_row];
      end
    end
  end

  // ==========================================================================
  // Lookup register load
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid_q <= 1'b0;
    end else if (grant_cin) begin
      lk_valid_q <= 1'b1;
    end else if (lk_ready) begin
      lk_valid_q <= 1'b0;
    end
  end

  // lookup, qualified by lk_valid_q
  always_ff @(posedge clk) begin
    if (grant_cin) begin
      lk_tag   <= ci_data[42:32];
      lk_idx   <= free_index;
      lk_seq_q <= ci_seq;
    end
  end

  // ==========================================================================
  // Entry flag update
  // ==========================================================================
  logic [ENTRIES-1:0] alloc_hot;
  logic [ENTRIES-1:0] answer_hot;
  logic [ENTRIES-1:0] head_hot;
  logic [ENTRIES-1:0] capture_hot;
  logic [ENTRIES-1:0] port_match;
  logic [1:0]         free_gain;
  logic [1:0]         free_gain_q;

  always_comb begin
    alloc_hot   = '0;
    answer_hot  = '0;
    head_hot    = '0;
    capture_hot = '0;
    if (alloc) begin
      alloc_hot[free_index] = 1'b1;
    end
    if (take_answer) begin
      answer_hot[answer_idx] = 1'b1;
    end
    if (head_valid && head_drop) begin
      head_hot[head_idx] = 1'b1;
    end
    if (capture) begin
      capture_hot[read2_idx] = 1'b1;
    end
    port_match = ({ENTRIES{ctrl_reset_pulse[1]}} & entry_port)
               | ({ENTRIES{ctrl_reset_pulse[0]}} & ~entry_port);
  end

  // Flags, in groups of sixteen entries under a gate of their own. A group
  // is clocked in a cycle that allocates, answers, drops or reads one of its
  // entries, and in every group at a controller reset pulse, which marks
  // resolved entries to be dropped. Only entry_used has a reset, because
  // the other flags are read only while it is set.
  localparam int GROUP  = 16;
  localparam int GROUPS = ENTRIES / GROUP;

  logic [ENTRIES-1:0] used_next;
  logic [ENTRIES-1:0] resolved_next;
  logic [ENTRIES-1:0] port_next;
  logic [ENTRIES-1:0] drop_next;
  logic [ENTRIES-1:0] touched;
  logic [GROUPS-1:0]  group_touched;

  always_comb begin
    used_next     = entry_used;
    resolved_next = entry_resolved;
    port_next     = entry_port;
    drop_next     = entry_drop | (entry_used & entry_resolved & port_match);
    for (int i = 0; i < ENTRIES; i++) begin
      if (alloc_hot[i]) begin
        used_next[i]     = 1'b1;
        resolved_next[i] = grant_made;
        port_next[i]     = made.port;
        drop_next[i]     = 1'b0;
      end
      if (answer_hot[i]) begin
        if (answer_drop) begin
          used_next[i] = 1'b0;
        end else begin
          resolved_next[i] = 1'b1;
          port_next[i]     = answer_port;
        end
      end
      if (head_hot[i] || capture_hot[i]) begin
        used_next[i] = 1'b0;
      end
    end
    touched = alloc_hot | answer_hot | head_hot | capture_hot;
    for (int g = 0; g < GROUPS; g++) begin
      group_touched[g] = (touched[g*GROUP +: GROUP] != '0) || (ctrl_reset_pulse != '0);
    end
  end

  logic [GROUP-1:0] group_used     [GROUPS];
  logic [GROUP-1:0] group_resolved [GROUPS];
  logic [GROUP-1:0] group_port     [GROUPS];
  logic [GROUP-1:0] group_drop     [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_flags
    logic             group_clock;
    logic [GROUP-1:0] used;
    logic [GROUP-1:0] resolved;
    logic [GROUP-1:0] port;
    logic [GROUP-1:0] drop;

    clock_gate u_gate (
      .clk  (clk),
      .en   (rst | group_touched[g]),
      .te   (scan_en),
      .gclk (group_clock)
    );

    always_ff @(posedge group_clock) begin
      if (rst) begin
        used <= '0;
      end else begin
        used <= used_next[g*GROUP +: GROUP];
      end
    end

    always_ff @(posedge group_clock) begin
      resolved <= resolved_next[g*GROUP +: GROUP];
      port     <= port_next[g*GROUP +: GROUP];
      drop     <= drop_next[g*GROUP +: GROUP];
    end

    assign group_used[g]     = used;
    assign group_resolved[g] = resolved;
    assign group_port[g]     = port;
    assign group_drop[g]     = drop;
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      entry_used[g*GROUP +: GROUP]     = group_used[g];
      entry_resolved[g*GROUP +: GROUP] = group_resolved[g];
      entry_port[g*GROUP +: GROUP]     = group_port[g];
      entry_drop[g*GROUP +: GROUP]     = group_drop[g];
    end
  end

  // ==========================================================================
  // Free entries, next index prepared a cycle ahead
  // ==========================================================================
  // The search skips the current candidate and reads registers only, so
  // the allocation of this cycle just selects its result. Freed entries
  // reach the count a cycle late, which only delays cin acceptance.
  logic [ENTRIES-1:0] free_next;
  logic [ENTRIES-1:0] free_held;

  always_comb begin
    free_held = '0;
    if (free_any) begin
      free_held[free_index] = 1'b1;
    end
  end

  assign free_next = ~entry_used & ~free_held;
  assign free_gain = 2'(take_answer && answer_drop)
                   + 2'(head_valid && head_drop)
                   + 2'(capture);

  // lowest set bit of sixteen, by a prefix OR
  function automatic logic [15:0] lowest_hot(logic [15:0] bits);
    logic [15:0] below;
    below = bits;
    for (int span = 1; span < 16; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~(below << 1);
  endfunction

  function automatic logic [3:0] hot_index(logic [15:0] hot);
    logic [3:0] index;
    index = '0;
    for (int b = 0; b < 16; b++) begin
      index = index | (4'(b) & {4{hot[b]}});
    end
    return index;
  endfunction

  // lowest free entry, with every group searched alongside the group choice
  logic [15:0]      group_free;
  logic [15:0]      group_hot;
  logic [15:0][3:0] group_low;
  logic [3:0]       low_pick;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g] = free_next[g*16 +: 16] != '0;
      group_low[g]  = hot_index(lowest_hot(free_next[g*16 +: 16]));
    end
    group_hot = lowest_hot(group_free);
    low_pick  = '0;
    for (int g = 0; g < 16; g++) begin
      low_pick = low_pick | (group_low[g] & {4{group_hot[g]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_total  <= 9'(ENTRIES);
      free_gain_q <= '0;
      free_any    <= 1'b0;
    end else begin
      free_gain_q <= free_gain;
      free_total  <= free_total - 9'(alloc) + 9'(free_gain_q);
      if (alloc || !free_any) begin
        free_any <= group_free != '0;
      end
    end
  end

  // free entry, qualified by free_any
  always_ff @(posedge clk) begin
    if (alloc || !free_any) begin
      free_index <= {hot_index(group_hot), low_pick};
    end
  end

  assign free_count = free_total;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (alloc) begin
        assert (!entry_used[free_index])
          else $error("buffer entry %0d allocated while in use", free_index);
      end
      if (grant_made) begin
        assert (!made_discard)
          else $error("made completion of port %0d written in its drop window", made.port);
      end
      if (take_answer) begin
        assert (entry_used[answer_idx] && !entry_resolved[answer_idx])
          else $error("answer for buffer entry %0d, which awaits none", answer_idx);
      end
      if (append) begin
        assert (order_count < 9'(ENTRIES))
          else $error("posting order overrun");
      end
      if (fetch_valid && !head_pop) begin
        assert (!queue_valid[1])
          else $error("head queue overrun");
      end
      if (capture) begin
        assert (entry_used[read2_idx] && entry_resolved[read2_idx])
          else $error("read of buffer entry %0d, which is not resolved", read2_idx);
      end
      if (grant_cin) begin
        assert (!lk_valid_q)
          else $error("lookup register overwritten");
      end
      assert (free_total <= 9'(ENTRIES))
        else $error("free count out of range");
      if (push_post) begin
        assert (!(keep0 && keep1))
          else $error("post queue overrun");
      end
    end
  end

endmodule
