// Clock gate in latch form, for the proofs that take one step per core cycle
//
// formalff -declockgate turns every flop behind this gate into a flop of the ungated clock with the
// gate's enable as its clock enable. The latch's D holds an undefined value while CLK is high, which
// the script removes first (opt_expr -mux_undef), so that the enable does not depend on the clock
// input. This is exact while every enable changes only after rising edges, as in this design.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_l;

  always_latch begin
    if (!CLK) enable_l = ENA || SE;
  end

  assign GCLK = CLK & enable_l;

endmodule
