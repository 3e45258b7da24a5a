// Diamond filter of release 2.0, reference for the equivalence testbench

module filter_release2 #(
  parameter int NCOEF = 13
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // coefficient bank
  input  logic                    frame_load,
  input  logic [4*3*NCOEF*12-1:0] cfg_coef,

  // phase of the centre that the taps take in this cycle
  input  logic [1:0]              centre_phase,

  // tap registers
  input  logic [12:0][29:0]       taps,
  input  logic                    tap_valid,
  input  logic                    tap_odd_row,
  input  logic                    tap_first_group,
  input  logic                    tap_last_group,
  input  logic                    tap_top,
  input  logic                    tap_bottom,
  input  logic                    tap_frame_last,

  // filtered pixels to the packer
  output logic                    px_valid,
  output logic [29:0]             px_data,
  output logic                    px_odd_row,
  output logic                    px_first_group,
  output logic                    px_last_group,
  output logic                    px_top,
  output logic                    px_bottom,
  output logic                    px_frame_last
);

  localparam int SUM_BITS = 26;
  localparam int FLAG_BITS = 6;
  localparam int TERMS = 2 * NCOEF + 1;
  localparam int LEVELS = compress_levels(TERMS);

  // Each product is split at operand bit 6 into a low part of 18 bits and a
  // high part of 17 bits. Their sign bits are inverted so that every term is
  // positive, and this constant takes the offsets back out, with the rounding
  // half added in.
  localparam logic [SUM_BITS-1:0] OFFSET = SUM_BITS'(512 - NCOEF * ((1 << 17) + (1 << 22)));

  logic signed [11:0]   bank [4][3][NCOEF];
  logic signed [11:0]   coef [3][NCOEF];
  logic [10:0]          operand [3][NCOEF];
  logic signed [17:0]   low_product [3][NCOEF];
  logic signed [16:0]   high_product [3][NCOEF];
  logic [SUM_BITS-1:0]  tree [3][LEVELS+1][TERMS];
  logic [SUM_BITS-1:0]  partial_sum [3];
  logic [SUM_BITS-1:0]  partial_carry [3];
  logic [SUM_BITS-1:0]  total [3];
  logic                 tie [3];
  logic                 product_valid;
  logic                 sum_valid;
  logic [FLAG_BITS-1:0] tap_flags;
  logic [FLAG_BITS-1:0] product_flags;
  logic [FLAG_BITS-1:0] sum_flags;
  logic [FLAG_BITS-1:0] px_flags;

  // Count the rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int compress_levels(int rows);
    int levels;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (rows > 2) begin
        rows = rows - rows / 3;
        levels++;
      end
    end
    return levels;
  endfunction

  // Load the bank at the frame boundary, identity after reset. Each phase
  // and colour has its own gate, which opens for the reset and the load.
  for (genvar p = 0; p < 4; p++) begin : g_bank_phase
    for (genvar c = 0; c < 3; c++) begin : g_bank_colour
      logic               bank_clock;
      logic signed [11:0] bank_value [NCOEF];

      clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (rst | frame_load),
        .test_enable (scan_en),
        .gclk        (bank_clock)
      );

      always_ff @(posedge bank_clock) begin
        for (int j = 0; j < NCOEF; j++) begin
          if (rst)
            bank_value[j] <= (j == 6) ? 12'sd1024 : 12'sd0;
          else
            bank_value[j] <= cfg_coef[((p*3+c)*NCOEF+j)*12 +: 12];
        end
      end

      assign bank[p][c] = bank_value;
    end
  end

  // Select the bank of the incoming centre, in step with the tap load
  always_ff @(posedge clk) begin
    coef <= bank[centre_phase];
  end

  // Add mirrored taps that share a coefficient
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < NCOEF; j++) begin
        if (j <= 12 - NCOEF) begin
          operand[c][j] = {1'b0, taps[j][10*c +: 10]} + {1'b0, taps[12-j][10*c +: 10]};
        end else begin
          operand[c][j] = {1'b0, taps[j][10*c +: 10]};
        end
      end
    end
  end

  // Multiply each half of the operand
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      for (int j = 0; j < NCOEF; j++) begin
        low_product[c][j]  <= 18'($signed({1'b0, operand[c][j][5:0]})) * 18'(coef[c][j]);
        high_product[c][j] <= 17'($signed({1'b0, operand[c][j][10:6]})) * 17'(coef[c][j]);
      end
    end
  end

  // Compress the terms of each colour to a sum and a carry
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int r = 0; r < TERMS; r++) begin
        tree[c][0][r] = '0;
      end
      for (int j = 0; j < NCOEF; j++) begin
        tree[c][0][2*j]   = SUM_BITS'({~low_product[c][j][17], low_product[c][j][16:0]});
        tree[c][0][2*j+1] = SUM_BITS'({~high_product[c][j][16], high_product[c][j][15:0], 6'd0});
      end
      tree[c][0][TERMS-1] = OFFSET;

      for (int level = 0; level < LEVELS; level++) begin
        for (int r = 0; r < TERMS; r++) begin
          tree[c][level+1][r] = '0;
        end
        for (int g = 0; g < TERMS / 3; g++) begin
          if (g < rows_after(level) / 3) begin
            tree[c][level+1][2*g] = tree[c][level][3*g] ^ tree[c][level][3*g+1] ^ tree[c][level][3*g+2];
            tree[c][level+1][2*g+1] = ((tree[c][level][3*g] & tree[c][level][3*g+1])
                                     | (tree[c][level][3*g] & tree[c][level][3*g+2])
                                     | (tree[c][level][3*g+1] & tree[c][level][3*g+2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (r < rows_after(level) % 3) begin
            tree[c][level+1][2*(rows_after(level)/3)+r] = tree[c][level][3*(rows_after(level)/3)+r];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      partial_sum[c]   <= tree[c][LEVELS][0];
      partial_carry[c] <= tree[c][LEVELS][1];
    end
  end

  // Add, drop the fraction and saturate to 0..1023
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      total[c] = partial_sum[c] + partial_carry[c];
    end
  end

  // Round a tie to even: the half is already in the total, so a fraction of
  // exactly 0 marks a tie, and clearing the LSB takes an odd result back down
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      tie[c] = total[c][9:0] == '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (total[c][SUM_BITS-1]) begin
        px_data[10*c +: 10] <= 10'd0;
      end else if (total[c][SUM_BITS-2:20] != '0) begin
        px_data[10*c +: 10] <= 10'd1023;
      end else begin
        px_data[10*c +: 10] <= {total[c][19:11], total[c][10] & ~tie[c]};
      end
    end
  end

  // Carry the valid bit and the flags along
  assign tap_flags = {tap_odd_row, tap_first_group, tap_last_group, tap_top, tap_bottom, tap_frame_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      px_valid      <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      sum_valid     <= product_valid;
      px_valid      <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_flags <= tap_flags;
    sum_flags     <= product_flags;
    px_flags      <= sum_flags;
  end

  assign {px_odd_row, px_first_group, px_last_group, px_top, px_bottom, px_frame_last} = px_flags;

endmodule
