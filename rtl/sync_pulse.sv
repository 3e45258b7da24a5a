// Toggle to pulse synchronizer

module sync_pulse (
  input  logic clk,
  input  logic hold,
  input  logic toggle,
  output logic pulse
);

  logic synced;
  logic reference;

  sync_2ff #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (toggle),
    .q   (synced)
  );

  // Follow the synchronized toggle in every cycle, held or not
  always_ff @(posedge clk) begin
    reference <= synced;
  end

  assign pulse = (synced ^ reference) & ~hold;

endmodule
