// ----------------------------------------------------------------------------
// tick_ff.v : clocked flops as flops of the formal step
// ----------------------------------------------------------------------------

// A clock is a one-step pulse on its edge, so the flop loads when it is high
(* techmap_celltype = "$dff" *)
module tick_dff (CLK, D, Q);
  parameter WIDTH        = 1;
  parameter CLK_POLARITY = 1'b1;

  input  wire             CLK;
  input  wire [WIDTH-1:0] D;
  output wire [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (CLK ? D : Q),
    .Q (Q)
  );

endmodule

// The asynchronous reset or set acts in the step where it is asserted and
// is kept by the flop after it, whether or not the clock has an edge.
(* techmap_celltype = "$adff" *)
module tick_adff (CLK, ARST, D, Q);
  parameter WIDTH         = 1;
  parameter CLK_POLARITY  = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE    = 0;

  input  wire             CLK;
  input  wire             ARST;
  input  wire [WIDTH-1:0] D;
  output wire [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = !CLK_POLARITY;

  wire             clear = ARST_POLARITY ? ARST : !ARST;
  wire [WIDTH-1:0] state;

  \$ff #(
    .WIDTH (WIDTH)
  ) _TECHMAP_REPLACE_ (
    .D (clear ? ARST_VALUE[WIDTH-1:0] : (CLK ? D : state)),
    .Q (state)
  );

  assign Q = clear ? ARST_VALUE[WIDTH-1:0] : state;

endmodule
