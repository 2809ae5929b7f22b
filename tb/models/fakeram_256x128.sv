// ---------------------------------------------------------------------------
// fakeram_256x128.sv : simulation model of the 256x128 SRAM macro
// ---------------------------------------------------------------------------

// Written from the macro's Liberty pins. A write stores the word as given,
// and the read port returns the old word in a write cycle. With ce_in low the
// read data is unknown, as in the macro's own view, so no design may rely on
// rd_out holding its value.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
