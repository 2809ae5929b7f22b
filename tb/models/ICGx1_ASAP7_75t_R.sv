// ---------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit clock gate cell
// ---------------------------------------------------------------------------

// Written from the cell's Liberty state table. The internal node follows
// ENA | SE while CLK is low and holds while CLK is high, and the gated
// clock is CLK & IQ.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
