// Flops of the generic netlist and the reset delay tap
`timescale 1ps/1ps

// Every flop output moves 100 ps after its clock or clear.
module reset_skew_flop (
  input  C,
  input  D,
  output reg Q
);

  always @(posedge C) Q <= #100 D;

endmodule

module reset_skew_flop_clear (
  input  C,
  input  R,
  input  D,
  output reg Q
);

  always @(posedge C or negedge R) begin
    if (!R) Q <= #100 1'b0;
    else Q <= #100 D;
  end

endmodule

module reset_skew_flop_set (
  input  C,
  input  R,
  input  D,
  output reg Q
);

  always @(posedge C or negedge R) begin
    if (!R) Q <= #100 1'b1;
    else Q <= #100 D;
  end

endmodule

// Transport delay, set by the bench for each pattern in reset_skew_delays
module reset_skew_tap #(
  parameter integer INDEX = 0
) (
  input  A,
  output reg Y
);

  always @(A) Y <= #(reset_skew_delays.delay[INDEX]) A;

endmodule

module reset_skew_delays;

  integer delay [0:65535];

  initial begin
    for (int i = 0; i < 65536; i++) delay[i] = 0;
  end

endmodule
