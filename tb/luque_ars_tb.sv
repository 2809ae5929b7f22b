// ---------------------------------------------------------------------------
// luque_ars_tb.sv : self-checking top-level testbench of Luque-ARS
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module luque_ars_tb;

  import luque_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Block ports
  // ---------------------------------------------------------------------------

  logic       clk_core   = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_cfg_n  = 1'b0;

  logic         hp0_req_valid;
  logic         hp0_req_ready;
  logic [63:0]  hp0_req_data;
  logic         hp0_cpl_valid;
  logic         hp0_cpl_ready = 1'b0;
  logic [127:0] hp0_cpl_data;
  logic         hp1_req_valid;
  logic         hp1_req_ready;
  logic [63:0]  hp1_req_data;
  logic         hp1_cpl_valid;
  logic         hp1_cpl_ready = 1'b0;
  logic [127:0] hp1_cpl_data;

  logic        ev_fetch_valid;
  logic        ev_fetch_ready;
  logic [63:0] ev_fetch_data;
  logic        ev_flash_valid;
  logic        ev_flash_ready;
  logic [63:0] ev_flash_data;
  logic        ev_xfer_valid;
  logic        ev_xfer_ready;
  logic [63:0] ev_xfer_data;

  logic         cin_valid;
  logic         cin_ready;
  logic [127:0] cin_data;

  logic        fn_req_valid;
  logic        fn_req_ready = 1'b0;
  logic [31:0] fn_req_data;
  logic        fn_ack_valid;
  logic        fn_ack_ready;
  logic [31:0] fn_ack_data;

  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [11:0] cfg_awaddr  = '0;
  logic [2:0]  cfg_awprot  = '0;
  logic        cfg_wvalid  = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata   = '0;
  logic [3:0]  cfg_wstrb   = '0;
  logic        cfg_bvalid;
  logic        cfg_bready  = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [11:0] cfg_araddr  = '0;
  logic [2:0]  cfg_arprot  = '0;
  logic        cfg_rvalid;
  logic        cfg_rready  = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_phase;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  luque_ars dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .hp0_req_valid  (hp0_req_valid),
    .hp0_req_ready  (hp0_req_ready),
    .hp0_req_data   (hp0_req_data),
    .hp0_cpl_valid  (hp0_cpl_valid),
    .hp0_cpl_ready  (hp0_cpl_ready),
    .hp0_cpl_data   (hp0_cpl_data),
    .hp1_req_valid  (hp1_req_valid),
    .hp1_req_ready  (hp1_req_ready),
    .hp1_req_data   (hp1_req_data),
    .hp1_cpl_valid  (hp1_cpl_valid),
    .hp1_cpl_ready  (hp1_cpl_ready),
    .hp1_cpl_data   (hp1_cpl_data),
    .ev_fetch_valid (ev_fetch_valid),
    .ev_fetch_ready (ev_fetch_ready),
    .ev_fetch_data  (ev_fetch_data),
    .ev_flash_valid (ev_flash_valid),
    .ev_flash_ready (ev_flash_ready),
    .ev_flash_data  (ev_flash_data),
    .ev_xfer_valid  (ev_xfer_valid),
    .ev_xfer_ready  (ev_xfer_ready),
    .ev_xfer_data   (ev_xfer_data),
    .cin_valid      (cin_valid),
    .cin_ready      (cin_ready),
    .cin_data       (cin_data),
    .fn_req_valid   (fn_req_valid),
    .fn_req_ready   (fn_req_ready),
    .fn_req_data    (fn_req_data),
    .fn_ack_valid   (fn_ack_valid),
    .fn_ack_ready   (fn_ack_ready),
    .fn_ack_data    (fn_ack_data),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_awprot     (cfg_awprot),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_arprot     (cfg_arprot),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_phase      (cfg_phase),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Input links
  // ---------------------------------------------------------------------------

  localparam int LK_FETCH = 0;
  localparam int LK_FLASH = 1;
  localparam int LK_XFER  = 2;
  localparam int LK_CIN   = 3;
  localparam int LK_HP0   = 4;
  localparam int LK_HP1   = 5;
  localparam int LK_ACK   = 6;
  localparam int LINKS    = 7;
  localparam int ACK_GAP  = 32;

  bit [127:0] in_data    [LINKS];
  bit         in_valid   [LINKS];
  bit         in_done    [LINKS];
  bit         in_traffic [LINKS];
  int         in_tag     [LINKS];
  int         in_id      [LINKS];

  // Directed items wait in one FIFO object per link. Arrays of queues are
  // avoided, since Verilator 5 reads the wrong element of them.
  typedef struct {
    bit [127:0] data;
    longint     not_before;
    int         tag;
    int         id;
  } item_t;

  class item_fifo;
    item_t items [$];

    function void put(item_t item);
      items.push_back(item);
    endfunction

    function item_t take();
      item_t item;
      item = items[0];
      items.delete(0);
      return item;
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  item_fifo   directed       [LINKS];
  longint     item_edge      [int];
  command_c   item_cmd       [int];
  int         item_serial            = 0;
  int         tag_busy       [TAGS];
  longint     tag_event_edge [TAGS];

  assign ev_fetch_valid = in_valid[LK_FETCH];
  assign ev_fetch_data  = in_data[LK_FETCH][63:0];
  assign ev_flash_valid = in_valid[LK_FLASH];
  assign ev_flash_data  = in_data[LK_FLASH][63:0];
  assign ev_xfer_valid  = in_valid[LK_XFER];
  assign ev_xfer_data   = in_data[LK_XFER][63:0];
  assign cin_valid      = in_valid[LK_CIN];
  assign cin_data       = in_data[LK_CIN];
  assign hp0_req_valid  = in_valid[LK_HP0];
  assign hp0_req_data   = in_data[LK_HP0][63:0];
  assign hp1_req_valid  = in_valid[LK_HP1];
  assign hp1_req_data   = in_data[LK_HP1][63:0];
  assign fn_ack_valid   = in_valid[LK_ACK];
  assign fn_ack_data    = in_data[LK_ACK][31:0];

  function automatic bit link_ready(int link);
    case (link)
      LK_FETCH: return ev_fetch_ready === 1'b1;
      LK_FLASH: return ev_flash_ready === 1'b1;
      LK_XFER:  return ev_xfer_ready === 1'b1;
      LK_CIN:   return cin_ready === 1'b1;
      LK_HP0:   return hp0_req_ready === 1'b1;
      LK_HP1:   return hp1_req_ready === 1'b1;
      default:  return fn_ack_ready === 1'b1;
    endcase
  endfunction

  function automatic string link_name(int link);
    case (link)
      LK_FETCH: return "ev_fetch";
      LK_FLASH: return "ev_flash";
      LK_XFER:  return "ev_xfer";
      LK_CIN:   return "cin";
      LK_HP0:   return "hp0_req";
      LK_HP1:   return "hp1_req";
      default:  return "fn_ack";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  real        period_ns  = 1.176;
  real        half_ns    = 0.588;
  longint     cycle      = 0;
  longint     max_cycles = 200000;
  int         seed       = 1;
  string      test_name  = "";
  event       cycle_done;
  luque_model model;

  // reset windows, as edge numbers
  longint     core_effect               = 2;
  longint     core_end                  = NEVER;
  longint     cfg_effect                = 2;
  longint     cfg_end                   = NEVER;
  longint     model_reset_edge          = NEVER;
  bit         model_reset_both          = 0;
  longint     init_deadline             = NEVER;
  bit         seen_ready        [LINKS];
  bit         core_initialized          = 0;
  longint     phase_check_from          = NEVER;
  longint     cfg_rise_edge             = NEVER;
  longint     phase_last_toggle         = NEVER;
  longint     cfg_edge_ref              = 0;
  bit         phase_sample              = 1'b0;
  longint     x_check_from              = NEVER;

  bit         want_core_n   = 1'b0;
  bit         want_cfg_n    = 1'b0;
  event       reset_request;

  // register shadow
  bit [1:0]   hp_enable          = 2'b11;
  longint     hp_enable_edge [2];

  // output monitors
  bit         out_prev_valid [3];
  bit         out_prev_taken [3];
  bit [127:0] out_prev_data  [3];
  longint     fence_log_edge [$];
  bit [31:0]  fence_log_data [$];
  longint     cpl_log_edge   [$];
  int         cpl_log_port   [$];
  bit [127:0] cpl_log_data   [$];
  int         cpl_posted     [2];

  // event rate
  bit         event_counting = 1'b0;
  longint     event_total    = 0;
  longint     stall_run      [3];
  longint     stall_most     [3];

  // stimulus of single runs
  bit         flood_bad                     = 1'b0;
  int         traffic_target_open           = 0;
  longint     events_at           [longint];
  longint     event_offers                  = 0;
  longint     offers_at           [longint];
  longint     first_ready         [LINKS]   = '{default: NEVER};
  longint     first_take          [LINKS]   = '{default: NEVER};
  bit         drop_seen           [2]       = '{default: 1'b0};
  int         saved_percent       [LINKS]   = '{default: 0};
  bit         late_flash          [TAGS]    = '{default: 1'b0};

  // watchdogs
  bit         watchdog_on     = 1'b1;
  int         watchdog_limit  = 4000;
  longint     watchdog_output = 0;
  longint     watchdog_idle   = 0;

  // ---------------------------------------------------------------------------
  // Output sinks and fence sequencers
  // ---------------------------------------------------------------------------

  localparam int SK_HP0 = 0;
  localparam int SK_HP1 = 1;
  localparam int SK_FN  = 2;

  int         sink_mode     [3];
  int         sink_left     [3];
  bit         sink_state    [3];
  int         stall_percent [3];
  int         stall_max     [3];
  int         flow_max      [3];

  int         ack_tag        [$];
  int         ack_channel    [$];
  int         ack_epoch      [$];
  longint     ack_due        [$];
  bit         ack_hold       [TAGS];
  int         ack_delay_min         = 1;
  int         ack_delay_max         = 64;
  bit         sequencer_slow        = 1'b0;
  bit         sequencer_stop        = 1'b0;

  // ---------------------------------------------------------------------------
  // Background traffic
  // ---------------------------------------------------------------------------

  int         traffic_percent       [LINKS];
  int         traffic_lo                    = 0;
  int         traffic_hi                    = TAGS - 1;
  int         traffic_owner                 = -1;
  int         traffic_port0_percent         = -1;
  int         traffic_nsid                  = 7;
  int         traffic_namespaces            = 16;
  int         traffic_new_starts            = 1;
  int         traffic_match_percent         = 0;
  int         traffic_max_open              = TAGS;
  int         traffic_open                  = 0;
  int         free_tags             [$];
  int         live_tags             [$];
  int         fenced_tags           [$];
  int         new_tags              [$];
  int         cid_serial                    = 0;
  int         dw0_serial                    = 0;

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  typedef struct {
    int         id;
    bit         write;
    bit [11:0]  addr;
    bit [31:0]  data;
    bit [3:0]   strb;
    int         addr_delay;
    int         data_delay;
    int         resp_delay;
    bit         poll;
  } axi_op_t;

  typedef struct packed {
    bit         awvalid;
    bit         awready;
    bit         wvalid;
    bit         wready;
    bit         bvalid;
    bit         bready;
    bit [1:0]   bresp;
    bit         arvalid;
    bit         arready;
    bit         rvalid;
    bit         rready;
    bit [31:0]  rdata;
    bit [1:0]   rresp;
  } axi_seen_t;

  axi_op_t    axi_wq        [$];
  axi_op_t    axi_rq        [$];
  int         axi_serial          = 0;
  bit         axi_done      [int];
  bit         axi_abandoned [int];
  bit [31:0]  axi_rdata     [int];
  bit [1:0]   axi_resp      [int];
  longint     axi_addr_edge [int];
  longint     axi_data_edge [int];
  longint     axi_done_edge [int];
  axi_seen_t  seen                = '0;

  bit         write_busy      = 1'b0;
  axi_op_t    write_op        = '{default: 0};
  int         write_addr_wait = 0;
  int         write_data_wait = 0;
  int         write_resp_wait = 0;
  bit         write_addr_done = 1'b0;
  bit         write_data_done = 1'b0;
  bit         write_resp_seen = 1'b0;
  bit         write_applied   = 1'b0;
  bit [1:0]   write_resp_code = 2'b00;

  bit         read_busy      = 1'b0;
  axi_op_t    read_op        = '{default: 0};
  int         read_addr_wait = 0;
  int         read_resp_wait = 0;
  bit         read_addr_done = 1'b0;
  bit         read_resp_seen = 1'b0;
  bit [31:0]  read_resp_data = '0;
  bit [1:0]   read_resp_code = 2'b00;

  bit         phase_seen  = 1'b0;
  bit         poll_on     = 1'b0;
  bit [31:0]  poll_status = '0;
  longint     poll_edge   = 0;
  longint     busy_first  = NEVER;
  longint     busy_last   = NEVER;
  longint     idle_after  = NEVER;
  longint     idle_since  = NEVER;
  int         polls       = 0;

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  // Half periods are whole picoseconds, so that the test sequences, which
  // count time in periods, stay aligned with the clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever #(half_ns) clk_core = ~clk_core;
  end

  // ---------------------------------------------------------------------------
  // Cycle engine
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, and every link is judged a quarter
  // period later, when all that the next rising edge sees has settled.
  initial begin
    foreach (in_valid[i]) begin
      directed[i]        = new();
      in_valid[i]        = 1'b0;
      in_done[i]         = 1'b0;
      in_traffic[i]      = 1'b0;
      in_tag[i]          = -1;
      in_id[i]           = 0;
      in_data[i]         = '0;
      traffic_percent[i] = 0;
      seen_ready[i]      = 1'b0;
    end
    foreach (tag_busy[i]) tag_busy[i] = 0;
    foreach (tag_event_edge[i]) tag_event_edge[i] = LONG_AGO;
    foreach (ack_hold[i]) ack_hold[i] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      sink_mode[i]      = 0;
      sink_left[i]      = 0;
      sink_state[i]     = 1'b1;
      stall_percent[i]  = 50;
      stall_max[i]      = 20;
      flow_max[i]       = 20;
      out_prev_valid[i] = 1'b0;
      out_prev_taken[i] = 1'b0;
      out_prev_data[i]  = '0;
    end
    hp_enable_edge = '{NEVER, NEVER};
    cpl_posted     = '{0, 0};
    forever begin
      @(negedge clk_core);
      cycle++;
      drive_phase();
      #(half_ns / 2.0);
      sample_phase();
      ->cycle_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Drive phase
  // ---------------------------------------------------------------------------

  function automatic void drive_phase();
    bit         cfg_edge;

    foreach (in_done[i]) begin
      if (in_done[i]) begin
        in_valid[i]   = 1'b0;
        in_done[i]    = 1'b0;
        in_traffic[i] = 1'b0;
        in_tag[i]     = -1;
        in_id[i]      = 0;
      end
    end

    while (model.freed_count() > 0) begin
      int         t;
      t = model.pop_freed();
      if (t >= traffic_lo && t <= traffic_hi) begin
        free_tags.push_back(t);
        if (traffic_open > 0) traffic_open--;
      end
    end

    cfg_edge = 1'b0;
    if (!$isunknown(cfg_phase) && cfg_phase !== phase_seen) begin
      cfg_edge   = 1'b1;
      phase_seen = cfg_phase;
    end
    axi_step(cfg_edge);

    drive_sinks();
    drive_acks();
    for (int i = LK_FETCH; i <= LK_HP1; i++) drive_link(i);
  endfunction

  function automatic bit take_directed(int link);
    item_t item;
    if (directed[link].size() == 0) return 0;
    if (directed[link].items[0].not_before > cycle) return 0;
    item          = directed[link].take();
    in_data[link] = item.data;
    in_tag[link]  = item.tag;
    in_id[link]   = item.id;
    if (model.verbose) $display("edge %0d: %s presents item %0d", cycle, link_name(link), in_id[link]);
    in_traffic[link] = 1'b0;
    in_valid[link]   = 1'b1;
    return 1;
  endfunction

  function automatic void drive_link(int link);
    if (in_valid[link]) return;
    if (take_directed(link)) return;
    if (flood_bad && link <= LK_XFER) begin
      present_traffic(link, widen(xfer_word($urandom_range(TAGS - 1), 15)), -1);
      return;
    end
    if (traffic_percent[link] == 0 || $urandom_range(99) >= traffic_percent[link]) return;
    case (link)
      LK_FETCH:       traffic_fetch();
      LK_FLASH:       traffic_flash();
      LK_XFER:        traffic_xfer();
      LK_CIN:         traffic_cin();
      default:        traffic_request(link);
    endcase
  endfunction

  function automatic void present_traffic(int link, bit [127:0] data, int tag);
    in_data[link]    = data;
    in_tag[link]     = tag;
    in_id[link]      = 0;
    in_traffic[link] = 1'b1;
    in_valid[link]   = 1'b1;
    if (link <= LK_CIN && tag >= 0) tag_busy[tag]++;
  endfunction

  function automatic void drive_sinks();
    for (int i = 0; i < 3; i++) begin
      case (sink_mode[i])
        0: sink_state[i] = 1'b1;
        1: sink_state[i] = 1'b0;
        default: begin
          if (sink_left[i] <= 0) begin
            if ($urandom_range(99) < stall_percent[i]) begin
              sink_state[i] = 1'b0;
              sink_left[i]  = $urandom_range(stall_max[i], 1);
            end else begin
              sink_state[i] = 1'b1;
              sink_left[i]  = $urandom_range(flow_max[i], 1);
            end
          end
          sink_left[i]--;
        end
      endcase
    end
    hp0_cpl_ready = sink_state[SK_HP0];
    hp1_cpl_ready = sink_state[SK_HP1];
    if (sequencer_slow) fn_req_ready = ack_tag.size() == 0 && !in_valid[LK_ACK] && sink_state[SK_FN];
    else          fn_req_ready = sink_state[SK_FN];
  endfunction

  // Each channel acknowledges each fence once. An acknowledgment waits while
  // an event or completion for its tag is queued, and for ACK_GAP cycles
  // after one was taken, because the order of an acknowledgment and an
  // event still inside the block is not specified.
  function automatic void drive_acks();
    int         pick;
    if (in_valid[LK_ACK]) return;
    if (take_directed(LK_ACK)) return;
    if (sequencer_stop) return;
    pick = -1;
    foreach (ack_tag[i]) begin
      if (ack_due[i] <= cycle && !ack_hold[ack_tag[i]] && tag_busy[ack_tag[i]] == 0 && cycle - tag_event_edge[ack_tag[i]] >= ACK_GAP) begin
        pick = i;
        break;
      end
    end
    if (pick < 0) return;
    in_data[LK_ACK]    = {96'b0, ack_word(ack_epoch[pick], ack_tag[pick], ack_channel[pick])};
    in_tag[LK_ACK]     = -1;
    in_id[LK_ACK]      = 0;
    in_traffic[LK_ACK] = 1'b1;
    in_valid[LK_ACK]   = 1'b1;
    ack_tag.delete(pick);
    ack_channel.delete(pick);
    ack_epoch.delete(pick);
    ack_due.delete(pick);
  endfunction

  // ---------------------------------------------------------------------------
  // Background generators
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] noise(int bits);
    bit [127:0] value;
    value = {$urandom, $urandom, $urandom, $urandom};
    return value & ((128'b1 << bits) - 1);
  endfunction

  function automatic void traffic_fetch();
    int         t;
    int         idx;
    int         nsid;
    bit         owner;
    bit [63:0]  word;
    if (traffic_open >= traffic_max_open) return;
    for (int tries = 0; tries < 4; tries++) begin
      if (free_tags.size() == 0) return;
      idx            = $urandom_range(free_tags.size() - 1);
      t              = free_tags[idx];
      free_tags[idx] = free_tags[free_tags.size() - 1];
      free_tags.pop_back();
      if (t < traffic_lo || t > traffic_hi || model.open_count[t] != 0 || tag_busy[t] != 0) continue;
      if (traffic_owner >= 0)              owner = traffic_owner[0];
      else if (traffic_port0_percent >= 0) owner = $urandom_range(99) >= traffic_port0_percent;
      else                                 owner = $urandom_range(1);
      if ($urandom_range(99) < traffic_match_percent) nsid = traffic_nsid;
      else nsid = (traffic_nsid + 1 + $urandom_range(traffic_namespaces - 2)) % traffic_namespaces;
      cid_serial++;
      word        = fetch_word(t, owner, $urandom_range(1023), cid_serial, nsid);
      word[59:48] = noise(12);
      present_traffic(LK_FETCH, {64'b0, word}, t);
      return;
    end
  endfunction

  // A live background command that may still take an event
  function automatic int traffic_pick(int prefer_stage = -1);
    for (int tries = 0; tries < 6; tries++) begin
      int         idx;
      int         t;
      command_c c;
      if (live_tags.size() == 0) return -1;
      idx = $urandom_range(live_tags.size() - 1);
      t   = live_tags[idx];
      c   = model.tag_cmd[t];
      if (c == null || t < traffic_lo || t > traffic_hi) begin
        live_tags[idx] = live_tags[live_tags.size() - 1];
        live_tags.pop_back();
        continue;
      end
      if (c.cin_sent || c.fences > 0) begin
        live_tags[idx] = live_tags[live_tags.size() - 1];
        live_tags.pop_back();
        continue;
      end
      if (model.uncertain(c) || tag_busy[t] != 0) continue;
      if (prefer_stage >= 0 && c.stage != prefer_stage && tries < 3) continue;
      return t;
    end
    return -1;
  endfunction

  function automatic void traffic_flash();
    int         t;
    command_c  c;
    bit [15:0]  m;
    bit [63:0]  word;
    t = -1;
    while (new_tags.size() > 0 && t < 0) begin
      int         candidate;
      candidate = new_tags.pop_front();
      c         = model.tag_cmd[candidate];
      if (c != null) begin
        if ($countones(c.mask) < traffic_new_starts && !c.cin_sent && c.fences == 0 && !model.uncertain(c) && tag_busy[candidate] == 0) t = candidate;
      end
    end
    if (t < 0) t = traffic_pick();
    if (t < 0) return;
    c = model.tag_cmd[t];
    m = '0;
    if ($countones(c.mask) >= 3 || ($countones(c.mask) >= 2 && $urandom_range(2) == 0)) begin
      int         ch;
      do ch = $urandom_range(15); while (!c.mask[ch]);
      m[ch] = 1'b1;
      word  = flash_word(t, m, 2);
    end else begin
      int         ch;
      do ch = $urandom_range(15); while (c.mask[ch]);
      m[ch] = 1'b1;
      word  = flash_word(t, m, 1);
    end
    word[59:28] = noise(32);
    word[11]    = $urandom_range(1);
    present_traffic(LK_FLASH, {64'b0, word}, t);
  endfunction

  function automatic void traffic_xfer();
    int         t;
    bit [63:0]  word;
    t = traffic_pick(STAGE_FLASH);
    if (t < 0) return;
    word        = xfer_word(t);
    word[59:11] = noise(49);
    present_traffic(LK_XFER, {64'b0, word}, t);
  endfunction

  // A fenced background command whose fences are still outstanding, for a
  // transfer-stage completion that the block must drop
  function automatic int traffic_pick_fenced();
    for (int tries = 0; tries < 4; tries++) begin
      int         idx;
      int         t;
      command_c c;
      if (fenced_tags.size() == 0) return -1;
      idx              = $urandom_range(fenced_tags.size() - 1);
      t                = fenced_tags[idx];
      c                = model.tag_cmd[t];
      fenced_tags[idx] = fenced_tags[fenced_tags.size() - 1];
      fenced_tags.pop_back();
      if (c == null || t < traffic_lo || t > traffic_hi) continue;
      if (!c.confirmed || c.outstanding == 0 || c.cin_sent || tag_busy[t] != 0) continue;
      if (in_valid[LK_ACK] && in_data[LK_ACK][26:16] == t) continue;
      return t;
    end
    return -1;
  endfunction

  function automatic void traffic_cin();
    int         t;
    command_c   c;
    int         status;
    bit [127:0] word;
    t = $urandom_range(1) == 0 ? traffic_pick_fenced() : -1;
    if (t < 0) t = traffic_pick(STAGE_TRANSFER);
    if (t < 0) return;
    c      = model.tag_cmd[t];
    status = $urandom_range(7) == 0 ? 32'h100 + $urandom_range(255) : 0;
    dw0_serial++;
    word        = cin_word(t, c.sqid, c.cid, status, {4'hD, dw0_serial[27:0]});
    word[112]   = $urandom_range(1);
    word[79:43] = noise(37);
    present_traffic(LK_CIN, word, t);
  endfunction

  function automatic void traffic_request(int link);
    int         t;
    command_c  c;
    int         port;
    bit [63:0]  word;
    port = link - LK_HP0;
    t    = traffic_pick();
    if (t < 0) return;
    c = model.tag_cmd[t];
    if (c.owner != port && $urandom_range(9) != 0) return;
    word = request_word(OP_ABORT_TAG, t, c.sqid, c.cid);
    if ($urandom_range(19) == 0) word[37:22] = c.cid + 1;
    word[59:49] = noise(11);
    word[48:38] = noise(11);
    present_traffic(link, {64'b0, word}, -1);
  endfunction

  function automatic void traffic_fetched(int t, longint e);
    command_c c;
    c = model.tag_cmd[t];
    if (c == null) return;
    if (c.fetch_edge == e && t >= traffic_lo && t <= traffic_hi) begin
      live_tags.push_back(t);
      for (int k = 0; k < traffic_new_starts; k++) new_tags.push_back(t);
      traffic_open++;
    end
  endfunction

  function automatic void traffic_range(int lo, int hi);
    traffic_lo = lo;
    traffic_hi = hi;
    free_tags.delete();
    live_tags.delete();
    new_tags.delete();
    fenced_tags.delete();
    traffic_open = 0;
    for (int t = lo; t <= hi; t++) begin
      if (model.open_count[t] == 0 && tag_busy[t] == 0) free_tags.push_back(t);
      else begin
        traffic_open++;
        if (model.tag_cmd[t] != null) live_tags.push_back(t);
      end
    end
  endfunction

  function automatic void traffic_off();
    foreach (traffic_percent[i]) traffic_percent[i] = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample phase
  // ---------------------------------------------------------------------------

  function automatic bit core_out_low();
    return hp0_req_ready === 1'b0 && hp1_req_ready === 1'b0 && hp0_cpl_valid === 1'b0 && hp1_cpl_valid === 1'b0 &&
           ev_fetch_ready === 1'b0 && ev_flash_ready === 1'b0 && ev_xfer_ready === 1'b0 && cin_ready === 1'b0 &&
           fn_req_valid === 1'b0 && fn_ack_ready === 1'b0;
  endfunction

  function automatic bit cfg_out_low();
    return cfg_awready === 1'b0 && cfg_wready === 1'b0 && cfg_bvalid === 1'b0 && cfg_arready === 1'b0 && cfg_rvalid === 1'b0;
  endfunction

  function automatic string core_out_text();
    return $sformatf("hp0_req_ready %b hp1_req_ready %b hp0_cpl_valid %b hp1_cpl_valid %b ev_fetch_ready %b ev_flash_ready %b ev_xfer_ready %b cin_ready %b fn_req_valid %b fn_ack_ready %b",
                     hp0_req_ready, hp1_req_ready, hp0_cpl_valid, hp1_cpl_valid, ev_fetch_ready, ev_flash_ready,
                     ev_xfer_ready, cin_ready, fn_req_valid, fn_ack_ready);
  endfunction

  function automatic string cfg_out_text();
    return $sformatf("cfg_awready %b cfg_wready %b cfg_bvalid %b cfg_arready %b cfg_rvalid %b",
                     cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid);
  endfunction

  function automatic void fail_at(longint e, string reason);
    bench_fail($sformatf("[%s edge %0d] %s", test_name, e, reason));
  endfunction

  function automatic void check_outputs(longint e);
    longint     last;
    bit         controls_known;
    last = e - 1;

    // reset windows
    if (last >= core_effect && last < core_end && !core_out_low())
      fail_at(e, $sformatf("core link output high after edge %0d in a core reset that took effect at edge %0d (Luque-ARS Interface, section 2.2): %s",
                           last, core_effect, core_out_text()));
    if (last >= cfg_effect && last < cfg_end && !cfg_out_low())
      fail_at(e, $sformatf("cfg link output high after edge %0d in a configuration reset that took effect at edge %0d (section 2.2): %s",
                           last, cfg_effect, cfg_out_text()));

    // unknown controls once reset has acted
    controls_known = !$isunknown({hp0_req_ready, hp1_req_ready, hp0_cpl_valid, hp1_cpl_valid, ev_fetch_ready,
                                  ev_flash_ready, ev_xfer_ready, cin_ready, fn_req_valid, fn_ack_ready, cfg_awready,
                                  cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_phase});
    if (last >= x_check_from && !controls_known)
      fail_at(e, $sformatf("a ready, valid or cfg_phase output is unknown: %s %s phase %b", core_out_text(), cfg_out_text(), cfg_phase));

    // first readiness after a core reset
    if (last > core_end && rst_core_n) begin
      if (ev_fetch_ready === 1'b1) seen_ready[LK_FETCH] = 1'b1;
      if (ev_flash_ready === 1'b1) seen_ready[LK_FLASH] = 1'b1;
      if (ev_xfer_ready === 1'b1)  seen_ready[LK_XFER]  = 1'b1;
      if (cin_ready === 1'b1)      seen_ready[LK_CIN]   = 1'b1;
      if (hp0_req_ready === 1'b1 || !hp_enable[0]) seen_ready[LK_HP0] = 1'b1;
      if (hp1_req_ready === 1'b1 || !hp_enable[1]) seen_ready[LK_HP1] = 1'b1;
      if (fn_ack_ready === 1'b1) begin
        seen_ready[LK_ACK] = 1'b1;
        core_initialized   = 1'b1;
      end
      if (last == init_deadline) begin
        foreach (seen_ready[i]) begin
          if (!seen_ready[i])
            fail_at(e, $sformatf("%s not ready 300 cycles after the core reset ended (section 2.2)", link_name(i)));
        end
      end
    end

    // fn_ack_ready never waits
    if (core_initialized && rst_core_n && fn_ack_ready !== 1'b1)
      fail_at(e, "fn_ack_ready low while the core is out of reset and initialized (section 4.3)");

    // host port enables
    for (int p = 0; p < 2; p++) begin
      if (!hp_enable[p] && last >= hp_enable_edge[p] && (p == 0 ? hp0_req_ready : hp1_req_ready) !== 1'b0)
        fail_at(e, $sformatf("hp%0d_req_ready high while CTRL.HP%0d_EN is 0 (section 6)", p, p));
    end

    // Where both inputs rise together, edge 1 of section 2.1 is the edge
    // after the change, so the configuration domain leaves reset on edge 5
    // and cfg_phase and the cfg_ ready outputs first rise on edge 7.
    if (cfg_rise_edge != NEVER && last < cfg_rise_edge && (!cfg_out_low() || cfg_phase !== 1'b0))
      fail_at(e, $sformatf("cfg_ output or cfg_phase high after edge %0d of a power-on, before edge 7 (section 2.2): %s phase %b",
                           7 - (cfg_rise_edge - last), cfg_out_text(), cfg_phase));
    if (last == cfg_rise_edge) begin
      if (cfg_phase !== 1'b1 || cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1)
        fail_at(e, $sformatf("cfg_phase and the cfg_ ready outputs not all high after edge 7 of a power-on (section 2.2): %s phase %b",
                             cfg_out_text(), cfg_phase));
      cfg_rise_edge = NEVER;
    end

    // cfg_phase toggles on every second core edge
    if (cfg_phase !== phase_sample && !$isunknown(cfg_phase)) begin
      if (last >= phase_check_from && phase_last_toggle != NEVER && last - phase_last_toggle != 2)
        fail_at(e, $sformatf("cfg_phase toggled %0d core edges after its last toggle, expected 2 (section 2.1)", last - phase_last_toggle));
      phase_last_toggle = last;
      phase_sample      = cfg_phase;
    end else if (last >= phase_check_from && phase_last_toggle != NEVER && last - phase_last_toggle > 2) begin
      fail_at(e, "cfg_phase stopped toggling (section 2.1)");
    end
  endfunction

  // A valid output holds, with its data, until it is transferred.
  function automatic void check_hold(longint e, int which, bit valid, bit [127:0] data, bit taken, string name);
    if (out_prev_valid[which] && !out_prev_taken[which]) begin
      if (!valid) fail_at(e, $sformatf("%s_valid fell before its transfer (section 1)", name));
      if (data !== out_prev_data[which])
        fail_at(e, $sformatf("%s_data changed before its transfer: 0x%0h to 0x%0h (section 1)", name, out_prev_data[which], data));
    end
    out_prev_valid[which] = valid;
    out_prev_data[which]  = data;
    out_prev_taken[which] = taken;
  endfunction

  function automatic void sample_phase();
    longint     e;
    bit         valid;
    bit         taken;
    bit         core_active;
    e           = cycle + 1;
    core_active = rst_core_n && core_end != NEVER && e - 1 >= core_end;

    check_outputs(e);
    if (!core_active) begin
      for (int i = 0; i < 3; i++) out_prev_valid[i] = 1'b0;
    end

    // completions to the hosts
    valid = hp0_cpl_valid === 1'b1;
    taken = valid && hp0_cpl_ready;
    if (core_active) check_hold(e, SK_HP0, valid, hp0_cpl_data, taken, "hp0_cpl");
    if (taken) host_cpl(e, 0, hp0_cpl_data);
    valid = hp1_cpl_valid === 1'b1;
    taken = valid && hp1_cpl_ready;
    if (core_active) check_hold(e, SK_HP1, valid, hp1_cpl_data, taken, "hp1_cpl");
    if (taken) host_cpl(e, 1, hp1_cpl_data);

    // fences
    valid = fn_req_valid === 1'b1;
    taken = valid && fn_req_ready;
    if (core_active) check_hold(e, SK_FN, valid, {96'b0, fn_req_data}, taken, "fn_req");
    if (taken) fence(e, fn_req_data);

    // inputs, in link order
    for (int i = 0; i < LINKS; i++) begin
      if (in_valid[i] && link_ready(i)) take(i, e);
    end

    if (e == model_reset_edge) begin
      model.core_reset(e, model_reset_both);
      model_reset_edge = NEVER;
      for (int i = 0; i < 3; i++) out_prev_valid[i] = 1'b0;
    end

    seen.awvalid = cfg_awvalid;
    seen.awready = cfg_awready === 1'b1;
    seen.wvalid  = cfg_wvalid;
    seen.wready  = cfg_wready === 1'b1;
    seen.bvalid  = cfg_bvalid === 1'b1;
    seen.bready  = cfg_bready;
    seen.bresp   = cfg_bresp;
    seen.arvalid = cfg_arvalid;
    seen.arready = cfg_arready === 1'b1;
    seen.rvalid  = cfg_rvalid === 1'b1;
    seen.rready  = cfg_rready;
    seen.rdata   = cfg_rdata;
    seen.rresp   = cfg_rresp;

    if (model.verbose && e % 500 == 0)
      $display("edge %0d: valid %b%b%b%b%b%b%b ready %b%b%b%b%b%b%b queued %0d %0d %0d %0d %0d %0d %0d axi w%0d r%0d",
               e, in_valid[0], in_valid[1], in_valid[2], in_valid[3], in_valid[4], in_valid[5], in_valid[6],
               link_ready(0), link_ready(1), link_ready(2), link_ready(3), link_ready(4), link_ready(5), link_ready(6),
               directed[0].size(), directed[1].size(), directed[2].size(), directed[3].size(), directed[4].size(),
               directed[5].size(), directed[6].size(), write_busy, read_busy);

    if (cycle >= max_cycles) fail_at(e, $sformatf("watchdog: the run went past %0d cycles", max_cycles));

    // no fence, completion or acknowledgment while work is open
    if (watchdog_on && e % 64 == 0) begin
      if (model.expected_open() == 0 && model.outstanding_fences() == 0) watchdog_idle = e;
      else if (e - watchdog_output > watchdog_limit && e - watchdog_idle > watchdog_limit)
        fail_at(e, $sformatf("no progress for %0d cycles with %0d completions and %0d fenced tags open",
                             watchdog_limit, model.expected_open(), model.outstanding_fences()));
    end
  endfunction

  function automatic void host_cpl(longint e, int port, bit [127:0] data);
    model.on_host_cpl(e, port, data);
    cpl_log_edge.push_back(e);
    cpl_log_port.push_back(port);
    cpl_log_data.push_back(data);
    cpl_posted[port]++;
    watchdog_output = e;
  endfunction

  function automatic void fence(longint e, bit [31:0] data);
    model.on_fence(e, data);
    if (data[26:16] >= traffic_lo && data[26:16] <= traffic_hi) fenced_tags.push_back(data[26:16]);
    fence_log_edge.push_back(e);
    fence_log_data.push_back(data);
    for (int ch = 0; ch < 16; ch++) begin
      if (data[ch]) begin
        ack_tag.push_back(data[26:16]);
        ack_channel.push_back(ch);
        ack_epoch.push_back(data[31:30]);
        ack_due.push_back(e + $urandom_range(ack_delay_max, ack_delay_min));
      end
    end
    watchdog_output = e;
  endfunction

  function automatic void take(int link, longint e);
    bit [127:0] data;
    data = in_data[link];
    case (link)
      LK_FETCH: begin
        model.on_fetch(e, data[63:0]);
        if (in_traffic[link]) traffic_fetched(in_tag[link], e);
      end
      // A restart case may send flash events after the last acknowledgment,
      // where the block may apply them or drop them (section 5.5). The case
      // checks which, so the model only allows for a count and for a further
      // fence of a late start.
      LK_FLASH: begin
        if (late_flash[data[10:0]] && model.uncertain(model.tag_cmd[data[10:0]])) model.on_late_flash(e, data[63:0]);
        else model.on_flash(e, data[63:0]);
      end
      LK_XFER:  model.on_xfer(e, data[63:0]);
      LK_CIN:   model.on_cin(e, data);
      LK_HP0:   model.on_request(e, 0, data[63:0], hp0_cpl_valid === 1'b1 && !hp0_cpl_ready, hp0_cpl_data);
      LK_HP1:   model.on_request(e, 1, data[63:0], hp1_cpl_valid === 1'b1 && !hp1_cpl_ready, hp1_cpl_data);
      default:  begin
        model.on_ack(e, data[31:0]);
        watchdog_output = e;
      end
    endcase
    if (link <= LK_CIN && in_tag[link] >= 0) tag_busy[in_tag[link]]--;
    if (link <= LK_XFER) tag_event_edge[data[10:0]] = e;
    if (link == LK_CIN) tag_event_edge[data[42:32]] = e;
    if (in_id[link] > 0) item_edge[in_id[link]] = e;
    if (in_id[link] > 0 && link == LK_FETCH) item_cmd[in_id[link]] = model.tag_cmd[data[10:0]];
    if (link <= LK_XFER && event_counting) event_total++;
    in_done[link] = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite engine, run just after each clk_cfg edge
  // ---------------------------------------------------------------------------

  function automatic void axi_idle_outputs();
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
  endfunction

  function automatic void axi_abandon();
    if (write_busy) begin
      axi_done[write_op.id]      = 1'b1;
      axi_abandoned[write_op.id] = 1'b1;
      axi_resp[write_op.id]      = 2'b11;
    end
    if (read_busy) begin
      axi_done[read_op.id]      = 1'b1;
      axi_abandoned[read_op.id] = 1'b1;
      axi_resp[read_op.id]      = 2'b11;
    end
    write_busy = 1'b0;
    read_busy  = 1'b0;
    axi_idle_outputs();
  endfunction

  function automatic void axi_step(bit cfg_edge);
    longint     k;
    k = cycle;
    if (!rst_cfg_n) begin
      axi_abandon();
      return;
    end
    if (!cfg_edge) return;

    // write channel, as seen at edge k
    if (write_busy) begin
      if (seen.bvalid) begin
        if (!(write_addr_done && write_data_done))
          fail_at(k, "cfg_bvalid before both write address and data were taken (section 6)");
        if (write_resp_seen && seen.bresp != write_resp_code)
          fail_at(k, "cfg_bresp changed while cfg_bvalid waited (section 1)");
        write_resp_seen = 1'b1;
        write_resp_code = seen.bresp;
        if (seen.bready) begin
          axi_resp[write_op.id]      = seen.bresp;
          axi_done_edge[write_op.id] = k;
          axi_done[write_op.id]      = 1'b1;
          write_busy                 = 1'b0;
        end
      end else if (write_resp_seen) begin
        fail_at(k, "cfg_bvalid fell before its transfer (section 1)");
      end
      if (write_busy && seen.awvalid && seen.awready) begin
        write_addr_done            = 1'b1;
        axi_addr_edge[write_op.id] = k;
      end
      if (write_busy && seen.wvalid && seen.wready) begin
        write_data_done            = 1'b1;
        axi_data_edge[write_op.id] = k;
      end
      if (write_busy && write_addr_done && write_data_done && !write_applied) begin
        write_applied = 1'b1;
        axi_write_effect(write_op);
      end
    end else if (seen.bvalid) begin
      fail_at(k, "cfg_bvalid with no write outstanding");
    end

    // read channel
    if (read_busy) begin
      if (seen.rvalid) begin
        if (!read_addr_done) fail_at(k, "cfg_rvalid before the read address was taken");
        if (read_resp_seen && (seen.rdata != read_resp_data || seen.rresp != read_resp_code))
          fail_at(k, "cfg_rdata or cfg_rresp changed while cfg_rvalid waited (section 1)");
        read_resp_seen = 1'b1;
        read_resp_data = seen.rdata;
        read_resp_code = seen.rresp;
        if (seen.rready) begin
          axi_resp[read_op.id]      = seen.rresp;
          axi_rdata[read_op.id]     = seen.rdata;
          axi_done_edge[read_op.id] = k;
          axi_done[read_op.id]      = 1'b1;
          if (read_op.poll) poll_result(seen.rdata, axi_addr_edge[read_op.id], k);
          read_busy = 1'b0;
        end
      end else if (read_resp_seen) begin
        fail_at(k, "cfg_rvalid fell before its transfer (section 1)");
      end
      if (read_busy && seen.arvalid && seen.arready) begin
        read_addr_done            = 1'b1;
        axi_addr_edge[read_op.id] = k;
      end
    end else if (seen.rvalid) begin
      fail_at(k, "cfg_rvalid with no read outstanding");
    end

    // next write
    if (!write_busy && axi_wq.size() > 0) begin
      write_op        = axi_wq.pop_front();
      write_busy      = 1'b1;
      write_addr_wait = write_op.addr_delay;
      write_data_wait = write_op.data_delay;
      write_resp_wait = write_op.resp_delay;
      write_addr_done = 1'b0;
      write_data_done = 1'b0;
      write_resp_seen = 1'b0;
      write_applied   = 1'b0;
    end
    if (write_busy) begin
      cfg_awvalid = 1'b0;
      cfg_wvalid  = 1'b0;
      if (!write_addr_done) begin
        if (write_addr_wait > 0) write_addr_wait--;
        else begin
          cfg_awvalid = 1'b1;
          cfg_awaddr  = write_op.addr;
        end
      end
      if (!write_data_done) begin
        if (write_data_wait > 0) write_data_wait--;
        else begin
          cfg_wvalid = 1'b1;
          cfg_wdata  = write_op.data;
          cfg_wstrb  = write_op.strb;
        end
      end
      if (write_op.resp_delay == 0) cfg_bready = 1'b1;
      else if (write_resp_seen) begin
        if (write_resp_wait > 0) write_resp_wait--;
        cfg_bready = write_resp_wait == 0;
      end else cfg_bready = 1'b0;
    end else begin
      cfg_awvalid = 1'b0;
      cfg_wvalid  = 1'b0;
      cfg_bready  = 1'b0;
    end

    // next read
    if (!read_busy && axi_rq.size() == 0 && poll_on) begin
      axi_op_t    op;
      op = '{id: ++axi_serial, write: 0, addr: ADDR_STATUS, data: 0, strb: 0, addr_delay: 0, data_delay: 0, resp_delay: 0, poll: 1};
      axi_rq.push_back(op);
    end
    if (!read_busy && axi_rq.size() > 0) begin
      read_op        = axi_rq.pop_front();
      read_busy      = 1'b1;
      read_addr_wait = read_op.addr_delay;
      read_resp_wait = read_op.resp_delay;
      read_addr_done = 1'b0;
      read_resp_seen = 1'b0;
    end
    if (read_busy) begin
      cfg_arvalid = 1'b0;
      if (!read_addr_done) begin
        if (read_addr_wait > 0) read_addr_wait--;
        else begin
          cfg_arvalid = 1'b1;
          cfg_araddr  = read_op.addr;
        end
      end
      if (read_op.resp_delay == 0) cfg_rready = 1'b1;
      else if (read_resp_seen) begin
        if (read_resp_wait > 0) read_resp_wait--;
        cfg_rready = read_resp_wait == 0;
      end else cfg_rready = 1'b0;
    end else begin
      cfg_arvalid = 1'b0;
      cfg_rready  = 1'b0;
    end
  endfunction

  // What a write does to the bench's view of the registers, from the edge
  // that took the later of its address and data
  function automatic void axi_write_effect(axi_op_t op);
    longint     e;
    e = axi_addr_edge[op.id] > axi_data_edge[op.id] ? axi_addr_edge[op.id] : axi_data_edge[op.id];
    if (op.addr[11:2] == ADDR_CTRL[11:2] && op.strb[0]) begin
      for (int p = 0; p < 2; p++) begin
        if (hp_enable[p] && !op.data[p]) hp_enable_edge[p] = e + 8;
        hp_enable[p] = op.data[p];
      end
    end
    for (int i = 0; i < CNT_NUM; i++) begin
      if (op.addr[11:2] == counter_addr(i) >> 2) model.counter_clear(i, e);
    end
  endfunction

  // STATUS as polled while sweeps run
  function automatic void poll_result(bit [31:0] status, longint ar_edge, longint r_edge);
    polls++;
    poll_status = status;
    poll_edge   = ar_edge;
    if (status[31:6] != 0)
      fail_at(r_edge, $sformatf("STATUS 0x%08h has bits set above DROP_P1 (section 6)", status));
    if (rst_core_n && core_end != NEVER && ar_edge > core_end + 400) begin
      if (status[0] !== 1'b1) fail_at(r_edge, "STATUS.CORE_READY is 0 long after the core reset ended (section 2.2)");
      if (status[3:2] != model.epoch[1:0])
        fail_at(r_edge, $sformatf("STATUS.EPOCH is %0d, expected %0d (section 5.3)", status[3:2], model.epoch));
    end
    for (int p = 0; p < 2; p++) begin
      bit         possible;
      possible = 1'b0;
      foreach (model.sweeps[i]) begin
        sweep_c s;
        s = model.sweeps[i];
        if (s.op == OP_CTRL_RESET && s.port == p && s.req_edge <= r_edge + LAG && s.end_edge >= ar_edge - LAG) possible = 1'b1;
      end
      if (status[4 + p] && !possible)
        fail_at(r_edge, $sformatf("STATUS.DROP_P%0d set with no controller reset of port %0d running (section 5.4)", p, p));
      if (!status[4 + p] && model.drop_window_sure(p, ar_edge) && model.drop_window_sure(p, r_edge))
        fail_at(r_edge, $sformatf("STATUS.DROP_P%0d clear while the controller reset of port %0d runs (section 5.4)", p, p));
    end
    if (status[1]) begin
      bit         possible;
      possible = 1'b0;
      foreach (model.sweeps[i]) begin
        if (model.sweeps[i].req_edge <= r_edge + LAG && model.sweeps[i].end_edge >= ar_edge - LAG) possible = 1'b1;
      end
      if (!possible) fail_at(r_edge, "STATUS.SWEEP_BUSY set with no sweep requested (section 5.2)");
      model.busy_seen(ar_edge);
      if (busy_first == NEVER) busy_first = ar_edge;
      busy_last  = ar_edge;
      idle_since = NEVER;
    end else begin
      sweep_c s;
      s = model.sole_sweep();
      if (s != null) begin
        if (s.req_edge + 64 + LAG < ar_edge && r_edge + LAG < s.running_until)
          fail_at(r_edge, $sformatf("STATUS.SWEEP_BUSY clear while sweep %0d, requested at edge %0d, must still run (section 5.2)", s.id, s.req_edge));
      end
      // A queued sweep may start a few cycles after the previous one ends,
      // so a sweep is taken as ended only after idle polls 24 cycles apart.
      // An idle poll from before the newest request says nothing of that
      // sweep, whose whole busy window can fall between two polling rounds,
      // so the run of idle polls starts again after each request.
      if (idle_since == NEVER || (model.sweeps.size() > 0 && idle_since <= model.sweeps[model.sweeps.size() - 1].req_edge))
        idle_since = ar_edge;
      if (ar_edge - idle_since >= 24) model.idle_seen(idle_since, r_edge);
      if (busy_first != NEVER && idle_after == NEVER) idle_after = ar_edge;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset inputs
  // ---------------------------------------------------------------------------

  // The reset inputs and the master's own reset are driven from this process
  // and not from the test class, since Verilator does not wake logic on a
  // signal that only a class method writes.
  always begin
    @(reset_request);
    rst_core_n = want_core_n;
    rst_cfg_n  = want_cfg_n;
    if (!want_cfg_n) axi_abandon();
  end

  // ---------------------------------------------------------------------------
  // Per-cycle monitors of single runs
  // ---------------------------------------------------------------------------

  always @(cycle_done) begin
    if (traffic_target_open > 0)
      traffic_percent[LK_CIN] = traffic_open > traffic_target_open + 40 ? 100 : (traffic_open > traffic_target_open ? 60 : 10);
  end

  always @(cycle_done) begin
    if (event_counting) begin
      events_at[cycle + 1] = event_total;
      event_offers += in_valid[LK_FETCH] + in_valid[LK_FLASH] + in_valid[LK_XFER];
      offers_at[cycle + 1] = event_offers;
    end
  end

  // longest run of cycles in which an event link is not ready
  always @(cycle_done) begin
    if (event_counting) begin
      for (int i = LK_FETCH; i <= LK_XFER; i++) begin
        if (link_ready(i)) stall_run[i] = 0;
        else               stall_run[i]++;
        if (stall_run[i] > stall_most[i]) stall_most[i] = stall_run[i];
      end
    end
  end

  always @(cycle_done) begin
    for (int i = 0; i < LINKS; i++) begin
      if (core_end != NEVER && cycle >= core_end && first_ready[i] == NEVER && link_ready(i)) first_ready[i] = cycle + 1;
      if (core_end != NEVER && cycle >= core_end && first_take[i] == NEVER && in_done[i]) first_take[i] = cycle + 1;
    end
  end

  always @(cycle_done) begin
    if (polls > 0 && poll_status[4]) drop_seen[0] = 1'b1;
    if (polls > 0 && poll_status[5]) drop_seen[1] = 1'b1;
  end

  function automatic bit [127:0] widen(bit [63:0] word);
    return {64'b0, word};
  endfunction

  // ---------------------------------------------------------------------------
  // Test sequences
  // ---------------------------------------------------------------------------

  // The sequences sit in a class because Verilator inlines every task call
  // made from a process, which makes the bench too large to compile.
  class bench_tests;

    // ---------------------------------------------------------------------------
    // Test utilities: cycles, links and registers
    // ---------------------------------------------------------------------------

    // Test code runs 0.3 of a period after each falling edge, after the
    // sample phase. It waits by delays, since a class method that waits on
    // a module event in Verilator can resume on an earlier trigger.
    task tick(int n = 1);
      #(2.0 * half_ns * n);
    endtask

    function int send(int link, bit [127:0] data, int tag = -1, longint not_before = 0);
      item_t item;
      item_serial++;
      item.data       = data;
      item.not_before = not_before;
      item.tag        = link <= LK_CIN ? tag : -1;
      item.id         = item_serial;
      directed[link].put(item);
      if (link <= LK_CIN && tag >= 0) tag_busy[tag]++;
      return item_serial;
    endfunction

    function bit sent(int id);
      return item_edge.exists(id);
    endfunction

    task wait_item(int id, int limit = 20000);
      int         n;
      n = 0;
      while (!item_edge.exists(id)) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("stimulus item %0d waited %0d cycles for its link", id, limit));
      end
    endtask

    task send_wait(int link, bit [127:0] data, int tag = -1, output longint e);
      int         id;
      id = send(link, data, tag);
      wait_item(id);
      e = item_edge[id];
    endtask

    function bit links_quiet();
      for (int i = 0; i < LINKS; i++) begin
        if (i == LK_ACK) continue;
        if (in_valid[i] || directed[i].size() > 0) return 0;
      end
      return 1;
    endfunction

    task wait_links_quiet(int limit = 20000);
      int         n;
      n = 0;
      while (!links_quiet()) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, "stimulus links did not empty");
      end
    endtask

    function int axi_push(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb, int addr_delay, int data_delay, int resp_delay);
      axi_op_t    op;
      axi_serial++;
      op = '{id: axi_serial, write: write, addr: addr, data: data, strb: strb, addr_delay: addr_delay, data_delay: data_delay,
             resp_delay: resp_delay, poll: 0};
      if (write) axi_wq.push_back(op);
      else       axi_rq.push_back(op);
      return axi_serial;
    endfunction

    task axi_wait(int id, int limit = 4000);
      int         n;
      n = 0;
      while (!axi_done.exists(id)) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("AXI4-Lite access %0d got no response in %0d cycles", id, limit));
      end
    endtask

    task reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF, bit [1:0] expect_resp = 2'b00);
      int         id;
      id = axi_push(1, addr, data, strb, 0, 0, 0);
      axi_wait(id);
      if (axi_resp[id] != expect_resp)
        fail_at(cycle, $sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d (section 6)", data, addr, axi_resp[id], expect_resp));
    endtask

    task reg_read(bit [11:0] addr, output bit [31:0] data, output longint ar_edge);
      int         id;
      id = axi_push(0, addr, 0, 0, 0, 0, 0);
      axi_wait(id);
      if (axi_resp[id] != 2'b00)
        fail_at(cycle, $sformatf("read of 0x%03h answered %0d, expected OKAY (section 6)", addr, axi_resp[id]));
      data    = axi_rdata[id];
      ar_edge = axi_addr_edge[id];
    endtask

    task expect_reg(bit [11:0] addr, bit [31:0] expected, string what, bit [31:0] care = '1);
      bit [31:0]  data;
      longint     e;
      reg_read(addr, data, e);
      if ((data & care) != (expected & care))
        fail_at(e, $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (section 6)", what, addr, data & care, expected & care));
    endtask

    task read_status(output bit [31:0] status);
      longint     e;
      reg_read(ADDR_STATUS, status, e);
    endtask

    task check_counters(string where);
      for (int i = 0; i < CNT_NUM; i++) begin
        bit [31:0]  value;
        longint     e;
        reg_read(counter_addr(i), value, e);
        model.check_counter(i, value, e, $sformatf("%s %s", test_name, where));
      end
    endtask

    task counter_value(int idx, output bit [31:0] value);
      longint     e;
      reg_read(counter_addr(idx), value, e);
    endtask

    task poll_sweeps_idle(int limit = 8000);
      longint     start;
      bit [31:0]  status;
      start = cycle;
      forever begin
        longint     e;
        reg_read(ADDR_STATUS, status, e);
        poll_result(status, e, cycle);
        if (!status[1] && model.open_sweep_count() == 0) break;
        if (cycle - start > limit) begin
          if (status[1]) fail_at(cycle, $sformatf("SWEEP_BUSY did not fall within %0d cycles (section 5.2)", limit));
          fail_at(cycle, $sformatf("bench: SWEEP_BUSY reads clear, but the model still takes sweep %0d, requested at edge %0d, as open %0d cycles on",
                                   model.open_sweeps[0].id, model.open_sweeps[0].req_edge, limit));
        end
        tick(8);
      end
    endtask

    // ---------------------------------------------------------------------------
    // Test utilities: resets
    // ---------------------------------------------------------------------------

    // Both inputs change together, just after the next falling edge. The
    // caller checks outputs and books the edges, then calls realign().
    task set_resets(bit core_n, bit cfg_n);
      #(2.0 * half_ns * 0.75);
      want_core_n = core_n;
      want_cfg_n  = cfg_n;
      ->reset_request;
      #(2.0 * half_ns * 0.05);
    endtask

    task realign();
      #(2.0 * half_ns * 0.2);
    endtask

    // Acknowledgments stop a few cycles ahead of a core reset, so that none is
    // in flight while the reset takes effect.
    task quiet_acks();
      sequencer_stop = 1'b1;
      while (in_valid[LK_ACK] || directed[LK_ACK].size() > 0) tick();
      tick(2);
    endtask

    task core_reset_on();
      quiet_acks();
      set_resets(1'b0, rst_cfg_n);
      core_effect      = cycle + 2;
      core_end         = NEVER;
      core_initialized = 1'b0;
      model_reset_edge = cycle + 2;
      model_reset_both = 1'b0;
      model.mark_unsure(cycle - LAG, NEVER);
      realign();
    endtask

    task core_reset_off();
      set_resets(1'b1, rst_cfg_n);
      core_end      = cycle + 2;
      init_deadline = cycle + 2 + 300;
      foreach (seen_ready[i]) seen_ready[i] = 1'b0;
      model.mark_unsure(NEVER, cycle + 2 + LAG);
      sequencer_stop = 1'b0;
      realign();
    endtask

    // A configuration reset alone acts on the second clk_cfg edge after its
    // input changes (section 2.2). clk_cfg keeps its phase through the reset,
    // so its edges follow from the last toggle of cfg_phase.
    function automatic longint second_cfg_edge(longint after);
      longint first;
      first = cfg_edge_ref + 2 * ((after + 1 - cfg_edge_ref + 1) / 2);
      return first + 2;
    endfunction

    task cfg_reset_on();
      set_resets(rst_core_n, 1'b0);
      cfg_edge_ref      = phase_last_toggle;
      cfg_effect        = second_cfg_edge(cycle);
      cfg_end           = NEVER;
      phase_check_from  = NEVER;
      phase_last_toggle = NEVER;
      model.cfg_reset(cfg_effect, NEVER);
      hp_enable = 2'b11;
      poll_on   = 1'b0;
      realign();
    endtask

    task cfg_reset_off();
      set_resets(rst_core_n, 1'b1);
      cfg_end          = second_cfg_edge(cycle);
      phase_check_from = cycle + 8;
      model.cfg_reset(cfg_effect, cfg_end);
      realign();
    endtask

    // Both resets fall together between clock edges, and every ready and
    // valid output must be low at once.
    task both_reset_on();
      quiet_acks();
      set_resets(1'b0, 1'b0);
      if (!core_out_low() || !cfg_out_low())
        fail_at(cycle, $sformatf("both resets asserted, outputs not low at once (section 2.2): %s %s", core_out_text(), cfg_out_text()));
      core_effect       = cycle;
      core_end          = NEVER;
      cfg_effect        = cycle;
      cfg_end           = NEVER;
      core_initialized  = 1'b0;
      model_reset_edge  = cycle + 1;
      model_reset_both  = 1'b1;
      phase_check_from  = NEVER;
      phase_last_toggle = NEVER;
      model.mark_unsure(cycle - LAG, NEVER);
      model.cfg_reset(cycle, NEVER);
      hp_enable = 2'b11;
      poll_on   = 1'b0;
      realign();
    endtask

    task both_reset_off();
      set_resets(1'b1, 1'b1);
      core_end      = cycle + 2;
      cfg_end       = cycle + 2;
      init_deadline = cycle + 2 + 300;
      foreach (seen_ready[i]) seen_ready[i] = 1'b0;
      phase_check_from   = cycle + 8;
      cfg_rise_edge      = cycle + 7;
      model.mark_unsure(NEVER, cycle + 2 + LAG);
      model.cfg_reset(cfg_effect, cfg_end);
      sequencer_stop = 1'b0;
      realign();
    endtask

    task wait_core_ready();
      int         n;
      n = 0;
      while (!core_initialized) begin
        tick();
        n++;
        if (n > 400) fail_at(cycle, "the core links did not become ready after reset (section 2.2)");
      end
      while (cycle <= init_deadline) tick();
    endtask

    // Power-on with both resets from time 0
    task power_on();
      core_effect  = 2;
      cfg_effect   = 2;
      x_check_from = 2;
      tick(8);
      both_reset_off();
      x_check_from = cycle;
      wait_core_ready();
      expect_reg(ADDR_STATUS, 32'h1, "STATUS after power-on");
    endtask

    // ---------------------------------------------------------------------------
    // Test utilities: commands
    // ---------------------------------------------------------------------------

    task fetch_cmd(int tag, bit owner, int sqid, int cid, int nsid = 0, bit [15:0] mask = 0, bit xfer = 0);
      longint     e;
      send_wait(LK_FETCH, widen(fetch_word(tag, owner, sqid, cid, nsid)), tag, e);
      if (mask != 0) send_wait(LK_FLASH, widen(flash_word(tag, mask, 1)), tag, e);
      if (xfer) send_wait(LK_XFER, widen(xfer_word(tag)), tag, e);
    endtask

    // A directed case starts only on tags that hold nothing
    function void expect_free(int tag);
      if (model.open_count[tag] != 0 || tag_busy[tag] != 0)
        fail_at(cycle, $sformatf("bench: tag %0d is still in use", tag));
    endfunction

    task complete_cmd(int tag, output longint e);
      command_c c;
      c = model.tag_cmd[tag];
      if (c == null) fail_at(cycle, $sformatf("bench: no command on tag %0d to complete", tag));
      dw0_serial++;
      send_wait(LK_CIN, cin_word(tag, c.sqid, c.cid, 0, {4'hE, dw0_serial[27:0]}), tag, e);
    endtask

    function int last_fence_index(int tag, longint after);
      for (int i = fence_log_edge.size() - 1; i >= 0; i--) begin
        if (fence_log_edge[i] <= after) break;
        if (fence_log_data[i][26:16] == tag) return i;
      end
      return -1;
    endfunction

    task wait_fence(int tag, longint after, output int index, input int limit = 4000);
      int         n;
      n     = 0;
      index = last_fence_index(tag, after);
      while (index < 0) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("no fence for tag %0d after edge %0d (section 5.2)", tag, after));
        index = last_fence_index(tag, after);
      end
    endtask

    task wait_done(command_c c, int limit = 6000);
      int         n;
      n = 0;
      while (!c.done) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("%s got no completion in %0d cycles", c.name(), limit));
      end
    endtask

    function void release_acks(int tag);
      ack_hold[tag] = 1'b0;
    endfunction

    // ---------------------------------------------------------------------------
    // Test utilities: end of run
    // ---------------------------------------------------------------------------

    task drain(string where);
      int         n;
      traffic_off();
      wait_links_quiet();
      for (int i = 0; i < 3; i++) sink_mode[i] = 0;
      sequencer_slow = 1'b0;
      sequencer_stop = 1'b0;
      ack_delay_min  = 1;
      ack_delay_max  = 8;
      foreach (ack_hold[i]) ack_hold[i] = 1'b0;
      foreach (ack_due[i]) if (ack_due[i] > cycle + 8) ack_due[i] = cycle + 8;
      n = 0;
      while (model.expected_open() > 0 || model.outstanding_fences() > 0 || ack_tag.size() > 0 || in_valid[LK_ACK]) begin
        tick();
        n++;
        if (n > 60000) fail_at(cycle, $sformatf("drain: %0d completions and %0d fenced tags still open",
                                              model.expected_open(), model.outstanding_fences()));
      end
      poll_on = 1'b0;
      poll_sweeps_idle();
      n = 0;
      while (n < 300) begin
        tick();
        n++;
        if (model.expected_open() > 0 || model.outstanding_fences() > 0 || ack_tag.size() > 0) n = 0;
      end
      model.settle(cycle);
      tick(50);
      check_counters(where);
      expect_reg(ADDR_STATUS, {26'b0, 2'b00, model.epoch[1:0], 2'b01}, $sformatf("STATUS after %s", where));
    endtask

    task pass();
      flush_live();
      $display("%s: %0d cycles, %0d completions to port 0, %0d to port 1, %0d fences, %0d acknowledgments, %0d stale",
               test_name, cycle, cpl_posted[0], cpl_posted[1], model.fences_seen, model.acks_seen, model.stale_seen);
      $display("BENCH PASS");
      $finish;
    endtask

    // Every command still live after the last drain is completed on cin_
    // and must post to its owner. A lane that lost a live entry drops the
    // completion silently, and no other end-of-run check sees that.
    localparam int FLUSH_LIMIT = 1000;

    function longint posting_key(longint e, int port, bit [15:0] sqid, bit [15:0] cid);
      return (e << 33) | (longint'(port) << 32) | (longint'(sqid) << 16) | cid;
    endfunction

    task flush_live();
      command_c   cmds   [$];
      bit         posted [longint];
      longint     start;
      int         first;
      int         next;
      int         n;
      int         open;
      int         left;
      string      lost;

      start = cycle;
      first = cpl_log_edge.size();
      foreach (model.tag_cmd[t]) begin
        command_c c;
        c = model.tag_cmd[t];
        if (c == null) continue;
        if (c.can_abort || c.cin_sent || c.confirmed || tag_busy[t] != 0)
          fail_at(cycle, $sformatf("bench: %s is still in doubt at the end of the run", c.name()));
        cmds.push_back(c);
        void'(cin_later(t));
      end

      n    = 0;
      next = 0;
      forever begin
        while (next < cmds.size() && cmds[next].done) next++;
        if (next == cmds.size()) break;
        tick();
        if (links_quiet()) n++;
        if (n > FLUSH_LIMIT) begin
          lost = "";
          left = 0;
          foreach (cmds[k]) begin
            if (cmds[k].done) continue;
            left++;
            if (left <= 8) lost = {lost, $sformatf("; %s, taken on cin_ at edge %0d", cmds[k].name(), cmds[k].cin_edge)};
          end
          fail_at(cycle, $sformatf("flush: %0d of %0d live commands got no completion on their owner port within %0d cycles of the last one on cin_ (Luque-ARS Interface, section 4.4)%s",
                                   left, cmds.size(), FLUSH_LIMIT, lost));
        end
      end

      for (int i = first; i < cpl_log_edge.size(); i++)
        posted[posting_key(cpl_log_edge[i], cpl_log_port[i], cpl_log_data[i][95:80], cpl_log_data[i][111:96])] = 1'b1;
      foreach (cmds[k]) begin
        if (!cmds[k].not_aborted || !posted.exists(posting_key(cmds[k].cpl_edge, cmds[k].owner, cmds[k].sqid, cmds[k].cid)))
          fail_at(cycle, $sformatf("flush: the completion of %s did not post to port %0d with its own sqid and cid (Luque-ARS Interface, section 4.4)",
                                   cmds[k].name(), cmds[k].owner));
      end
      open = 0;
      foreach (model.pending[i]) if (!model.pending[i].done) open++;
      if (count_live() != 0 || open != 0 || model.outstanding_fences() != 0)
        fail_at(cycle, $sformatf("flush: the model still holds %0d live commands and %0d open completions", count_live(), open));
      $display("%s: flush of %0d live commands, each posted to its owner, in %0d cycles", test_name, cmds.size(), cycle - start);
    endtask

    // ---------------------------------------------------------------------------
    // Run workload: four sweeps under full event load
    // ---------------------------------------------------------------------------

    // Live commands that a sweep request would abort, leaving out those
    // already aborted
    function int count_covered(int port, bit [63:0] word);
      sweep_c     s;
      int         n;
      s = new();
      s.take_request(port, word);
      n = 0;
      foreach (model.tag_cmd[t]) begin
        command_c c;
        c = model.tag_cmd[t];
        if (c == null) continue;
        if (s.covers(c) && !c.can_abort) n++;
      end
      return n;
    endfunction

    function int count_live();
      int         n;
      n = 0;
      foreach (model.tag_cmd[t]) if (model.tag_cmd[t] != null) n++;
      return n;
    endfunction

    task wait_open(int target, int limit);
      int         n;
      n = 0;
      while (traffic_open < target) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("bench: only %0d of %0d background commands open after %0d cycles", traffic_open, target, limit));
      end
    endtask

    task wait_sweep_window(int limit);
      int         n;
      n = 0;
      while (idle_after == NEVER) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("SWEEP_BUSY did not rise and fall within %0d cycles (section 5.2)", limit));
      end
    endtask

    task start_polling();
      busy_first = NEVER;
      busy_last  = NEVER;
      idle_after = NEVER;
      idle_since = NEVER;
      poll_on    = 1'b1;
    endtask

    // One sweep under the running traffic. The event rate is taken over the
    // busy window seen by polling STATUS, from the first read that found
    // SWEEP_BUSY set to the first read that found it clear.
    task measure_sweep(string what, int port, bit [63:0] word, output real rate, output int sweep_cycles);
      int         matched;
      int         live;
      longint     e_req;
      longint     window;
      longint     events;
      longint     offered;
      bit [31:0]  value;
      longint     e;

      live    = count_live();
      matched = count_covered(port, word);
      start_polling();
      event_counting = 1'b1;
      send_wait(port ? LK_HP1 : LK_HP0, widen(word), -1, e_req);
      wait_sweep_window(8000);
      poll_on        = 1'b0;
      event_counting = 1'b0;
      poll_sweeps_idle();

      window  = idle_after - busy_first;
      events  = events_at[idle_after] - events_at[busy_first];
      offered = offers_at[idle_after] - offers_at[busy_first];
      rate    = real'(events) / real'(window);
      reg_read(ADDR_SWEEP_CYC, value, e);
      if (value < SWEEP_MIN || value > idle_after - e_req)
        fail_at(e, $sformatf("SWEEP_CYCLES is %0d after the %s, outside %0d to %0d, the cycles from the request to the end seen (section 6)",
                             value, what, SWEEP_MIN, idle_after - e_req));
      sweep_cycles = value;
      $display("workload: %s at edge %0d matched %0d of %0d live tags; SWEEP_BUSY seen from edge %0d to %0d (%0d cycles), %0d events offered, %0d accepted, rate %0.3f, SWEEP_CYCLES %0d",
               what, e_req, matched, live, busy_first, idle_after, window, offered, events, rate, sweep_cycles);
      if (word[63:60] == OP_CTRL_RESET)
        $display("workload: controller reset of port %0d with %0d tags matched, event rate %0.3f", port, matched, rate);
    endtask

    // The abort work of the last sweep is done and the table is full again.
    task refill(int limit, int open = 1800);
      int         n;
      n = 0;
      while (n < 300 || traffic_open < open || model.outstanding_fences() > 8) begin
        tick();
        n++;
        if (n > limit) fail_at(cycle, $sformatf("bench: %0d commands open and %0d fenced tags outstanding %0d cycles after a sweep",
                                              traffic_open, model.outstanding_fences(), limit));
      end
    endtask

    task test_workload();
      string      names   [4];
      int         ports   [4];
      bit [63:0]  words   [4];
      real        rates   [4];
      int         cycles  [4];
      real        lowest;
      real        mean;
      int         longest;
      int         t;

      max_cycles = 40000;
      power_on();
      traffic_range(0, TAGS - 1);
      traffic_owner         = -1;
      traffic_port0_percent = 22;
      traffic_nsid          = 7;
      traffic_match_percent = 13;
      ack_delay_min         = 1;
      ack_delay_max         = 64;

      // fill the table
      traffic_percent[LK_FETCH] = 100;
      traffic_percent[LK_FLASH] = 100;
      traffic_percent[LK_XFER]  = 20;
      wait_open(1850, 8000);

      // steady traffic on every event link and on cin_
      traffic_percent[LK_XFER] = 100;
      traffic_target_open      = 1850;
      tick(400);

      // Four sweeps, each from the table that the one before left. About a
      // fifth of the commands are port 0's, so that its controller reset
      // matches about 400 of them.
      names[0] = "preempt of port 1's namespace 7 from port 0";
      ports[0] = 0;
      words[0] = request_word(OP_PREEMPT, 0, 0, 0, 1, 7);
      names[1] = "abort by ID of one port-1 command";
      ports[1] = 1;
      names[2] = "controller reset of port 0";
      ports[2] = 0;
      words[2] = request_word(OP_CTRL_RESET);
      names[3] = "preempt of its own namespace 7 from port 1";
      ports[3] = 1;
      words[3] = request_word(OP_PREEMPT, 0, 0, 0, 1, 7);
      for (int k = 0; k < 4; k++) begin
        if (k == 1) begin
          t = pick_live(0, TAGS - 1, 1);
          if (t < 0) fail_at(cycle, "bench: no live port-1 command for the abort by ID");
          words[1] = request_word(OP_ABORT_ID, 0, model.tag_cmd[t].sqid, model.tag_cmd[t].cid);
        end
        measure_sweep(names[k], ports[k], words[k], rates[k], cycles[k]);
        if (k < 3) refill(4000);
      end

      lowest  = rates[0];
      mean    = 0.0;
      longest = 0;
      foreach (rates[k]) begin
        if (rates[k] < lowest) lowest = rates[k];
        mean += rates[k] / 4.0;
        if (cycles[k] > longest) longest = cycles[k];
      end
      $display("workload: event rates %0.3f %0.3f %0.3f %0.3f, lowest %0.3f, mean %0.3f", rates[0], rates[1], rates[2], rates[3], lowest, mean);
      tick(300);
      traffic_target_open = 0;
      drain("workload");
      $display("FIGURE sweep_cycles %0d", longest);
      $display("FIGURE event_rate %0.3f", lowest);

      // Aborts by tag in the quiet block, on free tags of the banks that the
      // quiet_abort run uses. They come last, so that the sweeps above see
      // the same stimulus whatever these cases do.
      quiet_aborts();
      delay_summary("in a quiet block");
      drain("workload quiet aborts");

      test_name = "workload, abort_in_reset_sweep";
      case_abort_in_reset_sweep();

      test_name = "workload, aborts_in_full_reset";
      case_aborts_in_full_reset();
    endtask

    // ---------------------------------------------------------------------------
    // Run quiet_abort: abort by tag in an idle block
    // ---------------------------------------------------------------------------

    // Where the abort finds its tag: still in flight in its lane, in the
    // SRAM behind a later fetch of the bank, or in the SRAM with the fence
    // of another aborted command waiting in the fence table
    localparam int QUIET_IN_FLIGHT = 0;
    localparam int QUIET_READ      = 1;
    localparam int QUIET_TABLE     = 2;
    localparam int ABORT_LIMIT     = 6;

    int         quiet_cycles [$];
    string      quiet_what   [$];

    // Acknowledgments that are not held back are sent, and the links stay
    // idle, before the request
    task wait_abort_quiet();
      int         n;
      n = 0;
      forever begin
        bit         open;
        wait_links_quiet();
        open = in_valid[LK_ACK] || directed[LK_ACK].size() > 0;
        foreach (ack_tag[i]) if (!ack_hold[ack_tag[i]]) open = 1'b1;
        if (!open) break;
        tick();
        n++;
        if (n > 4000) fail_at(cycle, "bench: acknowledgments still queued ahead of a quiet abort");
      end
      tick(40);
      if (sink_mode[SK_FN] != 0 || sequencer_slow || fn_req_ready !== 1'b1)
        fail_at(cycle, "bench: fn_req_ready is not held high for a quiet abort");
    endtask

    task quiet_abort_case(int kind, int tag, bit owner, int sqid, int cid, int nsid, bit [15:0] mask, bit xfer);
      command_c   c;
      command_c   other;
      command_c   held;
      int         other_tag;
      int         held_tag;
      longint     e;
      longint     e_req;
      int         index;
      int         cycles;
      bit [31:0]  f;
      int         stage;
      bit [127:0] expected;
      string      what;

      // fence of another command left outstanding
      held = null;
      if (kind == QUIET_TABLE) begin
        held_tag = free_tag_near(tag ^ 1);
        fetch_cmd(held_tag, !owner, sqid ^ 1, cid ^ 16'h0100, nsid, 16'h0003);
        held               = model.tag_cmd[held_tag];
        ack_hold[held_tag] = 1'b1;
        send_wait(held.owner ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, held_tag, held.sqid, held.cid)), -1, e);
        wait_fence(held_tag, e, index, 200);
      end

      fetch_cmd(tag, owner, sqid, cid, nsid, mask, xfer);
      c             = model.tag_cmd[tag];
      ack_hold[tag] = 1'b1;

      // a later fetch of the bank takes the lane's in-flight register
      other = null;
      if (kind != QUIET_IN_FLIGHT) begin
        other_tag = free_tag_near(tag + 8 < TAGS ? tag + 8 : tag - 8);
        fetch_cmd(other_tag, owner, sqid, cid ^ 16'h0200, nsid);
        other = model.tag_cmd[other_tag];
      end

      wait_abort_quiet();
      send_wait(owner ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, tag, sqid, cid)), -1, e_req);
      wait_fence(tag, e_req, index, 200);
      cycles = fence_log_edge[index] - e_req;
      f      = fence_log_data[index];
      stage  = xfer ? STAGE_TRANSFER : (mask != 0 ? STAGE_FLASH : STAGE_FETCH);
      if (f !== {2'b00, 1'b0, stage[1:0], tag[10:0], mask == 0 ? 16'hFFFF : mask})
        fail_at(fence_log_edge[index], $sformatf("fence 0x%08h for tag %0d, expected epoch 0, stage %0d, mask 0x%04h (section 4.3)",
                                                 f, tag, stage, mask == 0 ? 16'hFFFF : mask));
      what = $sformatf("tag %0d of bank %0d", tag, tag % 8);
      if (other == null) what = {what, ", still in flight,"};
      else if (held == null) what = {what, $sformatf(", read after tag %0d,", other_tag)};
      else what = {what, $sformatf(", read after tag %0d with the fence of tag %0d outstanding,", other_tag, held_tag)};
      $display("quiet_abort: %s fenced %0d edges after the request", what, cycles);
      quiet_cycles.push_back(cycles);
      quiet_what.push_back(what);

      tick(30);
      if (c.done) fail_at(cycle, $sformatf("tag %0d completed before its fence was acknowledged (section 5.2)", tag));
      release_acks(tag);
      wait_made(c, "quiet block");
      expected = c.abort_data();
      if (cpl_log_data[cpl_log_data.size() - 1] !== expected || cpl_log_port[cpl_log_port.size() - 1] != owner)
        fail_at(cycle, $sformatf("abort completion of tag %0d is 0x%032h on port %0d, expected 0x%032h on port %0d (section 4.5)",
                               tag, cpl_log_data[cpl_log_data.size() - 1], cpl_log_port[cpl_log_port.size() - 1], expected, owner));

      // the other commands end
      if (held != null) begin
        release_acks(held_tag);
        wait_made(held, "quiet block");
      end
      if (other != null) begin
        complete_cmd(other_tag, e);
        wait_done(other, 400);
      end
    endtask

    // Three quiet aborts of each kind, on banks 4, 5 and 7
    task quiet_aborts();
      int         worst;
      string      over;

      quiet_cycles.delete();
      quiet_what.delete();
      for (int kind = QUIET_IN_FLIGHT; kind <= QUIET_TABLE; kind++) begin
        quiet_abort_case(kind, free_tag_near(100),  1'b0, 5,    16'h1234, 3,    16'h0204, 1'b1);
        quiet_abort_case(kind, free_tag_near(613),  1'b0, 9,    16'h0042, 0,    16'h0000, 1'b0);
        quiet_abort_case(kind, free_tag_near(2047), 1'b1, 1023, 16'hFFFF, 1023, 16'h8001, 1'b0);
      end

      worst = 0;
      over  = "";
      foreach (quiet_cycles[i]) begin
        if (quiet_cycles[i] > worst) worst = quiet_cycles[i];
        if (quiet_cycles[i] > ABORT_LIMIT) over = {over, $sformatf("; %s %0d edges", quiet_what[i], quiet_cycles[i])};
      end
      $display("FIGURE abort_cycles %0d", worst);
      if (over != "")
        fail_at(cycle, $sformatf("abort by tag fenced later than %0d edges after the request in a quiet block (Luque-ARS Specification, section 4.7)%s",
                                 ABORT_LIMIT, over));
    endtask

    // The nearest tag of the same bank that holds no command
    function int free_tag_near(int tag);
      for (int step = 0; step < TAGS / 8; step++) begin
        int         up;
        int         down;
        up   = tag + 8 * step;
        down = tag - 8 * step;
        if (up < TAGS && model.open_count[up] == 0 && tag_busy[up] == 0) return up;
        if (down >= 0 && model.open_count[down] == 0 && tag_busy[down] == 0) return down;
      end
      fail_at(cycle, $sformatf("bench: no free tag in the bank of tag %0d", tag));
      return -1;
    endfunction

    task test_quiet_abort();
      max_cycles    = 8000;
      ack_delay_min = 2;
      ack_delay_max = 6;
      power_on();
      quiet_aborts();
      drain("quiet_abort");
    endtask

    // ---------------------------------------------------------------------------
    // Run core_reset: core reset alone in mid-traffic
    // ---------------------------------------------------------------------------

    task test_core_reset();
      bit [31:0]  kept      [CNT_NUM];
      bit [31:0]  value;
      bit [31:0]  status;
      int         old_epoch;
      int         index;
      int         ids       [LINKS];
      longint     e;
      longint     e_req;
      command_c  c;

      max_cycles = 20000;
      power_on();
      traffic_range(0, 1023);
      traffic_percent[LK_FETCH] = 60;
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 30;
      traffic_percent[LK_CIN]   = 25;
      traffic_percent[LK_HP0]   = 3;
      traffic_percent[LK_HP1]   = 3;
      ack_delay_min             = 20;
      ack_delay_max             = 120;
      tick(1500);

      // tag 1500 fenced on channels 2 and 3, acknowledgments held back
      ack_hold[1500] = 1'b1;
      fetch_cmd(1500, 1'b0, 11, 16'h0AB0, 2, 16'h000C);
      send_wait(LK_HP0, widen(request_word(OP_ABORT_TAG, 1500, 11, 16'h0AB0)), -1, e_req);
      wait_fence(1500, e_req, index);

      // counters settle, then must keep their values through the reset
      traffic_percent[LK_HP0] = 0;
      traffic_percent[LK_HP1] = 0;
      tick(200);
      for (int i = 0; i < CNT_NUM; i++) begin
        reg_read(counter_addr(i), kept[i], e);
        model.check_counter(i, kept[i], e, "core_reset before the reset");
      end
      read_status(status);
      old_epoch = status[3:2];

      core_reset_on();
      traffic_off();
      tick(4);
      for (int i = 0; i < CNT_NUM; i++) begin
        reg_read(counter_addr(i), value, e);
        if (value != kept[i])
          fail_at(e, $sformatf("%s changed from %0d to %0d across a core reset (section 6)", counter_name(i), kept[i], value));
      end
      reg_write(ADDR_SCRATCH, 32'h5A5A_0001);
      expect_reg(ADDR_SCRATCH, 32'h5A5A_0001, "SCRATCH written during a core reset");
      expect_reg(ADDR_STATUS, 32'h0, "STATUS.CORE_READY during a core reset", 32'h1);

      // one access waits on every core link for its first ready cycle
      foreach (first_ready[i]) begin
        first_ready[i] = NEVER;
        first_take[i]  = NEVER;
      end
      ids[LK_FETCH] = send(LK_FETCH, widen(fetch_word(1500, 1'b0, 7, 16'h0055, 1)), 1500);
      ids[LK_FLASH] = send(LK_FLASH, widen(flash_word(1700, 16'h0001, 1)), 1700);
      ids[LK_XFER]  = send(LK_XFER,  widen(xfer_word(1701)), 1701);
      ids[LK_CIN]   = send(LK_CIN,   cin_word(1702, 3, 16'h0333, 0, 32'h1111_2222), 1702);
      ids[LK_HP0]   = send(LK_HP0,   widen(request_word(OP_ABORT_TAG, 1800, 1, 1)));
      ids[LK_HP1]   = send(LK_HP1,   widen(request_word(0)));
      ids[LK_ACK]   = send(LK_ACK,   {96'b0, ack_word(old_epoch, 1500, 2)});
      tick(40);
      core_reset_off();
      wait_core_ready();
      for (int i = 0; i < LINKS; i++) begin
        wait_item(ids[i], 400);
        if (first_take[i] != first_ready[i])
          fail_at(cycle, $sformatf("%s: first transfer at edge %0d, first ready at edge %0d after the core reset",
                                 link_name(i), first_take[i], first_ready[i]));
      end
      $display("core_reset: reset ended at edge %0d, links first ready at edges %0d %0d %0d %0d %0d %0d %0d", core_end,
               first_ready[0], first_ready[1], first_ready[2], first_ready[3], first_ready[4], first_ready[5], first_ready[6]);
      read_status(status);
      if (status[3:2] != (old_epoch + 1) % 4 || status[3:2] != model.epoch || status[0] !== 1'b1)
        fail_at(cycle, $sformatf("STATUS 0x%08h after a core reset, expected CORE_READY and EPOCH %0d (section 5.3)", status, (old_epoch + 1) % 4));

      // tag 1500 reused: fenced in the new epoch while an old acknowledgment arrives
      c = model.tag_cmd[1500];
      if (c == null) fail_at(cycle, "bench: tag 1500 not live after the reset");
      send_wait(LK_FLASH, widen(flash_word(1500, 16'h0028, 1)), 1500, e);
      send_wait(LK_HP0, widen(request_word(OP_ABORT_TAG, 1500, 7, 16'h0055)), -1, e_req);
      wait_fence(1500, e_req, index);
      if (fence_log_data[index][15:0] != 16'h0028 || fence_log_data[index][31:30] != model.epoch)
        fail_at(cycle, $sformatf("fence 0x%08h of reused tag 1500, expected channels 3 and 5 in epoch %0d", fence_log_data[index], model.epoch));
      send_wait(LK_ACK, {96'b0, ack_word(old_epoch, 1500, 3)}, -1, e);
      tick(40);
      if (c.done) fail_at(cycle, "tag 1500 completed on a stale acknowledgment (section 5.3)");
      release_acks(1500);
      wait_done(c);

      // three more core resets take the epoch round to where it began
      for (int k = 2; k <= 4; k++) begin
        core_reset_on();
        tick(6);
        core_reset_off();
        wait_core_ready();
        tick(60);
        read_status(status);
        if (status[3:2] != (old_epoch + k) % 4)
          fail_at(cycle, $sformatf("STATUS.EPOCH is %0d after %0d core resets, expected %0d (section 5.3)", status[3:2], k, (old_epoch + k) % 4));
        fetch_cmd(1600 + k, k % 2, 30 + k, 16'h0600 + k, 4, 16'h0100 << k);
        c = model.tag_cmd[1600 + k];
        send_wait(k % 2 ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, 1600 + k, 30 + k, 16'h0600 + k)), -1, e_req);
        wait_fence(1600 + k, e_req, index);
        wait_done(c);
      end

      // traffic again, then the end
      traffic_range(0, 1023);
      traffic_percent[LK_FETCH] = 60;
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 30;
      traffic_percent[LK_CIN]   = 30;
      traffic_percent[LK_HP0]   = 2;
      traffic_percent[LK_HP1]   = 2;
      ack_delay_min             = 1;
      ack_delay_max             = 64;
      tick(800);
      drain("core_reset");
    endtask

    // ---------------------------------------------------------------------------
    // Run cfg_reset: configuration reset alone in mid-traffic
    // ---------------------------------------------------------------------------

    task test_cfg_reset();
      longint     e;
      longint     e_req;
      int         write_id;
      int         read_id;
      int         first_read;
      int         first_write;
      bit [31:0]  value;

      max_cycles = 20000;
      power_on();

      // registers and counters away from their reset values
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_SCRATCH, 32'hDEAD_BEEF);
      send_wait(LK_FETCH, widen(fetch_word(2000, 1'b0, 1, 1, 1, 5)), 2000, e);
      send_wait(LK_FLASH, widen(flash_word(2001, 16'h0001, 3)), 2001, e);
      send_wait(LK_XFER,  widen(xfer_word(2002, 0)), 2002, e);
      send_wait(LK_CIN,   cin_word(2003, 1, 1, 0, 32'h1), 2003, e);
      send_wait(LK_HP0,   widen(request_word(7)), -1, e);
      send_wait(LK_ACK,   {96'b0, ack_word(0, 2004, 1)}, -1, e);
      fetch_cmd(2005, 1'b0, 2, 2, 2);
      fetch_cmd(2005, 1'b1, 3, 3, 3);
      tick(100);
      check_counters("before the configuration reset");

      // traffic, and a sweep that spans the reset
      traffic_range(0, 1535);
      traffic_owner             = -1;
      traffic_nsid              = 7;
      traffic_match_percent     = 20;
      traffic_percent[LK_FETCH] = 60;
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 30;
      traffic_percent[LK_CIN]   = 20;
      ack_delay_min             = 1;
      ack_delay_max             = 40;
      tick(1200);
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 7)), -1, e_req);
      tick(100);

      // a write whose data waits, and a read, cut off by the reset
      write_id = axi_push(1, ADDR_SCRATCH, 32'h1111_1111, 4'hF, 0, 6, 0);
      read_id  = axi_push(0, ADDR_ID, 0, 0, 2, 0, 0);
      tick(4);
      cfg_reset_on();
      if (!axi_abandoned.exists(write_id))
        fail_at(cycle, "bench: the write was not in progress when the configuration reset fell");
      tick(24);

      // accesses queued now start at the master's first clk_cfg edge
      first_read  = axi_push(0, ADDR_CTRL, 0, 0, 0, 0, 0);
      first_write = axi_push(1, ADDR_SCRATCH, 32'h1234_5678, 4'hF, 0, 0, 0);
      cfg_reset_off();
      axi_wait(first_read);
      axi_wait(first_write);
      $display("cfg_reset: reset ended at edge %0d; first read taken at edge %0d, first write at edges %0d and %0d",
               cfg_end, axi_addr_edge[first_read], axi_addr_edge[first_write], axi_data_edge[first_write]);
      if (axi_rdata[first_read] != CTRL_RESET || axi_resp[first_read] != 2'b00)
        fail_at(cycle, $sformatf("CTRL reads 0x%08h after the configuration reset, expected 0x%08h (section 6)", axi_rdata[first_read], CTRL_RESET));
      if (axi_resp[first_write] != 2'b00) fail_at(cycle, "first write after the configuration reset not OKAY");
      expect_reg(ADDR_SCRATCH, 32'h1234_5678, "SCRATCH written in the first cycle after the configuration reset");
      expect_reg(ADDR_ID, ID_VALUE, "ID after the configuration reset");
      expect_reg(ADDR_SWEEP_CYC, 32'h0, "SWEEP_CYCLES after the configuration reset");
      expect_reg(ADDR_STATUS, 32'h3, "STATUS in a sweep after the configuration reset", 32'h3);
      check_counters("after the configuration reset");

      // port 1 is enabled again
      send_wait(LK_HP1, widen(request_word(6)), -1, e);

      start_polling();
      wait_sweep_window(6000);
      poll_on = 1'b0;
      tick(200);
      drain("cfg_reset");
      reg_read(ADDR_SWEEP_CYC, value, e);
      if (value < SWEEP_MIN) fail_at(e, $sformatf("SWEEP_CYCLES is %0d after a sweep, expected at least %0d", value, SWEEP_MIN));
    endtask

    // ---------------------------------------------------------------------------
    // Run both_resets: power-on and both resets in mid-transaction
    // ---------------------------------------------------------------------------

    task test_both_resets();
      longint     e;
      longint     e_req;
      int         write_id;
      int         index;

      max_cycles   = 15000;
      core_effect  = 2;
      cfg_effect   = 2;
      x_check_from = 2;
      for (int i = 0; i < 10; i++) begin
        tick();
        if (cycle >= 2 && cfg_phase !== 1'b0) fail_at(cycle, "cfg_phase not low while both resets are asserted (section 2.1)");
      end
      both_reset_off();
      x_check_from = cycle;
      wait_core_ready();
      expect_reg(ADDR_STATUS, 32'h1, "STATUS after power-on");

      // a core reset alone moves the epoch on
      core_reset_on();
      tick(10);
      core_reset_off();
      wait_core_ready();
      tick(400);
      expect_reg(ADDR_STATUS, 32'h5, "STATUS after a core reset alone");

      // traffic, a sweep, and a write in flight
      reg_write(ADDR_SCRATCH, 32'hCAFE_0001);
      reg_write(ADDR_CTRL, 32'h2);
      traffic_range(0, 1023);
      traffic_owner             = 1;
      traffic_nsid              = 3;
      traffic_match_percent     = 30;
      traffic_percent[LK_FETCH] = 60;
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 30;
      traffic_percent[LK_CIN]   = 25;
      tick(800);
      send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 3)), -1, e_req);
      tick(60);
      write_id = axi_push(1, ADDR_SCRATCH, 32'h2222_2222, 4'hF, 0, 8, 0);
      tick(5);
      both_reset_on();
      for (int i = 0; i < 12; i++) begin
        tick();
        if (i >= 2 && cfg_phase !== 1'b0) fail_at(cycle, "cfg_phase not low while both resets are asserted (section 2.1)");
      end
      if (!axi_abandoned.exists(write_id)) fail_at(cycle, "bench: the write was not in progress when both resets fell");
      both_reset_off();
      wait_core_ready();
      tick(400);
      expect_reg(ADDR_STATUS, 32'h1, "STATUS after both resets (epoch back to 0)");
      expect_reg(ADDR_CTRL, CTRL_RESET, "CTRL after both resets");
      expect_reg(ADDR_SCRATCH, 32'h0, "SCRATCH after both resets");
      expect_reg(ADDR_SWEEP_CYC, 32'h0, "SWEEP_CYCLES after both resets");
      check_counters("after both resets");

      // clean restart
      traffic_range(0, 1023);
      traffic_owner             = -1;
      traffic_percent[LK_FETCH] = 60;
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 30;
      traffic_percent[LK_CIN]   = 25;
      traffic_percent[LK_HP0]   = 2;
      traffic_percent[LK_HP1]   = 2;
      tick(700);
      fetch_cmd(1900, 1'b0, 9, 16'h0909, 9, 16'h0300);
      send_wait(LK_HP0, widen(request_word(OP_ABORT_TAG, 1900, 9, 16'h0909)), -1, e_req);
      wait_fence(1900, e_req, index);
      if (fence_log_data[index][31:30] != 2'b00) fail_at(cycle, "fence after both resets not in epoch 0 (section 5.3)");
      send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 0, 7)), -1, e_req);
      tick(300);
      drain("both_resets");
    endtask

    // ---------------------------------------------------------------------------
    // Run reset_overlap: a core reset against the end or the start of a
    // configuration reset, under the epoch rule of release 1.1
    // ---------------------------------------------------------------------------

    // Release 1.1 (Luque-ARS Interface, sections 2.2 and 5.3): only both reset
    // inputs low together are a power-on, which returns the fence epoch to 0.
    // Every other core reset advances the epoch by one, also where the two
    // synchronized resets overlap. Each case names an order, an offset k in
    // clk_core cycles and a clk_cfg phase. Order A: rst_core_n falls k cycles
    // after rst_cfg_n rises. Order B: rst_cfg_n falls k cycles after
    // rst_core_n rises. A negative k holds both inputs low together for |k|
    // cycles, a power-on. At k = 0 both inputs change in one time step, which
    // the block may take either way, so the case takes the outcome that
    // STATUS.EPOCH shows and requires the acknowledgment to follow it. Phase 0
    // makes the first clk_core rising edge after the change of rst_cfg_n a
    // clk_cfg edge, and phase 1 the edge after it. Each input changes just
    // after a falling edge of clk_core, away from the rising edges.
    localparam int OVERLAP_CFG_LOW  = 10;
    localparam int OVERLAP_CORE_LOW = 8;
    localparam int OVERLAP_K_MAX    = 3;
    localparam int OVERLAP_ACK_WAIT = 40;

    string      overlap_label   = "";
    int         overlap_bad     = 0;
    int         overlap_cases   = 0;
    string      overlap_failed  = "";

    // A failed check of one case is printed and counted, and the run goes on
    // to the next case. The run fails at its end if any case failed.
    function void overlap_fail(longint e, string reason);
      $display("BENCH FAIL [%s edge %0d] %s: %s", test_name, e, overlap_label, reason);
      overlap_bad++;
    endfunction

    // One change of the reset inputs, which takes one cycle like tick(). The
    // inputs change just after the next falling edge, and the books of every
    // input that changes are kept with the conservative edges: a reset takes
    // effect no later than the second edge of its domain's clock, and a
    // configuration reset ends no earlier than the second clk_core edge, which
    // is where it ends while clk_cfg runs at the clk_core rate.
    task overlap_change(bit core_n, bit cfg_n);
      bit         was_core_n;
      bit         was_cfg_n;
      was_core_n = rst_core_n;
      was_cfg_n  = rst_cfg_n;
      set_resets(core_n, cfg_n);
      if (!core_n && was_core_n) begin
        core_effect      = cycle + 2;
        core_end         = NEVER;
        core_initialized = 1'b0;
        model_reset_edge = cycle + 2;
        model_reset_both = 1'b0;
        model.mark_unsure(cycle - LAG, NEVER);
      end
      if (core_n && !was_core_n) begin
        core_end      = cycle + 2;
        init_deadline = cycle + 2 + 300;
        foreach (seen_ready[i]) seen_ready[i] = 1'b0;
        model.mark_unsure(NEVER, cycle + 2 + LAG);
      end
      if (!cfg_n && was_cfg_n) begin
        if (phase_last_toggle == NEVER) fail_at(cycle, "bench: cfg_phase not toggling when rst_cfg_n falls");
        cfg_edge_ref      = phase_last_toggle;
        cfg_effect        = second_cfg_edge(cycle);
        cfg_end           = NEVER;
        phase_check_from  = NEVER;
        phase_last_toggle = NEVER;
        model.cfg_reset(cfg_effect, NEVER);
        hp_enable = 2'b11;
        poll_on   = 1'b0;
      end
      if (cfg_n && !was_cfg_n) begin
        cfg_end          = cycle + 2;
        phase_check_from = cycle + 8;
        model.cfg_reset(cfg_effect, cfg_end);
      end
      // The second input low is a power-on: every output low at once, and the
      // model's epoch back to 0.
      if (!core_n && !cfg_n && (was_core_n || was_cfg_n)) begin
        if (!core_out_low() || !cfg_out_low())
          overlap_fail(cycle, $sformatf("both reset inputs low, outputs not low at once (section 2.2): %s %s",
                                        core_out_text(), cfg_out_text()));
        model_reset_edge = cycle + 1;
        model_reset_both = 1'b1;
        model.mark_unsure(cycle - LAG, NEVER);
      end
      realign();
    endtask

    // The reset inputs of one case, as changes at cycle offsets from its
    // start. The start is put on the clk_cfg phase of the case, taken from
    // cfg_phase while the configuration domain runs (section 2.1). A reset of
    // one domain alone leaves the divider running, so the phase holds
    // through it; a power-on makes clk_cfg run at the clk_core rate, so in
    // order A with a negative k the phase is only that of the schedule.
    task overlap_inputs(bit order_b, int k, int phase);
      int         core_fall;
      int         core_rise;
      int         cfg_fall;
      int         cfg_rise;
      int         cfg_change;
      int         last;
      bit         core_n;
      bit         cfg_n;

      if (!order_b) begin
        cfg_fall   = 0;
        cfg_rise   = OVERLAP_CFG_LOW;
        core_fall  = cfg_rise + k;
        core_rise  = core_fall + OVERLAP_CORE_LOW;
        cfg_change = cfg_rise;
      end else begin
        core_fall  = 0;
        core_rise  = OVERLAP_CORE_LOW;
        cfg_fall   = core_rise + k;
        cfg_rise   = cfg_fall + OVERLAP_CFG_LOW;
        cfg_change = cfg_fall;
      end
      last = core_rise > cfg_rise ? core_rise : cfg_rise;

      // A change made at offset t comes just before edge cycle + t + 2.
      if (phase_last_toggle == NEVER) fail_at(cycle, "bench: cfg_phase not toggling before the overlap");
      if ((cycle + cfg_change + 2 - phase_last_toggle) % 2 != phase) tick();

      for (int t = 0; t <= last; t++) begin
        core_n = !(t >= core_fall && t < core_rise);
        cfg_n  = !(t >= cfg_fall && t < cfg_rise);
        if (t == cfg_fall && (cycle + cfg_change - t + 2 - phase_last_toggle) % 2 != phase)
          fail_at(cycle, $sformatf("bench: %s put off the clk_cfg phase", overlap_label));
        if (core_n != rst_core_n || cfg_n != rst_cfg_n) overlap_change(core_n, cfg_n);
        else tick();
      end
      sequencer_stop = 1'b0;
    endtask

    // One case: an unacknowledged fence of epoch 0, the overlap, the epoch,
    // then a new fence on the same tag and channel and the late
    // acknowledgment of the old one.
    task overlap_case(bit order_b, int k, int phase);
      int         tag;
      int         ch;
      bit         owner;
      bit [15:0]  mask;
      int         id;
      int         index;
      int         n;
      int         expected;
      bit         as_power_on;
      bit [31:0]  old_fence;
      bit [31:0]  new_fence;
      bit [31:0]  status;
      bit [31:0]  stale_before;
      bit [31:0]  stale_after;
      longint     e;
      longint     e_ack;
      bit         early;
      command_c   c;
      string      rule;
      string      fate;
      string      finish;
      string      verdict;

      // Strings are chosen by if, since Verilator pads the shorter string of
      // a conditional operator with spaces.
      if (k > 0) overlap_label = $sformatf("%s k=+%0d p%0d", order_b ? "B" : "A", k, phase);
      else       overlap_label = $sformatf("%s k=%0d p%0d", order_b ? "B" : "A", k, phase);
      overlap_bad   = 0;
      // tags above the range of the traffic of both_resets
      tag           = 1100 + 33 * overlap_cases;
      ch            = (3 + 5 * overlap_cases) % 16;
      owner         = overlap_cases % 2;
      mask          = 16'h0001 << ch;
      overlap_cases++;

      // epoch 0 from a power-on
      if (model.epoch != 0) begin
        both_reset_on();
        tick(10);
        both_reset_off();
        wait_core_ready();
        expect_reg(ADDR_STATUS, 32'h1, $sformatf("%s: STATUS after the power-on before the case", overlap_label));
      end

      // a fence of epoch 0, left unacknowledged
      expect_free(tag);
      ack_hold[tag] = 1'b1;
      fetch_cmd(tag, owner, 100 + overlap_cases, 16'h7000 + 2 * overlap_cases, 0, mask);
      id = abort_later(tag);
      wait_item(id, 400);
      wait_fence(tag, item_edge[id], index, 400);
      withdraw_acks(tag);
      old_fence = fence_log_data[index];
      if (old_fence[31:30] != 2'd0 || old_fence[15:0] != mask)
        fail_at(cycle, $sformatf("bench: %s: old fence 0x%08h, expected epoch 0 and channel %0d", overlap_label, old_fence, ch));

      // the overlap, then STATUS.CORE_READY
      quiet_acks();
      overlap_inputs(order_b, k, phase);
      n = 0;
      forever begin
        reg_read(ADDR_STATUS, status, e);
        if (status[0]) break;
        n++;
        if (n > 60) fail_at(e, $sformatf("%s: STATUS.CORE_READY still 0 long after the resets (section 2.2)", overlap_label));
        tick(8);
      end

      // The epoch of release 1.1. At k = 0 the block took the inputs either
      // way, and STATUS.EPOCH tells which.
      if (k == 0) as_power_on = status[3:2] == 2'd0;
      else        as_power_on = k < 0;
      expected = as_power_on ? 0 : 1;
      if (k != 0 && as_power_on) rule = "power-on";
      else if (k != 0)           rule = "no power-on";
      else if (as_power_on)      rule = "either way, taken as a power-on";
      else                       rule = "either way, taken as no power-on";
      if (status[3:2] != expected)
        overlap_fail(e, $sformatf("STATUS.EPOCH is %0d after the resets, expected %0d for %s (Luque-ARS Interface, section 5.3, release 1.1: only both inputs low together return the epoch to 0, any other core reset advances it)",
                                  status[3:2], expected, rule));
      // The model follows the block's epoch, so that the rest of the case
      // runs on what the block does.
      model.take_epoch(status[3:2]);

      // a new command on the same tag and channel, fenced in the new epoch
      fetch_cmd(tag, owner, 200 + overlap_cases, 16'h7001 + 2 * overlap_cases, 0, mask);
      c = model.tag_cmd[tag];
      if (c == null) fail_at(cycle, $sformatf("bench: %s: tag %0d not live after the resets", overlap_label, tag));
      id = abort_later(tag);
      wait_item(id, 400);
      wait_fence(tag, item_edge[id], index, 400);
      withdraw_acks(tag);
      new_fence = fence_log_data[index];
      if (new_fence[15:0] != mask)
        overlap_fail(cycle, $sformatf("new fence 0x%08h, expected channel %0d alone (section 4.3)", new_fence, ch));

      // the late acknowledgment of the old fence
      counter_value(CNT_STALE_ACKS, stale_before);
      id = send(LK_ACK, {96'b0, ack_word(old_fence[31:30], tag, ch)});
      wait_item(id, 400);
      e_ack = item_edge[id];
      tick(OVERLAP_ACK_WAIT);
      early = c.done;
      counter_value(CNT_STALE_ACKS, stale_after);
      if (!as_power_on) begin
        if (early)
          overlap_fail(c.cpl_edge, $sformatf("the acknowledgment of the old fence 0x%08h, taken at edge %0d, finished the abort of the new command in epoch %0d (sections 4.3, 5.3)",
                                             old_fence, e_ack, status[3:2]));
        if (stale_after != stale_before + 1)
          overlap_fail(cycle, $sformatf("STALE_ACKS went from %0d to %0d on the acknowledgment of the old fence, expected one more (section 4.3)",
                                        stale_before, stale_after));
      end else begin
        if (!early)
          overlap_fail(cycle, $sformatf("the acknowledgment of the old fence, taken at edge %0d, did not finish the new fence of epoch 0 after a power-on (section 5.3)",
                                        e_ack));
        if (stale_after != stale_before)
          overlap_fail(cycle, $sformatf("STALE_ACKS went from %0d to %0d on an acknowledgment of the current epoch 0 (section 5.3)",
                                        stale_before, stale_after));
      end

      // its own acknowledgment, where the old one did not finish it
      if (!c.done) begin
        id = send_ack(tag, ch);
        wait_item(id, 400);
        n = 0;
        while (!c.done && n < 200) begin
          tick();
          n++;
        end
        if (!c.done) overlap_fail(cycle, "the new command got no completion after its own acknowledgment (section 5.2)");
      end
      ack_hold[tag] = 1'b0;

      if (early) fate = "finished the new fence";
      else       fate = "dropped";
      if (c.done) finish = $sformatf("at edge %0d", c.cpl_edge);
      else        finish = "never";
      if (overlap_bad == 0) verdict = "ok";
      else                  verdict = $sformatf("%0d checks failed", overlap_bad);
      $display("reset_overlap: %s: EPOCH %0d, expected %0d (%s); old acknowledgment at edge %0d %s; STALE_ACKS +%0d; new abort finished %s; %s",
               overlap_label, status[3:2], expected, rule, e_ack, fate, stale_after - stale_before, finish, verdict);
      if (overlap_bad > 0 && overlap_failed == "") overlap_failed = overlap_label;
      else if (overlap_bad > 0)                    overlap_failed = {overlap_failed, ", ", overlap_label};
    endtask

    // After another run the block is already out of its power-on, so
    // after_run leaves that step out.
    task test_reset_overlap(bit after_run = 1'b0);
      int         failed;
      max_cycles    = 60000;
      ack_delay_min = 2;
      ack_delay_max = 12;
      if (!after_run) power_on();
      failed = 0;
      for (int order_b = 0; order_b < 2; order_b++) begin
        for (int k = -OVERLAP_K_MAX; k <= OVERLAP_K_MAX; k++) begin
          for (int phase = 0; phase < 2; phase++) begin
            overlap_case(order_b, k, phase);
            if (overlap_bad > 0) failed++;
          end
        end
      end
      overlap_label = "";
      if (failed > 0)
        fail_at(cycle, $sformatf("%0d of %0d reset overlap cases failed: %s", failed, overlap_cases, overlap_failed));
      drain("reset_overlap");
    endtask
    // ---------------------------------------------------------------------------
    // Run ctrl_reset: controller reset of port 0 with 1,024 live tags
    // ---------------------------------------------------------------------------

    task fill_range(int lo, int hi, int owner, int nsid, int match_pct, int limit);
      traffic_range(lo, hi);
      traffic_owner             = owner;
      traffic_nsid              = nsid;
      traffic_match_percent     = match_pct;
      traffic_percent[LK_FETCH] = 100;
      traffic_percent[LK_FLASH] = 100;
      wait_open(hi - lo + 1, limit);
      while (new_tags.size() > 0) tick();
      traffic_percent[LK_FETCH] = 0;
      tick(4);
    endtask

    // A completion for a live command whose entry is not in doubt
    task try_complete(int t);
      command_c c;
      c = model.tag_cmd[t];
      if (c == null) return;
      if (c.cin_sent || model.uncertain(c) || tag_busy[t] != 0) return;
      if (in_valid[LK_ACK] && in_data[LK_ACK][26:16] == t) return;
      dw0_serial++;
      void'(send(LK_CIN, cin_word(t, c.sqid, c.cid, 0, {4'hE, dw0_serial[27:0]}), t));
    endtask

    // Commands of port 0 are aborted by tag and fenced on two channels, and
    // port 0 then sends a controller reset. On the odd rows 241 to 255 both
    // acknowledgments return within 16 cycles of the request, long before
    // the sweep reads those rows. On the even rows 192 to 254 the last one
    // returns from 20 cycles before to 11 after the sweep reads the row (two
    // cycles a row), so that the command finishes around the cycle in which
    // the sweep compares it. None of them may complete to port 0 (section
    // 5.4), while a command of port 1 aborted alongside completes. In the
    // stalled round neither host takes a completion from before the request
    // until after the sweep. A completion of port 0 is presented when the
    // request is taken and four of port 1 wait at the head of the buffer, so
    // that nothing made in the window reaches a port before the window
    // closes. Every tag then takes a new command of port 0, which completes
    // normally.
    task finish_in_window(bit stalled);
      int         early   [$];
      int         timed   [$];
      int         tags    [$];
      int         fillers [$];
      int         other;
      int         reset_id;
      longint     start;
      longint     e_r;
      command_c   c;
      string      how;

      for (int k = 0; k < 8; k++) early.push_back(8 * (241 + 2 * k) + k);
      for (int k = 0; k < 32; k++) timed.push_back(8 * (192 + 2 * k) + k % 8);
      for (int k = 0; k < 5; k++) fillers.push_back(8 * 253 + k);
      other = 8 * 249;
      foreach (early[k]) expect_free(early[k]);
      foreach (timed[k]) expect_free(timed[k]);
      foreach (fillers[k]) expect_free(fillers[k]);
      expect_free(other);
      foreach (early[k]) void'(fetch_later(early[k], 1'b0, 50, 16'h5000 + k, 0));
      foreach (timed[k]) void'(fetch_later(timed[k], 1'b0, 51, 16'h5100 + k, 0));
      foreach (fillers[k]) void'(fetch_later(fillers[k], k < 4, 52, 16'h5210 + k, 0));
      void'(fetch_later(other, 1'b1, 52, 16'h5200, 0));
      wait_links_quiet();
      foreach (early[k]) void'(send(LK_FLASH, widen(flash_word(early[k], 16'h0003 << (2 * k), 1)), early[k]));
      foreach (timed[k]) void'(send(LK_FLASH, widen(flash_word(timed[k], 16'h0011 << (k % 4), 1)), timed[k]));
      void'(send(LK_FLASH, widen(flash_word(other, 16'h0003, 1)), other));
      wait_links_quiet();
      tick(20);
      foreach (early[k]) abort_held(early[k]);
      foreach (timed[k]) abort_held(timed[k]);
      abort_held(other);
      c = model.tag_cmd[other];
      tick(20);
      if (stalled) begin
        sink_mode[SK_HP0] = 1;
        sink_mode[SK_HP1] = 1;
        watchdog_on       = 1'b0;
      end
      void'(cin_later(fillers[4]));
      wait_links_quiet();
      tick(20);
      for (int k = 0; k < 4; k++) void'(cin_later(fillers[k]));
      wait_links_quiet();
      tick(40);

      // acknowledgments in the order of their edges
      start_polling();
      start    = cycle + 40;
      reset_id = send(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, start);
      foreach (early[k]) begin
        void'(send_ack(early[k], 2 * k, start + 2 * k));
        void'(send_ack(early[k], 2 * k + 1, start + 2 * k + 1));
      end
      void'(send_ack(other, 0, start + 16));
      void'(send_ack(other, 1, start + 17));
      foreach (timed[k]) void'(send_ack(timed[k], k % 4, start + 18 + k));
      foreach (timed[k]) void'(send_ack(timed[k], k % 4 + 4, start + 2 * (192 + 2 * k) + k - 20));
      wait_item(reset_id, 200);
      e_r = item_edge[reset_id];
      if (e_r != start) $display("ctrl_reset: the controller reset was taken at edge %0d instead of %0d", e_r, start);
      wait_sweep_window(2000);
      poll_on = 1'b0;
      if (stalled) begin
        tick(100);
        sink_mode[SK_HP0] = 0;
        sink_mode[SK_HP1] = 0;
        watchdog_on       = 1'b1;
      end
      wait_done(c, 400);
      tick(100);
      if (stalled) how = ", both hosts stalled until after the sweep";
      else         how = "";
      $display("ctrl_reset: controller reset of port 0 taken at edge %0d with %0d of its commands aborted by tag finishing in the window%s; %0d completions posted to port 0 after it",
               e_r, early.size() + timed.size(), how, posted_between(0, e_r + 1, cycle));
      drain($sformatf("ctrl_reset, aborted commands finishing in the window%s", how));

      foreach (early[k]) tags.push_back(early[k]);
      foreach (timed[k]) tags.push_back(timed[k]);
      foreach (tags[k]) void'(fetch_later(tags[k], 1'b0, 53, 16'h5300 + k, 0));
      wait_links_quiet();
      tick(20);
      foreach (tags[k]) void'(cin_later(tags[k]));
      wait_links_quiet();
      tick(100);
      drain("ctrl_reset, tags reused after the window");
    endtask

    task test_ctrl_reset();
      longint     e;
      longint     e_req;
      bit [127:0] presented;
      bit [31:0]  sweep_cycles;
      int         ids          [$];
      int         aborted;

      max_cycles    = 40000;
      ack_delay_min = 40;
      ack_delay_max = 160;
      power_on();

      // 1,024 commands of port 0, then 512 of port 1
      fill_range(0, 1023, 0, 1, 100, 4000);
      fill_range(1024, 1535, 1, 1, 100, 3000);

      // port 1 keeps working on its own range
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 40;
      traffic_percent[LK_CIN]   = 30;
      traffic_percent[LK_FETCH] = 40;
      tick(200);

      // a port-0 completion waits on hp0_cpl when the request arrives
      sink_mode[SK_HP0] = 1;
      for (int t = 5; t < 10; t++) complete_cmd(t, e);
      for (int n = 0; hp0_cpl_valid !== 1'b1; n++) begin
        tick();
        if (n > 300) fail_at(cycle, "bench: the port-0 completion never showed on hp0_cpl");
      end
      presented = hp0_cpl_data;
      tick(5);

      start_polling();
      drop_seen = '{0, 0};
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e_req);
      tick(20);
      sink_mode[SK_HP0] = 0;

      // port-0 work during the sweep: new commands and late completions
      for (int t = 1600; t < 1610; t++) ids.push_back(send(LK_FETCH, widen(fetch_word(t, 1'b0, t % 1024, t, 1)), t, e_req + 40 + 30 * (t - 1600)));
      foreach (ids[i]) wait_item(ids[i]);
      for (int t = 1014; t < 1024; t++) try_complete(t);
      wait_sweep_window(12000);
      poll_on = 1'b0;
      if (!drop_seen[0]) fail_at(cycle, "STATUS.DROP_P0 never seen set during the controller reset (section 5.4)");
      reg_read(ADDR_SWEEP_CYC, sweep_cycles, e);
      aborted = 0;
      for (int t = 0; t < 1024; t++) begin
        if (model.tag_cmd[t] != null) begin
          if (model.tag_cmd[t].can_abort) aborted++;
        end
      end
      $display("ctrl_reset: the controller reset of port 0 took %0d cycles of tag reads (SWEEP_CYCLES), SWEEP_BUSY seen for about %0d cycles, %0d port-0 commands aborted",
               sweep_cycles, idle_after - busy_first, aborted);

      // after the sweep, port 0 completes normally
      for (int t = 1700; t < 1710; t++) fetch_cmd(t, 1'b0, 100, t, 4, 16'h0010);
      for (int t = 1700; t < 1710; t++) complete_cmd(t, e);
      tick(200);
      drain("ctrl_reset");
      if (model.posted_normal[0] < 11) fail_at(cycle, "port 0 did not complete normally after its controller reset (section 5.4)");

      // aborts by tag that finish in the drop window
      finish_in_window(1'b0);
      finish_in_window(1'b1);

      test_name = "ctrl_reset, reset_tag_reuse";
      case_reset_tag_reuse();
      test_name = "ctrl_reset, reuse_start_behind_fetch";
      case_reuse_start_behind_fetch();
    endtask

    // ---------------------------------------------------------------------------
    // Run abort_id_and_races
    // ---------------------------------------------------------------------------

    task pause_background();
      foreach (traffic_percent[i]) begin
        saved_percent[i]   = traffic_percent[i];
        traffic_percent[i] = 0;
      end
      wait_links_quiet();
    endtask

    task resume_background();
      foreach (traffic_percent[i]) traffic_percent[i] = saved_percent[i];
    endtask

    task wait_sweeps_end();
      poll_on = 1'b0;
      poll_sweeps_idle();
    endtask

    function void same_edge_note(int first, int second, int apart, string what);
      if (item_edge[second] - item_edge[first] != apart)
        $display("abort_id_and_races: %s came %0d edges apart instead of %0d", what, item_edge[second] - item_edge[first], apart);
    endfunction

    // Tags 1384 to 1407 each hold a command on one channel that is aborted
    // by tag, starts a second channel after its fence, and so is fenced
    // again before it completes. Each tag then takes a new command with no
    // channel, which must be fenced on all 16 channels before its made
    // completion (section 4.3): fetched while a matching preempt runs,
    // after the sweep has read its row (row 173) or before (row 174), or
    // aborted by tag once the sweep is over (row 175).
    task refenced_reuse();
      int         tags      [$];
      command_c   first     [$];
      int         acks      [$];
      int         fetch_ids [24];
      command_c   second    [24];
      longint     e_req;
      int         index;
      int         id;

      for (int i = 0; i < 24; i++) begin
        tags.push_back(1384 + i);
        expect_free(tags[i]);
        fetch_cmd(tags[i], i % 2, 17, 16'h0A00 + i, 41, 16'h0001 << (i % 8));
        first.push_back(model.tag_cmd[tags[i]]);
        abort_held(tags[i]);
      end
      foreach (tags[i]) void'(send(LK_FLASH, widen(flash_word(tags[i], 16'h0100 << (i % 8), 1)), tags[i]));
      wait_links_quiet();
      tick(10);
      foreach (tags[i]) acks.push_back(send_ack(tags[i], i % 8));
      foreach (tags[i]) begin
        wait_item(acks[i], 200);
        wait_fence(tags[i], item_edge[acks[i]], index, 400);
        if (fence_log_data[index][15:0] != 16'h0100 << (i % 8))
          fail_at(cycle, $sformatf("fence 0x%08h of tag %0d after its first fence was acknowledged, expected channel %0d, started after the abort (section 4.3)",
                                   fence_log_data[index], tags[i], 8 + i % 8));
        release_acks(tags[i]);
      end
      foreach (first[i]) wait_done(first[i], 2000);
      tick(20);

      // new commands of port 0 in namespace 40, which only the preempt matches
      send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 0, 40)), -1, e_req);
      for (int i = 8; i < 16; i++) fetch_ids[i] = send(LK_FETCH, widen(fetch_word(tags[i], 1'b0, 18, 16'h0B00 + i, 40)), tags[i], e_req + 20 + 4 * i);
      for (int i = 0; i < 8; i++) fetch_ids[i] = send(LK_FETCH, widen(fetch_word(tags[i], 1'b0, 18, 16'h0B00 + i, 40)), tags[i], e_req + 400 + 4 * i);
      for (int i = 0; i < 16; i++) begin
        wait_item(fetch_ids[i]);
        second[i] = item_cmd[fetch_ids[i]];
      end
      wait_sweeps_end();
      for (int i = 16; i < 24; i++) begin
        fetch_cmd(tags[i], i % 2, 18, 16'h0B00 + i, 42);
        second[i] = model.tag_cmd[tags[i]];
        id        = abort_later(tags[i]);
        wait_item(id, 400);
      end

      foreach (second[i]) begin
        wait_done(second[i], 2000);
        index = -1;
        foreach (fence_log_edge[k]) begin
          if (index < 0 && fence_log_edge[k] > second[i].fetch_edge && fence_log_data[k][26:16] == tags[i]) index = k;
        end
        if (!aborted(second[i]) || index < 0 || fence_log_data[index][15:0] != 16'hFFFF)
          fail_at(cycle, $sformatf("%s, on a tag whose last command was fenced again, completed without a first fence of all 16 channels (section 4.3)",
                                   second[i].name()));
      end
      $display("abort_id_and_races: 24 new commands on tags whose last command was fenced again were fenced on all 16 channels before their completion");
    endtask

    task test_abort_id_and_races();
      longint     e;
      longint     e_req;
      longint     start;
      int         first_id;
      int         second_id;
      int         index;
      command_c c;
      command_c d;
      command_c cmds [$];
      int         ids [$];
      bit [31:0]  lookups_before;
      bit [31:0]  lookups_after;
      int         lookups_total;
      string      counted;
      int         stray [$];

      max_cycles    = 60000;
      ack_delay_min = 2;
      ack_delay_max = 24;
      power_on();
      traffic_range(0, 1023);
      traffic_owner             = -1;
      traffic_nsid              = 60;
      traffic_match_percent     = 0;
      traffic_percent[LK_FETCH] = 30;
      traffic_percent[LK_FLASH] = 30;
      traffic_percent[LK_XFER]  = 20;
      traffic_percent[LK_CIN]   = 15;
      tick(600);

      // abort by ID: two commands share the key, two others miss it
      fetch_cmd(1100, 1'b0, 3, 16'h0100, 0, 16'h0010);
      fetch_cmd(1101, 1'b0, 3, 16'h0100, 0, 16'h0000);
      fetch_cmd(1102, 1'b0, 3, 16'h0101, 0, 16'h0020);
      fetch_cmd(1103, 1'b1, 3, 16'h0100, 0, 16'h0040);
      cmds = '{model.tag_cmd[1100], model.tag_cmd[1101]};
      send_wait(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 3, 16'h0100)), -1, e_req);
      send_wait(LK_HP1, widen(request_word(OP_ABORT_ID, 0, 999, 16'h7777)), -1, e);
      foreach (cmds[i]) wait_done(cmds[i], 3000);
      wait_sweeps_end();
      if (model.tag_cmd[1102].can_abort || model.tag_cmd[1103].can_abort) fail_at(cycle, "bench: abort by ID model matched the wrong commands");
      complete_cmd(1102, e);
      complete_cmd(1103, e);

      // two ports abort one tag at the same edge, then apart
      pause_background();
      fetch_cmd(1110, 1'b1, 4, 16'h0200, 0, 16'h0100);
      fetch_cmd(1111, 1'b0, 4, 16'h0201, 0, 16'h0101);
      start     = cycle + 2;
      first_id  = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1110, 4, 16'h0200)), -1, start);
      second_id = send(LK_HP1, widen(request_word(OP_ABORT_TAG, 1110, 4, 16'h0200)), -1, start);
      wait_item(first_id);
      wait_item(second_id);
      same_edge_note(first_id, second_id, 0, "two ports aborting one tag");
      first_id  = send(LK_HP1, widen(request_word(OP_ABORT_TAG, 1111, 4, 16'h0201)), -1, start + 10);
      second_id = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1111, 4, 16'h0201)), -1, start + 13);
      wait_item(first_id);
      wait_item(second_id);

      // one port aborts one tag twice
      fetch_cmd(1112, 1'b0, 4, 16'h0202, 0, 16'h0003);
      first_id  = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1112, 4, 16'h0202)));
      second_id = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1112, 4, 16'h0202)));
      wait_item(second_id);

      // abort by tag against the tag's completion: same edge, then one edge either way
      fetch_cmd(1113, 1'b0, 5, 16'h0203, 0, 16'h0002, 1'b1);
      fetch_cmd(1114, 1'b0, 5, 16'h0204, 0, 16'h0004, 1'b1);
      fetch_cmd(1115, 1'b1, 5, 16'h0205, 0, 16'h0008, 1'b1);
      start     = cycle + 2;
      first_id  = send(LK_CIN, cin_word(1113, 5, 16'h0203, 0, 32'hAAAA_0001), 1113, start);
      second_id = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1113, 5, 16'h0203)), -1, start);
      wait_item(first_id);
      wait_item(second_id);
      same_edge_note(first_id, second_id, 0, "completion and abort of tag 1113");
      start     = cycle + 2;
      first_id  = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1114, 5, 16'h0204)), -1, start);
      second_id = send(LK_CIN, cin_word(1114, 5, 16'h0204, 0, 32'hAAAA_0002), 1114, start + 1);
      wait_item(first_id);
      wait_item(second_id);
      same_edge_note(first_id, second_id, 1, "abort then completion of tag 1114");
      start     = cycle + 2;
      first_id  = send(LK_CIN, cin_word(1115, 5, 16'h0205, 0, 32'hAAAA_0003), 1115, start);
      second_id = send(LK_HP1, widen(request_word(OP_ABORT_TAG, 1115, 5, 16'h0205)), -1, start + 1);
      wait_item(first_id);
      wait_item(second_id);
      same_edge_note(first_id, second_id, 1, "completion then abort of tag 1115");
      resume_background();
      tick(100);

      // abort by tag against a sweep that matches the same tag
      fetch_cmd(1116, 1'b0, 6, 16'h0206, 9, 16'h0400);
      fetch_cmd(1117, 1'b0, 6, 16'h0207, 9, 16'h0800);
      fetch_cmd(1118, 1'b1, 6, 16'h0208, 10, 16'h1000);
      pause_background();
      start     = cycle + 2;
      first_id  = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1116, 6, 16'h0206)), -1, start);
      second_id = send(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 0, 9)), -1, start);
      wait_item(first_id);
      wait_item(second_id);
      same_edge_note(first_id, second_id, 0, "abort by tag and preempt of tag 1116");
      resume_background();
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 10)), -1, e_req);
      send(LK_HP1, widen(request_word(OP_ABORT_TAG, 1118, 6, 16'h0208)), -1, e_req + 20);
      wait_sweeps_end();

      // Two to four updates on one tag, 1, 2 and 3 cycles apart, out of a
      // sweep, on a tag of every bank. The fence shows every update.
      for (int s = 1; s <= 3; s++) begin
        for (int bank = 0; bank < 8; bank++) begin
          int         t;
          t = 1200 + 8 * (s - 1) + bank;
          fetch_cmd(t, bank % 2, 7, 16'h3000 + t, 1);
          pause_background();
          start = cycle + 2;
          void'(send(LK_FLASH, widen(flash_word(t, 16'h0002, 1)), t, start));
          void'(send(LK_FLASH, widen(flash_word(t, 16'h0010, 1)), t, start + s));
          void'(send(LK_XFER,  widen(xfer_word(t)), t, start + s));
          void'(send(LK_FLASH, widen(flash_word(t, 16'h0002, 2)), t, start + 2 * s));
          void'(send(LK_FLASH, widen(flash_word(t, 16'h0200, 1)), t, start + 3 * s));
          void'(send(LK_XFER,  widen(xfer_word(t, 9)), t, start + 4 * s));
          wait_links_quiet();
          resume_background();
          send_wait(bank % 2 ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, t, 7, 16'h3000 + t)), -1, e_req);
          wait_fence(t, e_req, index);
          if (fence_log_data[index][15:0] != 16'h0210 || fence_log_data[index][28:27] != STAGE_TRANSFER)
            fail_at(cycle, $sformatf("fence 0x%08h for tag %0d after updates %0d cycles apart, expected channels 4 and 9 in stage TRANSFER (section 5.5)",
                                     fence_log_data[index], t, s));
        end
      end

      // acknowledgments of one fence, 1, 2 and 3 cycles apart
      for (int s = 1; s <= 3; s++) begin
        for (int bank = 0; bank < 8; bank++) begin
          int         t;
          t = 1224 + 8 * (s - 1) + bank;
          fetch_cmd(t, 1'b1, 7, 16'h3000 + t, 1, 16'h8421);
          ack_hold[t] = 1'b1;
          send_wait(LK_HP1, widen(request_word(OP_ABORT_TAG, t, 7, 16'h3000 + t)), -1, e_req);
          wait_fence(t, e_req, index);
          for (int i = ack_tag.size() - 1; i >= 0; i--) begin
            if (ack_tag[i] == t) begin
              ack_tag.delete(i);
              ack_channel.delete(i);
              ack_epoch.delete(i);
              ack_due.delete(i);
            end
          end
          ack_hold[t] = 1'b0;
          c           = model.tag_cmd[t];
          start       = cycle + 2;
          for (int i = 0; i < 4; i++) void'(send(LK_ACK, {96'b0, ack_word(model.epoch, t, 5 * i)}, -1, start + i * s));
          wait_done(c);
        end
      end

      // a second acknowledgment of a fence already answered is stale
      for (int t = 1224; t < 1248; t++) void'(send(LK_ACK, {96'b0, ack_word(model.epoch, t, 5 * (t % 4))}, -1));

      // fetch, flash, transfer and completion of one tag, s cycles apart
      for (int s = 0; s <= 3; s++) begin
        pause_background();
        for (int bank = 0; bank < 8; bank++) begin
          int         t;
          t     = 1248 + 8 * s + bank;
          start = cycle + 2;
          void'(send(LK_FETCH, widen(fetch_word(t, bank % 2, 8, 16'h3000 + t, 2)), t, start));
          void'(send(LK_FLASH, widen(flash_word(t, 16'h0040, 1)), t, start + s));
          void'(send(LK_XFER,  widen(xfer_word(t)), t, start + 2 * s));
          void'(send(LK_CIN,   cin_word(t, 8, 16'h3000 + t, 0, 32'hBBBB_0000 + t), t, start + 3 * s));
          wait_links_quiet();
        end
        resume_background();
      end
      tick(100);

      // a tag completed with updates close together is empty: reuse it, then sweep its old key
      for (int t = 1248; t < 1280; t++) fetch_cmd(t, t % 2, 8, 16'h3400 + t, 2);
      send_wait(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 8, 16'h3000 + 1248)), -1, e);
      send_wait(LK_HP1, widen(request_word(OP_ABORT_ID, 0, 8, 16'h3000 + 1279)), -1, e);
      wait_sweeps_end();

      // aborts by tag with a wrong key, on a tag of every bank
      for (int bank = 0; bank < 8; bank++) begin
        int         t;
        int         link;
        t    = 1288 + bank;
        link = bank % 2 ? LK_HP1 : LK_HP0;
        fetch_cmd(t, bank % 2, 200 + bank, 16'h3800 + bank, 3, 16'h0001 << bank);
        send_wait(link, widen(request_word(OP_ABORT_TAG, t, 200 + bank, 16'h3801 + bank)), -1, e);
        send_wait(link, widen(request_word(OP_ABORT_TAG, t, 201 + bank, 16'h3800 + bank)), -1, e);
        send_wait(bank % 2 ? LK_HP0 : LK_HP1, widen(request_word(OP_ABORT_TAG, t, 200 + bank, 16'h3800 + bank)), -1, e);
        tick(30);
        send_wait(link, widen(request_word(OP_ABORT_TAG, t, 200 + bank, 16'h3800 + bank)), -1, e_req);
        wait_fence(t, e_req, index);
      end

      // the same updates while a sweep runs, on tags it does and does not match
      fetch_cmd(1140, 1'b0, 9, 16'h0330, 11);
      fetch_cmd(1141, 1'b1, 9, 16'h0331, 11);
      fetch_cmd(1142, 1'b1, 9, 16'h0332, 11);
      ack_hold[1141] = 1'b1;
      ack_hold[1142] = 1'b1;
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 11)), -1, e_req);
      pause_background();
      for (int s = 1; s <= 3; s++) begin
        int         t;
        t     = s == 1 ? 1140 : (s == 2 ? 1141 : 1142);
        start = cycle + 2;
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0001, 1)), t, start));
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0100, 1)), t, start + s));
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0001, 2)), t, start + 2 * s));
        void'(send(LK_XFER,  widen(xfer_word(t)), t, start + 2 * s));
        void'(send(LK_FLASH, widen(flash_word(t, 16'h4000, 1)), t, start + 3 * s));
        wait_links_quiet();
      end
      resume_background();
      release_acks(1141);
      release_acks(1142);
      wait_sweeps_end();
      send_wait(LK_HP0, widen(request_word(OP_ABORT_TAG, 1140, 9, 16'h0330)), -1, e_req);
      wait_fence(1140, e_req, index);
      if (fence_log_data[index][15:0] != 16'h4100)
        fail_at(cycle, $sformatf("fence 0x%08h for tag 1140 after updates during a sweep, expected channels 8 and 14", fence_log_data[index]));

      // a channel started 0, 1, 5 and 50 cycles after the abort
      for (int i = 0; i < 4; i++) begin
        int         t;
        int         delay;
        t     = 1150 + i;
        delay = i == 0 ? 0 : (i == 1 ? 1 : (i == 2 ? 5 : 50));
        fetch_cmd(t, 1'b0, 10, 16'h0340 + i, 12, 16'h0004);
        ack_hold[t] = 1'b1;
        c           = model.tag_cmd[t];
        pause_background();
        start     = cycle + 2;
        first_id  = send(LK_HP0,   widen(request_word(OP_ABORT_TAG, t, 10, 16'h0340 + i)), -1, start);
        second_id = send(LK_FLASH, widen(flash_word(t, 16'h0080, 1)), t, start + delay);
        wait_item(first_id);
        wait_item(second_id);
        resume_background();
        same_edge_note(first_id, second_id, delay, $sformatf("abort and channel start of tag %0d", t));
        while (cycle < start + 60) tick();
        release_acks(t);
        wait_done(c);
        if (c.last_fence[7] <= item_edge[second_id])
          fail_at(cycle, $sformatf("channel 7 of tag %0d started %0d cycles after the abort and was not fenced after that (section 4.3)", t, delay));
      end

      // a channel started during a sweep, after the command's first fence
      fetch_cmd(1156, 1'b1, 10, 16'h0350, 13, 16'h0008);
      ack_hold[1156] = 1'b1;
      c              = model.tag_cmd[1156];
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 13)), -1, e_req);
      wait_fence(1156, e_req, index, 2000);
      send_wait(LK_FLASH, widen(flash_word(1156, 16'h1000, 1)), 1156, e);
      tick(30);
      release_acks(1156);
      wait_done(c);
      if (c.last_fence[12] <= e) fail_at(cycle, "channel 12 of tag 1156 started during the sweep and was never fenced (section 4.3)");
      wait_sweeps_end();

      // new commands on tags whose last command was fenced twice
      refenced_reuse();

      // a completion while a sweep that matches the tag runs
      fetch_cmd(1160, 1'b0, 11, 16'h0360, 14, 16'h0040, 1'b1);
      fetch_cmd(1161, 1'b0, 11, 16'h0361, 14, 16'h0080, 1'b1);
      fetch_cmd(1162, 1'b0, 11, 16'h0362, 14, 16'h0100, 1'b1);
      send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 0, 14)), -1, e_req);
      void'(send(LK_CIN, cin_word(1160, 11, 16'h0360, 0, 32'hCCCC_0000), 1160, e_req + 1));
      void'(send(LK_CIN, cin_word(1161, 11, 16'h0361, 0, 32'hCCCC_0001), 1161, e_req + 100));
      void'(send(LK_CIN, cin_word(1162, 11, 16'h0362, 0, 32'hCCCC_0002), 1162, e_req + 300));

      // commands fetched while the sweep runs, and after it
      void'(send(LK_FETCH, widen(fetch_word(1163, 1'b0, 11, 16'h0363, 14)), 1163, e_req + 10));
      void'(send(LK_FETCH, widen(fetch_word(1164, 1'b0, 11, 16'h0364, 14)), 1164, e_req + 400));
      wait_sweeps_end();
      fetch_cmd(1165, 1'b0, 11, 16'h0365, 14, 16'h0001);
      tick(100);
      complete_cmd(1165, e);

      // events for empty tags and bad codes, requests with bad op codes
      fetch_cmd(1170, 1'b1, 12, 16'h0370, 15, 16'h0200);
      pause_background();
      void'(send(LK_FLASH, widen(flash_word(1171, 16'h0001, 1)), 1171));
      void'(send(LK_XFER,  widen(xfer_word(1172)), 1172));
      void'(send(LK_FETCH, widen(fetch_word(1173, 1'b0, 1, 1, 1, 0)), 1173));
      void'(send(LK_FETCH, widen(fetch_word(1174, 1'b0, 1, 1, 1, 2)), 1174));
      void'(send(LK_FLASH, widen(flash_word(1170, 16'h0001, 3)), 1170));
      void'(send(LK_XFER,  widen(xfer_word(1170, 5)), 1170));
      void'(send(LK_FLASH, widen(flash_word(1170, 16'h0001, 0)), 1170));
      void'(send(LK_CIN,   cin_word(1175, 1, 1, 0, 32'h1), 1175));
      void'(send(LK_FETCH, widen(fetch_word(1170, 1'b0, 99, 16'h0999, 15)), 1170));
      for (int op = 0; op < 16; op++) begin
        if (op inside {OP_ABORT_TAG, OP_ABORT_ID, OP_CTRL_RESET, OP_PREEMPT}) continue;
        void'(send(LK_HP0, widen(request_word(op, 1170, 12, 16'h0370))));
        void'(send(LK_HP1, widen(request_word(op, 1170, 12, 16'h0370))));
      end
      void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, 1176, 1, 1))));
      void'(send(LK_HP1, widen(request_word(OP_ABORT_TAG, 1170, 13, 16'h0370))));
      void'(send(LK_HP1, widen(request_word(OP_ABORT_TAG, 1170, 12, 16'h0371))));
      wait_links_quiet();
      resume_background();
      send_wait(LK_HP1, widen(request_word(OP_ABORT_TAG, 1170, 12, 16'h0370)), -1, e_req);
      wait_fence(1170, e_req, index);

      // three sweeps queued from both ports
      fetch_cmd(1180, 1'b0, 20, 16'h0500, 16, 16'h0001);
      fetch_cmd(1181, 1'b1, 21, 16'h0501, 17, 16'h0002);
      fetch_cmd(1182, 1'b0, 22, 16'h0502, 18, 16'h0004);
      pause_background();
      start = cycle + 2;
      void'(send(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 20, 16'h0500)), -1, start));
      void'(send(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 17)), -1, start));
      void'(send(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 0, 18)), -1, start + 1));
      wait_links_quiet();
      resume_background();
      wait_sweeps_end();
      tick(200);

      // A completion on cin_ of an aborted command, taken 0 to 11 cycles
      // before the command's last acknowledgment, on every bank, with the
      // lane idle and then with six events of the bank just ahead of the
      // completion. The block's own completion is posted, the transfer
      // stage's is dropped silently, and DROPPED_LOOKUPS does not rise even
      // where the block has finished the command first. In every sixth case
      // the transfer stage repeats the completion after the block's own has
      // been posted, which is dropped silently as well. The tag then takes a
      // new command (sections 4.4 and 5.1).
      pause_background();
      counter_value(CNT_DROPPED_LOOKUPS, lookups_before);
      lookups_total = 0;
      counted       = "";
      for (int d = 0; d < 24; d++) begin
        int         t;
        int         cin_id;
        int         ack_id;
        string      again;
        t     = 1296 + d;
        again = "";
        fetch_cmd(t, d % 2, 15, 16'h0600 + d, 0, 16'h0003);
        c = model.tag_cmd[t];
        abort_held(t);
        void'(send_ack(t, 0));
        start  = cycle + 10;
        cin_id = send(LK_CIN, cin_word(t, 15, 16'h0600 + d, 0, 32'hF00D_0000 + d), t, start);
        ack_id = send_ack(t, 1, start + d % 12);

        // from the 13th case on, six events for empty tags of the bank ahead
        // of the lookup
        if (d >= 12) begin
          for (int k = 1; k <= 6; k++) void'(send(LK_XFER, widen(xfer_word(t + 64 * k)), t + 64 * k, start - 7 + k));
        end
        wait_item(cin_id);
        wait_item(ack_id);
        same_edge_note(cin_id, ack_id, d % 12, $sformatf("completion and last acknowledgment of aborted tag %0d", t));
        ack_hold[t] = 1'b0;
        wait_done(c, 400);
        if (d % 6 == 5) begin
          void'(send(LK_CIN, cin_word(t, 15, 16'h0600 + d, 0, 32'hF00D_0100 + d), t));
          wait_links_quiet();
          tick(10);
          again = ", repeated after the block's completion";
        end
        fetch_cmd(t, !d[0], 16, 16'h0700 + d, 0);
        c = model.tag_cmd[t];
        if (c == null) fail_at(cycle, $sformatf("bench: no new command on tag %0d", t));
        complete_cmd(t, e);
        wait_done(c, 400);
        tick(40);
        counter_value(CNT_DROPPED_LOOKUPS, lookups_after);
        $display("abort_id_and_races: completion of aborted tag %0d taken %0d edges before its last acknowledgment, lane %s%s, DROPPED_LOOKUPS +%0d",
                 t, item_edge[ack_id] - item_edge[cin_id], d < 12 ? "idle" : "busy", again,
                 lookups_after - lookups_before);
        if (lookups_after != lookups_before) counted = $sformatf("%s %0d", counted, t);
        lookups_total += lookups_after - lookups_before;
        lookups_before = lookups_after;
      end
      $display("abort_id_and_races: DROPPED_LOOKUPS rose by %0d over 24 completions of aborted commands taken before the last acknowledgment and 4 repeated after the block's completion",
               lookups_total);

      // A completion for a tag never fetched, and one for a tag whose last
      // command completed normally, are still counted.
      stray = '{2040, 1319};
      foreach (stray[i]) begin
        string      what;
        if (i == 0) what = "never fetched";
        else        what = "whose last command completed normally";
        counter_value(CNT_DROPPED_LOOKUPS, lookups_before);
        void'(send(LK_CIN, cin_word(stray[i], 15, 16'h0800 + i, 0, 32'hF00D_1000 + i), stray[i]));
        wait_links_quiet();
        tick(40);
        counter_value(CNT_DROPPED_LOOKUPS, lookups_after);
        if (lookups_after - lookups_before != 1)
          fail_at(cycle, $sformatf("a completion for tag %0d, %s, raised DROPPED_LOOKUPS by %0d, expected 1 (section 4.4)",
                                   stray[i], what, lookups_after - lookups_before));
      end
      resume_background();
      if (lookups_total != 0)
        fail_at(cycle, $sformatf("completions for aborted commands finished by the block raised DROPPED_LOOKUPS by %0d, on tags%s; they are dropped silently (section 4.4)",
                                 lookups_total, counted));
      tick(200);
      drain("abort_id_and_races");

      test_name = "abort_id_and_races, sweep_order_commands";
      case_sweep_order_commands();
      test_name = "abort_id_and_races, sweep_order_fences";
      case_sweep_order_fences();
    endtask
    // ---------------------------------------------------------------------------
    // Run backpressure: stalled host and fence links
    // ---------------------------------------------------------------------------

    function int pick_live(int lo, int hi, int owner = -1, bit [7:0] skip_banks = '0);
      for (int tries = 0; tries < 64; tries++) begin
        int         t;
        command_c c;
        t = $urandom_range(hi, lo);
        c = model.tag_cmd[t];
        if (c == null || skip_banks[t % 8]) continue;
        if (!c.cin_sent && !c.can_abort && !model.uncertain(c) && tag_busy[t] == 0 && (owner < 0 || c.owner == owner))
          return t;
      end
      return -1;
    endfunction

    task test_backpressure();
      longint     e;
      int         t;
      int         ids    [$];
      int         others [$];
      command_c c;
      int         posted_during_stall;

      max_cycles    = 50000;
      ack_delay_min = 1;
      ack_delay_max = 64;
      power_on();
      traffic_range(0, 1535);
      traffic_owner             = -1;
      traffic_nsid              = 5;
      traffic_match_percent     = 10;
      traffic_percent[LK_FETCH] = 70;
      traffic_percent[LK_FLASH] = 60;
      traffic_percent[LK_XFER]  = 30;
      traffic_percent[LK_CIN]   = 35;
      traffic_percent[LK_HP0]   = 4;
      traffic_percent[LK_HP1]   = 4;
      for (int i = 0; i < 3; i++) begin
        sink_mode[i]     = 2;
        stall_percent[i] = 40;
        stall_max[i]     = 300;
        flow_max[i]      = 120;
      end
      watchdog_limit = 9000;
      tick(2500);
      void'(send(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 5))));
      tick(1500);
      t = pick_live(0, 1535);
      if (t >= 0) begin
        c = model.tag_cmd[t];
        void'(send(c.owner ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_ID, 0, c.sqid, c.cid))));
      end
      tick(1500);

      // Fence link stalled with aborts of one bank pending, a completion of
      // that bank first in line, and 300 more completions behind it.
      pause_background();
      for (int i = 0; i < 3; i++) sink_mode[i] = 0;
      tick(600);
      for (int k = 0; k < 61; k++) begin
        t = 1536 + 8 * k;
        void'(send(LK_FETCH, widen(fetch_word(t, k % 2, k, 16'h6000 + k, 20)), t));
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0007 << (k % 14), 1)), t));
      end
      for (int t2 = 1537; t2 < 2048 && others.size() < 300; t2++) begin
        if (t2 % 8 == 0) continue;
        others.push_back(t2);
        void'(send(LK_FETCH, widen(fetch_word(t2, t2 % 2, t2 % 1024, 16'h7000 + t2, 21)), t2));
        void'(send(LK_FLASH, widen(flash_word(t2, 16'h0001 << (t2 % 16), 1)), t2));
      end
      wait_links_quiet();
      sink_mode[SK_FN] = 1;
      watchdog_on      = 1'b0;
      for (int k = 0; k < 60; k++) begin
        t = 1536 + 8 * k;
        void'(send(k % 2 ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, t, k, 16'h6000 + k))));
      end
      tick(50);
      void'(send(LK_CIN, cin_word(1536 + 8 * 60, 60, 16'h6000 + 60, 0, 32'hDDDD_0000), 1536 + 8 * 60));
      foreach (others[i]) begin
        command_c o;
        o = model.tag_cmd[others[i]];
        void'(send(LK_CIN, cin_word(others[i], o.sqid, o.cid, 0, 32'hDDDD_1000 + i), others[i]));
      end
      posted_during_stall = cpl_posted[0] + cpl_posted[1];
      tick(1200);
      posted_during_stall = cpl_posted[0] + cpl_posted[1] - posted_during_stall;
      $display("backpressure: %0d completions posted while the fence link was stalled", posted_during_stall);

      // The fence link comes back, the aborted commands start one more channel
      // each while their fences wait, and every completion must follow.
      watchdog_on    = 1'b1;
      watchdog_limit = 3000;
      for (int k = 0; k < 60; k++) ack_hold[1536 + 8 * k] = 1'b1;
      sink_mode[SK_FN] = 0;
      for (int k = 0; k < 60; k++) begin
        int         index;
        t = 1536 + 8 * k;
        wait_fence(t, 0, index, 3000);
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0001 << ((k % 14) + 3) % 16 | 16'h0001 << ((k + 9) % 16), 1)), t));
      end
      wait_links_quiet(30000);
      for (int k = 0; k < 60; k++) release_acks(1536 + 8 * k);
      resume_background();
      traffic_percent[LK_HP0] = 0;
      traffic_percent[LK_HP1] = 0;
      for (int i = 0; i < 3; i++) sink_mode[i] = 2;
      tick(1500);
      drain("backpressure");
    endtask

    // ---------------------------------------------------------------------------
    // Run slow_sequencer: one fence at a time
    // ---------------------------------------------------------------------------

    task test_slow_sequencer();
      longint     e;
      longint     e_req;
      bit [31:0]  sweep_cycles;
      int         n;

      max_cycles = 60000;
      power_on();
      sequencer_slow = 1'b1;
      ack_delay_min  = 1;
      ack_delay_max  = 3;
      watchdog_limit = 1500;

      // every live tag is port 1's in namespace 5
      fill_range(0, 1023, 1, 5, 100, 4000);
      traffic_percent[LK_FLASH] = 50;
      traffic_percent[LK_XFER]  = 30;
      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 5)), -1, e_req);
      wait_sweep_window(40000);
      poll_on = 1'b0;
      reg_read(ADDR_SWEEP_CYC, sweep_cycles, e);
      $display("slow_sequencer: preempt of every live tag took %0d cycles of tag reads (SWEEP_CYCLES), SWEEP_BUSY seen for about %0d cycles",
               sweep_cycles, idle_after - busy_first);
      traffic_off();
      n = 0;
      while (model.expected_open() > 0) begin
        tick();
        n++;
        if (n > 30000) fail_at(cycle, "slow_sequencer: aborted completions did not all follow");
      end

      // controller reset of 400 commands with four channels each
      wait_links_quiet();
      for (int t = 1024; t < 1424; t++) begin
        int         base;
        base = t % 13;
        void'(send(LK_FETCH, widen(fetch_word(t, 1'b0, t % 1024, t, 6)), t));
        void'(send(LK_FLASH, widen(flash_word(t, (16'h0001 << base) | (16'h0008 << base) | (16'h0004 << base) | (16'h0002 << base), 1)), t));
      end
      for (int t = 1424; t < 1624; t++) begin
        void'(send(LK_FETCH, widen(fetch_word(t, 1'b1, t % 1024, t, 6)), t));
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0001 << (t % 16), 1)), t));
      end
      wait_links_quiet();
      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e_req);
      wait_sweep_window(40000);
      poll_on = 1'b0;
      reg_read(ADDR_SWEEP_CYC, sweep_cycles, e);
      $display("slow_sequencer: controller reset of 400 commands with four channels took %0d cycles of tag reads (SWEEP_CYCLES), SWEEP_BUSY seen for about %0d cycles",
               sweep_cycles, idle_after - busy_first);
      drain("slow_sequencer");
    endtask

    // ---------------------------------------------------------------------------
    // Run axi_regs: every register through AXI4-Lite
    // ---------------------------------------------------------------------------

    task raw_access(bit write, bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp, bit [31:0] expect_data = 0);
      int         id;
      id = axi_push(write, addr, data, 4'hF, 0, 0, 0);
      axi_wait(id);
      if (axi_resp[id] != expect_resp)
        fail_at(cycle, $sformatf("%s of 0x%03h answered %0d, expected %0d (section 6)", write ? "write" : "read", addr, axi_resp[id], expect_resp));
      if (!write && axi_rdata[id] != expect_data)
        fail_at(cycle, $sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (section 6)", addr, axi_rdata[id], expect_data));
    endtask

    task test_axi_regs();
      bit [31:0]  value;
      bit [31:0]  scratch;
      longint     e;
      int         w;
      int         r;
      int         id0;
      int         id1;
      command_c  c;
      bit [11:0]  unmapped [$];

      max_cycles = 120000;
      power_on();

      // reset values
      expect_reg(ADDR_ID,        ID_VALUE,   "ID at reset");
      expect_reg(ADDR_CTRL,      CTRL_RESET, "CTRL at reset");
      expect_reg(ADDR_STATUS,    32'h1,      "STATUS at reset");
      expect_reg(ADDR_SCRATCH,   32'h0,      "SCRATCH at reset");
      expect_reg(ADDR_SWEEP_CYC, 32'h0,      "SWEEP_CYCLES at reset");
      for (int i = 0; i < CNT_NUM; i++) expect_reg(counter_addr(i), 32'h0, $sformatf("%s at reset", counter_name(i)));

      // SCRATCH as a whole and by byte lanes
      scratch = 32'hA5A5_5A5A;
      reg_write(ADDR_SCRATCH, scratch);
      expect_reg(ADDR_SCRATCH, scratch, "SCRATCH written");
      for (int s = 0; s < 16; s++) begin
        bit [31:0]  data;
        data = $urandom;
        reg_write(ADDR_SCRATCH, data, s[3:0]);
        for (int lane = 0; lane < 4; lane++) if (s[lane]) scratch[8 * lane +: 8] = data[8 * lane +: 8];
        expect_reg(ADDR_SCRATCH, scratch, $sformatf("SCRATCH after a write with wstrb 0x%0h", s));
      end

      // bits 1:0 of an address are ignored
      for (int offset = 1; offset < 4; offset++) expect_reg(offset[11:0], ID_VALUE, "ID at an unaligned address");
      reg_write(12'h00F, 32'h0BAD_F00D);
      expect_reg(ADDR_SCRATCH, 32'h0BAD_F00D, "SCRATCH written at 0x00F");
      scratch = 32'h0BAD_F00D;

      // read-only registers ignore writes
      reg_write(ADDR_ID, 32'h0);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_SWEEP_CYC, 32'h0000_0123);
      expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
      expect_reg(ADDR_STATUS, 32'h1, "STATUS after a write");
      expect_reg(ADDR_SWEEP_CYC, 32'h0, "SWEEP_CYCLES after a write");

      // unmapped addresses
      unmapped = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h7FC, 12'h800, 12'hFFC, 12'hFFF};
      foreach (unmapped[i]) begin
        raw_access(0, unmapped[i], 0, 2'b10, 32'h0);
        raw_access(1, unmapped[i], 32'hFFFF_FFFF, 2'b10);
      end
      expect_reg(ADDR_SCRATCH, scratch, "SCRATCH after writes to unmapped addresses");

      // address and data in either order, and together
      for (int order = 0; order < 3; order++) begin
        bit [31:0]  data;
        data = 32'h1357_0000 + order;
        w    = axi_push(1, ADDR_SCRATCH, data, 4'hF, order == 1 ? 3 : 0, order == 0 ? 3 : 0, 0);
        axi_wait(w);
        if (axi_resp[w] != 2'b00) fail_at(cycle, "write with address and data apart not OKAY");
        if (order == 0 && axi_addr_edge[w] >= axi_data_edge[w]) fail_at(cycle, "bench: write address was meant to come first");
        if (order == 1 && axi_data_edge[w] >= axi_addr_edge[w]) fail_at(cycle, "bench: write data was meant to come first");
        expect_reg(ADDR_SCRATCH, data, "SCRATCH after a write with address and data apart");
        scratch = data;
      end

      // responses held back by bready and rready
      w = axi_push(1, ADDR_SCRATCH, 32'h2468_ACE0, 4'hF, 0, 0, 5);
      axi_wait(w);
      r = axi_push(0, ADDR_SCRATCH, 0, 0, 0, 0, 7);
      axi_wait(r);
      if (axi_rdata[r] != 32'h2468_ACE0) fail_at(cycle, "SCRATCH read with rready held back returned the wrong value");
      scratch = 32'h2468_ACE0;

      // write and read of one register in the same clk_cfg cycle
      for (int i = 0; i < 4; i++) begin
        bit [31:0]  data;
        data = 32'h7000_0000 + i;
        w    = axi_push(1, ADDR_SCRATCH, data, 4'hF, 0, 0, 0);
        r    = axi_push(0, ADDR_SCRATCH, 0, 0, 0, 0, 0);
        axi_wait(w);
        axi_wait(r);
        if (axi_addr_edge[r] == axi_addr_edge[w] && axi_addr_edge[w] == axi_data_edge[w]) begin
          if (axi_rdata[r] != scratch)
            fail_at(cycle, $sformatf("read in the cycle of a write returned 0x%08h, expected the old value 0x%08h (section 5.5)", axi_rdata[r], scratch));
        end else begin
          $display("axi_regs: read and write of SCRATCH were taken at edges %0d and %0d/%0d", axi_addr_edge[r], axi_addr_edge[w], axi_data_edge[w]);
          if (axi_rdata[r] != scratch && axi_rdata[r] != data) fail_at(cycle, "read beside a write returned neither value");
        end
        scratch = data;
        expect_reg(ADDR_SCRATCH, scratch, "SCRATCH after a write beside a read");
      end

      // a read and a write of different registers together
      w = axi_push(1, ADDR_SCRATCH, 32'h0F0F_F0F0, 4'hF, 0, 0, 0);
      r = axi_push(0, ADDR_ID, 0, 0, 0, 0, 0);
      axi_wait(w);
      axi_wait(r);
      if (axi_rdata[r] != ID_VALUE) fail_at(cycle, "ID read beside a write returned the wrong value");

      // CTRL holds the host request links
      reg_write(ADDR_CTRL, 32'h0);
      expect_reg(ADDR_CTRL, 32'h0, "CTRL written 0");
      tick(10);
      id0 = send(LK_HP0, widen(request_word(9)));
      id1 = send(LK_HP1, widen(request_word(10)));
      fetch_cmd(300, 1'b0, 30, 16'h0300, 1, 16'h0010);
      c = model.tag_cmd[300];
      complete_cmd(300, e);
      wait_done(c, 500);
      tick(100);
      if (sent(id0) || sent(id1)) fail_at(cycle, "a host request was taken while CTRL.HPn_EN was 0 (section 6)");
      reg_write(ADDR_CTRL, 32'h1);
      tick(60);
      if (!sent(id0) || sent(id1)) fail_at(cycle, "CTRL 0x1 did not enable port 0 alone (section 6)");
      reg_write(ADDR_CTRL, 32'h3, 4'h0);
      expect_reg(ADDR_CTRL, 32'h1, "CTRL after a write with no byte enabled");
      tick(60);
      if (sent(id1)) fail_at(cycle, "a write with wstrb 0 changed CTRL (section 6)");
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      expect_reg(ADDR_CTRL, 32'h2, "CTRL written 0xFFFFFFFE", 32'h3);
      wait_item(id1, 200);
      reg_write(ADDR_CTRL, 32'h3);

      // counters count, keep their values on a read, and clear on a write
      send_wait(LK_ACK, {96'b0, ack_word(0, 5, 5)}, -1, e);
      send_wait(LK_ACK, {96'b0, ack_word(1, 6, 6)}, -1, e);
      send_wait(LK_ACK, {96'b0, ack_word(2, 7, 7)}, -1, e);
      void'(send(LK_FETCH, widen(fetch_word(400, 1'b0, 1, 1, 1, 9)), 400));
      void'(send(LK_FLASH, widen(flash_word(401, 16'h0001, 1)), 401));
      void'(send(LK_XFER,  widen(xfer_word(402)), 402));
      void'(send(LK_XFER,  widen(xfer_word(403, 3)), 403));
      void'(send(LK_CIN,   cin_word(404, 1, 1, 0, 32'h1), 404));
      void'(send(LK_CIN,   cin_word(405, 1, 1, 0, 32'h1), 405));
      fetch_cmd(406, 1'b1, 2, 2, 2, 16'h0100);
      fetch_cmd(406, 1'b1, 2, 2, 2);
      fetch_cmd(407, 1'b0, 3, 3, 3, 16'h0200);
      void'(send(LK_HP1, widen(request_word(OP_ABORT_TAG, 406, 2, 2))));
      void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, 407, 3, 3))));
      void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, 407, 3, 3))));
      void'(send(LK_HP1, widen(request_word(OP_ABORT_TAG, 408, 3, 3))));
      void'(send(LK_HP1, widen(request_word(OP_ABORT_ID, 0, 500, 500))));
      for (int op = 11; op < 14; op++) void'(send(LK_HP0, widen(request_word(op))));
      wait_links_quiet();
      poll_sweeps_idle();
      tick(100);
      check_counters("after counted events");
      check_counters("on a second read");
      for (int i = 0; i < CNT_NUM; i++) begin
        reg_write(counter_addr(i), i == 3 ? 32'h0 : 32'hFFFF_FFFF);
        tick(4);
        check_counters($sformatf("after %s was cleared", counter_name(i)));
      end

      // a counter stops at 0xFFFF
      flood_bad = 1'b1;
      while (model.count_idx.size() < 65600) begin
        tick();
        if (cycle > max_cycles - 5000) fail_at(cycle, "bench: bad events not taken fast enough to fill a counter");
      end
      flood_bad = 1'b0;
      wait_links_quiet();
      tick(100);
      expect_reg(counter_addr(CNT_DROPPED_EVENTS), 32'hFFFF, "DROPPED_EVENTS after 65,600 bad events");
      check_counters("after the flood");
      reg_write(counter_addr(CNT_DROPPED_EVENTS), 32'h0);
      tick(4);
      expect_reg(counter_addr(CNT_DROPPED_EVENTS), 32'h0, "DROPPED_EVENTS cleared after it stopped");
      drain("axi_regs");
    endtask

    // ---------------------------------------------------------------------------
    // Run host_stall: full buffer, then requests on the stalled port
    // ---------------------------------------------------------------------------

    function int open_normal(int port);
      int         n;
      n = 0;
      foreach (model.pending[i]) begin
        command_c c;
        c = model.pending[i];
        if (!c.done && c.owner == port && c.cin_sent && c.can_normal && c.drop == 0) n++;
      end
      return n;
    endfunction

    task test_host_stall();
      longint     e;
      longint     e_req;
      longint     start;
      int         accepted;
      int         still;
      int         ids       [$];
      int         index;
      int         n;
      int         bank_tags [$];

      max_cycles    = 40000;
      ack_delay_min = 1;
      ack_delay_max = 16;
      power_on();
      fill_range(0, 599, 0, 1, 0, 3000);
      fill_range(600, 799, 1, 1, 0, 2000);
      traffic_off();

      // Host 0 stops taking completions. The buffer fills behind its first
      // completion until cin_ready falls and stays low.
      sink_mode[SK_HP0] = 1;
      watchdog_on       = 1'b0;
      for (int t = 600; t < 640; t++) try_complete(t);
      for (int t = 0; t < 300; t++) try_complete(t);
      n     = 0;
      still = 0;
      while (still < 64) begin
        tick();
        n++;
        still = cin_ready !== 1'b1 && in_valid[LK_CIN] ? still + 1 : 0;
        if (n > 4000) fail_at(cycle, "cin_ready did not stay low with host 0 stalled and the buffer filling (section 4.5)");
      end
      accepted = 0;
      foreach (model.pending[i]) if (!model.pending[i].done && model.pending[i].cin_sent) accepted++;
      $display("host_stall: cin_ready stayed low with %0d completions held", accepted);
      // 248 entries leave eight free, and the two egress registers and the
      // ready path may hold a few more.
      if (accepted < 240 || accepted > 252)
        fail_at(cycle, $sformatf("cin_ready stayed low with %0d completions held in the 256-entry buffer, expected about 248 (section 4.5)", accepted));
      tick(100);

      // nine aborts and a controller reset on the stalled port
      for (int t = 300; t < 309; t++) begin
        command_c c;
        c = model.tag_cmd[t];
        ids.push_back(send(LK_HP0, widen(request_word(OP_ABORT_TAG, t, c.sqid, c.cid))));
      end
      ids.push_back(send(LK_HP0, widen(request_word(OP_CTRL_RESET))));
      start_polling();
      foreach (ids[i]) wait_item(ids[i], 3000);
      for (int t = 300; t < 309; t++) wait_fence(t, 0, index, 3000);

      // port 1 resumes while host 0 still stalls
      n = 0;
      while (open_normal(1) > 0) begin
        tick();
        n++;
        if (n > 4000) fail_at(cycle, "port 1 completions did not resume after the controller reset of port 0");
      end
      wait_sweep_window(8000);
      poll_on           = 1'b0;
      sink_mode[SK_HP0] = 0;
      watchdog_on       = 1'b1;
      tick(200);

      // a completion must not overtake the fetch of its own tag
      bank_tags.delete();
      for (int t = 600; t < 800; t++) if (t % 8 == 3 && model.tag_live(t)) if (!model.tag_cmd[t].cin_sent) bank_tags.push_back(t);
      start = cycle + 4;
      for (int i = 0; i < 60; i++) begin
        int         t;
        t = bank_tags[i % bank_tags.size()];
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0001 << (i % 16), i % 2 ? 2 : 1)), t, start + i));
        void'(send(LK_XFER,  widen(xfer_word(t)), t, start + i));
      end
      for (int k = 0; k < 3; k++) begin
        int         t;
        t = 1003 + 8 * k;
        void'(send(LK_FETCH, widen(fetch_word(t, 1'b1, 40 + k, 16'h0800 + k, 3)), t, start + 10 + 10 * k));
        void'(send(LK_CIN,   cin_word(t, 40 + k, 16'h0800 + k, 0, 32'hEEEE_0000 + k), t, start + 10 + 11 * k));
      end
      wait_links_quiet();
      tick(100);

      // fetches still queued when a sweep ends are aborted by it
      for (int k = 0; k < 4; k++) fetch_cmd(1100 + 8 * k, 1'b1, 50 + k, 16'h0900 + k, 2, 16'h0010);
      bank_tags.delete();
      for (int t = 600; t < 800; t++) if (t % 8 == 4 && model.tag_live(t)) if (!model.tag_cmd[t].cin_sent) bank_tags.push_back(t);
      start_polling();
      send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 2)), -1, e_req);
      for (int i = 0; i < 40; i++) begin
        int         t;
        t = bank_tags[i % bank_tags.size()];
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0001 << (i % 16), i % 2 ? 2 : 1)), t, e_req + 470 + i));
        void'(send(LK_XFER,  widen(xfer_word(t)), t, e_req + 470 + i));
      end
      for (int k = 0; k < 8; k++) begin
        int         t;
        t = 1204 + 8 * k;
        void'(send(LK_FETCH, widen(fetch_word(t, 1'b1, 60 + k, 16'h0A00 + k, 2)), t, e_req + 496 + 2 * k));
      end
      wait_sweep_window(6000);
      poll_on = 1'b0;
      tick(200);
      drain("host_stall");

      test_name = "host_stall, reuse_made_register_busy";
      case_reuse_made_register_busy();
    endtask

    // ---------------------------------------------------------------------------
    // Run mutant_probe: neighbour rows, same-edge links, buffer positions
    // ---------------------------------------------------------------------------

    // An abort by tag in a quiet block, fenced within six edges (section 5.2)
    task probe_quiet_abort(int tag, string what);
      command_c   c;
      longint     e_req;
      int         index;
      c = model.tag_cmd[tag];
      send_wait(c.owner ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, tag, c.sqid, c.cid)), -1, e_req);
      wait_fence(tag, e_req, index, 200);
      if (fence_log_edge[index] - e_req > 6)
        fail_at(fence_log_edge[index], $sformatf("%s: abort of tag %0d fenced %0d edges after the request in a quiet block, limit 6 (section 5.2)",
                                                 what, tag, fence_log_edge[index] - e_req));
      wait_made(c, what);
    endtask

    // Two updates of one bank on one edge, or a given number of edges apart,
    // then an abort by tag of probe_tag once the block is quiet
    task probe_same_bank(int first_link, bit [127:0] first, int first_tag, int second_link, bit [127:0] second, int second_tag,
                         int apart, int probe_tag, string what);
      longint     start;
      start = cycle + 3;
      void'(send(first_link, first, first_tag, start));
      void'(send(second_link, second, second_tag, start + apart));
      tick(60);
      probe_quiet_abort(probe_tag, what);
      tick(20);
    endtask

    // Completions of one bank back to back, with an abort of the tag of
    // completion number late sent on hp0_req_ just after that completion's
    // transfer. Link order makes the abort too late (section 5.5).
    task probe_cin_burst(int first_row, int count, int late);
      int         tags [$];
      int         ids  [$];
      command_c   c;
      int         n;
      for (int k = 0; k < count; k++) begin
        int         t;
        t = 8 * (first_row + k) + 6;
        tags.push_back(t);
        void'(send(LK_FETCH, widen(fetch_word(t, 1'b0, 7, 16'h6000 + t, 0)), t));
      end
      wait_links_quiet();
      tick(20);
      foreach (tags[k]) begin
        c = model.tag_cmd[tags[k]];
        dw0_serial++;
        ids.push_back(send(LK_CIN, cin_word(tags[k], c.sqid, c.cid, 0, {4'hB, dw0_serial[27:0]}), tags[k]));
      end
      n = 0;
      while (!sent(ids[late])) begin
        tick();
        n++;
        if (n > 1000) fail_at(cycle, "bench: back-to-back completions were not taken");
      end
      void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, tags[late], 7, 16'h6000 + tags[late]))));
      wait_links_quiet();
      tick(60);
    endtask

    // Both hosts stalled while completions fill the buffer from index 0
    task probe_stall_hosts();
      sink_mode[SK_HP0] = 1;
      sink_mode[SK_HP1] = 1;
      watchdog_on       = 1'b0;
    endtask

    task probe_release_hosts();
      sink_mode[SK_HP0] = 0;
      sink_mode[SK_HP1] = 0;
      watchdog_on       = 1'b1;
    endtask

    task probe_fetch_range(int lo, int hi, bit owner, bit [15:0] mask = 0);
      for (int t = lo; t <= hi; t++) void'(send(LK_FETCH, widen(fetch_word(t, owner, 8 + owner, t, 0)), t));
      if (mask != 0) for (int t = lo; t <= hi; t++) void'(send(LK_FLASH, widen(flash_word(t, mask, 1)), t));
      wait_links_quiet();
      tick(20);
    endtask

    task probe_settle_fences();
      int         n;
      n = 0;
      while (ack_tag.size() > 0 || in_valid[LK_ACK] || model.outstanding_fences() > 0) begin
        tick();
        n++;
        if (n > 4000) fail_at(cycle, "bench: fences were not acknowledged");
      end
      tick(60);
    endtask

    // Six aborts of one bank with the fence link stalled. Four fences fill
    // the fence unit, the fifth holds the lane's fence slot, and the sixth
    // stays at the head of the lane's queue.
    task probe_block_lane(int first, int count);
      sink_mode[SK_FN] = 1;
      for (int k = 0; k < count; k++) void'(abort_later(first + 8 * k));
      wait_links_quiet();
      tick(20);
    endtask

    // Tag t runs on channel 0 and is aborted, with its fence sent and its
    // acknowledgment held. The fence link then stalls, and six aborts of its
    // bank leave one at the head of the lane's queue.
    task abort_and_hold_lane(int t, int sqid, int cid, output command_c c);
      void'(fetch_later(t, 1'b0, sqid, cid + t, 0, 16'h0001));
      for (int k = 1; k <= 6; k++) void'(fetch_later(t + 8 * k, 1'b1, sqid, cid + t + 8 * k, 0, 16'h0001 << k));
      wait_links_quiet();
      tick(20);
      c = model.tag_cmd[t];
      abort_held(t);
      tick(10);
      probe_block_lane(t + 8, 6);
    endtask

    // Tag 640 + bank runs on channel 0 and is aborted. Its lane's queue is
    // then held behind an abort, channel 1 is reported started and enters
    // that queue, and only then does channel 0 acknowledge. Channel 1 must
    // be fenced before the completion.
    task probe_start_in_lane(int bank);
      int         t;
      int         start_id;
      int         ack_id;
      command_c   c;

      t = 640 + bank;
      abort_and_hold_lane(t, 12, 16'h5000, c);

      start_id = send(LK_FLASH, widen(flash_word(t, 16'h0002, 1)), t);
      wait_item(start_id, 100);
      tick(10);
      ack_id = send_ack(t, 0);
      wait_item(ack_id, 100);
      ack_hold[t] = 1'b0;
      tick(100);
      sink_mode[SK_FN] = 0;
      wait_done(c, 2000);
      probe_settle_fences();
    endtask

    // Lane 3 is held full, so the lookup of a completion of bank 3 waits
    // and four more completions queue behind it on cin_. The first of them
    // is for tag T of bank 5, and a fetch of a new command on T follows it
    // before the fourth. The fetch must not reach the lane ahead of the
    // completion (Luque-ARS Interface, section 5.5). Each round moves the
    // completion queue by an odd count, so two rounds put T on both of its
    // slot parities.
    task probe_cin_behind_lookup(int row);
      int         fillers [$];
      command_c   filled  [$];
      int         others  [$];
      int         first;
      int         held;
      int         t;
      int         cin_id;
      int         fetch_id;
      int         last_id;
      longint     start;
      command_c   c;

      first = 8 * row + 3;
      for (int k = 0; k < 6; k++) void'(fetch_later(first + 8 * k, 1'b1, row, 16'h5300 + k, 0, 16'h0010 << k));
      for (int k = 6; k < 13; k++) begin
        fillers.push_back(first + 8 * k);
        void'(fetch_later(first + 8 * k, 1'b1, row, 16'h5300 + k, 0));
      end
      held = first + 8 * 13;
      t    = 8 * (row + 14) + 5;
      void'(fetch_later(held, 1'b1, row, 16'h5310, 0));
      void'(fetch_later(t, 1'b1, row, 16'h5320, 0));
      for (int k = 0; k < 3; k++) begin
        others.push_back(8 * (row + 14 + k) + 7);
        void'(fetch_later(others[k], 1'b1, row, 16'h5330 + k, 0));
      end
      wait_links_quiet();
      tick(20);

      // lane 3 full, the lookup of bank 3 held
      probe_block_lane(first, 6);
      foreach (fillers[k]) void'(send(LK_XFER, widen(xfer_word(fillers[k])), fillers[k]));
      wait_links_quiet();
      tick(10);
      void'(cin_later(held));
      wait_links_quiet();
      tick(10);

      // completion of T, the fetch on T, and the completions around them
      start    = cycle + 3;
      cin_id   = cin_later(t, start);
      void'(cin_later(others[0], start + 1));
      void'(cin_later(others[1], start + 2));
      fetch_id = send(LK_FETCH, widen(fetch_word(t, 1'b0, row + 1, 16'h5400, 0)), t, start + 4);
      last_id  = cin_later(others[2], start + 6);
      wait_links_quiet();
      if (!(item_edge[cin_id] < item_edge[fetch_id] && item_edge[fetch_id] < item_edge[last_id]))
        fail_at(cycle, $sformatf("bench: the fetch on tag %0d was taken at edge %0d, not between the completions at edges %0d and %0d",
                                 t, item_edge[fetch_id], item_edge[cin_id], item_edge[last_id]));
      tick(40);
      sink_mode[SK_FN] = 0;
      probe_settle_fences();

      // the new command on T is live and completes
      c = item_cmd[fetch_id];
      if (c == null) fail_at(cycle, $sformatf("bench: no command fetched on tag %0d", t));
      void'(cin_later(t));
      wait_done(c, 400);

      // every filler completes and posts to port 1
      foreach (fillers[k]) begin
        filled.push_back(model.tag_cmd[fillers[k]]);
        if (filled[k] == null) fail_at(cycle, $sformatf("bench: no command on filler tag %0d", fillers[k]));
        void'(cin_later(fillers[k]));
      end
      foreach (filled[k]) wait_done(filled[k], 400);
      tick(40);
    endtask

    // ---------------------------------------------------------------------------
    // Completion delays (Luque-ARS Interface, section 4.5)
    // ---------------------------------------------------------------------------

    // Index 0 counts from the completion on cin_, index 1 from the last
    // acknowledgment of an aborted command.
    localparam int DELAY_LIMIT [2] = '{16, 16};

    string      delay_kind  [2] = '{"transfer-stage", "made"};
    string      delay_from  [2] = '{"its transfer on cin_", "its last acknowledgment"};
    int         delay_worst [2] = '{0, 0};
    int         delay_count [2] = '{0, 0};

    function longint last_ack_edge(command_c c);
      longint     last;
      last = LONG_AGO;
      foreach (c.last_ack[ch]) if (c.last_ack[ch] > last) last = c.last_ack[ch];
      return last;
    endfunction

    function void check_delay(command_c c, bit made, string what);
      longint     delay;
      delay = c.cpl_edge - (made ? last_ack_edge(c) : c.cin_edge);
      if (delay > DELAY_LIMIT[made])
        fail_at(c.cpl_edge, $sformatf("%s: the completion of %s was transferred %0d edges after %s, limit %0d (section 4.5)",
                                      what, c.name(), delay, delay_from[made], DELAY_LIMIT[made]));
      if (delay > delay_worst[made]) delay_worst[made] = delay;
      delay_count[made]++;
    endfunction

    task delay_summary(string what);
      foreach (delay_count[made]) begin
        if (delay_count[made] > 0)
          $display("%s: %s completions %s: worst %0d edges after %s over %0d commands, limit %0d", test_name, delay_kind[made], what,
                   delay_worst[made], delay_from[made], delay_count[made], DELAY_LIMIT[made]);
        delay_worst[made] = 0;
        delay_count[made] = 0;
      end
    endtask

    // The made completion must follow the last acknowledgment within the
    // limit, also while the fence link stalls.
    task wait_made(command_c c, string what);
      int         n;
      n = 0;
      while (!c.done) begin
        tick();
        n++;
        if (c.outstanding == 0 && cycle > last_ack_edge(c) + DELAY_LIMIT[1] + 8)
          fail_at(cycle, $sformatf("%s: aborted %s got no completion within %0d edges of its last acknowledgment (section 4.5)",
                                   what, c.name(), DELAY_LIMIT[1]));
        if (n > 4000) fail_at(cycle, $sformatf("%s: aborted %s got no completion in 4000 cycles", what, c.name()));
      end
      check_delay(c, 1, what);
    endtask

    // On every bank and both ports, in a quiet block: a command completed on
    // cin_, and an aborted command on one, two or four channels whose
    // acknowledgments come back to back, or with the last one 20 cycles late
    task probe_delays(int first_row);
      for (int bank = 0; bank < 8; bank++) begin
        int         t;
        int         u;
        bit [15:0]  mask;
        int         n;
        longint     e;
        longint     start;
        command_c   c;

        t    = 8 * (first_row + bank) + bank;
        u    = t + 64;
        mask = bank % 3 == 0 ? 16'h0001 << bank : (bank % 3 == 1 ? 16'h0101 << bank % 8 : 16'h1111 << bank % 4);
        fetch_cmd(t, bank % 2, 20, 16'h7000 + t, 0, 16'h0001 << bank);
        fetch_cmd(u, !bank[0], 21, 16'h7000 + u, 0, mask);
        tick(20);
        c = model.tag_cmd[t];
        complete_cmd(t, e);
        wait_done(c, 400);
        check_delay(c, 0, "quiet block");
        tick(20);

        c = model.tag_cmd[u];
        abort_held(u);
        tick(20);
        start = cycle + 2;
        n     = 0;
        for (int ch = 0; ch < 16; ch++) begin
          if (!mask[ch]) continue;
          n++;
          void'(send_ack(u, ch, start + n + (n == $countones(mask) && bank >= 4 ? 20 : 0)));
        end
        wait_made(c, "quiet block");
        ack_hold[u] = 1'b0;
        tick(20);
      end
    endtask

    // Tag T of one bank is aborted and its fence sent. The fence link then
    // stalls, six aborts of the bank leave one at the head of the lane's
    // queue, and channel starts of seven other commands of the bank queue
    // behind it. A finish waits only for a start of its own command, so T's
    // last acknowledgment must still bring its completion within the limit.
    task probe_finish_past_starts(int bank, int row);
      int         t;
      int         starts [$];
      int         ack_id;
      command_c   c;

      t = 8 * row + bank;
      for (int k = 7; k <= 13; k++) begin
        starts.push_back(t + 8 * k);
        void'(fetch_later(t + 8 * k, 1'b1, 14, 16'h5800 + t + 8 * k, 0, 16'h0100));
      end
      abort_and_hold_lane(t, 13, 16'h5800, c);
      foreach (starts[k]) void'(send(LK_FLASH, widen(flash_word(starts[k], 16'h0200, 1)), starts[k]));
      wait_links_quiet();
      tick(10);

      ack_id = send_ack(t, 0);
      wait_item(ack_id, 100);
      ack_hold[t] = 1'b0;
      wait_made(c, $sformatf("fence link stalled, seven starts of other commands queued in lane %0d", bank));
      sink_mode[SK_FN] = 0;
      probe_settle_fences();
      foreach (starts[k]) void'(cin_later(starts[k]));
      wait_links_quiet();
      tick(40);
    endtask

    // ---------------------------------------------------------------------------
    // Double aborts (Luque-ARS Interface, section 5.5)
    // ---------------------------------------------------------------------------

    // A second abort by tag of one command: while its fence is outstanding
    // (0, 3 and 20 cycles after the fence), from 2 cycles before to 8 after
    // its last acknowledgment, and after its completion, on every bank. The
    // command is aborted and fenced once and completes once, and every
    // second request is dropped and counted.
    task probe_second_abort(int first_row);
      int         kinds  [$];
      int         delays [$];
      bit [31:0]  aborted_before;
      bit [31:0]  aborted_after;
      bit [31:0]  dropped_before;
      bit [31:0]  dropped_after;

      // kind 0: fence outstanding, 1: around the last acknowledgment, 2: after the completion
      kinds  = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2};
      delays = '{0, 3, 20, -2, -1, 0, 1, 2, 3, 4, 6, 8, 0, 30};
      counter_value(CNT_ABORTED_TAGS, aborted_before);
      counter_value(CNT_DROPPED_REQUESTS, dropped_before);
      foreach (kinds[k]) begin
        int         t;
        int         link;
        bit [127:0] request;
        int         index;
        int         second;
        int         ack_id;
        longint     start;
        command_c   c;

        t       = 8 * (first_row + k) + k % 8;
        link    = k % 2 ? LK_HP1 : LK_HP0;
        request = widen(request_word(OP_ABORT_TAG, t, 30, 16'h3000 + k));
        fetch_cmd(t, k % 2, 30, 16'h3000 + k, 0, 16'h0041 << k % 8);
        tick(20);
        c = model.tag_cmd[t];
        abort_held(t);
        index = last_fence_index(t, 0);
        case (kinds[k])
          0: begin
            second = send(link, request, -1, fence_log_edge[index] + delays[k]);
            wait_item(second, 100);
            tick(20);
            void'(send_ack(t, k % 8));
            void'(send_ack(t, k % 8 + 6));
            wait_made(c, "second abort by tag while the fence was outstanding");
          end
          1: begin
            start  = cycle + 4;
            void'(send_ack(t, k % 8, start));
            ack_id = send_ack(t, k % 8 + 6, start + 4);
            second = send(link, request, -1, start + 4 + delays[k]);
            wait_item(ack_id, 100);
            wait_item(second, 100);
            if (item_edge[second] - item_edge[ack_id] != delays[k])
              $display("mutant_probe: second abort of tag %0d came %0d edges after the last acknowledgment instead of %0d",
                       t, item_edge[second] - item_edge[ack_id], delays[k]);
            wait_done(c, 400);
          end
          default: begin
            void'(send_ack(t, k % 8));
            void'(send_ack(t, k % 8 + 6));
            wait_made(c, "quiet block");
            tick(delays[k]);
            second = send(link, request);
            wait_item(second, 100);
          end
        endcase
        ack_hold[t] = 1'b0;
        tick(20);
        if (last_fence_index(t, fence_log_edge[index]) >= 0)
          fail_at(cycle, $sformatf("tag %0d was fenced again after a second abort by tag (section 5.5)", t));
      end

      tick(60);
      counter_value(CNT_ABORTED_TAGS, aborted_after);
      counter_value(CNT_DROPPED_REQUESTS, dropped_after);
      if (aborted_after - aborted_before != kinds.size() || dropped_after - dropped_before != kinds.size())
        fail_at(cycle, $sformatf("%0d commands each aborted twice by tag raised ABORTED_TAGS by %0d and DROPPED_REQUESTS by %0d, expected %0d each (section 5.5)",
                                 kinds.size(), aborted_after - aborted_before, dropped_after - dropped_before, kinds.size()));
      $display("mutant_probe: %0d commands aborted twice by tag, each aborted once, the second request dropped", kinds.size());
    endtask

    // Twenty-five commands of port 0, one every nine rows on every bank, are
    // matched by a controller reset or a preempt of port 0, which also
    // aborts each by tag from 12 cycles before to 12 cycles after the sweep
    // reads its row (two cycles a row). The acknowledgments wait until
    // every request is taken. Each command is aborted and fenced once, and
    // completes once after a preempt and not at all after a controller
    // reset (sections 5.4 and 5.5).
    task probe_abort_in_sweep(int op, int first_row);
      int         tags  [$];
      int         ids   [$];
      command_c   cmds  [$];
      int         swept;
      longint     e_req;
      bit [31:0]  aborted_before;
      bit [31:0]  aborted_after;
      bit [31:0]  dropped_before;
      bit [31:0]  dropped_after;
      string      what;

      what = op == OP_CTRL_RESET ? "controller reset" : "preempt";
      for (int k = 0; k < 25; k++) begin
        tags.push_back(8 * (first_row + 9 * k) + k % 8);
        void'(fetch_later(tags[k], 1'b0, 90, 16'h9000 + k, 31, 16'h0003 << k % 15));
      end
      wait_links_quiet();
      tick(20);
      foreach (tags[k]) begin
        ack_hold[tags[k]] = 1'b1;
        cmds.push_back(model.tag_cmd[tags[k]]);
      end
      counter_value(CNT_ABORTED_TAGS, aborted_before);
      counter_value(CNT_DROPPED_REQUESTS, dropped_before);

      start_polling();
      send_wait(LK_HP0, widen(op == OP_CTRL_RESET ? request_word(OP_CTRL_RESET) : request_word(OP_PREEMPT, 0, 0, 0, 0, 31)), -1, e_req);
      foreach (tags[k])
        ids.push_back(send(LK_HP0, widen(request_word(OP_ABORT_TAG, tags[k], 90, 16'h9000 + k)), -1, e_req + 2 * (first_row + 9 * k) + k - 12));
      foreach (ids[k]) wait_item(ids[k], 200);
      wait_sweep_window(2000);
      poll_on = 1'b0;
      tick(40);
      foreach (tags[k]) release_acks(tags[k]);
      if (op != OP_CTRL_RESET) foreach (cmds[k]) wait_done(cmds[k], 2000);
      probe_settle_fences();
      poll_sweeps_idle();

      swept = 0;
      foreach (cmds[k]) if (cmds[k].first_fence_edge < item_edge[ids[k]]) swept++;
      counter_value(CNT_ABORTED_TAGS, aborted_after);
      counter_value(CNT_DROPPED_REQUESTS, dropped_after);
      $display("mutant_probe: %s of port 0 and aborts by tag of its %0d commands: %0d fenced before their request, DROPPED_REQUESTS rose by %0d",
               what, tags.size(), swept, dropped_after - dropped_before);
      if (aborted_after - aborted_before != tags.size())
        fail_at(cycle, $sformatf("ABORTED_TAGS rose by %0d for %0d commands each matched by a %s and aborted by tag, expected %0d (sections 4.1, 5.5)",
                                 aborted_after - aborted_before, tags.size(), what, tags.size()));
      if (dropped_after - dropped_before < swept || dropped_after - dropped_before > tags.size())
        fail_at(cycle, $sformatf("DROPPED_REQUESTS rose by %0d for %0d aborts by tag, %0d of them of commands already fenced by the %s, expected %0d to %0d (section 4.1)",
                                 dropped_after - dropped_before, tags.size(), swept, what, swept, tags.size()));
    endtask

    // ---------------------------------------------------------------------------
    // Merges around the sweep (Luque-ARS Interface, sections 4.1 and 5.2)
    // ---------------------------------------------------------------------------

    // Twenty-five commands of port 1 in namespace 33, one every four rows
    // from first_row and on every bank, are matched by a preempt. Each first
    // takes an abort by tag from port 0, which is dropped and leaves the tag
    // in its lane with nothing to write. Sixteen cycles later an abort by tag
    // with a wrong cid from port 1, dropped as well, merges into it, sent
    // from 12 cycles before to 12 after the sweep reads the tag's row. Every
    // command must still be aborted by the sweep.
    task probe_clean_merge(int first_row);
      int         tags  [$];
      command_c   cmds  [$];
      int         ids   [$];
      longint     e_req;
      bit [31:0]  aborted_before;
      bit [31:0]  aborted_after;
      bit [31:0]  dropped_before;
      bit [31:0]  dropped_after;

      for (int k = 0; k < 25; k++) begin
        tags.push_back(8 * (first_row + 4 * k) + k % 8);
        expect_free(tags[k]);
        void'(fetch_later(tags[k], 1'b1, 93, 16'h9300 + k, 33, 16'h0001 << k % 16));
      end
      wait_links_quiet();
      tick(20);
      foreach (tags[k]) cmds.push_back(model.tag_cmd[tags[k]]);
      counter_value(CNT_ABORTED_TAGS, aborted_before);
      counter_value(CNT_DROPPED_REQUESTS, dropped_before);

      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1, 33)), -1, e_req);
      foreach (tags[k]) begin
        longint     at;
        at = e_req + 2 * (first_row + 4 * k) + k - 12;
        void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, tags[k], 93, 16'h9300 + k)), -1, at - 16));
        ids.push_back(send(LK_HP1, widen(request_word(OP_ABORT_TAG, tags[k], 93, 16'hA300 + k)), -1, at));
      end
      foreach (ids[k]) wait_item(ids[k], 400);
      wait_sweep_window(2000);
      poll_on = 1'b0;
      tick(60);
      foreach (cmds[k]) begin
        if (!aborted(cmds[k]))
          fail_at(cycle, $sformatf("%s matched the preempt but was not aborted, with an abort by tag that does not match taken %0d edges after the request plus two a row (sections 4.1, 5.2)",
                                   cmds[k].name(), item_edge[ids[k]] - (e_req + 2 * (first_row + 4 * k))));
        wait_done(cmds[k], 2000);
      end
      poll_sweeps_idle();
      tick(40);
      counter_value(CNT_ABORTED_TAGS, aborted_after);
      counter_value(CNT_DROPPED_REQUESTS, dropped_after);
      if (aborted_after - aborted_before != tags.size() || dropped_after - dropped_before != 2 * tags.size())
        fail_at(cycle, $sformatf("%0d commands matched by a preempt, each with two aborts by tag that do not match, raised ABORTED_TAGS by %0d and DROPPED_REQUESTS by %0d, expected %0d and %0d (section 4.1)",
                                 tags.size(), aborted_after - aborted_before, dropped_after - dropped_before, tags.size(), 2 * tags.size()));
      $display("mutant_probe: %0d commands matched by a preempt, with dropped aborts by tag merging around their rows' reads, were all aborted", tags.size());
    endtask

    // Four sweeps of an abort by ID that matches nothing. Around the last
    // rows of each, 24 commands of rows 250 to 252 or 253 to 255 take a
    // channel start and a transfer event on one edge and their completion on
    // cin_ 2r or 2r + 1 edges later in round r, one tag every three edges,
    // so that lookups merge into the write cycles of dirty states while the
    // tail waits for its updates. Every sweep must end, and one more must
    // then start and end (section 5.2).
    task probe_tail_merges();
      bit [31:0]  sweeps_before;
      bit [31:0]  sweeps_after;
      longint     e_req;
      longint     at;

      counter_value(CNT_SWEEPS, sweeps_before);
      for (int round = 0; round < 4; round++) begin
        int         tags [$];
        command_c   cmds [$];
        int         ids  [$];
        int         nearest;
        int         farthest;

        for (int i = 0; i < 24; i++) begin
          tags.push_back(2000 + 24 * (round % 2) + i);
          expect_free(tags[i]);
          void'(fetch_later(tags[i], i % 2, 94, 16'h9400 + 32 * round + i, 0));
        end
        wait_links_quiet();
        tick(20);
        foreach (tags[i]) cmds.push_back(model.tag_cmd[tags[i]]);

        start_polling();
        send_wait(round % 2 ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_ID, 0, 999, 16'hFFFF)), -1, e_req);
        foreach (tags[i]) begin
          at = e_req + 450 + 3 * i;
          void'(send(LK_FLASH, widen(flash_word(tags[i], 16'h0001 << (i % 16), 1)), tags[i], at));
          ids.push_back(send(LK_XFER, widen(xfer_word(tags[i])), tags[i], at));
          ids.push_back(cin_later(tags[i], at + 2 * round + i % 2));
        end
        wait_sweep_window(2000);
        poll_on = 1'b0;
        foreach (cmds[i]) wait_done(cmds[i], 400);
        nearest  = 1000;
        farthest = 0;
        for (int i = 0; i < ids.size(); i += 2) begin
          if (item_edge[ids[i + 1]] - item_edge[ids[i]] < nearest) nearest = item_edge[ids[i + 1]] - item_edge[ids[i]];
          if (item_edge[ids[i + 1]] - item_edge[ids[i]] > farthest) farthest = item_edge[ids[i + 1]] - item_edge[ids[i]];
        end
        $display("mutant_probe: tail round %0d, request at edge %0d, events from edge %0d to %0d, completions %0d to %0d edges after their events, SWEEP_BUSY clear at edge %0d",
                 round, e_req, item_edge[ids[0]], item_edge[ids[ids.size() - 2]], nearest, farthest, idle_after);
        poll_sweeps_idle();
      end

      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 999, 16'hFFFF)), -1, e_req);
      wait_sweep_window(2000);
      poll_on = 1'b0;
      poll_sweeps_idle();
      tick(40);
      counter_value(CNT_SWEEPS, sweeps_after);
      if (sweeps_after - sweeps_before != 5)
        fail_at(cycle, $sformatf("SWEEPS rose by %0d over five sweeps, four with lookups merging near their ends, expected 5 (section 6)",
                                 sweeps_after - sweeps_before));
    endtask

    // ---------------------------------------------------------------------------
    // Restarts of aborted commands (Luque-ARS Interface, sections 4.3 and 5.5)
    // ---------------------------------------------------------------------------

    command_c   restart_cmds       [$];
    int         restart_fenced     = 0;
    int         restart_dropped    = 0;
    int         restart_window     = 0;
    string      restart_fenced_at  = "";
    string      restart_dropped_at = "";

    function bit [15:0] fences_after(int tag, longint after);
      bit [15:0]  mask;
      mask = '0;
      foreach (fence_log_edge[i]) if (fence_log_edge[i] > after && fence_log_data[i][26:16] == tag) mask |= fence_log_data[i][15:0];
      return mask;
    endfunction

    // Channel ch of c started again at edge s, and the last acknowledgment
    // of the fences open before it came at edge last. A start no later than
    // that edge must be fenced again before the completion. A later one is
    // fenced again, or dropped and counted in DROPPED_EVENTS, together with
    // the done event where that too came after the finish.
    task restart_check(command_c c, int ch, longint s, longint last, bit [31:0] dropped_before, string what);
      bit [31:0]  dropped_after;
      longint     rise;

      wait_done(c, 2000);
      tick(40);
      counter_value(CNT_DROPPED_EVENTS, dropped_after);
      rise = longint'(dropped_after) - longint'(dropped_before);

      if (c.last_fence[ch] > s) begin
        if (c.last_ack[ch] <= c.last_fence[ch] || c.cpl_edge <= c.last_ack[ch])
          fail_at(cycle, $sformatf("%s: %s completed at edge %0d, but channel %0d, started again at edge %0d and fenced again at edge %0d, was acknowledged at edge %0d (section 4.3)",
                                   what, c.name(), c.cpl_edge, ch, s, c.last_fence[ch], c.last_ack[ch]));
        if (rise != 0)
          fail_at(cycle, $sformatf("%s: channel %0d of %s was started again at edge %0d and fenced again, yet DROPPED_EVENTS rose by %0d (section 5.5)",
                                   what, ch, c.name(), s, rise));
        restart_fenced++;
        restart_fenced_at = $sformatf("%s %0d", restart_fenced_at, s - last);
        if (s > last) restart_window++;
      end else begin
        if (s <= last)
          fail_at(cycle, $sformatf("%s: %s completed at edge %0d, but channel %0d, started again at edge %0d and no later than the last acknowledgment at edge %0d, got no further fence (sections 4.3, 5.5)",
                                   what, c.name(), c.cpl_edge, ch, s, last));
        else if (rise < 1 || rise > 2)
          fail_at(cycle, $sformatf("%s: channel %0d of %s, started again at edge %0d after the last acknowledgment at edge %0d, got no further fence, and DROPPED_EVENTS rose by %0d, expected the start dropped and counted (section 5.5)",
                                   what, ch, c.name(), s, last, rise));
        restart_dropped++;
        restart_dropped_at = $sformatf("%s %0d", restart_dropped_at, s - last);
      end
    endtask

    // Every channel of acks but last acknowledges at one edge, and last
    // acknowledges last_after edges later. Channel ch reports done and starts
    // again restart_at edges after that first edge.
    task restart_round(command_c c, int ch, bit [15:0] acks, int last, int last_after, int restart_at, string what);
      int         t;
      int         ack_ids [16];
      int         start_id;
      longint     start;
      longint     own;
      bit [31:0]  dropped_before;

      t = c.tag;
      counter_value(CNT_DROPPED_EVENTS, dropped_before);
      late_flash[t] = 1'b1;
      start         = cycle + 4;
      for (int k = 0; k < 16; k++) if (acks[k] && k != last) ack_ids[k] = send_ack(t, k, start);
      ack_ids[last] = send_ack(t, last, start + last_after);
      void'(send(LK_FLASH, widen(flash_word(t, 16'h0001 << ch, 2)), t, start + restart_at - 1));
      start_id = send(LK_FLASH, widen(flash_word(t, 16'h0001 << ch, 1)), t, start + restart_at);
      wait_item(start_id, 100);
      for (int k = 0; k < 16; k++) if (acks[k]) wait_item(ack_ids[k], 100);
      ack_hold[t] = 1'b0;

      own = c.last_ack[ch];
      if (item_edge[start_id] < own)
        fail_at(cycle, $sformatf("bench: channel %0d of tag %0d started again at edge %0d, before its acknowledgment at edge %0d",
                                 ch, t, item_edge[start_id], own));
      restart_check(c, ch, item_edge[start_id], item_edge[ack_ids[last]], dropped_before, what);
      late_flash[t] = 1'b0;
    endtask

    // Nine commands of port 0 from row first_row on, one channel each, all
    // aborted by one preempt or one abort by ID, with every fence held
    task restart_swept(int op, int first_row);
      longint     e_req;
      int         index;

      restart_cmds.delete();
      for (int k = 0; k < 9; k++) begin
        int         t;
        t = 8 * (first_row + k) + k % 8;
        expect_free(t);
        ack_hold[t] = 1'b1;
        if (op == OP_PREEMPT) void'(fetch_later(t, 1'b0, 51, 16'hB100 + k, 38, 16'h0001 << k));
        else                  void'(fetch_later(t, 1'b0, 52, 16'hB200, 0, 16'h0001 << k));
      end
      wait_links_quiet();
      tick(20);
      for (int k = 0; k < 9; k++) restart_cmds.push_back(model.tag_cmd[8 * (first_row + k) + k % 8]);

      start_polling();
      if (op == OP_PREEMPT) send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1'b0, 38)), -1, e_req);
      else                  send_wait(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 52, 16'hB200)), -1, e_req);
      foreach (restart_cmds[k]) begin
        wait_fence(restart_cmds[k].tag, e_req, index, 2000);
        withdraw_acks(restart_cmds[k].tag);
      end
      wait_sweep_window(2000);
      poll_on = 1'b0;
    endtask

    task restart_summary(string what, bit window);
      $display("mutant_probe: restarts %s: %0d fenced again (at%s), %0d dropped after the finish (at%s), edges after the last acknowledgment",
               what, restart_fenced, restart_fenced_at, restart_dropped, restart_dropped == 0 ? " none" : restart_dropped_at);
      if (window && restart_window == 0)
        fail_at(cycle, $sformatf("bench: no restart %s fell between the last acknowledgment and the finish", what));
      restart_fenced     = 0;
      restart_dropped    = 0;
      restart_window     = 0;
      restart_fenced_at  = "";
      restart_dropped_at = "";
    endtask

    // A channel of an aborted command is fenced, acknowledges, reports done
    // and starts again for the same command, one command per offset:
    //   rows 150 to 158  abort by tag, one channel, started again 0 to 8
    //                    edges after its acknowledgment
    //   rows 160 to 168  the same with a second channel acknowledging 10
    //                    edges after the first
    //   rows 170 to 178  as rows 150 to 158, aborted by a preempt
    //   rows 180 to 188  aborted by an abort by ID, with a channel gained
    //                    before the first acknowledgment, so that a further
    //                    round follows, and the first channel started again
    //                    from 4 edges before to 4 after that round's last
    //                    acknowledgment
    task probe_restarts();
      for (int k = 0; k < 9; k++) begin
        int         t;
        command_c   c;
        t = 8 * (150 + k) + k % 8;
        expect_free(t);
        fetch_cmd(t, k % 2, 50, 16'hB000 + k, 0, 16'h0001 << k);
        c = model.tag_cmd[t];
        abort_held(t);
        restart_round(c, k, 16'h0001 << k, k, 0, k, "abort by tag, one channel");
      end
      restart_summary("after an abort by tag, one channel", 1'b1);

      for (int k = 0; k < 9; k++) begin
        int         t;
        int         other;
        command_c   c;
        t     = 8 * (160 + k) + k % 8;
        other = (k + 8) % 16;
        expect_free(t);
        fetch_cmd(t, k % 2, 50, 16'hB080 + k, 0, (16'h0001 << k) | (16'h0001 << other));
        c = model.tag_cmd[t];
        abort_held(t);
        restart_round(c, k, (16'h0001 << k) | (16'h0001 << other), other, 10, k, "abort by tag, second channel acknowledged last");
      end
      restart_summary("after an abort by tag, second channel acknowledged last", 1'b0);

      restart_swept(OP_PREEMPT, 170);
      foreach (restart_cmds[k]) restart_round(restart_cmds[k], k, 16'h0001 << k, k, 0, k, "preempt, one channel");
      poll_sweeps_idle();
      restart_summary("after a preempt, one channel", 1'b1);

      restart_swept(OP_ABORT_ID, 180);
      foreach (restart_cmds[k]) begin
        command_c   c;
        int         gained;
        int         start_id;
        int         ack_id;
        int         index;
        bit [15:0]  round;
        c      = restart_cmds[k];
        gained = k + 7;
        start_id = send(LK_FLASH, widen(flash_word(c.tag, 16'h0001 << gained, 1)), c.tag);
        wait_item(start_id, 100);
        ack_id = send_ack(c.tag, k, item_edge[start_id] + 2);
        wait_item(ack_id, 100);
        wait_fence(c.tag, item_edge[ack_id], index, 400);
        tick(10);
        withdraw_acks(c.tag);
        round = fences_after(c.tag, item_edge[ack_id]);
        if (!round[gained])
          fail_at(cycle, $sformatf("further fences of %s name 0x%04h, expected channel %0d, started after the abort (section 4.3)",
                                   c.name(), round, gained));
        restart_round(c, k, round, gained, 8, 4 + k, "abort by ID, around the last acknowledgment of a further round");
      end
      poll_sweeps_idle();
      restart_summary("after an abort by ID, around a further round", 1'b0);
    endtask

    // ---------------------------------------------------------------------------
    // Queued preempts, lane traffic beside a sweep, the last buffer entry
    // ---------------------------------------------------------------------------

    // Three preempts of port 1 in namespaces 2, 6 and 10 wait in its host
    // port behind a full sweep queue, so that each in turn is held behind
    // the one before it. Four commands of port 0 stand in each of those
    // namespaces and four in each namespace that differs only in bit 1.
    // Only the commands in the preempts' namespaces may be aborted (section
    // 4.1).
    task probe_queued_preempts();
      int         nsids [3] = '{2, 6, 10};
      command_c   hit   [$];
      command_c   miss  [$];
      longint     e;

      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 4; j++) begin
          int         t;
          t = 1600 + 16 * (4 * k + j) + j;
          expect_free(t);
          expect_free(t + 8);
          void'(fetch_later(t, 1'b0, 95, 16'h9500 + t, nsids[k], 16'h0001 << j));
          void'(fetch_later(t + 8, 1'b0, 95, 16'h9500 + t + 8, nsids[k] & ~2, 16'h0010 << j));
        end
      end
      wait_links_quiet();
      tick(20);
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 4; j++) begin
          hit.push_back(model.tag_cmd[1600 + 16 * (4 * k + j) + j]);
          miss.push_back(model.tag_cmd[1600 + 16 * (4 * k + j) + j + 8]);
        end
      end

      fill_sweep_queue();
      foreach (nsids[k]) void'(send(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1'b0, nsids[k]))));
      wait_links_quiet();
      poll_sweeps_idle();
      tick(40);
      foreach (hit[i]) begin
        if (!aborted(hit[i]))
          fail_at(cycle, $sformatf("%s was not aborted by a queued preempt of its namespace (section 4.1)", hit[i].name()));
        wait_done(hit[i], 2000);
      end
      foreach (miss[i]) complete_cmd(miss[i].tag, e);
      foreach (miss[i]) wait_done(miss[i], 400);
      $display("mutant_probe: three queued preempts of port 1 aborted %0d commands and left %0d of the neighbouring namespaces", hit.size(), miss.size());
    endtask

    // A preempt runs, and once the sweep has read row 100, matching commands
    // are fetched on rows 33 and 34 of every bank, one edge apart, which the
    // sweep must still abort (section 5.2). Every channel of each fence is
    // acknowledged from the edge after its transfer, and no channel may be
    // fenced again while its fence is outstanding.
    task probe_fetch_pairs_in_sweep();
      int         tags [$];
      int         ids  [$];
      bit         mine [int];
      int         seen;
      int         n;
      longint     e_req;

      for (int b = 0; b < 8; b++) begin
        for (int row = 33; row <= 34; row++) begin
          expect_free(8 * row + b);
          tags.push_back(8 * row + b);
          mine[8 * row + b] = 1'b1;
          ack_hold[8 * row + b] = 1'b1;
        end
      end

      preempt_polled(1, 34, e_req);
      foreach (tags[i]) ids.push_back(fetch_later(tags[i], 1'b0, 96, 16'h9600 + i, 34, 16'h0001 << (2 * (i / 2) + i % 2), e_req + 200 + 4 * (i / 2) + i % 2));
      seen = fence_log_edge.size();
      n    = 0;
      foreach (ids[i]) begin
        wait_item(ids[i], 400);
        while (!item_cmd[ids[i]].done) begin
          for (; seen < fence_log_edge.size(); seen++) begin
            int         t;
            t = fence_log_data[seen][26:16];
            if (!mine.exists(t)) continue;
            withdraw_acks(t);
            for (int ch = 0; ch < 16; ch++) if (fence_log_data[seen][ch]) void'(send_ack(t, ch));
          end
          tick();
          n++;
          if (n > 3000) fail_at(cycle, $sformatf("%s, fetched during a preempt of its namespace, got no completion (section 5.2)", item_cmd[ids[i]].name()));
        end
        if (!aborted(item_cmd[ids[i]]))
          fail_at(cycle, $sformatf("%s, fetched during a preempt of its namespace, was not aborted (section 5.2)", item_cmd[ids[i]].name()));
      end
      wait_sweep_window(2000);
      poll_on = 1'b0;
      foreach (tags[i]) release_acks(tags[i]);
      poll_sweeps_idle();
      $display("mutant_probe: %0d commands fetched in pairs into a preempt, each fence acknowledged at once", tags.size());
    endtask

    // A preempt aborts the bank 7 commands on rows 15, 31 and every
    // sixteenth row after, except row 47. Meanwhile commands on rows 32 to
    // 46 of bank 7 are fetched and completed over and over, and the command
    // on row 47 stays live. That command must then complete normally.
    task probe_bank_churn_in_sweep();
      command_c   swept [$];
      command_c   kept;
      longint     e_req;
      longint     e;
      int         n;
      int         rounds;

      for (int row = 15; row < 256; row += 16) begin
        if (row == 47) continue;
        expect_free(8 * row + 7);
        void'(fetch_later(8 * row + 7, 1'b0, 97, 16'h9700 + row, 35, 16'h0004));
      end
      expect_free(383);
      void'(fetch_later(383, 1'b1, 97, 16'h97FF, 0));
      wait_links_quiet();
      tick(20);
      for (int row = 15; row < 256; row += 16) if (row != 47) swept.push_back(model.tag_cmd[8 * row + 7]);
      kept = model.tag_cmd[383];

      preempt_polled(1, 35, e_req);
      n      = 0;
      rounds = 0;
      while (idle_after == NEVER) begin
        for (int row = 32; row < 47; row++) begin
          int         t;
          t = 8 * row + 7;
          if (model.open_count[t] == 0 && tag_busy[t] == 0) begin
            cid_serial++;
            void'(fetch_later(t, 1'b1, 97, cid_serial, 0));
            rounds++;
          end else begin
            try_complete(t);
          end
        end
        tick();
        n++;
        if (n > 2000) fail_at(cycle, "SWEEP_BUSY did not fall within 2000 cycles (section 5.2)");
      end
      poll_on = 1'b0;
      wait_links_quiet();
      for (int row = 32; row < 47; row++) try_complete(8 * row + 7);
      foreach (swept[i]) wait_done(swept[i], 2000);
      complete_cmd(383, e);
      wait_done(kept, 400);
      $display("mutant_probe: %0d fetches on rows 32 to 46 of bank 7 during a preempt of rows 15 to 255, row 47 completed normally", rounds);
    endtask

    // A preempt matches the bank 2 commands of port 0 on every fourth row
    // from 0 to 124. Meanwhile port 1 aborts by tag its own commands on rows
    // 2, 6, 10 and so on of that bank, each on the edge of a channel start
    // of the same tag, so that the lane applies the abort right behind the
    // start. The pairs come every eight edges, shifted by 0 to 7 edges, so
    // that some aborts reach the abort flags in the cycles in which the
    // sweep reads matching rows. Every matching command must be aborted.
    task probe_aborts_beside_sweep();
      command_c   swept  [$];
      command_c   direct [$];
      int         ids    [$];
      longint     e_req;

      for (int row = 0; row < 128; row += 2) begin
        int         t;
        t = 8 * row + 2;
        expect_free(t);
        if (row % 4 == 0) void'(fetch_later(t, 1'b0, 98, 16'h9800 + row, 36, 16'h0001 << (row % 16)));
        else              void'(fetch_later(t, 1'b1, 98, 16'h9800 + row, 0, 16'h0001 << (row % 16)));
      end
      wait_links_quiet();
      tick(20);
      for (int row = 0; row < 128; row += 2) begin
        if (row % 4 == 0) swept.push_back(model.tag_cmd[8 * row + 2]);
        else              direct.push_back(model.tag_cmd[8 * row + 2]);
      end

      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, 1'b0, 36)), -1, e_req);
      foreach (direct[i]) begin
        longint     at;
        at = e_req + 8 * i + i % 8;
        void'(send(LK_FLASH, widen(flash_word(direct[i].tag, 16'h0002 << (2 * i % 15), 1)), direct[i].tag, at));
        ids.push_back(send(LK_HP1, widen(request_word(OP_ABORT_TAG, direct[i].tag, 98, direct[i].cid)), -1, at));
      end
      foreach (ids[i]) wait_item(ids[i], 400);
      wait_sweep_window(2000);
      poll_on = 1'b0;
      tick(40);
      foreach (swept[i]) begin
        if (!aborted(swept[i]))
          fail_at(cycle, $sformatf("%s matched a preempt but was not aborted, with aborts by tag of its bank running alongside (section 4.1)", swept[i].name()));
        wait_done(swept[i], 2000);
      end
      foreach (direct[i]) wait_done(direct[i], 2000);
      poll_sweeps_idle();
      $display("mutant_probe: preempt of %0d bank 2 commands with %0d aborts by tag of that bank alongside, taken from edge %0d to %0d after the request",
               swept.size(), direct.size(), item_edge[ids[0]] - e_req, item_edge[ids[ids.size() - 1]] - e_req);
    endtask

    // A preempt of port 0's namespace 37 matches the bank 2 commands on
    // rows 128 to 255, so that the sweep sets abort flags of bank 2 in
    // nearly every cycle of its second half. Meanwhile lane 2 takes
    // matching fetches on the odd rows 1 to 71, which its key check aborts
    // on write, and aborts port 1's commands on the even rows 0 to 30 by
    // tag, half of them on the edge of a channel start of the same tag. The
    // lane thus sets abort flags of other rows in the cycles in which the
    // sweep sets them. The stream fits the lane's slots, so that it ends
    // before the last row read. Every matching command must be aborted
    // with exactly one fence, and every command aborted by tag with one.
    task probe_lane_flags_in_sweep();
      command_c   swept   [$];
      command_c   direct  [$];
      command_c   fetched [$];
      int         ids     [$];
      int         late;
      longint     e_req;
      longint     e_last;

      for (int row = 0; row < 256; row++) expect_free(8 * row + 2);
      for (int row = 128; row < 256; row++) void'(fetch_later(8 * row + 2, 1'b0, 99, 16'h9900 + row, 37, 16'h0001 << (row % 16)));
      for (int row = 0; row < 32; row += 2) void'(fetch_later(8 * row + 2, 1'b1, 99, 16'h9A00 + row, 0, 16'h0001 << (row % 16)));
      wait_links_quiet();
      tick(40);
      for (int row = 128; row < 256; row++) swept.push_back(model.tag_cmd[8 * row + 2]);
      for (int row = 0; row < 32; row += 2) direct.push_back(model.tag_cmd[8 * row + 2]);

      // lane 2 traffic while the sweep reads rows 128 to 255
      start_polling();
      send_wait(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1'b0, 37)), -1, e_req);
      for (int i = 0; i < 36; i++) begin
        int         t;
        t = 8 * (2 * i + 1) + 2;
        ids.push_back(send(LK_FETCH, widen(fetch_word(t, 1'b0, 99, 16'h9B00 + i, 37)), t, e_req + 248 + 7 * i));
      end
      foreach (direct[i]) begin
        longint     at;
        at = e_req + 252 + 16 * i + i % 3;
        if (i % 2 == 0) void'(send(LK_FLASH, widen(flash_word(direct[i].tag, 16'h0002 << (i % 15), 1)), direct[i].tag, at));
        void'(send(LK_HP1, widen(request_word(OP_ABORT_TAG, direct[i].tag, 99, direct[i].cid)), -1, at));
      end
      foreach (ids[i]) begin
        wait_item(ids[i], 800);
        fetched.push_back(item_cmd[ids[i]]);
      end
      e_last = item_edge[ids[ids.size() - 1]];
      wait_sweep_window(3000);
      poll_on = 1'b0;

      // Only fetches that the model holds certain to be aborted are judged,
      // because one taken near the end of the sweep may come after it.
      for (int n = 0; n < 2000; n++) begin
        int         missing;
        missing = 0;
        foreach (swept[i]) if (!aborted(swept[i])) missing++;
        foreach (fetched[i]) if (fetched[i].abort_certain && !aborted(fetched[i])) missing++;
        foreach (direct[i]) if (!aborted(direct[i])) missing++;
        if (missing == 0) break;
        tick();
      end
      foreach (swept[i]) begin
        if (!aborted(swept[i]))
          fail_at(cycle, $sformatf("%s matched a preempt but was not aborted, with lane 2 setting abort flags beside the sweep (Luque-ARS Interface, section 5.2)", swept[i].name()));
        else if (fence_count(swept[i].tag, e_req) != 1)
          fail_at(cycle, $sformatf("%s, matched by a preempt, took %0d fences (section 5.2)", swept[i].name(), fence_count(swept[i].tag, e_req)));
      end
      late = 0;
      foreach (fetched[i]) begin
        if (!fetched[i].abort_certain) begin
          late++;
        end else if (!aborted(fetched[i])) begin
          fail_at(cycle, $sformatf("%s, fetched during a preempt of its namespace, was not aborted (section 5.2)", fetched[i].name()));
        end else if (fence_count(fetched[i].tag, e_req) != 1) begin
          fail_at(cycle, $sformatf("%s, fetched during a preempt of its namespace, took %0d fences (section 5.2)", fetched[i].name(),
                                   fence_count(fetched[i].tag, e_req)));
        end
      end
      foreach (direct[i]) begin
        if (!aborted(direct[i]) || fence_count(direct[i].tag, e_req) != 1)
          fail_at(cycle, $sformatf("%s, aborted by tag during a preempt, took %0d fences (section 5.2)", direct[i].name(), fence_count(direct[i].tag, e_req)));
      end
      foreach (swept[i]) wait_done(swept[i], 3000);
      foreach (direct[i]) wait_done(direct[i], 3000);
      poll_sweeps_idle();
      $display("mutant_probe: preempt of %0d bank 2 commands, %0d aborts by tag and %0d matching fetches of that bank from edge %0d to %0d after the request, %0d fetches after the window",
               swept.size(), direct.size(), fetched.size(), item_edge[ids[0]] - e_req, e_last - e_req, late);
    endtask

    // Completions of port 1 are sent one at a time while both hosts are
    // stalled, until one waits on cin_, and made completions of port 0 then
    // take the last free entries of the buffer (section 4.5). Once the hosts
    // take completions again, the waiting completion is the first to take a
    // free entry. Both hosts stall again, so that the made completions of
    // port 0 hold the waiting one in the buffer, and port 1 sends a
    // controller reset. None of its completions may be posted after that
    // (section 5.4).
    task probe_full_buffer_reset(int made);
      command_c   made_cmds [$];
      int         ids       [$];
      int         waiting;
      int         taken;
      int         n;
      longint     e;

      for (int k = 0; k < 256; k++) begin
        expect_free(1280 + k);
        void'(fetch_later(1280 + k, 1'b1, 99, 16'hA000 + k, 0));
      end
      for (int k = 0; k < made; k++) begin
        expect_free(1536 + k);
        void'(fetch_later(1536 + k, 1'b0, 99, 16'hA400 + k, 0, 16'h0001 << (k % 16)));
      end
      wait_links_quiet();
      tick(20);
      for (int k = 0; k < made; k++) made_cmds.push_back(model.tag_cmd[1536 + k]);

      probe_stall_hosts();
      waiting = -1;
      taken   = 0;
      for (int k = 0; k < 256 && waiting < 0; k++) begin
        int         id;
        id = cin_later(1280 + k);
        n  = 0;
        while (!sent(id) && n < 100) begin
          tick();
          n++;
        end
        if (sent(id)) taken++;
        else          waiting = id;
      end
      if (waiting < 0) fail_at(cycle, "cin_ready stayed high for 256 completions held for a stalled host (section 4.5)");
      foreach (made_cmds[k]) ids.push_back(abort_later(made_cmds[k].tag));
      foreach (ids[k]) wait_item(ids[k], 400);
      probe_settle_fences();

      probe_release_hosts();
      watchdog_on = 1'b0;
      wait_item(waiting, 2000);
      probe_stall_hosts();
      tick(30);
      start_polling();
      send_wait(LK_HP1, widen(request_word(OP_CTRL_RESET)), -1, e);
      wait_sweep_window(4000);
      poll_on = 1'b0;
      tick(100);
      probe_release_hosts();
      foreach (made_cmds[k]) wait_done(made_cmds[k], 2000);
      $display("mutant_probe: %0d completions of port 1 taken with both hosts stalled, %0d made completions of port 0, then a controller reset of port 1 with the next completion held",
               taken, made);
    endtask

    // Completions of port 1 fill the buffer from entry 0 with both hosts
    // stalled, and those numbered lo to hi, which take the entries around
    // 130, are of port 0. Answers of port 1 are taken after them, and each
    // completion must still post to its own owner (section 4.5).
    task probe_entry_ports(int first_tag, int count, int lo, int hi);
      for (int k = 0; k < count; k++) begin
        expect_free(first_tag + k);
        void'(fetch_later(first_tag + k, !(k >= lo && k <= hi), 13, 16'hB000 + k, 0));
      end
      wait_links_quiet();
      tick(20);

      probe_stall_hosts();
      for (int k = 0; k < count; k++) void'(cin_later(first_tag + k));
      wait_links_quiet();
      tick(60);
      probe_release_hosts();
      $display("mutant_probe: %0d completions taken with both hosts stalled, numbers %0d to %0d of port 0 among port 1",
               count, lo, hi);
    endtask

    // The command on row 16 of a bank is aborted on channels 0 and 1, and
    // only channel 0 acknowledges. The command on row 33 gains channel 3
    // after its abort, so its fence done sets its service bit, and the
    // service scan reaches row 33 straight from the group of row 16. Row 33
    // must get its further fence, and row 16 no second fence of channel 0
    // (section 4.3).
    task probe_service_after_scan(int bank);
      command_c   held;
      command_c   served;
      int         held_ack;
      int         start_id;
      int         ack_id;

      expect_free(8 * 16 + bank);
      expect_free(8 * 33 + bank);
      fetch_cmd(8 * 16 + bank, 1'b0, 14, 16'hC100 + bank, 0, 16'h0003);
      fetch_cmd(8 * 33 + bank, 1'b1, 14, 16'hC200 + bank, 0, 16'h0004);
      tick(20);
      held   = model.tag_cmd[8 * 16 + bank];
      served = model.tag_cmd[8 * 33 + bank];

      abort_held(held.tag);
      held_ack = send_ack(held.tag, 0);
      wait_item(held_ack, 100);
      abort_held(served.tag);
      start_id = send(LK_FLASH, widen(flash_word(served.tag, 16'h0008, 1)), served.tag);
      wait_item(start_id, 100);
      ack_id = send_ack(served.tag, 2, item_edge[start_id] + ACK_GAP);
      wait_item(ack_id, 100);
      release_acks(served.tag);
      wait_done(served, 1000);
      tick(20);

      if (last_fence_index(held.tag, item_edge[held_ack]) >= 0)
        fail_at(cycle, $sformatf("%s was fenced again after channel 0 acknowledged, with channel 1 outstanding and no channel gained (section 4.3)",
                                 held.name()));
      void'(send_ack(held.tag, 1));
      release_acks(held.tag);
      wait_done(held, 1000);
      tick(20);
    endtask

    // Port 1's controller reset drops tag H of each bank with its
    // acknowledgment held, and a fetch that reuses H then waits at the head
    // of the lane's queue until that command finishes (Luque-ARS
    // Specification, section 4.4). Channel starts of six other commands
    // and one of aborted tag S fill the queue behind it, so that a start
    // sits in every entry but the fetch's. Aborted tag F has no start
    // of its own waiting, so its last acknowledgment must bring its
    // completion within the limit, while S must have its new channel fenced
    // before its completion (Luque-ARS Interface, sections 4.5 and 5.5).
    task probe_finish_behind_fetch(int row);
      int         holder   [8];
      int         finished [8];
      int         started  [8];
      int         others   [$];
      int         reuses   [$];
      int         ack_id;
      int         live_port1;
      longint     e;
      command_c   dropped   [8];
      command_c   restarted [8];
      command_c   c;

      live_port1 = 0;
      foreach (model.tag_cmd[t]) if (model.tag_cmd[t] != null && model.tag_cmd[t].owner) live_port1++;
      for (int bank = 0; bank < 8; bank++) begin
        holder[bank]   = 8 * row + bank;
        finished[bank] = 8 * (row + 1) + bank;
        started[bank]  = 8 * (row + 2) + bank;
        ack_hold[holder[bank]] = 1'b1;
        void'(fetch_later(holder[bank], 1'b1, 50, 16'h6000 + holder[bank], 0, 16'h0001));
        void'(fetch_later(finished[bank], 1'b0, 51, 16'h6000 + finished[bank], 0, 16'h0001));
        void'(fetch_later(started[bank], 1'b0, 51, 16'h6000 + started[bank], 0, 16'h0001));
        for (int k = 0; k < 6; k++) begin
          others.push_back(8 * (row + 3 + k) + bank);
          void'(fetch_later(others[$], 1'b0, 52, 16'h6000 + others[$], 0, 16'h0100));
        end
      end
      wait_links_quiet();
      tick(20);
      for (int bank = 0; bank < 8; bank++) begin
        abort_held(finished[bank]);
        abort_held(started[bank]);
      end

      // holders dropped, acknowledgments kept back
      for (int bank = 0; bank < 8; bank++) dropped[bank] = model.tag_cmd[holder[bank]];
      start_polling();
      send_wait(LK_HP1, widen(request_word(OP_CTRL_RESET)), -1, e);
      wait_sweep_window(3000);
      poll_on = 1'b0;
      poll_sweeps_idle();
      for (int bank = 0; bank < 8; bank++) begin
        if (dropped[bank].outstanding == 0)
          fail_at(cycle, $sformatf("%s has no fence outstanding after port 1's controller reset at edge %0d (section 5.4)",
                                   dropped[bank].name(), e));
        withdraw_acks(holder[bank]);
      end

      // reusing fetches, then starts queued behind them
      for (int bank = 0; bank < 8; bank++)
        reuses.push_back(send(LK_FETCH, widen(fetch_word(holder[bank], 1'b1, 53, 16'h6100 + holder[bank], 0)), holder[bank]));
      wait_links_quiet();
      tick(10);
      foreach (others[k]) void'(send(LK_FLASH, widen(flash_word(others[k], 16'h0200, 1)), others[k]));
      for (int bank = 0; bank < 8; bank++) void'(send(LK_FLASH, widen(flash_word(started[bank], 16'h0002, 1)), started[bank]));
      wait_links_quiet();
      tick(10);

      for (int bank = 0; bank < 8; bank++) begin
        c = model.tag_cmd[finished[bank]];
        ack_id = send_ack(finished[bank], 0);
        wait_item(ack_id, 100);
        release_acks(finished[bank]);
        wait_made(c, $sformatf("lane %0d held by a reusing fetch, starts of other commands queued", bank));
        tick(10);

        restarted[bank] = model.tag_cmd[started[bank]];
        ack_id = send_ack(started[bank], 0);
        wait_item(ack_id, 100);
        release_acks(started[bank]);
        tick(30);
      end

      // holders finish, the lanes move on
      for (int bank = 0; bank < 8; bank++) begin
        for (int ch = 0; ch < 16; ch++) if (dropped[bank].outstanding[ch]) void'(send_ack(holder[bank], ch));
        release_acks(holder[bank]);
      end
      wait_links_quiet();
      tick(100);
      foreach (reuses[k]) begin
        wait_item(reuses[k], 100);
        c = model.tag_cmd[holder[k]];
        if (c == null || c.fetch_edge < item_edge[reuses[k]])
          fail_at(cycle, $sformatf("bench: the model did not create the command of tag %0d fetched at edge %0d", holder[k], item_edge[reuses[k]]));
        void'(cin_later(holder[k]));
      end
      foreach (others[k]) void'(cin_later(others[k]));
      wait_links_quiet();
      foreach (restarted[bank]) wait_done(restarted[bank], 1000);
      $display("mutant_probe: lanes held by fetches that reuse dropped tags, %0d other commands of port 1 live at the reset", live_port1);
    endtask

    task test_mutant_probe();
      command_c   c;
      longint     e;
      longint     start;

      max_cycles    = 60000;
      ack_delay_min = 2;
      ack_delay_max = 8;
      power_on();

      // Neighbour rows of bank 2. Aborts on rows 181 and 190 must leave the
      // command on row 180 of the same bank untouched.
      fetch_cmd(1442, 1'b0, 3, 16'h0342, 0, 16'h0002);
      fetch_cmd(1450, 1'b0, 3, 16'h0350, 0, 16'h0004);
      fetch_cmd(1522, 1'b1, 4, 16'h0422, 0);
      tick(40);
      probe_quiet_abort(1450, "bank 2 row 181");
      probe_quiet_abort(1522, "bank 2 row 190");
      c = model.tag_cmd[1442];
      complete_cmd(1442, e);
      wait_done(c, 400);
      check_delay(c, 0, "quiet block");
      tick(40);

      // Updates of one bank from two links on one edge, or one edge apart.
      // Both must be applied while the block stays quiet.
      fetch_cmd(165, 1'b0, 5, 16'h1650, 0, 16'h0001);
      fetch_cmd(181, 1'b1, 5, 16'h1810, 0, 16'h0010);
      fetch_cmd(197, 1'b0, 5, 16'h1970, 0, 16'h0100);
      fetch_cmd(205, 1'b0, 5, 16'h2050, 0);
      for (int apart = 1; apart <= 4; apart++) fetch_cmd(301 + 8 * apart, 1'b1, 5, 16'h3000 + apart, 0);
      tick(40);
      probe_same_bank(LK_FETCH, widen(fetch_word(173, 1'b1, 6, 16'h1730, 0)), 173, LK_XFER, widen(xfer_word(165)), 165, 0, 173,
                      "fetch and transfer event of bank 5 on one edge");
      probe_same_bank(LK_FETCH, widen(fetch_word(189, 1'b1, 6, 16'h1890, 0)), 189, LK_XFER, widen(xfer_word(181)), 181, 1, 189,
                      "transfer event of bank 5 one edge after a fetch");
      probe_same_bank(LK_FLASH, widen(flash_word(197, 16'h0200, 1)), 197, LK_XFER, widen(xfer_word(165)), 165, 0, 197,
                      "flash and transfer event of bank 5 on one edge");

      // A request held for a cycle behind a fetch of its bank, while a
      // transfer event of that bank arrives after it
      for (int port = 0; port < 2; port++) begin
        int         t;
        t     = port == 0 ? 213 : 221;
        start = cycle + 3;
        void'(send(LK_FETCH, widen(fetch_word(t, port[0], 6, 16'h2000 + t, 0)), t, start));
        void'(send(port == 0 ? LK_HP0 : LK_HP1, widen(request_word(OP_ABORT_TAG, 205, 5, 16'h0BAD)), -1, start));
        void'(send(LK_XFER, widen(xfer_word(165)), 165, start + 1));
        tick(60);
        probe_quiet_abort(t, $sformatf("fetch and request of port %0d on one edge, then a transfer event, all of bank 5", port));
        tick(20);
      end

      // The same with the held request on port 1 and a younger one on port 0
      fetch_cmd(210, 1'b0, 5, 16'h2100, 0);
      tick(20);
      start = cycle + 3;
      void'(send(LK_FETCH, widen(fetch_word(218, 1'b0, 6, 16'h2180, 0)), 218, start));
      void'(send(LK_HP1, widen(request_word(OP_ABORT_TAG, 210, 5, 16'h0BAD)), -1, start));
      void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, 210, 5, 16'h0BAD)), -1, start + 1));
      tick(60);
      probe_quiet_abort(218, "fetch and request of port 1 on one edge, then a request of port 0, all of bank 2");
      tick(20);

      // a completion and a transfer event of bank 5, one to four edges apart
      for (int apart = 1; apart <= 4; apart++) begin
        int         t;
        t = 237 + 8 * apart;
        fetch_cmd(t, 1'b0, 5, 16'h2000 + t, 0, 16'h0001);
        tick(20);
        c = model.tag_cmd[t];
        probe_same_bank(LK_CIN, cin_word(t, c.sqid, c.cid, 0, 32'hCAFE_0000 + t), t, LK_XFER, widen(xfer_word(165)), 165, apart, 301 + 8 * apart,
                        $sformatf("completion and transfer event of bank 5 %0d edges apart", apart));
      end
      for (int t = 165; t <= 349; t += 8) if (model.tag_cmd[t] != null) complete_cmd(t, e);
      tick(100);

      // completions of one bank queued behind each other on cin_
      for (int late = 4; late < 12; late++) probe_cin_burst(151 + 12 * (late - 4), 14, late);
      tick(100);

      // Made completions of port 0 behind 185 completions of port 1, with
      // both hosts stalled, so that they take buffer indices near 183
      probe_fetch_range(256, 440, 1'b1);
      probe_fetch_range(450, 459, 1'b0, 16'h0008);
      probe_stall_hosts();
      for (int t = 256; t <= 440; t++) try_complete(t);
      wait_links_quiet();
      tick(60);
      for (int t = 450; t <= 459; t++) begin
        c = model.tag_cmd[t];
        void'(send(LK_HP0, widen(request_word(OP_ABORT_TAG, t, c.sqid, c.cid))));
      end
      wait_links_quiet();
      probe_settle_fences();
      probe_release_hosts();
      tick(600);

      // channel starts held in each lane's queue while the last
      // acknowledgment arrives
      for (int bank = 0; bank < 8; bank++) probe_start_in_lane(bank);
      tick(100);

      // a fetch behind a completion of its tag that waits on cin_
      probe_cin_behind_lookup(100);
      probe_cin_behind_lookup(120);
      tick(100);

      // A controller reset of port 0 while 150 of its completions wait in
      // the buffer behind completions of port 1, whose host is stalled until
      // the reset's sweep has ended. None of port 0's may post after it.
      probe_fetch_range(612, 619, 1'b1);
      probe_fetch_range(460, 609, 1'b0);
      probe_stall_hosts();
      for (int t = 612; t <= 619; t++) try_complete(t);
      for (int t = 460; t <= 609; t++) try_complete(t);
      wait_links_quiet();
      tick(100);
      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e);
      wait_sweep_window(4000);
      poll_on = 1'b0;
      tick(100);
      probe_release_hosts();
      tick(400);
      drain("mutant_probe");

      // completion delays in a quiet block, and past starts held in each lane
      probe_delays(10);
      delay_summary("in a quiet block");
      for (int round = 0; round < 2; round++) begin
        for (int bank = 0; bank < 8; bank++) probe_finish_past_starts(bank, 30 + 14 * round);
      end
      delay_summary("with the fence link stalled and starts of other commands queued");
      drain("mutant_probe delays");

      // finishes behind a fetch held at each lane's head
      probe_finish_behind_fetch(200);
      delay_summary("behind a held fetch with starts of other commands queued");
      drain("mutant_probe held fetches");

      // double aborts
      probe_second_abort(60);
      probe_abort_in_sweep(OP_PREEMPT, 2);
      drain("mutant_probe second aborts and preempt");
      probe_abort_in_sweep(OP_CTRL_RESET, 3);
      drain("mutant_probe controller reset");
      delay_summary("after second aborts");

      // channels started again on aborted commands
      probe_restarts();
      drain("mutant_probe restarts");

      // merges in a compare cycle and at the end of a sweep
      probe_clean_merge(134);
      probe_tail_merges();
      drain("mutant_probe merges around the sweep");

      // queued preempts, and lane traffic beside the sweep
      probe_queued_preempts();
      probe_fetch_pairs_in_sweep();
      drain("mutant_probe queued preempts and fetches into a sweep");
      probe_bank_churn_in_sweep();
      probe_aborts_beside_sweep();
      drain("mutant_probe lane traffic beside the sweep");
      probe_lane_flags_in_sweep();
      drain("mutant_probe lane flags beside the sweep");

      // The last free buffer entry and a controller reset. Six to eight made
      // completions go around the count that leaves one entry free.
      for (int made = 6; made <= 8; made++) begin
        probe_full_buffer_reset(made);
        drain("mutant_probe full buffer");
      end

      // owner ports of the entries of one flag group
      probe_entry_ports(1800, 146, 120, 140);
      drain("mutant_probe entry ports");

      // a service offer just after the scan enters its group
      for (int bank = 0; bank < 8; bank++) probe_service_after_scan(bank);
      $display("mutant_probe: in each bank a service of row 33 after its further fence, with row 16 fenced on two channels and one acknowledged");
      drain("mutant_probe service offers");
    endtask

    // ---------------------------------------------------------------------------
    // Run model_cases: the protocol models' counterexamples at the ports
    // ---------------------------------------------------------------------------

    // The sequencer model's acknowledgments of a tag are withdrawn, so that
    // the case sends them itself.
    function void withdraw_acks(int tag);
      ack_hold[tag] = 1'b1;
      for (int i = ack_tag.size() - 1; i >= 0; i--) begin
        if (ack_tag[i] == tag) begin
          ack_tag.delete(i);
          ack_channel.delete(i);
          ack_epoch.delete(i);
          ack_due.delete(i);
        end
      end
    endfunction

    function int send_ack(int tag, int channel, longint not_before = 0, int epoch = -1);
      return send(LK_ACK, {96'b0, ack_word(epoch < 0 ? model.epoch : epoch, tag, channel)}, -1, not_before);
    endfunction

    function int fetch_later(int tag, bit owner, int sqid, int cid, int nsid = 0, bit [15:0] mask = 0, longint not_before = 0);
      int         id;
      id = send(LK_FETCH, widen(fetch_word(tag, owner, sqid, cid, nsid)), tag, not_before);
      if (mask != 0) void'(send(LK_FLASH, widen(flash_word(tag, mask, 1)), tag, not_before));
      return id;
    endfunction

    function int cin_later(int tag, longint not_before = 0);
      command_c   c;
      c = model.tag_cmd[tag];
      dw0_serial++;
      return send(LK_CIN, cin_word(tag, c.sqid, c.cid, 0, {4'hC, dw0_serial[27:0]}), tag, not_before);
    endfunction

    function int abort_later(int tag, longint not_before = 0);
      command_c   c;
      c = model.tag_cmd[tag];
      return send(c.owner ? LK_HP1 : LK_HP0, widen(request_word(OP_ABORT_TAG, tag, c.sqid, c.cid)), -1, not_before);
    endfunction

    // An abort by tag whose fence is transferred, with the acknowledgments
    // left to the case
    task abort_held(int tag);
      int         id;
      int         index;
      id = abort_later(tag);
      wait_item(id, 400);
      wait_fence(tag, item_edge[id], index, 400);
      withdraw_acks(tag);
    endtask

    task case_start(string name, string what);
      test_name = {"model_cases ", name};
      $display("model_cases: %s: %s", name, what);
    endtask

    task case_end(string name);
      drain(name);
      test_name = "model_cases";
      $display("model_cases: %s passed", name);
    endtask

    function int posted_between(int port, longint from, longint upto);
      int         n;
      n = 0;
      foreach (cpl_log_edge[i]) if (cpl_log_port[i] == port && cpl_log_edge[i] >= from && cpl_log_edge[i] <= upto) n++;
      return n;
    endfunction

    function bit aborted(command_c c);
      return c.confirmed && !c.not_aborted;
    endfunction

    // Three sweeps of port 1 that match nothing. One runs and two fill the
    // request queue, so that a later sweep request waits in its host port
    // for about 500 cycles.
    task fill_sweep_queue();
      longint     e;
      for (int k = 0; k < 3; k++) send_wait(LK_HP1, widen(request_word(OP_ABORT_ID, 0, 1000 + k, 16'hFFF0)), -1, e);
    endtask

    // A preempt of the other port's namespace, with STATUS polled
    task preempt_polled(int port, int nsid, output longint e_req);
      start_polling();
      send_wait(port ? LK_HP1 : LK_HP0, widen(request_word(OP_PREEMPT, 0, 0, 0, !port[0], nsid)), -1, e_req);
    endtask

    // Each command fetched by the listed items ends either aborted or posted
    // normally once the sweep is over. The model fails a command that ends
    // both ways.
    task sweep_outcomes(string name, int ids [$]);
      int         aborts;
      int         normal;
      wait_sweep_window(4000);
      poll_on = 1'b0;
      aborts  = 0;
      normal  = 0;
      foreach (ids[i]) begin
        wait_item(ids[i], 100);
        wait_done(item_cmd[ids[i]], 4000);
        if (aborted(item_cmd[ids[i]])) aborts++;
        else normal++;
      end
      $display("model_cases: %s: %0d commands aborted and %0d posted normally, none both", name, aborts, normal);
      case_end(name);
    endtask

    // ---------------------------------------------------------------------------
    // HIT_RULE
    // ---------------------------------------------------------------------------

    // A fetch and a completion of a tag that the running sweep matches, sent
    // from 14 cycles before to 14 cycles after the sweep reads the tag's row
    // (two cycles a row), so that the lookup reaches the lane in each cycle
    // around the comparison of the row.
    task case_hit_rule();
      longint     e_req;
      int         ids  [$];

      case_start("HIT_RULE", "fetch and completion of matching tags merge around the comparison of their row");
      preempt_polled(0, 21, e_req);
      for (int i = 0; i < 58; i++) begin
        int         row;
        int         t;
        longint     at;
        row = 100 + 2 * i;
        t   = 8 * row + i % 8;
        at  = e_req + 2 * row + i % 29 - 14;
        ids.push_back(send(LK_FETCH, widen(fetch_word(t, 1'b1, 21, 16'h2100 + i, 21)), t, at));
        void'(send(LK_CIN, cin_word(t, 21, 16'h2100 + i, 0, 32'h2100_0000 + i), t, at + i / 29));
      end
      sweep_outcomes("HIT_RULE", ids);
    endtask

    // ---------------------------------------------------------------------------
    // CHECK_MERGED
    // ---------------------------------------------------------------------------

    // Fetches of matching tags in rows the sweep has passed, each followed
    // 0 to 7 cycles later by its completion, on both cycle parities, so that
    // some lookups merge in the cycle that writes the fetched entry and
    // checks its key.
    task case_check_merged();
      longint     e_req;
      int         ids [$];

      case_start("CHECK_MERGED", "completions merge into the key-checked write of a fetch behind the sweep");
      preempt_polled(1, 22, e_req);
      for (int i = 0; i < 32; i++) begin
        longint     at;
        at = e_req + 120 + 8 * i + (i / 8) % 2;
        ids.push_back(send(LK_FETCH, widen(fetch_word(i, 1'b0, 22, 16'h2200 + i, 22)), i, at));
        void'(send(LK_CIN, cin_word(i, 22, 16'h2200 + i, 0, 32'h2200_0000 + i), i, at + i % 8));
      end
      sweep_outcomes("CHECK_MERGED", ids);
    endtask

    // ---------------------------------------------------------------------------
    // TAIL_HOLDS_FETCH
    // ---------------------------------------------------------------------------

    // Seven commands of port 0 in bank 0 are aborted by port 0's controller
    // reset, and their acknowledgments are held. A fetch that reuses one of
    // their tags after the reset's sweep waits at lane 0's queue head until
    // the old command finishes, and holds every later update of bank 0
    // meanwhile, so an abort by ID of port 1 stays in its tail for several
    // hundred cycles after the last tag read. Matching fetches of banks 1 to
    // 7 arrive all through the sweep and its tail, while bank 1's lane is
    // kept busy at the last reads. Six more reusing fetches reach lane 0
    // after the last read, and the held acknowledgments are then released
    // one command at a time, so that the tail and the hold after it end
    // slowly under a stream of events. Matching fetches follow once STATUS
    // shows the sweep ended.
    task case_tail_holds_fetch();
      longint     e_req;
      longint     e_reset;
      longint     busy_seen;
      longint     idle_seen;
      longint     last_aborted;
      longint     first_kept;
      int         ids     [$];
      int         offsets [$];
      int         noise   [$];
      int         held    [$];
      int         reuses  [$];
      int         tail_count;
      int         kept;
      int         next;
      int         noise_left;
      bit [15:0]  fenced  [7];
      command_c   fresh   [7];

      case_start("TAIL_HOLDS_FETCH", "matching fetches after the last tag read and before SWEEP_BUSY falls are aborted");
      ack_delay_min = 1;
      ack_delay_max = 8;
      for (int k = 0; k < 7; k++) begin
        held.push_back(32 + 8 * k);
        expect_free(held[k]);
        ack_hold[held[k]] = 1'b1;
        void'(fetch_later(held[k], 1'b0, 300 + k, 16'h5000 + k, 0, 16'h0001 << k));
      end
      for (int k = 0; k < 28; k++) begin
        noise.push_back(8 * (64 + k / 7) + 1 + k % 7);
        void'(fetch_later(noise[k], 1'b1, 310, 16'h5100 + k, 1, 16'h0001));
      end
      wait_links_quiet();
      tick(20);

      // bank 0's holding commands, aborted and not acknowledged
      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e_reset);
      wait_sweep_window(3000);
      poll_on = 1'b0;
      poll_sweeps_idle();
      foreach (held[k]) begin
        fenced[k] = '0;
        foreach (fence_log_edge[i]) if (fence_log_edge[i] > e_reset && fence_log_data[i][26:16] == held[k]) fenced[k] |= fence_log_data[i][15:0];
        if (fenced[k] == 0)
          fail_at(cycle, $sformatf("tag %0d got no fence from port 0's controller reset at edge %0d (section 5.4)", held[k], e_reset));
        withdraw_acks(held[k]);
      end
      tick(20);

      start_polling();
      send_wait(LK_HP1, widen(request_word(OP_ABORT_ID, 0, 77, 16'h7777)), -1, e_req);
      reuses.push_back(send(LK_FETCH, widen(fetch_word(held[0], 1'b0, 320, 16'h5200, 2)), held[0], e_req + 50));
      foreach (held[k]) begin
        for (int ch = 0; ch < 16; ch++) if (fenced[k][ch]) void'(send_ack(held[k], ch, e_req + 1100 + 40 * k));
      end
      offsets = '{50, 200, 400, 480, 490, 500, 504, 506, 508, 509, 510, 511, 512, 513, 514, 515, 516, 517, 518,
                  519, 520, 522, 524, 526, 528, 530, 535, 540, 560, 600, 700, 800, 900, 1000, 1080, 1095};
      next = 0;
      foreach (offsets[i]) begin
        int         t;
        t = 8 * (4 + next / 7) + 1 + next % 7;
        next++;
        if (offsets[i] == 600) begin
          for (int k = 1; k < 7; k++)
            reuses.push_back(send(LK_FETCH, widen(fetch_word(held[k], 1'b0, 320 + k, 16'h5200 + k, 2)), held[k], e_req + 580));
        end
        ids.push_back(send(LK_FETCH, widen(fetch_word(t, 1'b1, 77, 16'h7777, 4)), t, e_req + offsets[i]));
      end
      for (int i = 0; i < 48; i++) begin
        int         t;
        t = noise[7 * (i % 4)];
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0002 << (i / 8), i % 8 < 4 ? 1 : 2)), t, e_req + 470 + i));
      end
      while (cycle < e_req + 1100) tick();

      // events on banks 1 to 7 until 200 cycles after the end is seen
      noise_left = -1;
      for (int i = 0; noise_left != 0; i++) begin
        int         t;
        t = noise[i % 28];
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0002 << ((i / 56) % 15), (i / 28) % 2 ? 2 : 1)), t));
        void'(send(LK_XFER, widen(xfer_word(t)), t));
        while (directed[LK_FLASH].size() > 1) tick();
        if (noise_left > 0) noise_left--;
        if (noise_left < 0 && idle_after != NEVER) begin
          noise_left = 200;
          for (int k = 0; k < 16; k++) begin
            t = 8 * (4 + next / 7) + 1 + next % 7;
            next++;
            ids.push_back(send(LK_FETCH, widen(fetch_word(t, 1'b1, 77, 16'h7777, 4)), t, idle_after + 40 + 8 * k));
          end
        end
        if (cycle > e_req + 12000) fail_at(cycle, "SWEEP_BUSY did not fall after the fence link came back (section 5.2)");
      end
      busy_seen = busy_last;
      idle_seen = idle_after;
      poll_on   = 1'b0;
      foreach (held[k]) release_acks(held[k]);
      wait_links_quiet();
      tick(600);

      // STATUS is a register copy of the sweep state, read a few cycles after
      // its address is taken, so only fetches 8 cycles ahead of the last busy
      // read are taken as surely inside the sweep.
      tail_count   = 0;
      kept         = 0;
      last_aborted = LONG_AGO;
      first_kept   = NEVER;
      foreach (ids[i]) begin
        command_c   c;
        longint     f;
        wait_item(ids[i], 100);
        c = item_cmd[ids[i]];
        f = item_edge[ids[i]];
        if (f > e_req + 512 && f < busy_seen - 8) tail_count++;
        if (aborted(c)) begin
          if (f > last_aborted) last_aborted = f;
        end else begin
          kept++;
          if (f < first_kept) first_kept = f;
        end
        if (!aborted(c) && f < busy_seen - 8)
          fail_at(cycle, $sformatf("%s, fetched at edge %0d before SWEEP_BUSY was last seen set (read at edge %0d), was not aborted (section 5.2)",
                                   c.name(), f, busy_seen));
        if (aborted(c) && f > idle_seen)
          fail_at(cycle, $sformatf("%s, fetched at edge %0d after SWEEP_BUSY was seen clear (read at edge %0d), was aborted (section 5.2)",
                                   c.name(), f, idle_seen));
      end
      if (first_kept < last_aborted)
        fail_at(cycle, $sformatf("the fetch at edge %0d escaped the sweep but the one at edge %0d was aborted (section 5.2)", first_kept, last_aborted));
      $display("model_cases: TAIL_HOLDS_FETCH: request at edge %0d, SWEEP_BUSY last seen set at edge %0d and clear at edge %0d; %0d fetches in the tail, %0d not aborted from edge %0d on",
               e_req, busy_seen, idle_seen, tail_count, kept, first_kept);
      if (tail_count < 10) fail_at(cycle, $sformatf("bench: only %0d matching fetches fell in the sweep's tail", tail_count));
      if (kept < 16) fail_at(cycle, $sformatf("bench: only %0d matching fetches fell after the end of the sweep", kept));

      // the reusing commands end normally
      foreach (reuses[k]) begin
        wait_item(reuses[k], 100);
        fresh[k] = model.tag_cmd[held[k]];
        if (fresh[k] == null || fresh[k].fetch_edge < item_edge[reuses[k]])
          fail_at(cycle, $sformatf("bench: the model did not create the command of tag %0d fetched at edge %0d", held[k], item_edge[reuses[k]]));
        void'(cin_later(held[k]));
      end
      wait_links_quiet();
      foreach (fresh[k]) wait_done(fresh[k], 600);
      case_end("TAIL_HOLDS_FETCH");
    endtask

    // ---------------------------------------------------------------------------
    // SEQUENCERS_RESET
    // ---------------------------------------------------------------------------

    // Fences of epochs 0 and 1 whose acknowledgments are held over a reset of
    // both domains and arrive after it. The table is empty then, so both are
    // stale whatever their epoch. The sequencers are reset with the block, as
    // the interface requires, so the reused tag's fence gets only its own
    // acknowledgments. An old acknowledgment that meets a reused tag's fence
    // is outside the interface and is not driven.
    task case_sequencers_reset();
      int         old_zero;
      int         old_one;
      int         index;
      int         reuse;
      command_c   c;
      bit [31:0]  stale;

      case_start("SEQUENCERS_RESET", "acknowledgments of fences sent before a reset of both domains arrive after it");
      fetch_cmd(1912, 1'b0, 40, 16'h4000, 0, 16'h0008);
      abort_held(1912);
      if (fence_log_data[fence_log_data.size() - 1][31:30] != 2'd0)
        fail_at(cycle, "bench: the first fence is not of epoch 0");
      core_reset_on();
      tick(6);
      core_reset_off();
      wait_core_ready();
      tick(60);
      fetch_cmd(1917, 1'b1, 41, 16'h4100, 0, 16'h0020);
      abort_held(1917);
      if (fence_log_data[fence_log_data.size() - 1][31:30] != 2'd1)
        fail_at(cycle, "bench: the fence after a core reset alone is not of epoch 1");
      tick(40);

      both_reset_on();
      ack_tag.delete();
      ack_channel.delete();
      ack_epoch.delete();
      ack_due.delete();
      tick(10);
      old_zero = send_ack(1912, 3, 0, 0);
      old_one  = send_ack(1917, 5, 0, 1);
      both_reset_off();
      wait_core_ready();
      wait_item(old_zero, 400);
      wait_item(old_one, 400);
      $display("model_cases: SEQUENCERS_RESET: old acknowledgments of epochs 0 and 1 taken at edges %0d and %0d, reset ended at edge %0d",
               item_edge[old_zero], item_edge[old_one], core_end);
      tick(60);
      expect_reg(ADDR_STATUS, 32'h1, "STATUS after both resets, epoch back to 0");
      counter_value(CNT_STALE_ACKS, stale);
      if (stale != 2)
        fail_at(cycle, $sformatf("STALE_ACKS reads %0d after two acknowledgments of fences sent before both resets, expected 2 (sections 4.3, 5.3)",
                                 stale));

      fetch_cmd(1912, 1'b0, 42, 16'h4200, 0, 16'h0028);
      c = model.tag_cmd[1912];
      ack_hold[1912] = 1'b0;
      reuse = abort_later(1912);
      wait_item(reuse, 400);
      wait_fence(1912, item_edge[reuse], index, 400);
      if (fence_log_data[index] != {2'b00, 1'b0, 2'(STAGE_FLASH), 11'd1912, 16'h0028})
        fail_at(cycle, $sformatf("fence 0x%08h of reused tag 1912 after both resets, expected epoch 0 and channels 3 and 5 (section 5.3)",
                                 fence_log_data[index]));
      wait_done(c, 400);
      case_end("SEQUENCERS_RESET");
    endtask

    // ---------------------------------------------------------------------------
    // MADE_IN_WINDOW
    // ---------------------------------------------------------------------------

    // Aborted commands of port 0 in late rows, fenced on two channels. Port 0
    // sends a controller reset, and both channels of each command acknowledge
    // from 24 cycles before the request to 240 cycles after it, before the
    // sweep reaches the row. Only completions posted before the request, or
    // presented when it is taken, may reach port 0. A command of port 1 is
    // aborted alongside and must complete.
    task made_window_round(int first_row, bit held);
      int         delays [$];
      int         tags   [$];
      int         order  [$];
      int         other;
      int         reset_id;
      longint     start;
      longint     e_r;
      command_c   c;
      string      how;

      delays = '{-24, -16, -10, -6, -3, -1, 0, 1, 2, 4, 10, 60, 240};
      foreach (delays[k]) begin
        tags.push_back(8 * (first_row + k) + k % 8);
        void'(fetch_later(tags[k], 1'b0, 60, 16'h6000 + tags[k], 0, 16'h0003));
      end
      other = 8 * (first_row + 13) + 5;
      void'(fetch_later(other, 1'b1, 61, 16'h6100, 0, 16'h0003));
      wait_links_quiet();
      tick(20);
      foreach (tags[k]) abort_held(tags[k]);
      abort_held(other);
      tick(20);
      if (held) fill_sweep_queue();

      // STATUS is not read while the request waits in its host port, since
      // the window it shows there is WINDOW_AT_PORT's check.
      if (!held) start_polling();
      start    = cycle + 40;
      reset_id = send(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, start);
      foreach (delays[k]) begin
        void'(send_ack(tags[k], 0, start + delays[k] + (held ? 20 : 0)));
        void'(send_ack(tags[k], 1, start + delays[k] + (held ? 20 : 0)));
      end
      void'(send_ack(other, 0, start + 4));
      void'(send_ack(other, 1, start + 4));
      wait_item(reset_id, 200);
      e_r = item_edge[reset_id];
      c   = model.tag_cmd[other];
      wait_done(c, 2000);
      if (held) begin
        while (cycle < e_r + 2200) tick();
        idle_since = NEVER;
        poll_sweeps_idle();
        how = " and held in its host port";
      end else begin
        wait_sweep_window(2000);
        poll_on = 1'b0;
        how     = "";
      end
      $display("model_cases: MADE_IN_WINDOW: controller reset taken at edge %0d%s; %0d of %0d made completions posted to port 0 before it, none after",
               e_r, how, posted_between(0, e_r - 60, e_r), tags.size());
    endtask

    task case_made_in_window();
      case_start("MADE_IN_WINDOW", "completions made for aborted commands of port 0 around its controller reset");
      made_window_round(240, 1'b0);
      poll_sweeps_idle();
      made_window_round(223, 1'b1);
      case_end("MADE_IN_WINDOW");
    endtask

    // ---------------------------------------------------------------------------
    // WINDOW_AT_PORT
    // ---------------------------------------------------------------------------

    // Transfer-stage completions of port 0 taken on cin_ from 24 cycles
    // before port 0's controller reset to 7 after it, first with the sweep
    // engine idle on both cycle parities, then with the sweep queue full so
    // that the request waits in its host port. Port 1's completions keep
    // flowing. STATUS is polled all the while.
    task window_round(int first_tag, bit held, int phase);
      int         tags [$];
      int         others [$];
      int         reset_id;
      longint     start;
      longint     e_r;
      string      how;

      for (int k = 0; k < 16; k++) begin
        tags.push_back(first_tag + k);
        void'(fetch_later(first_tag + k, 1'b0, 70, 16'h7000 + first_tag + k, 0));
      end
      for (int k = 0; k < 4; k++) begin
        others.push_back(first_tag + 16 + k);
        void'(fetch_later(first_tag + 16 + k, 1'b1, 71, 16'h7100 + first_tag + k, 0));
      end
      wait_links_quiet();
      tick(20);
      if (held) fill_sweep_queue();

      start_polling();
      start    = cycle + 10;
      reset_id = send(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, start + 24);
      foreach (tags[k]) void'(cin_later(tags[k], start + 2 * k + phase));
      foreach (others[k]) void'(cin_later(others[k], start + 8 + 2 * k));
      wait_item(reset_id, 200);
      e_r = item_edge[reset_id];
      wait_sweep_window(held ? 4000 : 2000);
      poll_on = 1'b0;
      how     = held ? " and held in its host port" : "";
      $display("model_cases: WINDOW_AT_PORT: controller reset taken at edge %0d%s; %0d of %0d port-0 completions posted before it, none after",
               e_r, how, posted_between(0, start, e_r), tags.size());
    endtask

    task case_window_at_port();
      case_start("WINDOW_AT_PORT", "transfer-stage completions of port 0 around its controller reset");
      window_round(1720, 1'b0, 0);
      poll_sweeps_idle();
      window_round(1740, 1'b0, 1);
      poll_sweeps_idle();
      window_round(1760, 1'b1, 0);
      case_end("WINDOW_AT_PORT");
    endtask

    // ---------------------------------------------------------------------------
    // ORDERED_FINISH
    // ---------------------------------------------------------------------------

    // Tag 576 of bank 0 runs on channel 0 and is aborted. The fence link then
    // stalls, six more aborts of bank 0 fill the fence unit and leave lane 0's
    // queue head waiting for its fence slot, and seven transfer events fill
    // the queue. Channel 1 of tag 576 is reported started and waits in the
    // flash FIFO, and only then does channel 0 acknowledge. Channel 1 must be
    // fenced before the completion. The same is then done with the block
    // idle, the acknowledgment 1 to 8 cycles after the channel start.
    task case_ordered_finish();
      int         start_id;
      int         ack_id;
      int         fillers [$];
      longint     start;
      command_c   c;

      case_start("ORDERED_FINISH", "a channel start waits before lane 0 while the last acknowledgment arrives");
      ack_delay_min = 2;
      ack_delay_max = 8;
      void'(fetch_later(576, 1'b0, 80, 16'h8000, 0, 16'h0001));
      for (int k = 1; k <= 6; k++) void'(fetch_later(576 + 8 * k, 1'b0, 80, 16'h8000 + k, 0, 16'h0010 << (k % 8)));
      for (int k = 7; k <= 13; k++) begin
        fillers.push_back(576 + 8 * k);
        void'(fetch_later(576 + 8 * k, 1'b1, 81, 16'h8100 + k, 0, 16'h0100));
      end
      wait_links_quiet();
      tick(20);
      c = model.tag_cmd[576];
      abort_held(576);
      tick(10);

      sink_mode[SK_FN] = 1;
      for (int k = 1; k <= 6; k++) void'(abort_later(576 + 8 * k));
      wait_links_quiet();
      tick(20);
      foreach (fillers[k]) void'(send(LK_XFER, widen(xfer_word(fillers[k])), fillers[k]));
      wait_links_quiet();
      tick(10);
      start_id = send(LK_FLASH, widen(flash_word(576, 16'h0002, 1)), 576);
      wait_item(start_id, 100);
      ack_id = send_ack(576, 0, item_edge[start_id] + 4);
      wait_item(ack_id, 100);
      ack_hold[576] = 1'b0;
      $display("model_cases: ORDERED_FINISH: channel 1 of tag 576 started at edge %0d, channel 0 acknowledged at edge %0d, fence link stalled",
               item_edge[start_id], item_edge[ack_id]);
      tick(150);
      sink_mode[SK_FN] = 0;
      wait_done(c, 2000);
      tick(100);

      for (int d = 1; d <= 8; d++) begin
        int         t;
        t = 8 * (88 + d) + d % 8;
        fetch_cmd(t, d % 2, 82, 16'h8200 + d, 0, 16'h0001);
        c = model.tag_cmd[t];
        abort_held(t);
        start    = cycle + 4;
        start_id = send(LK_FLASH, widen(flash_word(t, 16'h0002, 1)), t, start);
        ack_id   = send_ack(t, 0, start + d);
        wait_item(ack_id, 100);
        ack_hold[t] = 1'b0;
        wait_done(c, 2000);
      end
      case_end("ORDERED_FINISH");
    endtask

    // ---------------------------------------------------------------------------
    // Cases on sweep order, tag reuse and event rate
    // ---------------------------------------------------------------------------

    // A case that follows other work in its run starts from an empty table,
    // with every earlier command completed and checked.
    task empty_table(int limit);
      if (count_live() > 0) begin
        drain({test_name, " before the case"});
        flush_live();
      end
      max_cycles = cycle + limit;
    endtask

    function int fence_count(int tag, longint after);
      int         n;
      n = 0;
      foreach (fence_log_edge[i]) if (fence_log_edge[i] > after && fence_log_data[i][26:16] == tag) n++;
      return n;
    endfunction

    // ---------------------------------------------------------------------------
    // ABORT_BEHIND_SWEEP
    // ---------------------------------------------------------------------------

    // Port 0 sends four aborts by ID on consecutive edges: one sweep runs,
    // two fill the sweep queue and the fourth waits in the port. An abort by
    // tag of bank 0 that matches nothing follows on the next edge, and a
    // fetch of bank 0 is taken before the first sweep's last row read. Every
    // request must be answered, so the four sweeps end, the abort by tag is
    // dropped and counted, and the fetch creates its command.
    task case_abort_behind_sweep();
      int         ids [$];
      int         abort_id;
      int         fetch_id;
      longint     start;
      bit [31:0]  status;
      longint     e;
      command_c   c;

      empty_table(20000);
      fail_rule = "every request is answered, and an abort by tag behind a sweep request of its port takes its place in link order once the sweep queue has taken that request (Luque-ARS Interface, sections 4.1, 5.2 and 5.5)";
      expect_free(392);
      expect_free(792);
      wait_links_quiet();
      tick(20);

      start = cycle + 4;
      for (int k = 0; k < 4; k++)
        ids.push_back(send(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 300 + k, 50000 + k)), -1, start + k));
      abort_id = send(LK_HP0, widen(request_word(OP_ABORT_TAG, 392, 0, 242)), -1, start + 4);
      fetch_id = send(LK_FETCH, widen(fetch_word(792, 1'b1, 12, 16'h0792, 2)), 792, start + 472);
      foreach (ids[k]) wait_item(ids[k], 200);
      wait_item(fetch_id, 1000);
      $display("%s: aborts by ID taken at edges %0d %0d %0d %0d, fetch of tag 792 at edge %0d, abort by tag %s",
               test_name, item_edge[ids[0]], item_edge[ids[1]], item_edge[ids[2]], item_edge[ids[3]], item_edge[fetch_id],
               sent(abort_id) ? $sformatf("at edge %0d", item_edge[abort_id]) : "still waiting");

      // four sweeps of 512 cycles, with room for the queue to turn over
      forever begin
        string      state;
        reg_read(ADDR_STATUS, status, e);
        poll_result(status, e, cycle);
        if (sent(abort_id) && !status[1] && model.open_sweep_count() == 0) break;
        state = sent(abort_id) ? $sformatf("taken at edge %0d", item_edge[abort_id]) : "not taken";
        if (cycle > item_edge[ids[0]] + 4000)
          fail_at(cycle, $sformatf("four aborts by ID and an abort by tag from port 0, the first taken at edge %0d, are not all answered: STATUS 0x%08h reads SWEEP_BUSY, abort by tag %s, hp0_req_ready %b, hp1_req_ready %b, ev_fetch_ready %b, ev_flash_ready %b, ev_xfer_ready %b, cin_ready %b",
                                   item_edge[ids[0]], status, state, hp0_req_ready, hp1_req_ready, ev_fetch_ready, ev_flash_ready,
                                   ev_xfer_ready, cin_ready));
        tick(8);
      end

      c = item_cmd[fetch_id];
      if (c == null || model.tag_cmd[792] != c)
        fail_at(cycle, "bench: the model holds no command for the fetch of tag 792");
      void'(cin_later(792));
      wait_done(c, 400);
      $display("%s: four sweeps ended and the abort by tag was taken at edge %0d; tag 792 completed to port 1 at edge %0d",
               test_name, item_edge[abort_id], c.cpl_edge);
      drain(test_name);
      fail_rule = "";
    endtask

    // ---------------------------------------------------------------------------
    // SWEEP_ORDER_COMMANDS
    // ---------------------------------------------------------------------------

    // Twelve commands of port 1 on bank 1 take a channel start or finish and
    // a transfer event on every cycle, so that the updates of bank 1 wait in
    // its queues. Command A of port 0 on tag 1 completes on cin_, command B
    // of port 1 takes the tag and completes, and port 1 then preempts port
    // 0's namespace 1, which matches A alone. Command C of port 1 takes the
    // tag after the request. A completed before the request, so no sweep
    // may abort it, and B and C are created and complete.
    task sweep_order_round(int first_cin, int preempt_at);
      int         fillers [$];
      int         events;
      int         preempt_id;
      int         fetch_b;
      int         fetch_c;
      int         cin_a;
      int         cin_b;
      int         cin_c;
      longint     x;
      bit [31:0]  conflicts_before;
      bit [31:0]  conflicts_after;
      command_c   a;
      command_c   b;
      command_c   c;

      expect_free(1);
      for (int k = 0; k < 12; k++) begin
        fillers.push_back(81 + 8 * k);
        if (model.tag_cmd[fillers[k]] == null) begin
          expect_free(fillers[k]);
          fetch_cmd(fillers[k], 1'b1, 9, 16'h0900 + k, 2, 16'h0001);
        end
      end
      fetch_cmd(1, 1'b0, 1, 16'h0104, 1);
      wait_links_quiet();
      tick(20);
      a = model.tag_cmd[1];
      counter_value(CNT_TAG_CONFLICTS, conflicts_before);

      // bank 1 kept busy from 40 cycles before A's completion
      x      = cycle + 60;
      events = 0;
      for (longint at = x - 40; at < x + 80; at++) begin
        int         t;
        t = fillers[events % 12];
        void'(send(LK_FLASH, widen(flash_word(t, 16'h0002, events % 24 < 12 ? 1 : 2)), t, at));
        void'(send(LK_XFER, widen(xfer_word(t)), t, at));
        events++;
      end

      cin_a      = cin_later(1, x + first_cin);
      fetch_b    = send(LK_FETCH, widen(fetch_word(1, 1'b1, 2, 16'h0204, 1)), 1, x + 5);
      preempt_id = send(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1'b0, 1)), -1, x + preempt_at);
      wait_item(fetch_b, 400);
      b = item_cmd[fetch_b];
      if (b == null || model.tag_cmd[1] != b) fail_at(cycle, "bench: the model did not create command B");
      cin_b   = cin_later(1, x + 9);
      fetch_c = send(LK_FETCH, widen(fetch_word(1, 1'b1, 3, 16'h0404, 1)), 1, x + 22);
      void'(send(LK_XFER, widen(xfer_word(1)), 1, x + 23));
      void'(send(LK_FLASH, widen(flash_word(1, 16'h0064, 1)), 1, x + 50));
      wait_item(fetch_c, 400);
      c = item_cmd[fetch_c];
      wait_links_quiet();
      tick(40);
      cin_c = cin_later(1);
      wait_item(cin_c, 400);
      $display("%s: A's completion at edge %0d, B fetched at edge %0d, completed at edge %0d, preempt at edge %0d, C fetched at edge %0d",
               test_name, item_edge[cin_a], item_edge[fetch_b], item_edge[cin_b], item_edge[preempt_id], item_edge[fetch_c]);

      wait_done(a, 600);
      wait_done(b, 600);
      wait_done(c, 600);
      if (aborted(a) || aborted(b) || aborted(c) || fence_count(1, item_edge[cin_a]) != 0)
        fail_at(cycle, $sformatf("tag 1 was fenced %0d times after A's completion, which came before the preempt", fence_count(1, item_edge[cin_a])));
      tick(60);
      counter_value(CNT_TAG_CONFLICTS, conflicts_after);
      if (conflicts_after != conflicts_before)
        fail_at(cycle, $sformatf("TAG_CONFLICTS rose by %0d over fetches of tag 1 that each followed the completion of the tag's last command",
                                 conflicts_after - conflicts_before));
      poll_sweeps_idle();
    endtask

    task case_sweep_order_commands();
      empty_table(20000);
      fail_rule = "every update taken before a sweep's request is applied before the sweep reads a tag, so a completion taken before the request posts its command normally and a later fetch creates the new command (Luque-ARS Interface, section 5.5; Integration Notes, section 7)";
      ack_delay_min = 2;
      ack_delay_max = 12;
      sweep_order_round(0, 15);
      sweep_order_round(0, 10);
      sweep_order_round(3, 12);
      drain(test_name);
      fail_rule = "";
    endtask

    // ---------------------------------------------------------------------------
    // SWEEP_ORDER_FENCES
    // ---------------------------------------------------------------------------

    // Command D on tag 0, the first row that a sweep reads, runs with no
    // channel or on channel 0. Three fillers of bank 0 take a channel start
    // on the three edges before edge E, D starts channels 7 and 8 on edge E,
    // and port 1 preempts D's namespace on edge E + k. The first fence of D
    // must name the channels started on edge E, with stage FLASH.
    task fence_order_round(int k, bit [15:0] prior);
      int         fillers [3];
      int         preempt_id;
      int         index;
      longint     e;
      command_c   d;
      bit [31:0]  expected;

      expect_free(0);
      foreach (fillers[i]) begin
        fillers[i] = 8 * (i + 1);
        if (model.tag_cmd[fillers[i]] == null) begin
          expect_free(fillers[i]);
          fetch_cmd(fillers[i], 1'b1, 4, 16'h0400 + i, 5);
        end
      end
      fetch_cmd(0, 1'b0, 5, 16'h0500 + k, 3, prior);
      wait_links_quiet();
      tick(20);
      d = model.tag_cmd[0];
      e = cycle + 10;
      foreach (fillers[i]) void'(send(LK_FLASH, widen(flash_word(fillers[i], 16'h0001 << (k % 16), k % 2 ? 2 : 1)), fillers[i], e - 3 + i));
      void'(send(LK_FLASH, widen(flash_word(0, 16'h0180, 1)), 0, e));
      preempt_id = send(LK_HP1, widen(request_word(OP_PREEMPT, 0, 0, 0, 1'b0, 3)), -1, e + k);
      wait_item(preempt_id, 200);
      wait_fence(0, item_edge[preempt_id] - 1, index, 2000);
      expected = {model.epoch[1:0], 1'b0, 2'(STAGE_FLASH), 11'd0, 16'h0180 | prior};
      if (fence_log_data[index] != expected)
        fail_at(fence_log_edge[index], $sformatf("first fence of tag 0 is 0x%08h, expected 0x%08h: the channel start taken at edge %0d, before the preempt at edge %0d",
                                                 fence_log_data[index], expected, e, item_edge[preempt_id]));
      wait_done(d, 2000);
      poll_sweeps_idle();
    endtask

    // Command F on tag 1 runs on channel 3. Its transfer event and a
    // matching abort by ID are taken on one edge, after three updates of
    // bank 1, so the fence must carry stage TRANSFER.
    task transfer_order_round(int k);
      int         fillers [3];
      int         xfer_id;
      int         abort_id;
      int         index;
      longint     e;
      command_c   f;
      bit [31:0]  expected;

      expect_free(1);
      foreach (fillers[i]) begin
        fillers[i] = 8 * (i + 1) + 1;
        if (model.tag_cmd[fillers[i]] == null) begin
          expect_free(fillers[i]);
          fetch_cmd(fillers[i], 1'b1, 4, 16'h0410 + i, 5);
        end
      end
      fetch_cmd(1, 1'b0, 6, 16'h0600 + k, 3, 16'h0008);
      wait_links_quiet();
      tick(20);
      f = model.tag_cmd[1];
      e = cycle + 10;
      foreach (fillers[i]) void'(send(LK_FLASH, widen(flash_word(fillers[i], 16'h0010, i % 2 ? 2 : 1)), fillers[i], e - 3 + i));
      xfer_id  = send(LK_XFER, widen(xfer_word(1)), 1, e);
      abort_id = send(LK_HP0, widen(request_word(OP_ABORT_ID, 0, 6, 16'h0600 + k)), -1, e + k);
      wait_item(abort_id, 200);
      wait_fence(1, item_edge[abort_id] - 1, index, 2000);
      expected = {model.epoch[1:0], 1'b0, 2'(STAGE_TRANSFER), 11'd1, 16'h0008};
      if (fence_log_data[index] != expected)
        fail_at(fence_log_edge[index], $sformatf("first fence of tag 1 is 0x%08h, expected 0x%08h: its transfer event was taken at edge %0d, the abort by ID at edge %0d",
                                                 fence_log_data[index], expected, item_edge[xfer_id], item_edge[abort_id]));
      wait_done(f, 2000);
      poll_sweeps_idle();
    endtask

    task case_sweep_order_fences();
      empty_table(40000);
      fail_rule = "every update taken before a sweep's request is applied before the sweep reads a tag, so the fence names the mask and stage that those updates left (Luque-ARS Interface, sections 4.3 and 5.5)";
      ack_delay_min = 2;
      ack_delay_max = 12;
      for (int k = 0; k <= 6; k++) fence_order_round(k, 16'h0000);
      for (int k = 0; k <= 6; k += 2) fence_order_round(k, 16'h0001);
      for (int k = 0; k <= 2; k++) transfer_order_round(k);
      drain(test_name);
      fail_rule = "";
    endtask

    // ---------------------------------------------------------------------------
    // RESET_TAG_REUSE
    // ---------------------------------------------------------------------------

    // Nine commands of port 0 on tags 300 to 308 are aborted by port 0's
    // controller reset. Their acknowledgments are held until the sweep has
    // ended, and each command's are then sent on consecutive edges. A fetch
    // of a new command of port 1 on the same tag follows the last one by d
    // edges, and must create the command for every d of 1 or more. Tag 308
    // takes its fetch on the edge of its last acknowledgment, where either
    // outcome is allowed, and its completion then posts exactly when that
    // fetch was not counted as a tag conflict.
    task case_reset_tag_reuse();
      bit [15:0]  masks    [9];
      int         spacing  [9];
      int         fetches  [9];
      int         last_ack [9];
      bit [15:0]  fenced   [9];
      command_c   old      [9];
      command_c   shared;
      longint     e_req;
      longint     last;
      bit [31:0]  conflicts_before;
      bit [31:0]  conflicts_after;
      int         expected_rise;

      empty_table(20000);
      fail_rule = "a fetch taken on any edge after the last acknowledgment of a command whose completion a controller reset drops creates the new command, and one on the edge of that acknowledgment either creates it or is a tag conflict (Luque-ARS Integration Notes, section 7; Interface, section 5.5)";
      masks   = '{16'h0000, 16'h0001, 16'h0003, 16'h0000, 16'h0010, 16'h0100, 16'h0000, 16'h8001, 16'h0006};
      spacing = '{1, 1, 2, 1, 3, 1, 4, 1, 0};
      for (int k = 0; k < 9; k++) begin
        expect_free(300 + k);
        ack_hold[300 + k] = 1'b1;
        fetch_cmd(300 + k, 1'b0, 30, 16'h3000 + k, 4, masks[k]);
      end
      wait_links_quiet();
      tick(20);
      foreach (old[k]) old[k] = model.tag_cmd[300 + k];
      counter_value(CNT_TAG_CONFLICTS, conflicts_before);

      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e_req);
      wait_sweep_window(3000);
      poll_on = 1'b0;
      poll_sweeps_idle();

      last = cycle + 10;
      for (int k = 0; k < 9; k++) begin
        int         acks;
        fenced[k] = '0;
        foreach (fence_log_edge[i]) if (fence_log_edge[i] > e_req && fence_log_data[i][26:16] == 300 + k) fenced[k] |= fence_log_data[i][15:0];
        if (fenced[k] == 0) fail_at(cycle, $sformatf("tag %0d got no fence from the controller reset at edge %0d (section 5.4)", 300 + k, e_req));
        withdraw_acks(300 + k);
        acks = 0;
        for (int ch = 0; ch < 16; ch++) begin
          if (fenced[k][ch]) begin
            last_ack[k] = send_ack(300 + k, ch, last + acks);
            acks++;
          end
        end
        last      += acks - 1;
        fetches[k] = send(LK_FETCH, widen(fetch_word(300 + k, 1'b1, 31, 16'h3100 + k, 4)), 300 + k, last + spacing[k]);
        last      += 20;
      end
      foreach (fetches[k]) wait_item(fetches[k], 1000);
      for (int k = 0; k < 9; k++) begin
        if (item_edge[fetches[k]] - item_edge[last_ack[k]] != spacing[k])
          fail_at(cycle, $sformatf("bench: the fetch of tag %0d came %0d edges after its last acknowledgment, not %0d",
                                   300 + k, item_edge[fetches[k]] - item_edge[last_ack[k]], spacing[k]));
      end
      for (int k = 0; k < 8; k++) begin
        if (!old[k].done || model.tag_cmd[300 + k] != item_cmd[fetches[k]])
          fail_at(cycle, $sformatf("bench: the model did not finish %s at its last acknowledgment", old[k].name()));
      end
      shared = model.tag_cmd[308];
      if (!old[8].done || shared == null || !shared.fetch_unsure)
        fail_at(cycle, "bench: the model did not leave the fetch of tag 308 open between a new command and a tag conflict");
      tick(60);
      counter_value(CNT_TAG_CONFLICTS, conflicts_after);
      if (conflicts_after - conflicts_before > 1)
        fail_at(cycle, $sformatf("TAG_CONFLICTS rose by %0d over nine fetches taken 0 to 4 edges after the last acknowledgment of the command that the controller reset dropped, where only the fetch of tag 308 on the edge of that acknowledgment may count",
                                 conflicts_after - conflicts_before));

      // every new command completes, tag 308 included where it was created
      for (int k = 0; k < 9; k++) void'(cin_later(300 + k));
      for (int k = 0; k < 8; k++) wait_done(item_cmd[fetches[k]], 600);
      wait_links_quiet();
      tick(100);
      expected_rise = shared.done ? 0 : 1;
      if (conflicts_after - conflicts_before != expected_rise)
        fail_at(cycle, $sformatf("TAG_CONFLICTS rose by %0d, but the new command of tag 308, fetched on the edge of the old one's last acknowledgment, %s",
                                 conflicts_after - conflicts_before, shared.done ? "posted its completion" : "got no completion"));
      $display("%s: eight tags reused 1 to 4 edges after their last acknowledgment, each new command completed to port 1; the fetch of tag 308 on that edge %s",
               test_name, shared.done ? $sformatf("created its command, completed at edge %0d", shared.cpl_edge) : "was a tag conflict");
      for (int k = 0; k < 9; k++) ack_hold[300 + k] = 1'b0;
      drain(test_name);
      fail_rule = "";
    endtask

    // ---------------------------------------------------------------------------
    // REUSE_START_BEHIND_FETCH
    // ---------------------------------------------------------------------------

    // Ten commands of port 0 in bank 0 run on channel 2 and are aborted by
    // port 0's controller reset. Once the sweep has ended, channel 2 of each
    // acknowledges on edge E, a fetch reuses the tag on edge E + f, with f
    // from -2 to 3, and channel 5 starts on edge E + s, with s from 1 to 4
    // and never ahead of the fetch. The start belongs to the new command. A
    // fetch before E waits in the block until the old command has finished.
    // Every new command must take channel 5 without a fence, count no tag
    // conflict and post its completion.
    task case_reuse_start_behind_fetch();
      int         fetch_at [10];
      int         start_at [10];
      int         tags     [10];
      int         acks     [10];
      int         fetches  [10];
      int         starts   [10];
      command_c   old      [10];
      command_c   fresh    [10];
      longint     e_req;
      longint     first;
      int         index;
      bit [31:0]  conflicts_before;
      bit [31:0]  conflicts_after;

      empty_table(20000);
      fail_rule = "once the sweep of the controller reset that drops a command has ended, a fetch of its tag creates the new command, waiting inside the block until the old command has finished, and a channel start taken after that fetch belongs to the new command and is not fenced (Luque-ARS Integration Notes, section 7; Interface, section 5.5)";
      fetch_at = '{1, 1, 1, 1, 2, 2, 3, 3, -1, -2};
      start_at = '{1, 2, 3, 4, 2, 4, 3, 4,  1,  2};
      for (int k = 0; k < 10; k++) begin
        tags[k] = 8 * (160 + 3 * k);
        expect_free(tags[k]);
        ack_hold[tags[k]] = 1'b1;
        fetch_cmd(tags[k], 1'b0, 32, 16'h3200 + k, 4, 16'h0004);
      end
      wait_links_quiet();
      tick(20);
      foreach (old[k]) old[k] = model.tag_cmd[tags[k]];
      counter_value(CNT_TAG_CONFLICTS, conflicts_before);

      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e_req);
      wait_sweep_window(3000);
      poll_on = 1'b0;
      poll_sweeps_idle();
      foreach (tags[k]) begin
        wait_fence(tags[k], e_req, index, 100);
        if (fence_log_data[index][15:0] != 16'h0004)
          fail_at(cycle, $sformatf("bench: the controller reset fenced tag %0d on 0x%04h, not on channel 2 alone", tags[k], fence_log_data[index][15:0]));
        withdraw_acks(tags[k]);
      end

      // channel 2 acknowledges on edge E, with the fetch and start around it
      first = cycle + 10;
      for (int k = 0; k < 10; k++) begin
        longint     e;
        e          = first + 30 * k;
        acks[k]    = send_ack(tags[k], 2, e);
        fetches[k] = send(LK_FETCH, widen(fetch_word(tags[k], k[0], 33, 16'h3300 + k, 5)), tags[k], e + fetch_at[k]);
        starts[k]  = send(LK_FLASH, widen(flash_word(tags[k], 16'h0020, 1)), tags[k], e + start_at[k]);
      end
      foreach (starts[k]) wait_item(starts[k], 1000);
      for (int k = 0; k < 10; k++) begin
        if (item_edge[fetches[k]] - item_edge[acks[k]] != fetch_at[k] || item_edge[starts[k]] - item_edge[acks[k]] != start_at[k])
          fail_at(cycle, $sformatf("bench: tag %0d took its fetch and start %0d and %0d edges after its last acknowledgment, not %0d and %0d",
                                   tags[k], item_edge[fetches[k]] - item_edge[acks[k]], item_edge[starts[k]] - item_edge[acks[k]],
                                   fetch_at[k], start_at[k]));
        fresh[k] = model.tag_cmd[tags[k]];
        if (!old[k].done || fresh[k] == null || fresh[k] == old[k] || fresh[k].mask != 16'h0020)
          fail_at(cycle, $sformatf("bench: the model did not create the new command of tag %0d with channel 5", tags[k]));
      end
      tick(60);
      counter_value(CNT_TAG_CONFLICTS, conflicts_after);
      if (conflicts_after != conflicts_before)
        fail_at(cycle, $sformatf("TAG_CONFLICTS rose by %0d over ten fetches taken after the sweep of port 0's controller reset, each of which must create its command",
                                 conflicts_after - conflicts_before));

      // each new command completes on its own, with channel 5 never fenced
      foreach (tags[k]) void'(cin_later(tags[k]));
      foreach (fresh[k]) wait_done(fresh[k], 600);
      for (int k = 0; k < 10; k++) begin
        if (fence_count(tags[k], item_edge[acks[k]]) != 0)
          fail_at(cycle, $sformatf("tag %0d was fenced %0d times after its last acknowledgment at edge %0d, with channel 5 started for the new command at edge %0d",
                                   tags[k], fence_count(tags[k], item_edge[acks[k]]), item_edge[acks[k]], item_edge[starts[k]]));
        if (aborted(fresh[k]))
          fail_at(cycle, $sformatf("the new command of tag %0d, fetched at edge %0d, was aborted instead of posting its completion",
                                   tags[k], item_edge[fetches[k]]));
      end
      $display("%s: ten tags fetched 2 edges before to 3 after their last acknowledgment and started on channel 5 up to 4 after it; each new command posted its completion unfenced",
               test_name);
      drain(test_name);
      fail_rule = "";
    endtask

    // ---------------------------------------------------------------------------
    // REUSE_MADE_REGISTER_BUSY
    // ---------------------------------------------------------------------------

    // Host 1 stops taking completions. Completions of port 1 on cin_ fill
    // the buffer until cin_ready stays low, and twelve aborted commands of
    // port 1 in banks 1 to 7 make completions for the eight kept entries
    // and the made-completion registers of those lanes. Command P of port 1
    // in bank 0 is then aborted, so that lane 0's made-completion register
    // holds its completion. Three commands of port 0 in rows 246, 250 and
    // 254 of bank 0 are aborted by tag, and port 0 sends a controller reset.
    // Each acknowledges long before the sweep reads its row, so the block
    // cannot finish it until host 1 takes completions again. Once the sweep
    // is seen to end, each tag is fetched for port 1 and takes a channel
    // start, a transfer event and a completion. The fetches must wait for
    // the old commands, count no tag conflict, and create the new ones.
    task case_reuse_made_register_busy();
      int         fillers  [$];
      int         reserved [$];
      int         ids      [$];
      int         ack_at   [3];
      int         fetch_at [3];
      int         tags     [3];
      int         acks     [3];
      int         fetches  [3];
      int         made;
      int         waiting;
      int         n;
      longint     e_req;
      longint     first;
      bit [31:0]  conflicts_before;
      bit [31:0]  conflicts_held;
      bit [31:0]  conflicts_after;
      command_c   fresh    [3];

      empty_table(30000);
      fail_rule = "once the sweep of the controller reset that drops a command has ended, a fetch after the command's last acknowledgment creates the new command, waiting inside the block while the old command cannot finish, and counts no tag conflict (Luque-ARS Integration Notes, section 7; Interface, section 5.5)";
      ack_at   = '{20, 120, 260};
      fetch_at = '{1, 2, 4};
      tags     = '{8 * 246, 8 * 250, 8 * 254};
      made     = 8 * 180;
      for (int k = 0; k < 256; k++) fillers.push_back(1024 + k);
      for (int k = 0; k < 12; k++) reserved.push_back(8 * (170 + k / 7) + 1 + k % 7);
      foreach (fillers[k]) begin
        expect_free(fillers[k]);
        void'(fetch_later(fillers[k], 1'b1, 34, 16'h3400 + k, 0));
      end
      wait_links_quiet();
      foreach (reserved[k]) begin
        expect_free(reserved[k]);
        fetch_cmd(reserved[k], 1'b1, 35, 16'h3500 + k, 0, 16'h0002);
      end
      expect_free(made);
      fetch_cmd(made, 1'b1, 36, 16'h3600, 0, 16'h0002);
      foreach (tags[k]) begin
        expect_free(tags[k]);
        fetch_cmd(tags[k], 1'b0, 37, 16'h3700 + k, 0, 16'h0008);
      end
      tick(20);

      // buffer full behind host 1
      sink_mode[SK_HP1] = 1;
      watchdog_on       = 1'b0;
      waiting = -1;
      for (int k = 0; k < 256 && waiting < 0; k++) begin
        int         id;
        id = cin_later(fillers[k]);
        n  = 0;
        while (!sent(id) && n < 100) begin
          tick();
          n++;
        end
        if (!sent(id)) waiting = id;
      end
      if (waiting < 0) fail_at(cycle, "cin_ready stayed high for 256 completions held for a stalled host 1 (Luque-ARS Interface, section 4.5)");
      foreach (reserved[k]) ids.push_back(abort_later(reserved[k]));
      foreach (ids[k]) wait_item(ids[k], 400);
      probe_settle_fences();
      wait_item(abort_later(made), 400);
      probe_settle_fences();

      // aborts by tag, then the controller reset with the acknowledgments
      // inside its sweep
      foreach (tags[k]) abort_held(tags[k]);
      counter_value(CNT_TAG_CONFLICTS, conflicts_before);
      start_polling();
      send_wait(LK_HP0, widen(request_word(OP_CTRL_RESET)), -1, e_req);
      foreach (tags[k]) acks[k] = send_ack(tags[k], 3, e_req + ack_at[k]);
      wait_sweep_window(3000);
      poll_on = 1'b0;
      poll_sweeps_idle();

      // new commands of port 1 while the old ones cannot finish
      first = cycle + 4;
      for (int k = 0; k < 3; k++) begin
        fetches[k] = send(LK_FETCH, widen(fetch_word(tags[k], 1'b1, 38, 16'h3800 + k, 6)), tags[k], first + fetch_at[k]);
        void'(send(LK_FLASH, widen(flash_word(tags[k], 16'h0020, 1)), tags[k], first + fetch_at[k] + 1 + k));
        void'(send(LK_XFER, widen(xfer_word(tags[k])), tags[k], first + fetch_at[k] + 3));
      end
      foreach (fetches[k]) wait_item(fetches[k], 400);
      for (int k = 0; k < 3; k++) begin
        fresh[k] = item_cmd[fetches[k]];
        if (fresh[k] == null || model.tag_cmd[tags[k]] != fresh[k])
          fail_at(cycle, $sformatf("bench: the model did not create the new command of tag %0d", tags[k]));
        void'(cin_later(tags[k], first + 12));
      end
      tick(200);
      counter_value(CNT_TAG_CONFLICTS, conflicts_held);
      if (conflicts_held != conflicts_before)
        fail_at(cycle, $sformatf("TAG_CONFLICTS rose by %0d over three fetches taken after the sweep of port 0's controller reset, each after the last acknowledgment of the command that the reset drops, while host 1 held the buffer full",
                                 conflicts_held - conflicts_before));
      for (int k = 0; k < 3; k++) begin
        if (fresh[k].done)
          fail_at(cycle, $sformatf("bench: the new command of tag %0d completed while host 1 was stalled", tags[k]));
      end

      // host 1 takes completions again
      sink_mode[SK_HP1] = 0;
      watchdog_on       = 1'b1;
      wait_item(waiting, 2000);
      foreach (fresh[k]) wait_done(fresh[k], 3000);
      wait_links_quiet();
      tick(60);
      counter_value(CNT_TAG_CONFLICTS, conflicts_after);
      if (conflicts_after != conflicts_before)
        fail_at(cycle, $sformatf("TAG_CONFLICTS rose by %0d over three fetches that had to wait for the old commands", conflicts_after - conflicts_before));
      for (int k = 0; k < 3; k++) begin
        if (fence_count(tags[k], item_edge[fetches[k]]) != 0 || aborted(fresh[k]))
          fail_at(cycle, $sformatf("the new command of tag %0d, fetched at edge %0d, was fenced %0d times after its fetch and ended %s",
                                   tags[k], item_edge[fetches[k]], fence_count(tags[k], item_edge[fetches[k]]),
                                   aborted(fresh[k]) ? "aborted" : "posted"));
      end
      $display("%s: three tags acknowledged %0d, %0d and %0d edges after port 0's controller reset at edge %0d and fetched at edges %0d, %0d and %0d, behind a held made completion; each new command posted at edge %0d, %0d and %0d",
               test_name, item_edge[acks[0]] - e_req, item_edge[acks[1]] - e_req, item_edge[acks[2]] - e_req, e_req,
               item_edge[fetches[0]], item_edge[fetches[1]], item_edge[fetches[2]], fresh[0].cpl_edge, fresh[1].cpl_edge, fresh[2].cpl_edge);
      drain(test_name);
      fail_rule = "";
    endtask

    // ---------------------------------------------------------------------------
    // ABORT_IN_RESET_SWEEP and ABORTS_IN_FULL_RESET
    // ---------------------------------------------------------------------------

    // Background traffic for a large controller reset of port 1. The table
    // is filled to the fill count and then held there, with cin_ either
    // steered by the open count (capped 0) or offered a completion on one
    // cycle in three while fetches take only the tags that free up (capped 1).
    task reset_sweep_traffic(int port0_percent, int namespaces, int starts, int fill, int open, bit capped);
      traffic_range(0, TAGS - 1);
      traffic_owner         = -1;
      traffic_port0_percent = port0_percent;
      traffic_nsid          = 7;
      traffic_namespaces    = namespaces;
      traffic_new_starts    = starts;
      traffic_match_percent = 13;
      ack_delay_min         = 1;
      ack_delay_max         = 4;
      if (capped) traffic_max_open = open;
      traffic_percent[LK_FETCH] = 100;
      traffic_percent[LK_FLASH] = 100;
      traffic_percent[LK_XFER]  = 20;
      wait_open(fill, 8000);
      traffic_percent[LK_XFER] = 100;
      if (capped) traffic_percent[LK_CIN] = 33;
      else        traffic_target_open = open;
      tick(400);
    endtask

    // Port 1's controller reset with aborts by tag of port 0 from the given
    // offsets after it, each picked from the commands live at that point,
    // optionally each in a bank of its own. The event rate is taken over the
    // SWEEP_BUSY window seen by polling STATUS and must be at least 1.0.
    task reset_sweep_rate(int first, int gap, int count, bit own_banks, output longint e_req, output int aborts [$],
                          output int abort_ids [$], output real rate);
      longint     window;
      longint     events;
      longint     offered;
      int         t;
      int         matched;
      int         worst;
      int         worst_link;
      bit [7:0]   used;
      string      tags;

      aborts.delete();
      abort_ids.delete();
      matched = count_covered(1, request_word(OP_CTRL_RESET));
      foreach (stall_run[i]) begin
        stall_run[i]  = 0;
        stall_most[i] = 0;
      end
      start_polling();
      event_counting = 1'b1;
      send_wait(LK_HP1, widen(request_word(OP_CTRL_RESET)), -1, e_req);
      used = '0;
      for (int k = 0; k < count; k++) begin
        while (cycle < e_req + first + gap * k) tick();
        t = pick_live(0, TAGS - 1, 0, used);
        if (t < 0) fail_at(cycle, "bench: no live command for an abort by tag");
        if (own_banks) used[t % 8] = 1'b1;
        aborts.push_back(t);
        abort_ids.push_back(abort_later(t));
      end
      wait_sweep_window(8000);
      poll_on        = 1'b0;
      event_counting = 1'b0;
      poll_sweeps_idle();

      window  = idle_after - busy_first;
      events  = events_at[idle_after] - events_at[busy_first];
      offered = offers_at[idle_after] - offers_at[busy_first];
      rate    = real'(events) / real'(window);
      worst      = 0;
      worst_link = LK_FETCH;
      for (int i = LK_FETCH; i <= LK_XFER; i++) begin
        if (stall_most[i] > worst) begin
          worst      = stall_most[i];
          worst_link = i;
        end
      end
      tags = "";
      foreach (aborts[k]) tags = {tags, $sformatf(" %0d", aborts[k])};
      $display("%s: controller reset of port %0d at edge %0d matched %0d tags; aborts by tag of tags%s from port %0d",
               test_name, 1, e_req, matched, tags, 0);
      $display("%s: SWEEP_BUSY seen from edge %0d to %0d (%0d cycles), %0d events offered, %0d accepted, rate %0.3f; longest not-ready run %0d cycles on %s",
               test_name, busy_first, idle_after, window, offered, events, rate, worst, link_name(worst_link));
      if (rate < 1.0)
        fail_at(cycle, $sformatf("%0.3f events taken per cycle over the %0d cycles of SWEEP_BUSY, below 1.0, and %s not ready for up to %0d cycles in a row",
                                 rate, window, link_name(worst_link), worst));
    endtask

    // The table holds about 1,950 commands, about 430 of them port 1's, and
    // every event link is offered an event on every cycle. Port 1's
    // controller reset fills the fence table, and port 0 sends aborts by tag
    // of its own commands from 100 to 400 cycles later. The table must still
    // take at least one event per cycle while the sweep runs.
    task case_abort_in_reset_sweep();
      longint     e_req;
      int         aborts    [$];
      int         abort_ids [$];
      real        rate;

      empty_table(30000);
      reset_sweep_traffic(78, 16, 1, 1930, 1950, 1'b0);
      fail_rule = "the table absorbs at least one event per cycle while a sweep runs, also with an abort by tag waiting in a bank that the sweep's fences fill (Luque-ARS Interface, section 7; Specification, section 5.1)";
      reset_sweep_rate(100, 75, 5, 1'b0, e_req, aborts, abort_ids, rate);
      tick(300);
      traffic_target_open = 0;
      drain(test_name);
      fail_rule = "";
    endtask

    // The table is held at 2,040 live commands in namespaces 0 to 9, 21%
    // of them port 1's. Each new command is queued for three channel starts,
    // so the flash link lags the fetches and many commands still have no
    // channel, and their fences name all 16 channels. Port 1's controller
    // reset matches about 430 commands, so its fences fill the fence table
    // and its services fill the lanes' fence slots. Port 0 aborts one of its
    // commands by tag in each of four banks, 199 to 379 cycles after the
    // reset. An abort by tag must not hold its bank's updates until the
    // fence slot frees, so the table takes at least one event per cycle over
    // each sweep. The reset runs ABORT_RATE_SWEEPS times, each after port 1
    // has fetched back about 430 commands, because one sweep does not always
    // catch a lane that holds the abort.
    localparam int ABORT_RATE_SWEEPS = 2;
    localparam int ABORT_RATE_STARTS = 3;

    task case_aborts_in_full_reset();
      longint     e_req;
      int         aborts    [$];
      int         abort_ids [$];
      real        rates     [ABORT_RATE_SWEEPS];
      string      edges;
      string      list;

      empty_table(40000);
      fail_rule = "an abort by tag never waits for its lane's fence slot, so the table absorbs at least one event per cycle while a controller reset's sweep fills the fence table and aborts by tag arrive (Luque-ARS Interface, section 7; Specification, section 5.1)";
      for (int s = 0; s < ABORT_RATE_SWEEPS; s++) begin
        if (s == 0) begin
          reset_sweep_traffic(79, 10, ABORT_RATE_STARTS, 2040, 2040, 1'b1);
        end else begin
          traffic_owner = 1;
          while (count_covered(1, request_word(OP_CTRL_RESET)) < 430) begin
            tick(8);
            if (cycle > e_req + 6000) fail_at(cycle, "bench: port 1 did not fetch back 430 commands after its controller reset");
          end
          traffic_owner = -1;
          refill(6000, 2030);
          tick(400);
        end
        reset_sweep_rate(199, 60, 4, 1'b1, e_req, aborts, abort_ids, rates[s]);
        edges = "";
        foreach (abort_ids[k]) edges = {edges, $sformatf(" R+%0d (bank %0d)", item_edge[abort_ids[k]] - e_req, aborts[k] % 8)};
        $display("%s: sweep %0d of %0d, aborts by tag transferred at%s", test_name, s + 1, ABORT_RATE_SWEEPS, edges);
      end
      list = "";
      foreach (rates[s]) list = {list, $sformatf(" %0.3f", rates[s])};
      $display("%s: event rates while SWEEP_BUSY was high:%s", test_name, list);
      tick(300);
      traffic_max_open   = TAGS;
      traffic_namespaces = 16;
      traffic_new_starts = 1;
      drain(test_name);
      fail_rule = "";
    endtask

    // The cases run alone, each from a power-on
    task test_alone(string name);
      max_cycles = 40000;
      ack_delay_min = 2;
      ack_delay_max = 12;
      power_on();
      case (name)
        "abort_behind_sweep":   case_abort_behind_sweep();
        "sweep_order_commands": case_sweep_order_commands();
        "sweep_order_fences":   case_sweep_order_fences();
        "reset_tag_reuse":      case_reset_tag_reuse();
        "reuse_start_behind_fetch": case_reuse_start_behind_fetch();
        "reuse_made_register_busy": case_reuse_made_register_busy();
        "lane_flags_in_sweep": begin
          probe_lane_flags_in_sweep();
          drain(name);
        end
        "aborts_in_full_reset": case_aborts_in_full_reset();
        default:                case_abort_in_reset_sweep();
      endcase
    endtask

    // A name from the +case list, or every case when there is no list
    function bit chosen(string list, string name);
      int         from;
      if (list == "") return 1;
      from = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (list.substr(from, i - 1) == name) return 1;
          from = i + 1;
        end
      end
      return 0;
    endfunction

    task test_model_cases();
      string      only;

      if (!$value$plusargs("case=%s", only)) only = "";
      max_cycles = 80000;
      ack_delay_min = 2;
      ack_delay_max = 12;
      power_on();
      $display("model_cases: HIT_RULE, CHECK_MERGED, TAIL_HOLDS_FETCH, SEQUENCERS_RESET, MADE_IN_WINDOW, ORDERED_FINISH, WINDOW_AT_PORT, ABORT_BEHIND_SWEEP%s",
               only == "" ? "" : {"; only ", only});
      if (chosen(only, "HIT_RULE"))         case_hit_rule();
      if (chosen(only, "CHECK_MERGED"))     case_check_merged();
      if (chosen(only, "TAIL_HOLDS_FETCH")) case_tail_holds_fetch();
      if (chosen(only, "SEQUENCERS_RESET")) case_sequencers_reset();
      if (chosen(only, "MADE_IN_WINDOW"))   case_made_in_window();
      if (chosen(only, "ORDERED_FINISH"))   case_ordered_finish();
      if (chosen(only, "WINDOW_AT_PORT"))   case_window_at_port();
      if (chosen(only, "ABORT_BEHIND_SWEEP")) begin
        case_start("ABORT_BEHIND_SWEEP", "an abort by tag waits in port 0 behind a sweep request while a fetch of its bank meets the sweep's tail");
        case_abort_behind_sweep();
        test_name = "model_cases";
      end
    endtask

  endclass

  bench_tests tests;

  // The model is made at time 0, ahead of the first falling clock edge on
  // which the cycle engine starts.
  initial begin
    model = new();
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($test$plusargs("verbose")) model.set_verbose();
    @(cycle_done);
    #(2.0 * half_ns * 0.05);
    tests = new();
    case (test_name)
      "workload":           tests.test_workload();
      "quiet_abort":        tests.test_quiet_abort();
      "core_reset":         tests.test_core_reset();
      "cfg_reset":          tests.test_cfg_reset();
      "reset_overlap":      tests.test_reset_overlap();
      // The sign-off bench takes twelve runs at most, so the overlap cases
      // follow both_resets in its run.
      "both_resets": begin
        tests.test_both_resets();
        tests.test_reset_overlap(1'b1);
      end
      "ctrl_reset":         tests.test_ctrl_reset();
      "abort_id_and_races": tests.test_abort_id_and_races();
      "backpressure":       tests.test_backpressure();
      "slow_sequencer":     tests.test_slow_sequencer();
      "axi_regs":           tests.test_axi_regs();
      "host_stall":         tests.test_host_stall();
      "mutant_probe":       tests.test_mutant_probe();
      "model_cases":        tests.test_model_cases();
      "abort_behind_sweep", "sweep_order_commands", "sweep_order_fences", "reset_tag_reuse", "abort_in_reset_sweep",
      "reuse_start_behind_fetch", "reuse_made_register_busy", "lane_flags_in_sweep", "aborts_in_full_reset":
                            tests.test_alone(test_name);
      default:              bench_fail($sformatf("unknown or missing +test=%s", test_name));
    endcase
    tests.pass();
  end

endmodule
