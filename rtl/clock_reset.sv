// ---------------------------------------------------------------------------
// clock_reset.sv : reset synchronizers, clock divider and fence epoch
// ---------------------------------------------------------------------------

module clock_reset
  import luque_pkg::*;
(
  input  logic   clk_core,
  input  logic   rst_core_n,
  input  logic   rst_cfg_n,
  input  logic   test_mode,

  output logic   clk_cfg,
  output logic   rst,
  output logic   cfg_rst,
  output epoch_t epoch,
  output logic   por_n
);

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  // Both inputs low together is power-on, which sets both synchronizers at
  // once without a clock edge.
  assign por_n = rst_core_n | rst_cfg_n;

  reset_sync u_core_sync (
    .clk     (clk_core),
    .preset  (!por_n),
    .request (!rst_core_n),
    .hold    (1'b0),
    .rst     (rst)
  );

  // The configuration reset lasts while the divider gate may be held, so
  // that it ends only on a clk_cfg edge after which the gate divides.
  logic power_on;
  logic power_on_seen;

  reset_sync u_cfg_sync (
    .clk     (clk_cfg),
    .preset  (!por_n),
    .request (!rst_cfg_n),
    .hold    (power_on_seen),
    .rst     (cfg_rst)
  );

  // Power-on marker for the epoch and the divider. Only both inputs low
  // together set it, so a core reset that overlaps the end of a
  // configuration reset is told apart from a power-on.
  reset_sync u_power_sync (
    .clk     (clk_core),
    .preset  (!por_n),
    .request (1'b0),
    .hold    (1'b0),
    .rst     (power_on)
  );

  // ==========================================================================
  // Divider
  // ==========================================================================
  // power_on sets at once through its synchronizer's preset, also after a
  // glitch of por_n, so the gate and the configuration synchronizer take it
  // through a synchronizer of its own. Both then see its rise on the same
  // edge.
  reset_follow u_seen_sync (
    .clk     (clk_core),
    .request (power_on),
    .rst     (power_on_seen)
  );

  // The gate is held open through a power-on while the configuration
  // domain is in reset, so its registers see clock edges during their
  // synchronous reset.
  logic gate_hold;
  logic divide_enable;

  assign gate_hold = power_on_seen & cfg_rst;

  always_ff @(posedge clk_core) begin
    if (gate_hold) begin
      divide_enable <= 1'b1;
    end else begin
      divide_enable <= !divide_enable;
    end
  end

  clock_gate u_cfg_gate (
    .clk  (clk_core),
    .en   (divide_enable),
    .te   (test_mode),
    .gclk (clk_cfg)
  );

  // ==========================================================================
  // Fence epoch
  // ==========================================================================
  logic core_reset_seen;

  // A power-on counts as seen, so that a reset input that glitches por_n
  // leaves the epoch at 0 or one step on, never at its old value.
  always_ff @(posedge clk_core) begin
    core_reset_seen <= rst | power_on;
  end

  always_ff @(posedge clk_core) begin
    if (power_on) begin
      epoch <= '0;
    end else if (rst & !core_reset_seen) begin
      epoch <= epoch + 2'd1;
    end
  end

endmodule
