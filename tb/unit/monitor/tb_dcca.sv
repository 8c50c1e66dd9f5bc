// Behaviour of the ECP5 clock buffer for simulation: the clock passes while CE is high.
module DCCA (
  input  logic CLKI,
  input  logic CE,
  output logic CLKO
);

  assign CLKO = CLKI && CE;

endmodule
