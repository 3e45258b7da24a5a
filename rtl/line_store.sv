// Line store

module line_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_next,
  input  logic         write_next,
  input  logic         capture_next,
  input  logic [9:0]   address_next,
  input  logic [119:0] write_word,
  output logic [119:0] word
);

  logic [3:0]   chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [3:0]   select;
  logic         capture;
  logic         capture_clock;
  logic [127:0] read_data [4];
  logic [127:0] write_data;

  // Register the controls beside the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= '0;
      capture     <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        chip_enable[m] <= (read_next | write_next) & (address_next[9:8] == 2'(m));
      end
      capture <= capture_next;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= write_next;
    address      <= address_next[7:0];
    for (int m = 0; m < 4; m++) begin
      select[m] <= address_next[9:8] == 2'(m);
    end
  end

  assign write_data = {8'd0, write_word};

  // Instantiate the macros in depth order
  sram_sp_256x128 u_ram0 (
    .clk   (clk),
    .ce    (chip_enable[0]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sram_sp_256x128 u_ram1 (
    .clk   (clk),
    .ce    (chip_enable[1]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  sram_sp_256x128 u_ram2 (
    .clk   (clk),
    .ce    (chip_enable[2]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data[2])
  );

  sram_sp_256x128 u_ram3 (
    .clk   (clk),
    .ce    (chip_enable[3]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data[3])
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
    word <= ({120{select[0]}} & read_data[0][119:0])
          | ({120{select[1]}} & read_data[1][119:0])
          | ({120{select[2]}} & read_data[2][119:0])
          | ({120{select[3]}} & read_data[3][119:0]);
  end

endmodule
