// ---------------------------------------------------------------------------
// reset_sync.sv : two-register reset synchronizer with asynchronous set
// ---------------------------------------------------------------------------

// This is the one place with an asynchronous register set. The set forces
// the reset on at once at power-on, and the request input is taken
// through two registers so that a reset of one domain alone is asserted
// and released on this clock. The hold input keeps the reset on at the
// second register, for a reset that must also wait for another
// synchronized signal.
module reset_sync (
  input  logic clk,
  input  logic preset,
  input  logic request,
  input  logic hold,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk or posedge preset) begin
    if (preset) begin
      first_stage <= 1'b1;
      rst         <= 1'b1;
    end else begin
      first_stage <= request;
      rst         <= first_stage | hold;
    end
  end

endmodule
