// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Sample the pin with no reset of its own, so entry and exit are both synchronous
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_pin;
    second_stage <= first_stage;
  end

  // Hold the domain out of reset in scan mode
  assign rst = ~second_stage & ~scan_mode;

endmodule
