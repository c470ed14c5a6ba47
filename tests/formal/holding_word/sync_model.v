// ----------------------------------------------------------------------------
// sync_model.v : dfe_sync with late resolution, for formal only
// ----------------------------------------------------------------------------

module dfe_sync #(
  parameter STAGES = 2
) (
  input  wire clk,
  input  wire reset,
  input  wire d,
  output wire q
);

  reg [STAGES-1:0] sync_stage;
  reg              delayed;

  // Left undriven here and driven by the harness script, so that an instance
  // and its twin in the other copy resolve alike.
  (* keep *) wire late;

  // A change may reach the first stage one edge late, as after a metastable
  // sample, but never two edges in a row.
  wire hold_first = late & ~delayed & (d != sync_stage[0]);

  always @(posedge clk) begin
    if (reset) begin
      sync_stage <= {STAGES{1'b0}};
      delayed    <= 1'b0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], hold_first ? sync_stage[0] : d};
      delayed    <= hold_first;
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
