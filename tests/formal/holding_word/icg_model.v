// ----------------------------------------------------------------------------
// icg_model.v : clock gate in place of the kit cell, formal only
// ----------------------------------------------------------------------------

// The clock is a one-step edge pulse in the formal model, so the latch
// that holds the enable through the high phase reduces to a gate.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
