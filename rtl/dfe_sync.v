// ----------------------------------------------------------------------------
// dfe_sync.v : flip-flop synchronizer, two or three stages
// ----------------------------------------------------------------------------

module dfe_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output wire q
);

  // The stages are never scanned, so keep the name sync_stage for the scan exclusion list
  reg [STAGES-1:0] sync_stage;

  // In simulation the first stage sees d 0.4 ns late, so a change that
  // arrives that close to an edge is taken one cycle later, as a flop that
  // resolves late would. Synthesis ignores the net delay.
  wire #0.4 d_seen = d;

  always @(posedge clk) begin
    if (reset)
      sync_stage <= {STAGES{1'b0}};
    else
      sync_stage <= {sync_stage[STAGES-2:0], d_seen};
  end

  assign q = sync_stage[STAGES-1];

endmodule
