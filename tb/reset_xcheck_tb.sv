// ---------------------------------------------------------------------------
// reset_xcheck_tb.sv : four-state check of outputs through resets
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  // A reset of one domain acts and ends on the second edge of its own clock.
  // Two clk_cfg edges take at most four clk_core edges, and while both
  // resets are asserted clk_cfg runs at the clk_core rate, so two suffice.
  localparam realtime PERIOD = 1.176ns;
  localparam int      POWER_ON_CYCLES = 20;
  localparam int      RESET_CYCLES    = 12;
  localparam int      WINDOW          = 400;
  localparam int      CORE_SYNC       = 2;
  localparam int      CFG_SYNC        = 4;
  localparam int      LAST_CYCLE      = 10000;
  localparam int      NEVER           = 1 << 30;

  // ==========================================================================
  // Block ports
  // ==========================================================================
  // Every input is defined from time 0. The block itself starts unknown.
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
  // Control outputs
  // ==========================================================================
  // Every ready, valid and phase output. Bits below CORE_CONTROLS belong to
  // clk_core links, the rest to the cfg_ link. Data outputs are checked only
  // while their valid is high. scan_out is left out because in the layout it
  // carries the last register of each chain.
  localparam int CONTROLS       = 16;
  localparam int DATA_CHECKS    = 5;
  localparam int CORE_CONTROLS  = 10;
  localparam int HP0_REQ_READY  = 0;
  localparam int HP0_CPL_VALID  = 2;
  localparam int HP1_CPL_VALID  = 3;
  localparam int EV_FETCH_READY = 4;
  localparam int CIN_READY      = 7;
  localparam int FN_REQ_VALID   = 8;
  localparam int FN_ACK_READY   = 9;
  localparam int CFG_BVALID     = 12;
  localparam int CFG_RVALID     = 14;

  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {cfg_phase, cfg_rvalid, cfg_arready, cfg_bvalid, cfg_wready, cfg_awready,
                    fn_ack_ready, fn_req_valid, cin_ready, ev_xfer_ready, ev_flash_ready,
                    ev_fetch_ready, hp1_cpl_valid, hp0_cpl_valid, hp1_req_ready, hp0_req_ready};

  initial begin
    control_name = '{"hp0_req_ready", "hp1_req_ready", "hp0_cpl_valid", "hp1_cpl_valid",
                     "ev_fetch_ready", "ev_flash_ready", "ev_xfer_ready", "cin_ready",
                     "fn_req_valid", "fn_ack_ready", "cfg_awready", "cfg_wready",
                     "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_phase"};
  end

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  int cycle = 0;

  initial begin
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  initial begin
    #(PERIOD * LAST_CYCLE);
    $error("reset_xcheck: run did not finish within %0d cycles", LAST_CYCLE);
    $finish;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Outputs are judged a quarter period before each rising edge. Each
  // output's first fault in a case is reported, and later ones are counted.
  string case_name     = "power_on";
  int    core_low_from = 0;
  int    core_low_to   = NEVER;
  int    cfg_low_from  = 0;
  int    cfg_low_to    = NEVER;
  int    checks        = 0;
  int    faults        = 0;
  int    case_faults   = 0;
  bit    reported [CONTROLS + DATA_CHECKS];

  function automatic void fault(int index, string text);
    faults++;
    case_faults++;
    if (!reported[index]) begin
      reported[index] = 1'b1;
      $error("%s at cycle %0d (%s)", text, cycle, case_name);
    end
  endfunction

  function automatic void check_outputs();
    bit low;
    checks++;
    for (int i = 0; i < CONTROLS; i++) begin
      low = i < CORE_CONTROLS ? cycle >= core_low_from && cycle < core_low_to
                              : cycle >= cfg_low_from && cycle < cfg_low_to;
      if ($isunknown(control[i])) begin
        fault(i, $sformatf("%s is %b", control_name[i], control[i]));
      end else if (low && control[i] !== 1'b0) begin
        fault(i, $sformatf("%s is 1 in reset", control_name[i]));
      end
    end

    // Data behind a high valid
    if (hp0_cpl_valid === 1'b1 && $isunknown(hp0_cpl_data)) fault(CONTROLS, "hp0_cpl_data unknown with hp0_cpl_valid");
    if (hp1_cpl_valid === 1'b1 && $isunknown(hp1_cpl_data)) fault(CONTROLS + 1, "hp1_cpl_data unknown with hp1_cpl_valid");
    if (fn_req_valid === 1'b1 && $isunknown(fn_req_data)) fault(CONTROLS + 2, "fn_req_data unknown with fn_req_valid");
    if (cfg_bvalid === 1'b1 && $isunknown(cfg_bresp)) fault(CONTROLS + 3, "cfg_bresp unknown with cfg_bvalid");
    if (cfg_rvalid === 1'b1 && $isunknown({cfg_rdata, cfg_rresp})) fault(CONTROLS + 4, "cfg_rdata unknown with cfg_rvalid");
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      #(PERIOD * 0.75);
      check_outputs();
    end
  end

  // Both resets low gate every output at once, without a clock edge.
  task automatic check_all_low(string when);
    #(PERIOD * 0.01);
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] !== 1'b0) fault(i, $sformatf("%s is %b %s", control_name[i], control[i], when));
    end
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  // Inputs change on the falling edge of clk_core.
  task automatic fall(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_high(int index, int limit = 100);
    for (int wait_cycles = 0; control[index] !== 1'b1; wait_cycles++) begin
      fall();
      if (wait_cycles > limit) $fatal(1, "reset_xcheck: %s never rose (%s)", control_name[index], case_name);
    end
  endtask

  // A valid falls on the first falling edge after its ready was high.
  function automatic void set_valid(int ready, logic value);
    case (ready)
      HP0_REQ_READY:  hp0_req_valid  = value;
      EV_FETCH_READY: ev_fetch_valid = value;
      CIN_READY:      cin_valid      = value;
    endcase
  endfunction

  task automatic handshake(int ready);
    set_valid(ready, 1'b1);
    wait_high(ready, 400);
    fall();
    set_valid(ready, 1'b0);
  endtask

  task automatic send_fetch(logic [10:0] tag, logic owner, logic [9:0] sqid, logic [15:0] cid);
    fall();
    ev_fetch_data = {4'd1, 12'd0, 10'd0, cid, sqid, owner, tag};
    handshake(EV_FETCH_READY);
  endtask

  task automatic send_abort(logic [10:0] tag, logic [9:0] sqid, logic [15:0] cid);
    fall();
    hp0_req_data = {4'd1, 11'd0, 1'b0, 10'd0, cid, sqid, 1'b0, tag};
    handshake(HP0_REQ_READY);
  endtask

  task automatic send_completion(logic [10:0] tag, logic [9:0] sqid, logic [15:0] cid);
    fall();
    cin_data = {15'd0, 1'b0, cid, 6'd0, sqid, 16'd0, 21'd0, tag, 32'h0000_5A5A};
    handshake(CIN_READY);
  endtask

  // The cfg_ master moves only just after a clk_cfg edge, which shows as a
  // change of cfg_phase.
  logic phase_before;

  task automatic cfg_edge();
    for (int wait_cycles = 0; wait_cycles < 8; wait_cycles++) begin
      phase_before = cfg_phase;
      fall();
      if (cfg_phase !== phase_before) return;
    end
    $fatal(1, "reset_xcheck: cfg_phase stopped (%s)", case_name);
  endtask

  task automatic cfg_transfer(string kind);
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    for (int wait_cycles = 0; cfg_awvalid || cfg_wvalid || cfg_arvalid; wait_cycles++) begin
      aw_taken = cfg_awready === 1'b1;
      w_taken  = cfg_wready === 1'b1;
      ar_taken = cfg_arready === 1'b1;
      cfg_edge();
      if (aw_taken) cfg_awvalid = 1'b0;
      if (w_taken) cfg_wvalid = 1'b0;
      if (ar_taken) cfg_arvalid = 1'b0;
      if (wait_cycles > 50) $fatal(1, "reset_xcheck: %s not taken (%s)", kind, case_name);
    end
  endtask

  task automatic cfg_write(logic [11:0] address, logic [31:0] data);
    cfg_edge();
    cfg_awaddr  = address;
    cfg_awvalid = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_wvalid  = 1'b1;
    cfg_transfer("write");
  endtask

  task automatic cfg_read(logic [11:0] address);
    cfg_edge();
    cfg_araddr  = address;
    cfg_arvalid = 1'b1;
    cfg_transfer("read");
  endtask

  // ==========================================================================
  // Traffic held open across a reset
  // ==========================================================================
  // The ready inputs stay low, so an abort leaves fn_req_valid high, each
  // port's completion stays presented, and an AXI response waits. A held
  // read leaves the write channel ready and the reverse, so between the
  // cases every cfg_ output is high before some reset.
  task automatic hold_command(int index, logic [10:0] tag, logic owner, logic [9:0] sqid, logic [15:0] cid);
    if (control[index] === 1'b1) return;
    send_fetch(tag, owner, sqid, cid);
    if (index == FN_REQ_VALID) send_abort(tag, sqid, cid);
    else send_completion(tag, sqid, cid);
  endtask

  task automatic hold_core_busy();
    hold_command(FN_REQ_VALID, 11'd5, 1'b0, 10'd1, 16'h0022);
    hold_command(HP0_CPL_VALID, 11'd7, 1'b0, 10'd3, 16'h0044);
    hold_command(HP1_CPL_VALID, 11'd9, 1'b1, 10'd2, 16'h0033);
    wait_high(FN_REQ_VALID);
    wait_high(HP0_CPL_VALID);
    wait_high(HP1_CPL_VALID);
  endtask

  task automatic hold_write();
    if (cfg_bvalid !== 1'b1) cfg_write(12'h00C, 32'hA5A5_0F0F);
    wait_high(CFG_BVALID);
  endtask

  task automatic hold_read();
    if (cfg_rvalid !== 1'b1) cfg_read(12'h000);
    wait_high(CFG_RVALID);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int release_cycle;

  task automatic start_case(string name);
    case_name   = name;
    case_faults = 0;
    foreach (reported[i]) reported[i] = 1'b0;
  endtask

  function automatic void show_held();
    string held;
    held = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] === 1'b1) held = {held, " ", control_name[i]};
    end
    $display("reset_xcheck: %s, high before the reset:%s", case_name, held);
  endfunction

  // A window starts once both synchronizers have taken the release, and it
  // ends with the core initialized and clk_cfg running.
  task automatic run_window();
    int first_checks;
    fall(CFG_SYNC);
    first_checks = checks;
    fall(WINDOW);
    if (fn_ack_ready !== 1'b1) fault(FN_ACK_READY, "fn_ack_ready not high after the window");
    cfg_edge();
    $display("reset_xcheck: %s, %0d cycles checked from cycle %0d, %0d faults",
             case_name, checks - first_checks, release_cycle + CFG_SYNC, case_faults);
    if (case_faults == 0) passed++;
    else failed++;
  endtask

  // Reset pulses
  task automatic release_resets(bit core, bit cfg);
    if (core) rst_core_n = 1'b1;
    if (cfg) rst_cfg_n = 1'b1;
    release_cycle = cycle;
    if (core) core_low_to = cycle + CORE_SYNC;
    if (cfg) cfg_low_to = core ? cycle + CORE_SYNC : cycle + CFG_SYNC - 1;
  endtask

  task automatic pulse_resets(bit core, bit cfg);
    fall();
    show_held();
    if (core) begin
      rst_core_n    = 1'b0;
      core_low_from = cfg ? cycle : cycle + CORE_SYNC;
      core_low_to   = NEVER;
    end
    if (cfg) begin
      rst_cfg_n    = 1'b0;
      cfg_low_from = core ? cycle : cycle + CFG_SYNC;
      cfg_low_to   = NEVER;
    end
    if (core && cfg) check_all_low("as both resets fall");
    fall(RESET_CYCLES);
    release_resets(core, cfg);
  endtask

  initial begin
    // Power-on with both resets from time 0
    check_all_low("as power-on begins");
    fall(POWER_ON_CYCLES);
    release_resets(1'b1, 1'b1);
    run_window();

    // Configuration reset alone, with both domains busy
    start_case("cfg_only");
    hold_core_busy();
    hold_read();
    pulse_resets(1'b0, 1'b1);
    run_window();

    // Core reset alone, with both domains busy
    start_case("core_only");
    hold_write();
    hold_core_busy();
    pulse_resets(1'b1, 1'b0);
    run_window();

    // Both resets together, with both domains busy
    start_case("both");
    hold_core_busy();
    hold_write();
    pulse_resets(1'b1, 1'b1);
    run_window();

    $display("reset_xcheck: %0d checks, %0d faults", checks, faults);
    if (checks == 0) $error("reset_xcheck: no output was checked");
    $display("reset_xcheck: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
