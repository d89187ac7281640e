// A clock input is high in exactly the model steps that hold its rising edge,
// so a flop takes D in those steps and holds otherwise. An asynchronous load
// acts in the step in which it is asserted.
module \$dff (CLK, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  // A falling edge flop is left unmapped, and the check after the map fails on it.
  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1'b1;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(CLK ? D : Q), .Q(Q));
endmodule

module \$aldff (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 0;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  input CLK, ALOAD;
  input [WIDTH-1:0] AD, D;
  output [WIDTH-1:0] Q;

  wire _TECHMAP_FAIL_ = CLK_POLARITY != 1'b1;
  wire load = ALOAD == ALOAD_POLARITY;
  wire [WIDTH-1:0] state;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? AD : CLK ? D : state), .Q(state));
  assign Q = load ? AD : state;
endmodule
