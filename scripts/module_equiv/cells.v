// The Liberty keeps the inverted state (next_state "!D"), so a flop read from
// it starts at Q = 1 when the miter starts every state bit at 0. This model
// keeps Q, so both sides start from the same state.
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  reg q;
  always @(posedge CLK) q <= D;
  assign QN = ~q;
endmodule
