// Integrated clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Instantiate the kit cell so that its latch and AND stay one placed cell
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
