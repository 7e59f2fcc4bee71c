// Late ready select
// Picks, bit by bit, the next state that holds with a port's ready input
// high or the one that holds with it low. Both come from registers, and
// ready arrives late in the cycle, since the L2 is across the GPU.
// Synthesis keeps this unit apart, so that ready passes one multiplexer on
// its way to each register and clock gate, whatever logic computes the two
// values.
module fbc_ready_select #(
  parameter WIDTH = 1
) (
  input              ready,
  input  [WIDTH-1:0] when_ready,
  input  [WIDTH-1:0] when_stalled,
  output [WIDTH-1:0] selected
);

  assign selected = ready ? when_ready : when_stalled;

endmodule
