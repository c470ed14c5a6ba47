// ----------------------------------------------------------------------------
// icg_model.v : clock gate in place of the kit cell, formal only
// ----------------------------------------------------------------------------

// The gate passes every hclk edge, so the tap copy loads on each of them.
// The copy feeds only TAPk read data and tap_word is a free input, so it can
// hold any value either way, and the flag never depends on it.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  assign GCLK = CLK;

endmodule
