// ---------------------------------------------------------------------------
// reset_follow.sv : two-register synchronizer of a reset level
// ---------------------------------------------------------------------------

// Both edges of the level pass through two registers with no asynchronous
// set, for a reset that another synchronizer already sets at once.
module reset_follow (
  input  logic clk,
  input  logic request,
  output logic rst
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= request;
    rst         <= first_stage;
  end

endmodule
