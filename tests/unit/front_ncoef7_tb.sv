// Front-end unit testbench with seven coefficients

`timescale 1ns/1ps

module front_ncoef7_tb;

  front_tb #(
    .NCOEF (7)
  ) u_bench ();

endmodule
