// Wide line-store macro model

// Writes replace the word. Read data is defined only in the cycle after a
// read and is unknown otherwise, so a design that relies on a held output fails.
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {256{1'bx}};
  end

endmodule
