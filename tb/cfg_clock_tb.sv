// ---------------------------------------------------------------------------
// cfg_clock_tb.sv : clk_cfg edge spacing through every reset sequence
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cfg_clock_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam realtime     PERIOD        = 1.176ns;
  localparam realtime     MIN_SPACING   = 1.5 * PERIOD;
  localparam realtime     SKEW          = 0.010ns;
  localparam realtime     SAMPLE_LEAD   = 0.030ns;
  localparam realtime     NEAR_EDGE     = 0.020ns;
  localparam realtime     DIP_DELAY     = 0.100ns;
  localparam realtime     DIP_WIDTH     = 0.050ns;
  localparam int          POWER_CYCLES  = 8;
  localparam int          CFG_CYCLES    = 10;
  localparam int          TRAFFIC_LEAD  = 12;
  localparam int          SHIFT_CYCLES  = 24;
  localparam int          SETTLE_LIMIT  = 600;
  localparam int          WAIT_LIMIT    = 200;
  localparam int          AXI_EDGES     = 12;
  localparam int          LAST_CYCLE    = 100000;
  localparam logic [11:0] SCRATCH       = 12'h00C;
  localparam logic [1:0]  OKAY          = 2'd0;

  // ==========================================================================
  // Block ports
  // ==========================================================================
  logic         clk_core = 1'b0, rst_core_n = 1'b0, rst_cfg_n = 1'b0;
  logic         hp0_req_valid = 1'b0, hp0_cpl_ready = 1'b0, hp1_req_valid = 1'b0, hp1_cpl_ready = 1'b0;
  logic         ev_fetch_valid = 1'b0, ev_flash_valid = 1'b0, ev_xfer_valid = 1'b0, cin_valid = 1'b0;
  logic         fn_req_ready = 1'b0, fn_ack_valid = 1'b0;
  logic         cfg_awvalid = 1'b0, cfg_wvalid = 1'b0, cfg_bready = 1'b0, cfg_arvalid = 1'b0, cfg_rready = 1'b0;
  logic         scan_en = 1'b0, test_mode = 1'b0;
  logic [2:0]   cfg_awprot = '0, cfg_arprot = '0;
  logic [3:0]   cfg_wstrb = '0;
  logic [11:0]  cfg_awaddr = '0, cfg_araddr = '0;
  logic [15:0]  scan_in = '0;
  logic [31:0]  fn_ack_data = '0, cfg_wdata = '0;
  logic [63:0]  hp0_req_data = '0, hp1_req_data = '0, ev_fetch_data = '0, ev_flash_data = '0, ev_xfer_data = '0;
  logic [127:0] cin_data = '0;

  // Outputs
  logic         hp0_req_ready, hp0_cpl_valid, hp1_req_ready, hp1_cpl_valid;
  logic         ev_fetch_ready, ev_flash_ready, ev_xfer_ready, cin_ready, fn_req_valid, fn_ack_ready;
  logic         cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid, cfg_phase;
  logic [1:0]   cfg_bresp, cfg_rresp;
  logic [31:0]  fn_req_data, cfg_rdata;
  logic [127:0] hp0_cpl_data, hp1_cpl_data;
  logic [15:0]  scan_out;

  luque_ars dut (.*);

  // ==========================================================================
  // Internal probes
  // ==========================================================================
  wire clk_cfg;
  wire cfg_rst;
  wire rst;

`ifdef NETLIST
  // The synchronizer cells have a QN output only, so the resets are inverted.
  assign clk_cfg = dut.\u_clock_reset.u_cfg_gate.u_cell .GCLK;
  assign cfg_rst = ~dut.\u_clock_reset.u_cfg_sync.rst$_DFF_PP1_ .QN;
  assign rst     = ~dut.\u_clock_reset.u_core_sync.rst$_DFF_PP1_ .QN;
`else
  assign clk_cfg = dut.u_clock_reset.clk_cfg;
  assign cfg_rst = dut.u_clock_reset.cfg_rst;
  assign rst     = dut.u_clock_reset.rst;
`endif

  // Synchronizer registers, indexed by POWER_SYNC, CFG_SYNC and CORE_SYNC
  localparam int SYNCS      = 3;
  localparam int POWER_SYNC = 0;
  localparam int CFG_SYNC   = 1;
  localparam int CORE_SYNC  = 2;

  localparam logic [SYNCS-1:0] SET_POWER = 1 << POWER_SYNC;
  localparam logic [SYNCS-1:0] SET_CFG   = 1 << CFG_SYNC;
  localparam logic [SYNCS-1:0] SET_CORE  = 1 << CORE_SYNC;
  localparam logic [SYNCS-1:0] SET_ALL   = SET_POWER | SET_CFG | SET_CORE;

  wire [SYNCS-1:0] sync_first;
  wire [SYNCS-1:0] sync_last;
  string           sync_name [SYNCS] = '{"u_power_sync", "u_cfg_sync", "u_core_sync"};

`ifdef NETLIST
  assign sync_first = ~{dut.\u_clock_reset.u_core_sync.first_stage$_DFF_PP1_ .QN,
                        dut.\u_clock_reset.u_cfg_sync.first_stage$_DFF_PP1_ .QN,
                        dut.\u_clock_reset.u_power_sync.first_stage$_DFF_PP1_ .QN};
  assign sync_last  = ~{dut.\u_clock_reset.u_core_sync.rst$_DFF_PP1_ .QN,
                        dut.\u_clock_reset.u_cfg_sync.rst$_DFF_PP1_ .QN,
                        dut.\u_clock_reset.u_power_sync.rst$_DFF_PP1_ .QN};
`else
  assign sync_first = {dut.u_clock_reset.u_core_sync.first_stage,
                       dut.u_clock_reset.u_cfg_sync.first_stage,
                       dut.u_clock_reset.u_power_sync.first_stage};
  assign sync_last  = {dut.u_clock_reset.u_core_sync.rst,
                       dut.u_clock_reset.u_cfg_sync.rst,
                       dut.u_clock_reset.u_power_sync.rst};
`endif

  wire functional = scan_en === 1'b0 && test_mode === 1'b0;

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Case bookkeeping
  // ==========================================================================
  string case_label     = "power_on.initial";
  int    case_number    = 0;
  int    case_edges     = 0;
  int    case_low_edges = 0;
  int    case_failures  = 0;
  int    total_edges    = 0;
  int    failures       = 0;
  bit    checking       = 1'b0;

  function automatic void fail(string text);
    failures++;
    case_failures++;
    $display("CFG CLOCK FAIL %s at %0.3f ns: %s", case_label, $realtime, text);
  endfunction

  function automatic void start_case(string label);
    case_label     = label;
    case_edges     = 0;
    case_low_edges = 0;
    case_failures  = 0;
    case_number++;
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width) result = {result, " "};
    return result;
  endfunction

  function automatic void end_case();
    total_edges += case_edges;
    $display("CFG CLOCK CASE %s %4d clk_cfg edges checked, %4d finding cfg_rst low, %0d failures",
             padded(case_label, 36), case_edges, case_low_edges, case_failures);
  endfunction

  task automatic finish_run();
    $display("CFG CLOCK %0d cases, %0d clk_cfg edges checked", case_number + 1, total_edges);
    if (failures == 0) begin
      $display("CFG CLOCK PASS");
    end else begin
      $error("cfg_clock: %0d violations", failures);
      $display("CFG CLOCK FAIL %0d violations", failures);
    end
    $finish;
  endtask

  initial begin
    #(PERIOD * LAST_CYCLE);
    fail($sformatf("watchdog expired after %0d cycles", LAST_CYCLE));
    finish_run();
  end

  // ==========================================================================
  // Edge spacing monitor
  // ==========================================================================
  // The value that cfg_rst held before the current time step is kept, so an
  // edge is judged by the reset it found, whichever process runs first.
  logic    cfg_rst_held    = 1'bx;
  logic    cfg_rst_before  = 1'bx;
  realtime cfg_rst_changed = -1.0;

  always @(cfg_rst) begin
    if ($realtime != cfg_rst_changed) cfg_rst_before = cfg_rst_held;
    cfg_rst_changed = $realtime;
    cfg_rst_held    = cfg_rst;
  end

  realtime last_edge      = 0.0;
  bit      last_edge_kept = 1'b0;

  always @(posedge clk_cfg) begin
    logic    found;
    realtime spacing;
    found   = $realtime == cfg_rst_changed ? cfg_rst_before : cfg_rst;
    spacing = $realtime - last_edge;
    if (checking && functional) begin
      case_edges++;
      if (found === 1'b0) begin
        case_low_edges++;
        if (last_edge_kept && spacing < MIN_SPACING) begin
          fail($sformatf("clk_cfg edge finds cfg_rst low %0.3f ns (%0.2f clk_core periods) after the previous edge",
                         spacing, spacing / PERIOD));
        end
      end else if (found !== 1'b1) begin
        fail($sformatf("clk_cfg edge finds cfg_rst at %b", found));
      end
    end
    last_edge      = $realtime;
    last_edge_kept = checking && functional;
  end

  // ==========================================================================
  // Outputs in reset
  // ==========================================================================
  localparam int CORE_CONTROLS = 10;
  localparam int CFG_CONTROLS  = 6;

  logic [CORE_CONTROLS-1:0] core_control;
  logic [CFG_CONTROLS-1:0]  cfg_control;
  string                    core_name [CORE_CONTROLS];
  string                    cfg_name  [CFG_CONTROLS];

  assign core_control = {fn_ack_ready, fn_req_valid, cin_ready, ev_xfer_ready, ev_flash_ready,
                         ev_fetch_ready, hp1_cpl_valid, hp0_cpl_valid, hp1_req_ready, hp0_req_ready};
  assign cfg_control  = {cfg_phase, cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready};

  initial begin
    core_name = '{"hp0_req_ready", "hp1_req_ready", "hp0_cpl_valid", "hp1_cpl_valid",
                  "ev_fetch_ready", "ev_flash_ready", "ev_xfer_ready", "cin_ready",
                  "fn_req_valid", "fn_ack_ready"};
    cfg_name  = '{"cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_phase"};
  end

  function automatic void check_outputs();
    if (rst === 1'b1) begin
      for (int i = 0; i < CORE_CONTROLS; i++) begin
        if (core_control[i] !== 1'b0) fail($sformatf("%s is %b while rst is high", core_name[i], core_control[i]));
      end
    end
    if (cfg_rst === 1'b1) begin
      for (int i = 0; i < CFG_CONTROLS; i++) begin
        if (cfg_control[i] !== 1'b0) fail($sformatf("%s is %b while cfg_rst is high", cfg_name[i], cfg_control[i]));
      end
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #(PERIOD - SAMPLE_LEAD);
      if (checking && functional) check_outputs();
    end
  end

  // ==========================================================================
  // Reset stimulus
  // ==========================================================================
  // Start on a given cfg_phase
  task automatic align(bit phase);
    int count = 0;
    do begin
      @(negedge clk_core);
      count++;
    end while (cfg_phase !== phase && count < 8);
    if (cfg_phase !== phase) fail($sformatf("cfg_phase never showed %b", phase));
    #SKEW;
  endtask

  // Rises are applied ahead of falls of the same instant, because the
  // opposite order would let por_n glitch low.
  task automatic drive_resets(bit core, real core_fall, real core_rise,
                              bit cfg, real cfg_fall, real cfg_rise,
                              realtime release_shift = 0.0);
    realtime start;
    realtime at [4];
    bit      pending [4];
    realtime next;
    start   = $realtime;
    at      = '{core_fall * PERIOD, core_rise * PERIOD + release_shift,
                cfg_fall * PERIOD, cfg_rise * PERIOD + release_shift};
    pending = '{core, core, cfg, cfg};
    forever begin
      next = -1.0;
      foreach (at[i]) begin
        if (pending[i] && (next < 0.0 || at[i] < next)) next = at[i];
      end
      if (next < 0.0) break;
      if (start + next > $realtime) #(start + next - $realtime);

      // Rises
      if (pending[1] && at[1] == next) begin rst_core_n = 1'b1; pending[1] = 1'b0; end
      if (pending[3] && at[3] == next) begin rst_cfg_n  = 1'b1; pending[3] = 1'b0; end

      // Falls
      if (pending[0] && at[0] == next) begin rst_core_n = 1'b0; pending[0] = 1'b0; end
      if (pending[2] && at[2] == next) begin rst_cfg_n  = 1'b0; pending[2] = 1'b0; end
    end
  endtask

  // Synchronized reset wait
  task automatic wait_cfg_rst(logic value, output bit seen);
    seen = 1'b0;
    for (int count = 0; count < WAIT_LIMIT; count++) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      if (cfg_rst === value) begin
        seen = 1'b1;
        return;
      end
    end
    fail($sformatf("cfg_rst did not become %b within %0d cycles", value, WAIT_LIMIT));
  endtask

  // Settled running state
  task automatic settle();
    int count = 0;
    while (!(rst === 1'b0 && cfg_rst === 1'b0 && ev_fetch_ready === 1'b1) && count < SETTLE_LIMIT) begin
      @(negedge clk_core);
      count++;
    end
    if (count == SETTLE_LIMIT) fail($sformatf("block not settled after %0d cycles", SETTLE_LIMIT));
    repeat (4) @(negedge clk_core);
  endtask

  // Configuration domain running again
  task automatic wait_cfg_running();
    logic phase_before;
    int   toggles = 0;
    for (int count = 0; count < WAIT_LIMIT && toggles < 2; count++) begin
      phase_before = cfg_phase;
      @(negedge clk_core);
      #SKEW;
      if (cfg_rst !== 1'b0) toggles = 0;
      else if (cfg_phase !== phase_before) toggles++;
    end
    if (toggles < 2) fail($sformatf("cfg_phase not toggling within %0d cycles of the dip", WAIT_LIMIT));
  endtask

  // ==========================================================================
  // Power-on dip
  // ==========================================================================
  // The dip is applied at the set of the chosen synchronizers, because
  // por_n itself always reaches all three. In the netlist it is forced on the
  // inverted set wire inside each cell: a force on a SETN pin acts on the
  // whole net, which is por_n for u_cfg_sync and a buffer shared with
  // u_core_sync.rst for u_power_sync.
  task automatic dip(logic [SYNCS-1:0] units);
    logic [SYNCS-1:0] first_before;
    logic [SYNCS-1:0] last_before;
    first_before = sync_first;
    last_before  = sync_last;

`ifdef NETLIST
    if (units[POWER_SYNC]) begin
      force dut.\u_clock_reset.u_power_sync.first_stage$_DFF_PP1_ .int_fwire_r = 1'b1;
      force dut.\u_clock_reset.u_power_sync.rst$_DFF_PP1_ .int_fwire_r         = 1'b1;
    end
    if (units[CFG_SYNC]) begin
      force dut.\u_clock_reset.u_cfg_sync.first_stage$_DFF_PP1_ .int_fwire_r = 1'b1;
      force dut.\u_clock_reset.u_cfg_sync.rst$_DFF_PP1_ .int_fwire_r         = 1'b1;
    end
    if (units[CORE_SYNC]) begin
      force dut.\u_clock_reset.u_core_sync.first_stage$_DFF_PP1_ .int_fwire_r = 1'b1;
      force dut.\u_clock_reset.u_core_sync.rst$_DFF_PP1_ .int_fwire_r         = 1'b1;
    end
`else
    if (units[POWER_SYNC]) force dut.u_clock_reset.u_power_sync.preset = 1'b1;
    if (units[CFG_SYNC])   force dut.u_clock_reset.u_cfg_sync.preset   = 1'b1;
    if (units[CORE_SYNC])  force dut.u_clock_reset.u_core_sync.preset  = 1'b1;
`endif

    #DIP_WIDTH;

`ifdef NETLIST
    if (units[POWER_SYNC]) begin
      release dut.\u_clock_reset.u_power_sync.first_stage$_DFF_PP1_ .int_fwire_r;
      release dut.\u_clock_reset.u_power_sync.rst$_DFF_PP1_ .int_fwire_r;
    end
    if (units[CFG_SYNC]) begin
      release dut.\u_clock_reset.u_cfg_sync.first_stage$_DFF_PP1_ .int_fwire_r;
      release dut.\u_clock_reset.u_cfg_sync.rst$_DFF_PP1_ .int_fwire_r;
    end
    if (units[CORE_SYNC]) begin
      release dut.\u_clock_reset.u_core_sync.first_stage$_DFF_PP1_ .int_fwire_r;
      release dut.\u_clock_reset.u_core_sync.rst$_DFF_PP1_ .int_fwire_r;
    end
`else
    if (units[POWER_SYNC]) release dut.u_clock_reset.u_power_sync.preset;
    if (units[CFG_SYNC])   release dut.u_clock_reset.u_cfg_sync.preset;
    if (units[CORE_SYNC])  release dut.u_clock_reset.u_core_sync.preset;
`endif

    // Set check
    #SKEW;
    for (int i = 0; i < SYNCS; i++) begin
      if (units[i] && !(sync_first[i] === 1'b1 && sync_last[i] === 1'b1)) begin
        fail($sformatf("%s not set by the dip, registers at %b%b", sync_name[i], sync_first[i], sync_last[i]));
      end
      if (!units[i] && ((sync_first[i] & !first_before[i]) || (sync_last[i] & !last_before[i]))) begin
        fail($sformatf("%s set by a dip meant for %b", sync_name[i], units));
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // A transaction that a configuration reset catches is dropped just after
  // cfg_rst rises, with no response.
  bit          cfg_abandoned = 1'b0;
  logic [31:0] scratch_expected = '0;

  task automatic cfg_edge(output bit seen);
    logic phase_before;
    seen = 1'b0;
    for (int count = 0; count < 8; count++) begin
      phase_before = cfg_phase;
      @(negedge clk_core);
      #SKEW;
      if (cfg_rst !== 1'b0) begin
        cfg_abandoned = 1'b1;
        return;
      end
      if (cfg_phase !== phase_before) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  task automatic cfg_write(logic [31:0] data, output bit done, output logic [1:0] response);
    bit aw_taken;
    bit w_taken;
    bit b_taken;
    bit seen;
    cfg_abandoned = 1'b0;
    done          = 1'b0;
    cfg_awaddr    = SCRATCH;
    cfg_awvalid   = 1'b1;
    cfg_wdata     = data;
    cfg_wstrb     = 4'hF;
    cfg_wvalid    = 1'b1;
    cfg_bready    = 1'b1;
    for (int count = 0; count < AXI_EDGES && !done; count++) begin
      aw_taken = cfg_awvalid && cfg_awready === 1'b1;
      w_taken  = cfg_wvalid && cfg_wready === 1'b1;
      b_taken  = cfg_bvalid === 1'b1;
      response = cfg_bresp;
      cfg_edge(seen);
      if (!seen) break;
      if (aw_taken) cfg_awvalid = 1'b0;
      if (w_taken) cfg_wvalid = 1'b0;
      done = b_taken;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid  = 1'b0;
    cfg_bready  = 1'b0;
  endtask

  task automatic cfg_read(output bit done, output logic [1:0] response, output logic [31:0] data);
    bit ar_taken;
    bit r_taken;
    bit seen;
    cfg_abandoned = 1'b0;
    done          = 1'b0;
    cfg_araddr    = SCRATCH;
    cfg_arvalid   = 1'b1;
    cfg_rready    = 1'b1;
    for (int count = 0; count < AXI_EDGES && !done; count++) begin
      ar_taken = cfg_arvalid && cfg_arready === 1'b1;
      r_taken  = cfg_rvalid === 1'b1;
      response = cfg_rresp;
      data     = cfg_rdata;
      cfg_edge(seen);
      if (!seen) break;
      if (ar_taken) cfg_arvalid = 1'b0;
      done = r_taken;
    end
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b0;
  endtask

  function automatic string lost_access(string access);
    return cfg_abandoned ? $sformatf("SCRATCH %s abandoned by a configuration reset", access)
                         : $sformatf("SCRATCH %s got no response within %0d clk_cfg edges", access, AXI_EDGES);
  endfunction

  // SCRATCH write and read back
  task automatic scratch_write_read();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    data = 32'hC1C0_0000 | case_number;

    cfg_write(data, done, response);
    if (!done) begin
      fail(lost_access("write"));
      return;
    end
    if (response !== OKAY) fail($sformatf("SCRATCH write response %b", response));
    scratch_expected = data;

    cfg_read(done, response, value);
    if (!done) begin
      fail(lost_access("read"));
      return;
    end
    if (response !== OKAY) fail($sformatf("SCRATCH read response %b", response));
    if (value !== data) fail($sformatf("SCRATCH read %h, written %h", value, data));
  endtask

  // SCRATCH access after a configuration reset
  task automatic scratch_after_cfg_reset();
    bit seen;
    wait_cfg_rst(1'b1, seen);
    if (!seen) return;
    wait_cfg_rst(1'b0, seen);
    if (!seen) return;
    @(negedge clk_core);
    #SKEW;
    scratch_write_read();
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  // Back-to-back SCRATCH accesses
  bit traffic_on   = 1'b0;
  bit traffic_busy = 1'b0;

  task automatic run_traffic();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    bit          seen;
    int          count = 0;
    cfg_edge(seen);
    while (traffic_on && seen) begin
      count++;
      data = {16'h7AF0, count[15:0]};
      cfg_write(data, done, response);
      if (cfg_abandoned) break;
      if (!done) begin
        fail(lost_access("write"));
        break;
      end
      if (response !== OKAY) fail($sformatf("SCRATCH write response %b", response));
      scratch_expected = data;

      cfg_read(done, response, value);
      if (cfg_abandoned) break;
      if (!done) begin
        fail(lost_access("read"));
        break;
      end
      if (response !== OKAY) fail($sformatf("SCRATCH read response %b", response));
      if (value !== scratch_expected) fail($sformatf("SCRATCH read %h, expected %h", value, scratch_expected));
    end
    traffic_busy = 1'b0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic reset_case(string label, bit phase,
                            bit core, real core_fall, real core_rise,
                            bit cfg, real cfg_fall, real cfg_rise,
                            realtime release_shift = 0.0);
    bit seen;
    settle();
    start_case(label);
    align(phase);
    fork
      drive_resets(core, core_fall, core_rise, cfg, cfg_fall, cfg_rise, release_shift);
      if (cfg) scratch_after_cfg_reset();
    join
    if (!cfg) begin
      cfg_edge(seen);
      scratch_write_read();
    end
    end_case();
  endtask

  // One reset alone under traffic
  task automatic alone_case(string label, bit core, bit cfg);
    settle();
    start_case(label);
    align(1'b0);
    traffic_on   = 1'b1;
    traffic_busy = 1'b1;
    fork
      run_traffic();
    join_none
    repeat (TRAFFIC_LEAD) @(negedge clk_core);
    #SKEW;
    fork
      drive_resets(core, 0, 8, cfg, 0, 8);
      if (cfg) scratch_after_cfg_reset();
    join
    if (core) repeat (TRAFFIC_LEAD) @(negedge clk_core);
    traffic_on = 1'b0;
    wait (!traffic_busy);
    if (!cfg) scratch_write_read();
    end_case();
  endtask

  // Dip at the end of a configuration reset
  task automatic dip_case(string label, bit phase, logic [SYNCS-1:0] units, bit after_edge);
    bit seen;
    settle();
    start_case(label);
    align(phase);
    fork
      drive_resets(1'b0, 0, 0, 1'b1, 0, CFG_CYCLES);
      wait_cfg_rst(1'b1, seen);
      begin
        @(posedge rst_cfg_n);
        if (after_edge) begin
          @(posedge clk_cfg);
          #DIP_DELAY;
        end else begin
          #SKEW;
        end
        dip(units);
      end
    join
    wait_cfg_running();
    scratch_write_read();
    end_case();
  endtask

  // Dip under traffic
  task automatic dip_running_case(string label, bit phase, logic [SYNCS-1:0] units);
    settle();
    start_case(label);
    align(phase);
    traffic_on   = 1'b1;
    traffic_busy = 1'b1;
    fork
      run_traffic();
    join_none
    repeat (TRAFFIC_LEAD) @(negedge clk_core);
    #SKEW;
    dip(units);
    repeat (TRAFFIC_LEAD) @(negedge clk_core);
    traffic_on = 1'b0;
    wait (!traffic_busy);
    wait_cfg_running();
    scratch_write_read();
    end_case();
  endtask

  // Shift mode, then a power-on
  task automatic scan_case();
    settle();
    start_case("scan.shift");
    align(1'b0);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(posedge clk_core);
      #(PERIOD / 4);
      case_edges++;
      if (clk_cfg !== 1'b1) fail($sformatf("clk_cfg is %b on a clk_core rising edge in shift mode", clk_cfg));
    end
    @(negedge clk_core);
    #SKEW;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    @(negedge clk_core);
    #SKEW;
    fork
      drive_resets(1'b1, 0, POWER_CYCLES, 1'b1, 0, POWER_CYCLES);
      scratch_after_cfg_reset();
    join
    end_case();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    // Power-on from time 0
    @(negedge clk_core);
    checking = 1'b1;
    fork
      begin
        repeat (POWER_CYCLES) @(negedge clk_core);
        #SKEW;
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
      end
      scratch_after_cfg_reset();
    join
    end_case();

    // Power-on, released together and in either order
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        reset_case($sformatf("power_on.offset%s%0d.phase%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, phase),
                   phase, 1'b1, 0, POWER_CYCLES, 1'b1, 0, POWER_CYCLES + offset);
      end
      reset_case($sformatf("power_on.together_before_edge.phase%0d", phase), phase,
                 1'b1, 0, POWER_CYCLES, 1'b1, 0, POWER_CYCLES, PERIOD / 2 - SKEW - NEAR_EDGE);
      reset_case($sformatf("power_on.together_after_edge.phase%0d", phase), phase,
                 1'b1, 0, POWER_CYCLES, 1'b1, 0, POWER_CYCLES, PERIOD / 2 - SKEW + NEAR_EDGE);
    end

    // One reset alone in traffic
    alone_case("alone.core", 1'b1, 1'b0);
    alone_case("alone.cfg", 1'b0, 1'b1);

    // Overlaps, order A and order B
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = -3; k <= 3; k++) begin
        reset_case($sformatf("overlap.a.k%s%0d.phase%0d", k < 0 ? "-" : "+", k < 0 ? -k : k, phase),
                   phase, 1'b1, 10 + k, 18 + k, 1'b1, 0, 10);
        reset_case($sformatf("overlap.b.k%s%0d.phase%0d", k < 0 ? "-" : "+", k < 0 ? -k : k, phase),
                   phase, 1'b1, 0, 8, 1'b1, 8 + k, 18 + k);
      end
    end

    // Core reset shortly after the configuration reset ends
    for (int phase = 0; phase < 2; phase++) begin
      for (int half = 1; half <= 4; half++) begin
        reset_case($sformatf("core_after_cfg.%0d.%0d.phase%0d", half / 2, 5 * (half % 2), phase),
                   phase, 1'b1, 10 + 0.5 * half, 18 + 0.5 * half, 1'b1, 0, 10);
      end
    end

    // Power-on dips that set some synchronizers only
    for (int phase = 0; phase < 2; phase++) begin
      dip_case($sformatf("dip_power_after_edge.phase%0d", phase), phase, SET_POWER, 1'b1);
      dip_case($sformatf("dip_power_before_stage.phase%0d", phase), phase, SET_POWER, 1'b0);
      dip_case($sformatf("dip_power_core.phase%0d", phase), phase, SET_POWER | SET_CORE, 1'b1);
      dip_case($sformatf("dip_cfg_alone.phase%0d", phase), phase, SET_CFG, 1'b1);
      dip_case($sformatf("dip_all.phase%0d", phase), phase, SET_ALL, 1'b1);
      dip_running_case($sformatf("dip_power_running.phase%0d", phase), phase, SET_POWER);
    end

    // Shift mode
    scan_case();

    settle();
    finish_run();
  end

endmodule
