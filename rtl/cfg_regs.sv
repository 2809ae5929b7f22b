// ---------------------------------------------------------------------------
// cfg_regs.sv : AXI4-Lite register file, status and counters
// ---------------------------------------------------------------------------

module cfg_regs
  import luque_pkg::*;
(
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         cfg_rst,
  input  logic         scan_en,

  input  logic         awvalid,
  output logic         awready,
  input  logic [11:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [31:0]  wdata,
  input  logic [3:0]   wstrb,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [11:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,
  output logic         cfg_phase,

  output logic [1:0]   hp_en,

  input  logic         core_ready,
  input  logic         sweep_busy,
  input  epoch_t       epoch,
  input  logic [1:0]   drop_window,

  input  logic         cnt_stale_ack,
  input  logic [10:0]  cnt_drop_event,
  input  logic [7:0]   cnt_drop_lookup,
  input  logic [7:0]   cnt_tag_conflict,
  input  logic [7:0]   cnt_abort,
  input  logic [3:0]   cnt_abort_amount,
  input  logic         cnt_sweep,
  input  logic [15:0]  sweep_cycles,
  input  logic [9:0]   cnt_drop_request
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [9:0]  REG_ID               = 10'h000;
  localparam logic [9:0]  REG_CTRL             = 10'h001;
  localparam logic [9:0]  REG_STATUS           = 10'h002;
  localparam logic [9:0]  REG_SCRATCH          = 10'h003;
  localparam logic [9:0]  REG_STALE_ACKS       = 10'h004;
  localparam logic [9:0]  REG_DROPPED_EVENTS   = 10'h005;
  localparam logic [9:0]  REG_DROPPED_LOOKUPS  = 10'h006;
  localparam logic [9:0]  REG_TAG_CONFLICTS    = 10'h007;
  localparam logic [9:0]  REG_ABORTED_TAGS     = 10'h008;
  localparam logic [9:0]  REG_SWEEPS           = 10'h009;
  localparam logic [9:0]  REG_SWEEP_CYCLES     = 10'h00A;
  localparam logic [9:0]  REG_DROPPED_REQUESTS = 10'h00B;

  localparam logic [31:0] ID_VALUE             = 32'h4C415253;
  localparam logic [1:0]  CTRL_RESET           = 2'b11;
  localparam logic [1:0]  RESP_OKAY            = 2'd0;
  localparam logic [1:0]  RESP_SLVERR          = 2'd2;

  // Counter numbers
  localparam int CNT_STALE_ACKS       = 0;
  localparam int CNT_DROPPED_EVENTS   = 1;
  localparam int CNT_DROPPED_LOOKUPS  = 2;
  localparam int CNT_TAG_CONFLICTS    = 3;
  localparam int CNT_ABORTED_TAGS     = 4;
  localparam int CNT_SWEEPS           = 5;
  localparam int CNT_DROPPED_REQUESTS = 6;
  localparam int COUNTERS             = 7;

  function automatic logic address_known(logic [9:0] index);
    return index <= REG_DROPPED_REQUESTS;
  endfunction

  function automatic int counter_of(logic [9:0] index);
    case (index)
      REG_STALE_ACKS:       return CNT_STALE_ACKS;
      REG_DROPPED_EVENTS:   return CNT_DROPPED_EVENTS;
      REG_DROPPED_LOOKUPS:  return CNT_DROPPED_LOOKUPS;
      REG_TAG_CONFLICTS:    return CNT_TAG_CONFLICTS;
      REG_ABORTED_TAGS:     return CNT_ABORTED_TAGS;
      REG_SWEEPS:           return CNT_SWEEPS;
      REG_DROPPED_REQUESTS: return CNT_DROPPED_REQUESTS;
      default:              return COUNTERS;
    endcase
  endfunction

  // ==========================================================================
  // Write channel (clk_cfg)
  // ==========================================================================
  logic                aw_full;
  logic [9:0]          aw_index;
  logic                w_full;
  logic [31:0]         w_data;
  logic [3:0]          w_strb;
  logic                awready_q;
  logic                wready_q;
  logic                bvalid_q;
  logic                aw_take;
  logic                w_take;
  logic                write_fire;
  logic                aw_full_next;
  logic                w_full_next;
  logic                bvalid_next;
  logic [1:0]          ctrl;
  logic [31:0]         scratch;
  logic [COUNTERS-1:0] clear;

  assign aw_take    = awvalid & awready_q;
  assign w_take     = wvalid & wready_q;
  assign write_fire = aw_full & w_full & !bvalid_q;

  assign aw_full_next = aw_take | (aw_full & !write_fire);
  assign w_full_next  = w_take | (w_full & !write_fire);
  assign bvalid_next  = write_fire | (bvalid_q & !bready);

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      aw_full   <= 1'b0;
      w_full    <= 1'b0;
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      aw_full   <= aw_full_next;
      w_full    <= w_full_next;
      bvalid_q  <= bvalid_next;
      awready_q <= !aw_full_next & !bvalid_next;
      wready_q  <= !w_full_next & !bvalid_next;
    end
  end

  // Address and data, qualified by aw_full and w_full. Synthesis takes the
  // enables from the AXI4-Lite pins as late and gates neither, so both gates
  // are placed here.
  logic aw_clock;
  logic w_clock;

  clock_gate u_aw_gate (
    .clk  (clk_cfg),
    .en   (aw_take),
    .te   (scan_en),
    .gclk (aw_clock)
  );

  clock_gate u_w_gate (
    .clk  (clk_cfg),
    .en   (w_take),
    .te   (scan_en),
    .gclk (w_clock)
  );

  always_ff @(posedge aw_clock) begin
    aw_index <= awaddr[11:2];
  end

  always_ff @(posedge w_clock) begin
    w_data <= wdata;
    w_strb <= wstrb;
  end

  // response, qualified by bvalid
  always_ff @(posedge clk_cfg) begin
    if (write_fire) begin
      bresp <= address_known(aw_index) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Register writes and counter clears
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      ctrl  <= CTRL_RESET;
      clear <= '0;
    end else begin
      clear <= '0;
      if (write_fire) begin
        if ((aw_index == REG_CTRL) & w_strb[0]) begin
          ctrl <= w_data[1:0];
        end
        for (int k = 0; k < COUNTERS; k++) begin
          if (counter_of(aw_index) == k) begin
            clear[k] <= 1'b1;
          end
        end
      end
    end
  end

  logic scratch_write;
  logic scratch_clock;

  assign scratch_write = write_fire & (aw_index == REG_SCRATCH);

  clock_gate u_scratch_gate (
    .clk  (clk_cfg),
    .en   (cfg_rst | scratch_write),
    .te   (scan_en),
    .gclk (scratch_clock)
  );

  always_ff @(posedge scratch_clock) begin
    if (cfg_rst) begin
      scratch <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (w_strb[i]) begin
          scratch[8*i +: 8] <= w_data[8*i +: 8];
        end
      end
    end
  end

  assign awready = awready_q;
  assign wready  = wready_q;
  assign bvalid  = bvalid_q;
  assign hp_en   = ctrl;

  // ==========================================================================
  // Status and counters (clk_core, cleared by the configuration reset)
  // ==========================================================================
  logic [5:0]                status;
  logic [15:0]               last_sweep_cycles;
  logic [COUNTERS-1:0][4:0]  increment;
  logic [COUNTERS-1:0][4:0]  increment_next;
  logic [15:0]               counter [COUNTERS];

  function automatic logic [4:0] ones(logic [15:0] pulses);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(pulses[i]);
    end
    return total;
  endfunction

  always_comb begin
    increment_next[CNT_STALE_ACKS]       = 5'(cnt_stale_ack);
    increment_next[CNT_DROPPED_EVENTS]   = ones(16'(cnt_drop_event));
    increment_next[CNT_DROPPED_LOOKUPS]  = ones(16'(cnt_drop_lookup));
    increment_next[CNT_TAG_CONFLICTS]    = ones(16'(cnt_tag_conflict));
    increment_next[CNT_ABORTED_TAGS]     = ones(16'(cnt_abort)) + 5'(cnt_abort_amount);
    increment_next[CNT_SWEEPS]           = 5'(cnt_sweep);
    increment_next[CNT_DROPPED_REQUESTS] = ones(16'(cnt_drop_request));
  end

  // Pulses are summed one cycle ahead of the saturating add to keep the
  // add off the pulse paths.
  always_ff @(posedge clk) begin
    if (cfg_rst) begin
      status    <= '0;
      increment <= '0;
    end else begin
      status    <= {drop_window, epoch, sweep_busy, core_ready};
      increment <= increment_next;
    end
  end

  logic sweep_cycles_clock;

  clock_gate u_sweep_cycles_gate (
    .clk  (clk),
    .en   (cfg_rst | cnt_sweep),
    .te   (scan_en),
    .gclk (sweep_cycles_clock)
  );

  always_ff @(posedge sweep_cycles_clock) begin
    if (cfg_rst) begin
      last_sweep_cycles <= '0;
    end else begin
      last_sweep_cycles <= sweep_cycles;
    end
  end

  // Counters stop at 0xFFFF
  logic [COUNTERS-1:0][16:0] counter_sum;

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter_sum[k] = 17'(counter[k]) + 17'(increment[k]);
    end
  end

  // Each counter is clocked only when it counts or clears.
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic        counter_clock;
    logic [15:0] value;

    clock_gate u_gate (
      .clk  (clk),
      .en   (cfg_rst | clear[k] | (increment[k] != '0)),
      .te   (scan_en),
      .gclk (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (cfg_rst | clear[k]) begin
        value <= '0;
      end else if (counter_sum[k][16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= counter_sum[k][15:0];
      end
    end

    assign counter[k] = value;
  end

  // ==========================================================================
  // Read channel (clk_cfg)
  // ==========================================================================
  logic        ar_full;
  logic [9:0]  ar_index;
  logic        arready_q;
  logic        rvalid_q;
  logic        ar_take;
  logic        read_fire;
  logic        ar_full_next;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign ar_take   = arvalid & arready_q;
  assign read_fire = ar_full & !rvalid_q;

  assign ar_full_next = ar_take | (ar_full & !read_fire);
  assign rvalid_next  = read_fire | (rvalid_q & !rready);

  always_comb begin
    case (ar_index)
      REG_ID:               read_value = ID_VALUE;
      REG_CTRL:             read_value = 32'(ctrl);
      REG_STATUS:           read_value = 32'(status);
      REG_SCRATCH:          read_value = scratch;
      REG_STALE_ACKS:       read_value = 32'(counter[CNT_STALE_ACKS]);
      REG_DROPPED_EVENTS:   read_value = 32'(counter[CNT_DROPPED_EVENTS]);
      REG_DROPPED_LOOKUPS:  read_value = 32'(counter[CNT_DROPPED_LOOKUPS]);
      REG_TAG_CONFLICTS:    read_value = 32'(counter[CNT_TAG_CONFLICTS]);
      REG_ABORTED_TAGS:     read_value = 32'(counter[CNT_ABORTED_TAGS]);
      REG_SWEEPS:           read_value = 32'(counter[CNT_SWEEPS]);
      REG_SWEEP_CYCLES:     read_value = 32'(last_sweep_cycles);
      REG_DROPPED_REQUESTS: read_value = 32'(counter[CNT_DROPPED_REQUESTS]);
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      ar_full   <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      ar_full   <= ar_full_next;
      rvalid_q  <= rvalid_next;
      arready_q <= !ar_full_next & !rvalid_next;
    end
  end

  // address and read data, qualified by ar_full and rvalid
  logic ar_clock;

  clock_gate u_ar_gate (
    .clk  (clk_cfg),
    .en   (ar_take),
    .te   (scan_en),
    .gclk (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    ar_index <= araddr[11:2];
  end

  always_ff @(posedge clk_cfg) begin
    if (read_fire) begin
      rdata <= read_value;
      rresp <= address_known(ar_index) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign arready = arready_q;
  assign rvalid  = rvalid_q;

  // ==========================================================================
  // Divided clock phase
  // ==========================================================================
  always_ff @(posedge clk_cfg) begin
    if (cfg_rst) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst) begin
      aw_single: assert (!aw_take || !aw_full);
      w_single:  assert (!w_take || !w_full);
      ar_single: assert (!ar_take || !ar_full);
      one_write: assert (!(aw_take || w_take) || !bvalid_q);
      one_read:  assert (!ar_take || !rvalid_q);
    end
  end

endmodule
