// Diamond filter

module filter #(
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

  import front_pkg::FILTER_LATENCY;

  localparam int TAPS = 13;
  localparam int TAP_BITS = 10;
  localparam int COEF_BITS = 12;
  localparam int SUM_BITS = 26;
  localparam int FRACTION_BITS = 10;
  localparam int UPPER_BITS = SUM_BITS - FRACTION_BITS;
  localparam int HALF_BITS = UPPER_BITS / 2;
  localparam int FLAG_BITS = 6;

  // Every partial-product row has its sign bit inverted so that all its bits
  // count as positive. This constant takes the offsets back out and adds the
  // rounding half.
  localparam logic [SUM_BITS-1:0] OFFSET = SUM_BITS'(512 - row_offsets());

  // Fields of the tree shape
  localparam int SHAPE_LIVE = 0;
  localparam int SHAPE_CONSTANT = 1;
  localparam int SHAPE_FULL = 2;
  localparam int SHAPE_HALF = 3;
  localparam int SHAPE_AT = 4;
  localparam int SHAPE_CARRY_AT = 5;
  localparam int SHAPE_FIELDS = 6;
  localparam int SHAPE_BITS = 12;

  localparam int LEVELS = tree_levels();
  localparam int SHAPE_SIZE = (LEVELS + 1) * (SUM_BITS + 1) * SHAPE_FIELDS * SHAPE_BITS;

  // Cut the tree after its fourth and eighth levels, so that no stage holds
  // more than four levels and few bits cross
  localparam int FIRST_CUT = 4;
  localparam int SECOND_CUT = 8;

  // Height that a column may have with this many 3:2 levels still to go
  function automatic int level_height(int levels_left);
    int height;
    height = 2;
    for (int level = 0; level < levels_left; level++) begin
      height = height * 3 / 2;
    end
    return height;
  endfunction

  // Mirrored taps are added into an operand one bit wider
  function automatic int operand_bits(int coefficient);
    return (coefficient <= TAPS - 1 - NCOEF) ? TAP_BITS + 1 : TAP_BITS;
  endfunction

  // Count the rows of one shift
  function automatic int shift_rows(int shift);
    int rows;
    rows = 0;
    for (int coefficient = 0; coefficient < NCOEF; coefficient++) begin
      if (shift < operand_bits(coefficient)) begin
        rows++;
      end
    end
    return rows;
  endfunction

  // Sum the offsets of the inverted sign bits
  function automatic int row_offsets();
    int offsets;
    offsets = 0;
    for (int coefficient = 0; coefficient < NCOEF; coefficient++) begin
      offsets += (1 << (COEF_BITS - 1 + operand_bits(coefficient))) - (1 << (COEF_BITS - 1));
    end
    return offsets;
  endfunction

  // Count the partial-product bits of a column
  function automatic int row_bits(int column);
    int bits;
    bits = 0;
    for (int shift = 0; shift <= TAP_BITS; shift++) begin
      if (column >= shift && column < shift + COEF_BITS) begin
        bits += shift_rows(shift);
      end
    end
    return bits;
  endfunction

  // Count the levels that bring the highest column down to two bits
  function automatic int tree_levels();
    int highest;
    int levels;
    highest = 0;
    for (int column = 0; column < SUM_BITS; column++) begin
      if (row_bits(column) + int'(OFFSET[column]) > highest) begin
        highest = row_bits(column) + int'(OFFSET[column]);
      end
    end
    levels = 0;
    while (level_height(levels) < highest) begin
      levels++;
    end
    return levels;
  endfunction

  // Work out the tree once, level by level. Each level puts a full adder on
  // every three bits of a column, and a half adder where the column would
  // otherwise be too high for the levels left. A column lists its live bits
  // first and its constant bit last, so the constant joins an adder only when
  // the column divides evenly, and until then it stays out of the registers.
  function automatic logic [SHAPE_SIZE-1:0] tree_shape();
    logic [SHAPE_SIZE-1:0] shape;
    int live [SUM_BITS];
    int constant [SUM_BITS];
    int full [SUM_BITS];
    int half [SUM_BITS];
    int left [SUM_BITS];
    int carry_in;
    int place;
    int carry_place;
    int entry;

    for (int column = 0; column < SUM_BITS; column++) begin
      live[column] = row_bits(column);
      constant[column] = int'(OFFSET[column]);
    end

    for (int level = 0; level <= LEVELS; level++) begin
      // Choose the adders of this level
      carry_in = 0;
      for (int column = 0; column < SUM_BITS; column++) begin
        full[column] = 0;
        half[column] = 0;
        left[column] = live[column] + constant[column];
        if (level < LEVELS) begin
          full[column] = left[column] / 3;
          left[column] -= 3 * full[column];
          if (left[column] == 2 && full[column] + left[column] + carry_in > level_height(LEVELS - level - 1)) begin
            half[column] = 1;
            left[column] = 0;
          end
        end
        carry_in = full[column] + half[column];
      end

      // Record the fields of each column
      place = 0;
      carry_place = 0;
      for (int column = 0; column <= SUM_BITS; column++) begin
        entry = (level * (SUM_BITS + 1) + column) * SHAPE_FIELDS;
        shape[(entry + SHAPE_AT) * SHAPE_BITS +: SHAPE_BITS] = SHAPE_BITS'(place);
        shape[(entry + SHAPE_CARRY_AT) * SHAPE_BITS +: SHAPE_BITS] = SHAPE_BITS'(carry_place);
        shape[(entry + SHAPE_LIVE) * SHAPE_BITS +: SHAPE_BITS] = '0;
        shape[(entry + SHAPE_CONSTANT) * SHAPE_BITS +: SHAPE_BITS] = '0;
        shape[(entry + SHAPE_FULL) * SHAPE_BITS +: SHAPE_BITS] = '0;
        shape[(entry + SHAPE_HALF) * SHAPE_BITS +: SHAPE_BITS] = '0;
        if (column < SUM_BITS) begin
          shape[(entry + SHAPE_LIVE) * SHAPE_BITS +: SHAPE_BITS] = SHAPE_BITS'(live[column]);
          shape[(entry + SHAPE_CONSTANT) * SHAPE_BITS +: SHAPE_BITS] = SHAPE_BITS'(constant[column]);
          shape[(entry + SHAPE_FULL) * SHAPE_BITS +: SHAPE_BITS] = SHAPE_BITS'(full[column]);
          shape[(entry + SHAPE_HALF) * SHAPE_BITS +: SHAPE_BITS] = SHAPE_BITS'(half[column]);
          place += live[column];
          carry_place += full[column] + half[column];
        end
      end

      // Move on to the next level
      carry_in = 0;
      for (int column = 0; column < SUM_BITS; column++) begin
        if (constant[column] != 0 && left[column] > 0) begin
          live[column] = full[column] + half[column] + left[column] - 1 + carry_in;
        end else begin
          live[column] = full[column] + half[column] + left[column] + carry_in;
          constant[column] = 0;
        end
        carry_in = full[column] + half[column];
      end
    end
    return shape;
  endfunction

  localparam logic [SHAPE_SIZE-1:0] SHAPE = tree_shape();

  // Look up one field of the tree shape
  function automatic int tree(int level, int column, int field);
    return int'(SHAPE[((level * (SUM_BITS + 1) + column) * SHAPE_FIELDS + field) * SHAPE_BITS +: SHAPE_BITS]);
  endfunction

  // Place a partial-product bit in its column of the first level. The rows of
  // each shift go to the adders in triples, and the rows left over follow
  // those of all shifts.
  function automatic int row_place(int column, int coefficient, int shift);
    int grouped;
    int grouped_before;
    int grouped_all;
    int left_before;
    grouped_before = 0;
    grouped_all = 0;
    left_before = 0;
    for (int other = 0; other <= TAP_BITS; other++) begin
      if (column >= other && column < other + COEF_BITS) begin
        grouped = shift_rows(other) - shift_rows(other) % 3;
        grouped_all += grouped;
        if (other < shift) begin
          grouped_before += grouped;
          left_before += shift_rows(other) % 3;
        end
      end
    end
    grouped = shift_rows(shift) - shift_rows(shift) % 3;
    if (coefficient < grouped) begin
      return grouped_before + coefficient;
    end
    return grouped_all + left_before + coefficient - grouped;
  endfunction

  localparam int ROW_WIDTH = tree(0, SUM_BITS, SHAPE_AT);
  localparam int FIRST_WIDTH = tree(FIRST_CUT, SUM_BITS, SHAPE_AT);
  localparam int SECOND_WIDTH = tree(SECOND_CUT, SUM_BITS, SHAPE_AT);
  localparam int UPPER_AT = tree(LEVELS, FRACTION_BITS, SHAPE_AT);
  localparam int UPPER_WIDTH = tree(LEVELS, SUM_BITS, SHAPE_AT) - UPPER_AT;

  logic signed [11:0]       bank [4][3][NCOEF];
  logic signed [11:0]       coef [3][NCOEF];
  logic [ROW_WIDTH-1:0]     rows [3];
  logic [FIRST_WIDTH-1:0]   first_bits [3];
  logic [SECOND_WIDTH-1:0]  second_bits [3];
  logic [FRACTION_BITS-1:0] fraction_sum [3];
  logic [FRACTION_BITS-1:0] fraction_carry [3];
  logic [FRACTION_BITS:0]   fraction [3];
  logic [UPPER_WIDTH-1:0]   upper_bits [3];
  logic                     carry_in [3];
  logic                     tie [3];
  logic [UPPER_BITS-1:0]    upper_sum [3];
  logic [UPPER_BITS-1:0]    upper_carry [3];
  logic [HALF_BITS:0]       low_half [3];
  logic [HALF_BITS-1:0]     high_half [3];
  logic [HALF_BITS-1:0]     high_half_carried [3];
  logic [UPPER_BITS-1:0]    total [3];
  logic                     first_valid;
  logic                     second_valid;
  logic                     sum_valid;
  logic [FLAG_BITS-1:0]     tap_flags;
  logic [FLAG_BITS-1:0]     first_flags;
  logic [FLAG_BITS-1:0]     second_flags;
  logic [FLAG_BITS-1:0]     sum_flags;
  logic [FLAG_BITS-1:0]     px_flags;

  if (FILTER_LATENCY != 4) begin : g_latency_check
    $error("filter has 4 register stages, front_pkg gives FILTER_LATENCY %0d", FILTER_LATENCY);
  end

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

  // Add mirrored taps that share a coefficient, then form one partial-product
  // row for each operand bit, its sign bit inverted
  for (genvar coefficient = 0; coefficient < NCOEF; coefficient++) begin : g_coef
    localparam int WIDTH = operand_bits(coefficient);

    logic [WIDTH-1:0] operand [3];

    for (genvar c = 0; c < 3; c++) begin : g_operand
      if (WIDTH > TAP_BITS) begin : g_mirrored
        assign operand[c] = {1'b0, taps[coefficient][TAP_BITS*c +: TAP_BITS]}
                          + {1'b0, taps[TAPS-1-coefficient][TAP_BITS*c +: TAP_BITS]};
      end else begin : g_single
        assign operand[c] = taps[coefficient][TAP_BITS*c +: TAP_BITS];
      end
    end

    for (genvar shift = 0; shift < WIDTH; shift++) begin : g_shift
      for (genvar b = 0; b < COEF_BITS; b++) begin : g_bit
        localparam int PLACE = tree(0, shift + b, SHAPE_AT) + row_place(shift + b, coefficient, shift);

        for (genvar c = 0; c < 3; c++) begin : g_colour
          if (b == COEF_BITS - 1) begin : g_sign
            assign rows[c][PLACE] = ~(operand[c][shift] & coef[c][coefficient][b]);
          end else begin : g_magnitude
            assign rows[c][PLACE] = operand[c][shift] & coef[c][coefficient][b];
          end
        end
      end
    end
  end

  // Compress the bits of each column level by level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [tree(level, SUM_BITS, SHAPE_AT)-1:0]                heap [3];
    logic [tree(level + 1, SUM_BITS, SHAPE_AT)-1:0]            compressed [3];
    logic [tree(level, SUM_BITS - 1, SHAPE_CARRY_AT)-1:0]      carries [3];

    if (level == 0) begin : g_rows
      assign heap = rows;
    end else if (level == FIRST_CUT) begin : g_first
      assign heap = first_bits;
    end else if (level == SECOND_CUT) begin : g_second
      assign heap = second_bits;
    end else begin : g_chain
      assign heap = g_level[level-1].compressed;
    end

    for (genvar column = 0; column < SUM_BITS; column++) begin : g_column
      localparam int LIVE = tree(level, column, SHAPE_LIVE);
      localparam int FULL = tree(level, column, SHAPE_FULL);
      localparam int HALF = tree(level, column, SHAPE_HALF);
      localparam int USED = 3 * FULL + 2 * HALF;
      localparam int ABSORBED = (tree(level, column, SHAPE_CONSTANT) != 0 && USED > LIVE) ? 1 : 0;
      localparam int PASSED = LIVE + ABSORBED - USED;
      localparam int IN_AT = tree(level, column, SHAPE_AT);
      localparam int OUT_AT = tree(level + 1, column, SHAPE_AT);
      localparam int CARRY_AT = tree(level, column, SHAPE_CARRY_AT);
      localparam int CARRY_IN = (column > 0) ? tree(level, column - 1, SHAPE_FULL) + tree(level, column - 1, SHAPE_HALF) : 0;
      localparam int CARRY_IN_AT = (column > 0) ? tree(level, column - 1, SHAPE_CARRY_AT) : 0;

      for (genvar c = 0; c < 3; c++) begin : g_colour
        if (LIVE + ABSORBED > 0) begin : g_bits
          logic [LIVE+ABSORBED-1:0] bits;

          if (LIVE > 0) begin : g_live
            assign bits[LIVE-1:0] = heap[c][IN_AT +: LIVE];
          end
          if (ABSORBED != 0) begin : g_constant
            assign bits[LIVE] = 1'b1;
          end

          for (genvar adder = 0; adder < FULL; adder++) begin : g_full
            assign compressed[c][OUT_AT + adder] = bits[3*adder] ^ bits[3*adder+1] ^ bits[3*adder+2];
            if (column < SUM_BITS - 1) begin : g_carry
              assign carries[c][CARRY_AT + adder] = (bits[3*adder] & bits[3*adder+1])
                                                  | (bits[3*adder] & bits[3*adder+2])
                                                  | (bits[3*adder+1] & bits[3*adder+2]);
            end
          end

          if (HALF != 0) begin : g_half
            assign compressed[c][OUT_AT + FULL] = bits[3*FULL] ^ bits[3*FULL+1];
            if (column < SUM_BITS - 1) begin : g_carry
              assign carries[c][CARRY_AT + FULL] = bits[3*FULL] & bits[3*FULL+1];
            end
          end

          for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
            assign compressed[c][OUT_AT + FULL + HALF + pass] = bits[USED + pass];
          end
        end

        for (genvar carry = 0; carry < CARRY_IN; carry++) begin : g_carry_in
          assign compressed[c][OUT_AT + FULL + HALF + PASSED + carry] = carries[c][CARRY_IN_AT + carry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    first_bits  <= g_level[FIRST_CUT-1].compressed;
    second_bits <= g_level[SECOND_CUT-1].compressed;
  end

  // Lay the last two bits of each column out as a sum and a carry, with the
  // constant bits that no adder took
  for (genvar column = 0; column < SUM_BITS; column++) begin : g_partial
    localparam int LIVE = tree(LEVELS, column, SHAPE_LIVE);
    localparam int CONSTANT = tree(LEVELS, column, SHAPE_CONSTANT);
    localparam int AT = tree(LEVELS, column, SHAPE_AT);

    if (LIVE + CONSTANT > 2) begin : g_too_high
      $error("filter tree leaves %0d bits in column %0d", LIVE + CONSTANT, column);
    end

    for (genvar c = 0; c < 3; c++) begin : g_colour
      logic sum_bit;
      logic carry_bit;

      if (column < FRACTION_BITS && LIVE > 0) begin : g_fraction_sum
        assign sum_bit = g_level[LEVELS-1].compressed[c][AT];
      end else if (LIVE > 0) begin : g_upper_sum
        assign sum_bit = upper_bits[c][AT-UPPER_AT];
      end else begin : g_fixed_sum
        assign sum_bit = CONSTANT != 0;
      end

      if (column < FRACTION_BITS && LIVE > 1) begin : g_fraction_carry
        assign carry_bit = g_level[LEVELS-1].compressed[c][AT+1];
      end else if (LIVE > 1) begin : g_upper_carry
        assign carry_bit = upper_bits[c][AT-UPPER_AT+1];
      end else begin : g_fixed_carry
        assign carry_bit = LIVE == 1 && CONSTANT != 0;
      end

      if (column < FRACTION_BITS) begin : g_fraction
        assign fraction_sum[c][column] = sum_bit;
        assign fraction_carry[c][column] = carry_bit;
      end else begin : g_upper
        assign upper_sum[c][column-FRACTION_BITS] = sum_bit;
        assign upper_carry[c][column-FRACTION_BITS] = carry_bit;
      end
    end
  end

  // Add the fraction columns ahead of the rest, and keep their carry and
  // whether they come to zero. The half is already in the total, so a zero
  // fraction marks a tie.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      fraction[c] = {1'b0, fraction_sum[c]} + {1'b0, fraction_carry[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      upper_bits[c] <= g_level[LEVELS-1].compressed[c][UPPER_AT +: UPPER_WIDTH];
      carry_in[c]   <= fraction[c][FRACTION_BITS];
      tie[c]        <= fraction[c][FRACTION_BITS-1:0] == '0;
    end
  end

  // Add the upper columns, round a tie to even and saturate to 0..1023. The
  // high half is added both with and without a carry and chosen by the low
  // half, so that synthesis cannot build the whole add as one ripple chain.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      low_half[c] = {1'b0, upper_sum[c][HALF_BITS-1:0]} + {1'b0, upper_carry[c][HALF_BITS-1:0]} + (HALF_BITS+1)'(carry_in[c]);
      high_half[c] = upper_sum[c][UPPER_BITS-1:HALF_BITS] + upper_carry[c][UPPER_BITS-1:HALF_BITS];
      high_half_carried[c] = upper_sum[c][UPPER_BITS-1:HALF_BITS] + upper_carry[c][UPPER_BITS-1:HALF_BITS] + 1'b1;
      total[c] = {low_half[c][HALF_BITS] ? high_half_carried[c] : high_half[c], low_half[c][HALF_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (total[c][UPPER_BITS-1]) begin
        px_data[10*c +: 10] <= 10'd0;
      end else if (total[c][UPPER_BITS-2:10] != '0) begin
        px_data[10*c +: 10] <= 10'd1023;
      end else begin
        px_data[10*c +: 10] <= {total[c][9:1], total[c][0] & ~tie[c]};
      end
    end
  end

  // Carry the valid bit and the flags along
  assign tap_flags = {tap_odd_row, tap_first_group, tap_last_group, tap_top, tap_bottom, tap_frame_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
      sum_valid    <= 1'b0;
      px_valid     <= 1'b0;
    end else begin
      first_valid  <= tap_valid;
      second_valid <= first_valid;
      sum_valid    <= second_valid;
      px_valid     <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_flags  <= tap_flags;
    second_flags <= first_flags;
    sum_flags    <= second_flags;
    px_flags     <= sum_flags;
  end

  assign {px_odd_row, px_first_group, px_last_group, px_top, px_bottom, px_frame_last} = px_flags;

endmodule
