// ---------------------------------------------------------------------------
// scan_flush_tb.sv : scan shift testbench of the gate netlist
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_flush_tb;

  // The included file comes from scripts/scan_flush.py. It sets CHAINS and
  // CYCLES, declares every block port, maps chain_in and chain_out onto the
  // scan ports and instantiates the netlist.
  `include "scan_flush_dut.svh"

  localparam int PERIOD       = 10000;
  localparam int SETUP_CYCLES = 4;

  logic [CHAINS-1:0] stimulus [CYCLES];
  string             stimulus_file;
  string             response_file;
  int                response;

  // ===========================================================================
  // Shift clock
  // ===========================================================================
  // A high phase, which the caller starts from the end of a low phase
  task automatic shift_clock();
    clk_core = 1'b1;
    #(PERIOD / 2);
    clk_core = 1'b0;
  endtask

  // ===========================================================================
  // Set-up and flush
  // ===========================================================================
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_flush_tb: +stimulus= and +response= are required");
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_flush_tb: cannot write %s", response_file);
    end

    // Both resets low together is power-on, which sets both reset
    // synchronizers without a clock. Shift mode and the open divider gate are
    // applied from the start, and the scan inputs stay unknown, so the chains
    // keep their unknown start state through the set-up clocks.
    clk_core   = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    chain_in   = 'x;
    repeat (SETUP_CYCLES) begin
      #(PERIOD / 2);
      shift_clock();
    end

    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    repeat (SETUP_CYCLES) begin
      #(PERIOD / 2);
      shift_clock();
    end

    // One response line after each shift, and one before the first
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      #(PERIOD / 4);
      $fwrite(response, "%b\n", chain_out);
      if (cycle < CYCLES) begin
        chain_in = stimulus[cycle];
        #(PERIOD / 4);
        shift_clock();
      end
    end

    $fclose(response);
    $display("scan_flush_tb: %0d shifts of %0d chains done", CYCLES, CHAINS);
    $finish;
  end

endmodule
