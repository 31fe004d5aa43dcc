// Demapper lane

module demap_lane (
  input  logic        clk,
  input  logic [7:0]  x,
  input  logic [7:0]  y,
  output logic [9:0]  copy,
  output logic [23:0] llr
);

  localparam int LLR_SHIFT = 5;
  localparam int LLR_LIMIT = 31;

  // With z = v + 128 = 16 h + l + 8, the distance to level a is 16 d + l for d = h - a, so its square is
  // l^2 + 32 d (8 d + l). The term l^2 is the same for every level of a coordinate and cancels in each LLR,
  // and the LLR is built from the reduced squares d (8 d + l) alone, 32 times smaller.

  // Offset d = h - a of the level nearest to z among a = first, first + step, ... (count levels) and,
  // where second is not negative, second, second + step, .... Levels are 16 apart and their midpoints fall on
  // multiples of 8, so the middle of the bin z[7:3] decides, and z on a midpoint gets the same square either way.
  function automatic logic signed [3:0] nearest_offset(input logic [4:0] high, input int first, input int second,
                                                       input int step, input int count);
    logic [4:0] best_level;
    logic [6:0] best_distance;
    logic [4:0] level;
    logic signed [7:0] position;
    logic [6:0] distance;
    best_level = 5'(first);
    best_distance = 7'd127;
    for (int index = 0; index < 2 * count; index++) begin
      level = 5'((index < count) ? first + step * index : second + step * (index - count));
      position = $signed({2'b00, high, 1'b0}) - $signed({1'b0, level, 2'b00}) - 8'sd1;
      distance = 7'(position < 0 ? -position : position);
      if (((index < count) || (second >= 0)) && (distance < best_distance)) begin
        best_distance = distance;
        best_level = level;
      end
    end
    return 4'({1'b0, high[4:1]} - best_level);
  endfunction

  // Reduced squares d (8 d + l) of one coordinate
  // The level classes below reach d = -5 .. 5 only, but the table covers every value of the 4-bit offset, so
  // that no read can pass its end. The five entries outside that range are never selected.
  function automatic logic [7:0] reduced_square(input logic [3:0] low, input int offset);
    logic signed [9:0] distance;
    distance = 10'(8 * offset) + 10'(signed'(low ^ 4'b1000));
    return 8'(10'(offset) * distance);
  endfunction

  // Saturate the shifted LLR to the 6-bit range
  function automatic logic [5:0] saturate(input logic signed [9:0] difference);
    logic signed [15:0] shifted;
    logic [5:0]         result;
    shifted = (16'(difference) <<< 5) >>> LLR_SHIFT;
    if (shifted > 16'sd31)
      result = 6'(LLR_LIMIT);
    else if (shifted < -16'sd31)
      result = 6'(-LLR_LIMIT);
    else
      result = shifted[5:0];
    return result;
  endfunction

  logic [7:0]  z [2];
  logic [7:0]  reduced [2][16];

  // stage 1: reduced squares to the nearest level of each class, per coordinate c
  // parity[c][p]: levels with a mod 2 = p
  // quarter[c][b][p]: levels with a mod 4 = p + 2b
  // eighth[c][w][p]: levels with a mod 8 = p + 4w or p + 4w + 2
  logic [4:0]  parity_next [2][2];
  logic [6:0]  quarter_next [2][2][2];
  logic [7:0]  eighth_next [2][2][2];
  logic [4:0]  parity [2][2];
  logic [6:0]  quarter [2][2][2];
  logic [7:0]  eighth [2][2][2];

  // stage 2: minima over the points with each coded bit clear and set, c3 as two partial minima
  logic [6:0]  sum_c1 [2][2];
  logic [6:0]  sum_c2 [2][2];
  logic [8:0]  sum_c3 [2][2][2];
  logic [5:0]  partial_c0_next [2];
  logic [6:0]  partial_c1_next [2];
  logic [6:0]  partial_c2_next [2];
  logic [8:0]  partial_c3_next [2][2];
  logic [5:0]  partial_c0 [2];
  logic [6:0]  partial_c1 [2];
  logic [6:0]  partial_c2 [2];
  logic [8:0]  partial_c3 [2][2];

  // stage 3: differences, c3 for each pair of partial minima
  logic signed [9:0] difference_next [3];
  logic signed [9:0] difference_c3_next [2][2];
  logic signed [9:0] difference [3];
  logic signed [9:0] difference_c3 [2][2];
  logic              low_one;
  logic              low_zero;

  // Quantize the stored copy
  assign copy = {~y[7], y[6:3], ~x[7], x[6:3]};

  // Stage 1: reduced squares
  assign z[0] = {~x[7], x[6:0]};
  assign z[1] = {~y[7], y[6:0]};

  always_comb
    for (int c = 0; c < 2; c++)
      for (int offset = -8; offset <= 7; offset++)
        reduced[c][unsigned'(4'(offset))] = reduced_square(z[c][3:0], offset);

  always_comb
    for (int c = 0; c < 2; c++)
      for (int p = 0; p < 2; p++) begin
        parity_next[c][p] = 5'(reduced[c][unsigned'(nearest_offset(z[c][7:3], p, -1, 2, 8))]);
        for (int b = 0; b < 2; b++) begin
          quarter_next[c][b][p] = 7'(reduced[c][unsigned'(nearest_offset(z[c][7:3], p + 2 * b, -1, 4, 4))]);
          eighth_next[c][b][p] = reduced[c][unsigned'(nearest_offset(z[c][7:3], p + 4 * b, p + 4 * b + 2, 8, 2))];
        end
      end

  always_ff @(posedge clk) begin
    parity <= parity_next;
    quarter <= quarter_next;
    eighth <= eighth_next;
  end

  // Stage 2: both coordinates, minimum over x[0] = y[0] for c1 and c2, and over w for c3
  always_comb
    for (int b = 0; b < 2; b++) begin
      partial_c0_next[b] = 6'(parity[0][b]) + 6'(parity[1][b]);
      for (int p = 0; p < 2; p++) begin
        sum_c1[b][p] = quarter[0][b][p] + 7'(parity[1][p]);
        sum_c2[b][p] = 7'(parity[0][p]) + quarter[1][b][p];
        for (int w = 0; w < 2; w++)
          sum_c3[b][p][w] = 9'(eighth[0][w][p]) + 9'(eighth[1][w ^ b][p]);
        partial_c3_next[b][p] = (sum_c3[b][p][1] < sum_c3[b][p][0]) ? sum_c3[b][p][1] : sum_c3[b][p][0];
      end
      partial_c1_next[b] = (sum_c1[b][1] < sum_c1[b][0]) ? sum_c1[b][1] : sum_c1[b][0];
      partial_c2_next[b] = (sum_c2[b][1] < sum_c2[b][0]) ? sum_c2[b][1] : sum_c2[b][0];
    end

  always_ff @(posedge clk) begin
    partial_c0 <= partial_c0_next;
    partial_c1 <= partial_c1_next;
    partial_c2 <= partial_c2_next;
    partial_c3 <= partial_c3_next;
  end

  // Stage 3: LLR = minimum with the bit set minus minimum with it clear. For c3, form the four differences of
  // the partial minima beside the two comparisons, so that no subtraction waits for a minimum.
  assign difference_next[0] = $signed(10'(partial_c0[1])) - $signed(10'(partial_c0[0]));
  assign difference_next[1] = $signed(10'(partial_c1[1])) - $signed(10'(partial_c1[0]));
  assign difference_next[2] = $signed(10'(partial_c2[1])) - $signed(10'(partial_c2[0]));

  always_comb
    for (int one = 0; one < 2; one++)
      for (int zero = 0; zero < 2; zero++)
        difference_c3_next[one][zero] = $signed(10'(partial_c3[1][one])) - $signed(10'(partial_c3[0][zero]));

  always_ff @(posedge clk) begin
    difference <= difference_next;
    difference_c3 <= difference_c3_next;
    low_one <= partial_c3[1][1] < partial_c3[1][0];
    low_zero <= partial_c3[0][1] < partial_c3[0][0];
  end

  // Stage 4: shift and saturate
  always_comb begin
    for (int bit_index = 0; bit_index < 3; bit_index++)
      llr[6*bit_index +: 6] = saturate(difference[bit_index]);
    llr[18 +: 6] = saturate(difference_c3[low_one][low_zero]);
  end

endmodule
