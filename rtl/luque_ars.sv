// ---------------------------------------------------------------------------
// luque_ars.sv : top level of the abort and reset sequencer
// ---------------------------------------------------------------------------

module luque_ars
  import luque_pkg::*;
#(
  parameter int SWEEP_LANES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         hp0_req_valid,
  output logic         hp0_req_ready,
  input  logic [63:0]  hp0_req_data,
  output logic         hp0_cpl_valid,
  input  logic         hp0_cpl_ready,
  output logic [127:0] hp0_cpl_data,

  input  logic         hp1_req_valid,
  output logic         hp1_req_ready,
  input  logic [63:0]  hp1_req_data,
  output logic         hp1_cpl_valid,
  input  logic         hp1_cpl_ready,
  output logic [127:0] hp1_cpl_data,

  input  logic         ev_fetch_valid,
  output logic         ev_fetch_ready,
  input  logic [63:0]  ev_fetch_data,
  input  logic         ev_flash_valid,
  output logic         ev_flash_ready,
  input  logic [63:0]  ev_flash_data,
  input  logic         ev_xfer_valid,
  output logic         ev_xfer_ready,
  input  logic [63:0]  ev_xfer_data,

  input  logic         cin_valid,
  output logic         cin_ready,
  input  logic [127:0] cin_data,

  output logic         fn_req_valid,
  input  logic         fn_req_ready,
  output logic [31:0]  fn_req_data,
  input  logic         fn_ack_valid,
  output logic         fn_ack_ready,
  input  logic [31:0]  fn_ack_data,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic [2:0]   cfg_awprot,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  input  logic [2:0]   cfg_arprot,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_phase,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic   clk_cfg;
  logic   rst;
  logic   cfg_rst;
  logic   por_n;
  epoch_t epoch;

  clock_reset u_clock_reset (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (test_mode),
    .clk_cfg    (clk_cfg),
    .rst        (rst),
    .cfg_rst    (cfg_rst),
    .epoch      (epoch),
    .por_n      (por_n)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================
  // Dispatch sources and waiters
  logic [SOURCES-1:0]     seq_new;
  seq_t                   seq_given   [SOURCES];
  logic [SOURCES-1:0]     src_valid;
  logic [SOURCES-1:0]     src_ready;
  update_t                src_update  [SOURCES];
  seq_t                   src_seq     [SOURCES];
  logic [BANKS-1:0]       wait_bank   [SOURCES+1];
  seq_t [BANKS-1:0]       wait_seq    [SOURCES+1];
  logic                   fetch_hold;
  logic                   fetch_pending;
  logic                   early_pending;
  logic [7:0]             fetch_accepted;
  logic [7:0]             fetch_dispatched;

  // Lane queues
  logic [BANKS-1:0]       lq_valid;
  logic [BANKS-1:0]       lq_ready;
  update_t                lq_update   [BANKS];
  logic [BANKS-1:0]       lane_init_done;
  logic                   core_ready;

  // Fence slots and fence-done slots
  logic [BANKS-1:0]       fr_valid;
  logic [BANKS-1:0]       fr_ready;
  fence_req_t [BANKS-1:0] fr_req;
  logic [BANKS-1:0]       fd_valid;
  logic [BANKS-1:0]       fd_ready;
  tag_t [BANKS-1:0]       fd_tag;
  chmask_t [BANKS-1:0]    fd_fenced;

  // Service slots and service bits
  logic [BANKS-1:0]       sv_valid;
  logic [BANKS-1:0]       sv_ready;
  tag_t                   sv_tag      [BANKS];
  logic [BANKS-1:0]       sv_set;
  logic [BANKS-1:0]       sv_clr;
  row_t                   sv_row      [BANKS];

  // Lookup answers and made completions
  logic [BANKS-1:0]       an_valid;
  logic [BANKS-1:0]       an_ready;
  cpl_idx_t [BANKS-1:0]   an_idx;
  logic [BANKS-1:0]       an_post;
  logic [BANKS-1:0]       an_port;
  logic [BANKS-1:0]       mk_valid;
  logic [BANKS-1:0]       mk_ready;
  made_cpl_t [BANKS-1:0]  mk_cpl;

  // Abort vector ports of the lanes
  row_t                   av_rd_row   [BANKS];
  logic [BANKS-1:0]       av_rd_l;
  logic [BANKS-1:0]       av_rd_a;
  logic [BANKS-1:0]       av_rd_d;
  row_t                   av_cmp_row  [BANKS];
  logic [BANKS-1:0]       av_cmp_l;
  logic [BANKS-1:0]       av_set_l;
  logic [BANKS-1:0]       av_clr_l;
  logic [BANKS-1:0]       av_set_a;
  logic [BANKS-1:0]       av_set_d;
  logic [BANKS-1:0]       av_clr;
  row_t                   av_row      [BANKS];

  // Sweep schedule, key and hits
  logic                   sweep_slot;
  row_t                   sweep_row;
  logic                   sweep_pass;
  logic                   key_active;
  row_t                   sweep_ptr;
  logic                   sweep_tail;
  key_t                   sweep_key;
  key_t                   sweep_care;
  sweep_kind_e            sweep_kind;
  logic [BANKS-1:0]       sw_hit;
  logic [BANKS-1:0]       sw_hit_new;
  tag_t                   sw_hit_tag   [BANKS];
  chmask_t                sw_hit_mask  [BANKS];
  stage_e                 sw_hit_stage [BANKS];
  logic [7:0]             q_pushed     [BANKS];
  logic [7:0]             q_retired    [BANKS];
  row_t                   sw_row;
  logic [BANKS-1:0]       sw_a;
  logic [BANKS-1:0]       sw_d;
  logic [BANKS-1:0]       sw_set_a;
  logic [BANKS-1:0]       sw_set_d;
  logic [BANKS-1:0]       sw_sv_set;
  row_t                   sw_sv_row;

  // Shared comparators when SWEEP_LANES is below eight
  logic [BANKS-1:0]       share_view_valid;
  entry_t                 share_view_entry   [BANKS];
  logic [BANKS-1:0]       share_view_aborted;

  // Sweep requests, match FIFO and sweep status
  logic [1:0]             sq_valid;
  logic [1:0]             sq_ready;
  sweep_req_t             sq_req [2];
  logic                   mf_valid;
  logic                   mf_ready;
  fence_req_t             mf_req;
  logic                   sweep_busy;
  logic [1:0]             drop_window;
  logic [1:0]             reset_waiting;
  logic [1:0]             drop_status;
  logic [1:0]             ctrl_reset_pulse;
  logic [15:0]            sweep_cycles;

  // Completions
  logic                   ci_valid;
  logic                   ci_ready;
  logic [127:0]           ci_data;
  seq_t                   ci_seq;
  logic [8:0]             free_count;
  logic [1:0]             po_valid;
  logic [1:0]             po_ready;
  logic [1:0][127:0]      po_data;

  // Registers
  logic [1:0]             hp_en;

  // Counter pulses
  logic                   cnt_stale_ack;
  logic [2:0]             ingress_drop_event;
  logic [1:0]             port_drop_request;
  logic [BANKS-1:0]       lane_tag_conflict;
  logic [BANKS-1:0]       lane_drop_event;
  logic [BANKS-1:0]       lane_drop_lookup;
  logic [BANKS-1:0]       lane_abort;
  logic [BANKS-1:0]       lane_drop_request;
  logic                   cnt_sweep;
  logic [3:0]             cnt_abort_amount;

  // Link outputs before reset gating
  logic [1:0]             hp_req_ready;
  logic [1:0]             hp_cpl_valid;
  logic                   ev_fetch_ready_reg;
  logic                   ev_flash_ready_reg;
  logic                   ev_xfer_ready_reg;
  logic                   cin_ready_reg;
  logic                   fn_req_valid_reg;
  logic                   fn_ack_ready_reg;
  logic                   awready_reg;
  logic                   wready_reg;
  logic                   bvalid_reg;
  logic                   arready_reg;
  logic                   rvalid_reg;
  logic                   cfg_phase_reg;

  assign core_ready = &lane_init_done;

  // ==========================================================================
  // Host ports
  // ==========================================================================
  host_port #(
    .PORT (0)
  ) u_host_port0 (
    .clk              (clk_core),
    .rst              (rst),
    .init_done        (core_ready),
    .hp_en            (hp_en[0]),
    .req_valid        (hp0_req_valid),
    .req_ready        (hp_req_ready[0]),
    .req_data         (hp0_req_data),
    .cpl_valid        (hp_cpl_valid[0]),
    .cpl_ready        (hp0_cpl_ready),
    .cpl_data         (hp0_cpl_data),
    .src_valid        (src_valid[SRC_HP0]),
    .src_ready        (src_ready[SRC_HP0]),
    .src_update       (src_update[SRC_HP0]),
    .src_seq          (src_seq[SRC_HP0]),
    .seq_new          (seq_new[SRC_HP0]),
    .seq_given        (seq_given[SRC_HP0]),
    .wait_bank        (wait_bank[SRC_HP0]),
    .wait_seq         (wait_seq[SRC_HP0]),
    .sq_valid         (sq_valid[0]),
    .sq_ready         (sq_ready[0]),
    .sq_req           (sq_req[0]),
    .po_valid         (po_valid[0]),
    .po_ready         (po_ready[0]),
    .po_data          (po_data[0]),
    .drop_window      (drop_window[0]),
    .reset_waiting    (reset_waiting[0]),
    .cnt_drop_request (port_drop_request[0])
  );

  host_port #(
    .PORT (1)
  ) u_host_port1 (
    .clk              (clk_core),
    .rst              (rst),
    .init_done        (core_ready),
    .hp_en            (hp_en[1]),
    .req_valid        (hp1_req_valid),
    .req_ready        (hp_req_ready[1]),
    .req_data         (hp1_req_data),
    .cpl_valid        (hp_cpl_valid[1]),
    .cpl_ready        (hp1_cpl_ready),
    .cpl_data         (hp1_cpl_data),
    .src_valid        (src_valid[SRC_HP1]),
    .src_ready        (src_ready[SRC_HP1]),
    .src_update       (src_update[SRC_HP1]),
    .src_seq          (src_seq[SRC_HP1]),
    .seq_new          (seq_new[SRC_HP1]),
    .seq_given        (seq_given[SRC_HP1]),
    .wait_bank        (wait_bank[SRC_HP1]),
    .wait_seq         (wait_seq[SRC_HP1]),
    .sq_valid         (sq_valid[1]),
    .sq_ready         (sq_ready[1]),
    .sq_req           (sq_req[1]),
    .po_valid         (po_valid[1]),
    .po_ready         (po_ready[1]),
    .po_data          (po_data[1]),
    .drop_window      (drop_window[1]),
    .reset_waiting    (reset_waiting[1]),
    .cnt_drop_request (port_drop_request[1])
  );

  // ==========================================================================
  // Event links
  // ==========================================================================
  // Only the fetch link feeds the sweep tail, so the other two leave their
  // fetch counters open. Only the flash link carries channel starts, which
  // the lanes look for before they finish a command.
  logic [7:0]             unused_flash_accepted;
  logic [7:0]             unused_flash_dispatched;
  logic [7:0]             unused_xfer_accepted;
  logic [7:0]             unused_xfer_dispatched;
  logic [EV_DEPTH:0]      unused_fetch_start_valid;
  tag_t [EV_DEPTH:0]      unused_fetch_start_tag;
  logic [EV_DEPTH:0]      unused_xfer_start_valid;
  tag_t [EV_DEPTH:0]      unused_xfer_start_tag;
  logic [EV_DEPTH:0]      start_valid;
  tag_t [EV_DEPTH:0]      start_tag;

  event_ingress #(
    .SOURCE (SRC_FETCH)
  ) u_ev_fetch (
    .clk              (clk_core),
    .rst              (rst),
    .init_done        (core_ready),
    .ev_valid         (ev_fetch_valid),
    .ev_ready         (ev_fetch_ready_reg),
    .ev_data          (ev_fetch_data),
    .src_valid        (src_valid[SRC_FETCH]),
    .src_ready        (src_ready[SRC_FETCH]),
    .src_update       (src_update[SRC_FETCH]),
    .src_seq          (src_seq[SRC_FETCH]),
    .seq_new          (seq_new[SRC_FETCH]),
    .seq_given        (seq_given[SRC_FETCH]),
    .wait_bank        (wait_bank[SRC_FETCH]),
    .wait_seq         (wait_seq[SRC_FETCH]),
    .start_valid      (unused_fetch_start_valid),
    .start_tag        (unused_fetch_start_tag),
    .fetch_accepted   (fetch_accepted),
    .fetch_dispatched (fetch_dispatched),
    .cnt_drop_event   (ingress_drop_event[0])
  );

  event_ingress #(
    .SOURCE (SRC_FLASH)
  ) u_ev_flash (
    .clk              (clk_core),
    .rst              (rst),
    .init_done        (core_ready),
    .ev_valid         (ev_flash_valid),
    .ev_ready         (ev_flash_ready_reg),
    .ev_data          (ev_flash_data),
    .src_valid        (src_valid[SRC_FLASH]),
    .src_ready        (src_ready[SRC_FLASH]),
    .src_update       (src_update[SRC_FLASH]),
    .src_seq          (src_seq[SRC_FLASH]),
    .seq_new          (seq_new[SRC_FLASH]),
    .seq_given        (seq_given[SRC_FLASH]),
    .wait_bank        (wait_bank[SRC_FLASH]),
    .wait_seq         (wait_seq[SRC_FLASH]),
    .start_valid      (start_valid),
    .start_tag        (start_tag),
    .fetch_accepted   (unused_flash_accepted),
    .fetch_dispatched (unused_flash_dispatched),
    .cnt_drop_event   (ingress_drop_event[1])
  );

  event_ingress #(
    .SOURCE (SRC_XFER)
  ) u_ev_xfer (
    .clk              (clk_core),
    .rst              (rst),
    .init_done        (core_ready),
    .ev_valid         (ev_xfer_valid),
    .ev_ready         (ev_xfer_ready_reg),
    .ev_data          (ev_xfer_data),
    .src_valid        (src_valid[SRC_XFER]),
    .src_ready        (src_ready[SRC_XFER]),
    .src_update       (src_update[SRC_XFER]),
    .src_seq          (src_seq[SRC_XFER]),
    .seq_new          (seq_new[SRC_XFER]),
    .seq_given        (seq_given[SRC_XFER]),
    .wait_bank        (wait_bank[SRC_XFER]),
    .wait_seq         (wait_seq[SRC_XFER]),
    .start_valid      (unused_xfer_start_valid),
    .start_tag        (unused_xfer_start_tag),
    .fetch_accepted   (unused_xfer_accepted),
    .fetch_dispatched (unused_xfer_dispatched),
    .cnt_drop_event   (ingress_drop_event[2])
  );

  // ==========================================================================
  // Completion link and orderer
  // ==========================================================================
  cpl_ingress u_cpl_ingress (
    .clk        (clk_core),
    .rst        (rst),
    .init_done  (core_ready),
    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready_reg),
    .cin_data   (cin_data),
    .ci_valid   (ci_valid),
    .ci_ready   (ci_ready),
    .ci_data    (ci_data),
    .ci_seq     (ci_seq),
    .seq_new    (seq_new[SRC_CIN]),
    .seq_given  (seq_given[SRC_CIN]),
    .wait_bank  (wait_bank[SOURCES]),
    .wait_seq   (wait_seq[SOURCES]),
    .free_count (free_count)
  );

  cpl_orderer u_orderer (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_done        (core_ready),
    .ci_valid         (ci_valid),
    .ci_ready         (ci_ready),
    .ci_data          (ci_data),
    .ci_seq           (ci_seq),
    .lk_valid         (src_valid[SRC_CIN]),
    .lk_ready         (src_ready[SRC_CIN]),
    .lk_update        (src_update[SRC_CIN]),
    .lk_seq           (src_seq[SRC_CIN]),
    .wait_bank        (wait_bank[SRC_CIN]),
    .wait_seq         (wait_seq[SRC_CIN]),
    .an_valid         (an_valid),
    .an_ready         (an_ready),
    .an_idx           (an_idx),
    .an_post          (an_post),
    .an_port          (an_port),
    .mk_valid         (mk_valid),
    .mk_ready         (mk_ready),
    .mk_cpl           (mk_cpl),
    .ctrl_reset_pulse (ctrl_reset_pulse),
    .drop_window      (drop_window),
    .po_valid         (po_valid),
    .po_ready         (po_ready),
    .po_data          (po_data),
    .free_count       (free_count)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  update_dispatch u_dispatch (
    .clk           (clk_core),
    .rst           (rst),
    .seq_new       (seq_new),
    .seq_given     (seq_given),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_update    (src_update),
    .src_seq       (src_seq),
    .wait_bank     (wait_bank),
    .wait_seq      (wait_seq),
    .lq_valid      (lq_valid),
    .lq_ready      (lq_ready),
    .lq_update     (lq_update),
    .sweep_busy    (sweep_busy),
    .early_pending (early_pending),
    .fetch_hold    (fetch_hold),
    .fetch_pending (fetch_pending)
  );

  // ==========================================================================
  // Bank lanes
  // ==========================================================================
  for (genvar b = 0; b < BANKS; b++) begin : g_lane

    // A lane without its own comparator hands its view to lane
    // b - SWEEP_LANES and takes that lane's hits back for forwarding.
    localparam int PEER    = b + SWEEP_LANES;
    localparam int PARTNER = b - SWEEP_LANES;

    logic   share_peer_valid;
    entry_t share_peer_entry;
    logic   share_peer_aborted;
    logic   share_hit;
    tag_t   share_hit_tag;

    if (SWEEP_LANES < BANKS && PEER < BANKS) begin : g_peer
      assign share_peer_valid   = share_view_valid[PEER];
      assign share_peer_entry   = share_view_entry[PEER];
      assign share_peer_aborted = share_view_aborted[PEER];
    end else begin : g_no_peer
      assign share_peer_valid   = 1'b0;
      assign share_peer_entry   = '0;
      assign share_peer_aborted = 1'b0;
    end

    if (PARTNER >= 0) begin : g_partner
      assign share_hit     = sw_hit[PARTNER];
      assign share_hit_tag = sw_hit_tag[PARTNER];
    end else begin : g_no_partner
      assign share_hit     = 1'b0;
      assign share_hit_tag = '0;
    end

    bank_lane #(
      .BANK        (b),
      .SWEEP_LANES (SWEEP_LANES)
    ) u_lane (
      .clk                (clk_core),
      .rst                (rst),
      .init_done          (lane_init_done[b]),
      .lq_valid           (lq_valid[b]),
      .lq_ready           (lq_ready[b]),
      .lq_update          (lq_update[b]),
      .fd_valid           (fd_valid[b]),
      .fd_ready           (fd_ready[b]),
      .fd_tag             (fd_tag[b]),
      .fd_fenced          (fd_fenced[b]),
      .sv_valid           (sv_valid[b]),
      .sv_ready           (sv_ready[b]),
      .sv_tag             (sv_tag[b]),
      .start_valid        (start_valid),
      .start_tag          (start_tag),
      .fr_valid           (fr_valid[b]),
      .fr_ready           (fr_ready[b]),
      .fr_req             (fr_req[b]),
      .an_valid           (an_valid[b]),
      .an_ready           (an_ready[b]),
      .an_idx             (an_idx[b]),
      .an_post            (an_post[b]),
      .an_port            (an_port[b]),
      .mk_valid           (mk_valid[b]),
      .mk_ready           (mk_ready[b]),
      .mk_cpl             (mk_cpl[b]),
      .av_rd_row          (av_rd_row[b]),
      .av_rd_l            (av_rd_l[b]),
      .av_rd_a            (av_rd_a[b]),
      .av_rd_d            (av_rd_d[b]),
      .av_cmp_row         (av_cmp_row[b]),
      .av_cmp_l           (av_cmp_l[b]),
      .av_set_l           (av_set_l[b]),
      .av_clr_l           (av_clr_l[b]),
      .av_set_a           (av_set_a[b]),
      .av_set_d           (av_set_d[b]),
      .av_clr             (av_clr[b]),
      .av_row             (av_row[b]),
      .sv_set             (sv_set[b]),
      .sv_clr             (sv_clr[b]),
      .sv_row             (sv_row[b]),
      .sweep_slot         (sweep_slot),
      .sweep_row          (sweep_row),
      .sweep_pass         (sweep_pass),
      .key_active         (key_active),
      .sweep_ptr          (sweep_ptr),
      .sweep_tail         (sweep_tail),
      .sweep_key          (sweep_key),
      .sweep_care         (sweep_care),
      .sweep_kind         (sweep_kind),
      .sw_hit             (sw_hit[b]),
      .sw_hit_new         (sw_hit_new[b]),
      .sw_hit_tag         (sw_hit_tag[b]),
      .sw_hit_mask        (sw_hit_mask[b]),
      .sw_hit_stage       (sw_hit_stage[b]),
      .share_view_valid   (share_view_valid[b]),
      .share_view_entry   (share_view_entry[b]),
      .share_view_aborted (share_view_aborted[b]),
      .share_peer_valid   (share_peer_valid),
      .share_peer_entry   (share_peer_entry),
      .share_peer_aborted (share_peer_aborted),
      .share_hit          (share_hit),
      .share_hit_tag      (share_hit_tag),
      .q_pushed           (q_pushed[b]),
      .q_retired          (q_retired[b]),
      .cnt_tag_conflict   (lane_tag_conflict[b]),
      .cnt_drop_event     (lane_drop_event[b]),
      .cnt_drop_lookup    (lane_drop_lookup[b]),
      .cnt_abort          (lane_abort[b]),
      .cnt_drop_request   (lane_drop_request[b])
    );

  end

  // ==========================================================================
  // Abort vector and service bits
  // ==========================================================================
  abort_vector u_abort_vector (
    .clk        (clk_core),
    .rst        (rst),
    .scan_en    (scan_en),
    .av_rd_row  (av_rd_row),
    .av_rd_l    (av_rd_l),
    .av_rd_a    (av_rd_a),
    .av_rd_d    (av_rd_d),
    .av_cmp_row (av_cmp_row),
    .av_cmp_l   (av_cmp_l),
    .av_set_l   (av_set_l),
    .av_clr_l   (av_clr_l),
    .av_set_a   (av_set_a),
    .av_set_d   (av_set_d),
    .av_clr     (av_clr),
    .av_row     (av_row),
    .sw_row     (sw_row),
    .sw_a       (sw_a),
    .sw_d       (sw_d),
    .sw_set_a   (sw_set_a),
    .sw_set_d   (sw_set_d)
  );

  service_scanner u_service (
    .clk       (clk_core),
    .rst       (rst),
    .scan_en   (scan_en),
    .sv_set    (sv_set),
    .sv_clr    (sv_clr),
    .sv_row    (sv_row),
    .sv_valid  (sv_valid),
    .sv_ready  (sv_ready),
    .sv_tag    (sv_tag),
    .sw_sv_set (sw_sv_set),
    .sw_sv_row (sw_sv_row)
  );

  // ==========================================================================
  // Sweep engine
  // ==========================================================================
  sweep_engine #(
    .SWEEP_LANES (SWEEP_LANES)
  ) u_sweep (
    .clk              (clk_core),
    .rst              (rst),
    .sq_valid         (sq_valid),
    .sq_ready         (sq_ready),
    .sq_req           (sq_req),
    .sweep_slot       (sweep_slot),
    .sweep_row        (sweep_row),
    .sweep_pass       (sweep_pass),
    .key_active       (key_active),
    .sweep_ptr        (sweep_ptr),
    .sweep_tail       (sweep_tail),
    .sweep_key        (sweep_key),
    .sweep_care       (sweep_care),
    .sweep_kind       (sweep_kind),
    .sw_hit           (sw_hit),
    .sw_hit_new       (sw_hit_new),
    .sw_hit_tag       (sw_hit_tag),
    .sw_hit_mask      (sw_hit_mask),
    .sw_hit_stage     (sw_hit_stage),
    .q_pushed         (q_pushed),
    .q_retired        (q_retired),
    .sw_row           (sw_row),
    .sw_a             (sw_a),
    .sw_d             (sw_d),
    .sw_set_a         (sw_set_a),
    .sw_set_d         (sw_set_d),
    .sw_sv_set        (sw_sv_set),
    .sw_sv_row        (sw_sv_row),
    .mf_valid         (mf_valid),
    .mf_ready         (mf_ready),
    .mf_req           (mf_req),
    .fetch_accepted   (fetch_accepted),
    .fetch_dispatched (fetch_dispatched),
    .fetch_hold       (fetch_hold),
    .fetch_pending    (fetch_pending),
    .early_pending    (early_pending),
    .sweep_busy       (sweep_busy),
    .drop_window      (drop_window),
    .ctrl_reset_pulse (ctrl_reset_pulse),
    .sweep_cycles     (sweep_cycles),
    .cnt_sweep        (cnt_sweep),
    .cnt_abort_amount (cnt_abort_amount)
  );

  // ==========================================================================
  // Fence unit
  // ==========================================================================
  fence_unit u_fence (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .init_done     (core_ready),
    .epoch         (epoch),
    .mf_valid      (mf_valid),
    .mf_ready      (mf_ready),
    .mf_req        (mf_req),
    .fr_valid      (fr_valid),
    .fr_ready      (fr_ready),
    .fr_req        (fr_req),
    .fd_valid      (fd_valid),
    .fd_ready      (fd_ready),
    .fd_tag        (fd_tag),
    .fd_fenced     (fd_fenced),
    .fn_req_valid  (fn_req_valid_reg),
    .fn_req_ready  (fn_req_ready),
    .fn_req_data   (fn_req_data),
    .fn_ack_valid  (fn_ack_valid),
    .fn_ack_ready  (fn_ack_ready_reg),
    .fn_ack_data   (fn_ack_data),
    .cnt_stale_ack (cnt_stale_ack)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  // STATUS.DROP_Pn rises when the host port accepts the controller reset.
  assign drop_status = drop_window | reset_waiting;

  cfg_regs u_cfg_regs (
    .clk              (clk_core),
    .clk_cfg          (clk_cfg),
    .cfg_rst          (cfg_rst),
    .scan_en          (scan_en),
    .awvalid          (cfg_awvalid),
    .awready          (awready_reg),
    .awaddr           (cfg_awaddr),
    .wvalid           (cfg_wvalid),
    .wready           (wready_reg),
    .wdata            (cfg_wdata),
    .wstrb            (cfg_wstrb),
    .bvalid           (bvalid_reg),
    .bready           (cfg_bready),
    .bresp            (cfg_bresp),
    .arvalid          (cfg_arvalid),
    .arready          (arready_reg),
    .araddr           (cfg_araddr),
    .rvalid           (rvalid_reg),
    .rready           (cfg_rready),
    .rdata            (cfg_rdata),
    .rresp            (cfg_rresp),
    .cfg_phase        (cfg_phase_reg),
    .hp_en            (hp_en),
    .core_ready       (core_ready),
    .sweep_busy       (sweep_busy),
    .epoch            (epoch),
    .drop_window      (drop_status),
    .cnt_stale_ack    (cnt_stale_ack),
    .cnt_drop_event   ({lane_drop_event, ingress_drop_event}),
    .cnt_drop_lookup  (lane_drop_lookup),
    .cnt_tag_conflict (lane_tag_conflict),
    .cnt_abort        (lane_abort),
    .cnt_abort_amount (cnt_abort_amount),
    .cnt_sweep        (cnt_sweep),
    .sweep_cycles     (sweep_cycles),
    .cnt_drop_request ({lane_drop_request, port_drop_request})
  );

  // ==========================================================================
  // Reset gating of ready and valid outputs
  // ==========================================================================
  // The output registers clear one edge after a synchronized reset rises, so
  // every ready and valid pin is also gated by the domain's reset and by
  // power-on, which makes it low from the edge the reset takes effect, and at
  // once at power-on.
  logic core_open;
  logic cfg_open;

  assign core_open = por_n & !rst;
  assign cfg_open  = por_n & !cfg_rst;

  assign hp0_req_ready  = hp_req_ready[0] & core_open;
  assign hp1_req_ready  = hp_req_ready[1] & core_open;
  assign hp0_cpl_valid  = hp_cpl_valid[0] & core_open;
  assign hp1_cpl_valid  = hp_cpl_valid[1] & core_open;
  assign ev_fetch_ready = ev_fetch_ready_reg & core_open;
  assign ev_flash_ready = ev_flash_ready_reg & core_open;
  assign ev_xfer_ready  = ev_xfer_ready_reg & core_open;
  assign cin_ready      = cin_ready_reg & core_open;
  assign fn_req_valid   = fn_req_valid_reg & core_open;
  assign fn_ack_ready   = fn_ack_ready_reg & core_open;

  assign cfg_awready    = awready_reg & cfg_open;
  assign cfg_wready     = wready_reg & cfg_open;
  assign cfg_bvalid     = bvalid_reg & cfg_open;
  assign cfg_arready    = arready_reg & cfg_open;
  assign cfg_rvalid     = rvalid_reg & cfg_open;
  assign cfg_phase      = cfg_phase_reg & cfg_open;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after synthesis. The scan enable is the test enable
  // of every clock gate but the divider's.
  logic unused_inputs;

  assign scan_out      = '0;
  assign unused_inputs = ^{scan_in, cfg_awprot, cfg_arprot};

endmodule
