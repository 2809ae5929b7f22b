// ---------------------------------------------------------------------------
// clock_gate.sv : wrapper for the integrated clock gate cell
// ---------------------------------------------------------------------------

module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic te,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (te),
    .GCLK (gclk)
  );

endmodule
