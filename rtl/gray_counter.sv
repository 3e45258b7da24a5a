// Gray event counter

module gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             up,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] binary_next;

  // Convert to binary
  always_comb begin
    binary[WIDTH-1] = count[WIDTH-1];
    for (int bit_index = WIDTH - 2; bit_index >= 0; bit_index--)
      binary[bit_index] = binary[bit_index+1] ^ count[bit_index];
  end

  assign binary_next = binary + WIDTH'(1);

  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else if (up)
      count <= binary_next ^ (binary_next >> 1);
  end

endmodule
