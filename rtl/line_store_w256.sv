// Line store of two wide macros

module line_store_w256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_next,
  input  logic         write_next,
  input  logic         capture_next,
  input  logic [8:0]   address_next,
  input  logic [239:0] write_word,
  output logic [239:0] word
);

  logic [1:0]   chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [1:0]   select;
  logic         capture;
  logic         capture_clock;
  logic [255:0] read_data [2];
  logic [255:0] write_data;

  // Register the controls beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= '0;
      capture     <= 1'b0;
    end else begin
      chip_enable[0] <= (read_next | write_next) & ~address_next[8];
      chip_enable[1] <= (read_next | write_next) & address_next[8];
      capture        <= capture_next;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= write_next;
    address      <= address_next[7:0];
    select[0]    <= ~address_next[8];
    select[1]    <= address_next[8];
  end

  assign write_data = {16'd0, write_word};

  // Instantiate the macros in depth order
  sram_sp_256x256 u_ram0 (
    .clk   (clk),
    .ce    (chip_enable[0]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sram_sp_256x256 u_ram1 (
    .clk   (clk),
    .ce    (chip_enable[1]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  // Capture through the one-hot select alone. This is the slowest path of
  // the block, so nothing else may be added between the macros and the flops.
  always_ff @(posedge capture_clock) begin
    word <= ({240{select[0]}} & read_data[0][239:0])
          | ({240{select[1]}} & read_data[1][239:0]);
  end

endmodule
