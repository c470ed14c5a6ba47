// ----------------------------------------------------------------------------
// dfe_reset_sync.v : reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module dfe_reset_sync (
  input  wire clk,
  input  wire reset_n,
  input  wire test_mode,
  output wire reset
);

  reg [1:0] sync_stage;
  reg [1:0] reset_pipe;

  // In simulation the synchronizer sees reset_n 0.4 ns late, so a release
  // that close to an edge is taken one cycle later. Synthesis ignores the
  // net delay.
  wire #0.4 reset_n_seen = reset_n;

  // Asynchronous assertion, synchronous release
  always @(posedge clk or negedge reset_n_seen) begin
    if (!reset_n_seen)
      sync_stage <= 2'b00;
    else
      sync_stage <= {sync_stage[0], 1'b1};
  end

  // Two plain flops re-time the assertion as well, so that every synchronous
  // reset in the domain changes on a clock edge and never mid-cycle.
  always @(posedge clk) begin
    reset_pipe <= {reset_pipe[0], ~sync_stage[1]};
  end

  // Tester drives the domain reset directly
  assign reset = test_mode ? ~reset_n : reset_pipe[1];

endmodule
