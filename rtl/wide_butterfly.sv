module wide_butterfly (
  input  logic             clk,
  input  logic             seven,
  input  logic             phase,
  input  logic [1:0]       shift,
  input  logic [6:0][31:0] points,
  output logic [18:0]      zero_value,
  output logic [5:0][19:0] pair_values
);

  localparam int Width = 33;

  function automatic logic signed [Width-1:0] scale(input logic signed [17:0] value,
                                                    input int shift_by);
    scale = Width'(value) <<< shift_by;
  endfunction

  function automatic logic signed [Width-1:0] flip(input logic signed [Width-1:0] value,
                                                   input logic negate);
    flip = negate ? ~value : value;
  endfunction

  // component selection
  logic signed [15:0] cosine_part [0:6];
  logic signed [15:0] sine_plus [1:3];
  logic signed [15:0] sine_minus [1:3];
  logic        [31:0] partner [1:3];

  assign partner[1] = seven ? points[6] : points[4];
  assign partner[2] = seven ? points[5] : points[3];
  assign partner[3] = points[4];

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      cosine_part[i] = phase ? points[i][31:16] : points[i][15:0];
    end
    for (int i = 1; i < 4; i++) begin
      sine_plus[i] = phase ? points[i][15:0] : partner[i][31:16];
      sine_minus[i] = phase ? partner[i][15:0] : points[i][31:16];
    end
  end

  logic signed [15:0] partner_one;
  logic signed [15:0] partner_two;
  logic signed [15:0] subtrahend_one;
  logic signed [15:0] subtrahend_two;
  logic signed [17:0] pair_gap;

  assign partner_one = seven ? cosine_part[6] : cosine_part[4];
  assign partner_two = seven ? cosine_part[5] : cosine_part[3];
  assign subtrahend_one = seven ? cosine_part[3] : cosine_part[2];
  assign subtrahend_two = seven ? cosine_part[4] : partner_two;
  assign pair_gap = 18'(cosine_part[1]) + 18'(partner_one) - 18'(cosine_part[2]) - 18'(partner_two);

  // pairs and differences
  // A 5-point pass keeps both pair sums in sum_three and x1 + x4 - x2 - x3 in
  // difference_13 and difference_23, and leaves the other registers at zero.
  logic signed [15:0] zero_point;
  logic signed [16:0] sum [1:2];
  logic signed [17:0] sum_three;
  logic signed [17:0] difference_13;
  logic signed [17:0] difference_23;
  logic signed [17:0] difference_12;
  logic signed [16:0] odd [1:3];

  always_ff @(posedge clk) begin
    zero_point <= cosine_part[0];
    sum[1] <= seven ? 17'(cosine_part[1]) + 17'(partner_one) : '0;
    sum[2] <= seven ? 17'(cosine_part[2]) + 17'(partner_two) : '0;
    sum_three <= 18'(seven ? cosine_part[3] : cosine_part[1])
                 + 18'(seven ? cosine_part[4] : partner_one)
                 + 18'(seven ? 16'sd0 : cosine_part[2])
                 + 18'(seven ? 16'sd0 : partner_two);
    difference_13 <= 18'(cosine_part[1])
                     + 18'(partner_one)
                     - 18'(subtrahend_one)
                     - 18'(subtrahend_two);
    difference_23 <= 18'(seven ? cosine_part[2] : cosine_part[1])
                     + 18'(seven ? partner_two : partner_one)
                     - 18'(subtrahend_one)
                     - 18'(subtrahend_two);
    difference_12 <= seven ? pair_gap : '0;
    odd[1] <= 17'(sine_plus[1]) - 17'(sine_minus[1]);
    odd[2] <= 17'(sine_plus[2]) - 17'(sine_minus[2]);
    odd[3] <= seven ? 17'(sine_plus[3]) - 17'(sine_minus[3]) : '0;
  end

  // shift-add trees
  // The cosine sums use c1 + c2 + c3 = -8192 to work on differences of pair
  // sums. A 5-point pass reuses the 7-point rows: where the constants differ, a
  // row picks its shift or sign by pass, and an inverted row adds its 1 back.
  // shift_round is 2^(s-1), the bias of the final rounding shift.
  // Every tree is summed twice, once over its rows' bits 13:0 and once over
  // their bits 32:14, so that no carry crosses bit 14 in this stage or the next
  // (run 49 at 7.5 ns: pass_register to sine_sum -0.007 ns, sine_sum to
  // pair_values -0.061 ns). The stage keeps the high sums and, for each output
  // pair, the carry out of the sum of its two low sums.
  localparam int Cut = 14;
  localparam int HighWidth = Width - Cut;

  // Keep only bits 18:0 of a sum of high slices, since the unsigned arm makes
  // this shift a logical one.
  function automatic logic signed [Width-1:0] slice(input logic signed [Width-1:0] row,
                                                    input int upper);
    slice = upper != 0 ? row >>> Cut : Width'(row[Cut-1:0]);
  endfunction

  logic              five;
  logic        [2:0] shift_round;
  logic signed [Width-1:0] bias;
  logic signed [17:0] cross_23;
  logic signed [17:0] odd_term [1:3];
  logic signed [Width-1:0] cosine_slice [0:1][1:3];
  logic signed [Width-1:0] sine_slice [0:1][1:3];

  assign five = !seven;
  assign shift_round = {shift == 2'd3, shift == 2'd2, shift == 2'd1};
  assign bias = (Width'(shift_round) <<< 14) + Width'(8192);
  assign cross_23 = seven ? difference_23 : '0;

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      odd_term[i] = 18'(odd[i]);
    end
  end

  always_comb begin
    for (int upper = 0; upper < 2; upper++) begin
      cosine_slice[upper][1] = slice(scale(18'(zero_point), 14), upper)
                               - slice(five ? scale(sum_three, 12) : scale(sum_three, 13), upper)
                               - slice(scale(difference_13, 0), upper)
                               + slice(scale(difference_13, 3), upper)
                               - slice(five ? scale(difference_13, 6) : scale(difference_13, 5), upper)
                               + slice(five ? scale(difference_13, 10) : scale(difference_13, 11), upper)
                               + slice(scale(difference_13, 13), upper)
                               + slice(scale(cross_23, 1), upper)
                               - slice(scale(cross_23, 6), upper)
                               + slice(scale(cross_23, 9), upper)
                               - slice(scale(cross_23, 12), upper)
                               + slice(bias, upper);

      cosine_slice[upper][2] = slice(scale(18'(zero_point), 14), upper)
                               - slice(five ? scale(sum_three, 12) : scale(18'(sum[2]), 13), upper)
                               + slice(scale(difference_12, 1), upper)
                               - slice(scale(difference_12, 6), upper)
                               + slice(scale(difference_12, 9), upper)
                               - slice(scale(difference_12, 12), upper)
                               + slice(scale(difference_23, 0), upper)
                               - slice(scale(difference_23, 3), upper)
                               + slice(five ? scale(difference_23, 6) : scale(difference_23, 5), upper)
                               - slice(five ? scale(difference_23, 10) : scale(difference_23, 11), upper)
                               - slice(scale(difference_23, 13), upper)
                               + slice(bias, upper);

      cosine_slice[upper][3] = slice(scale(18'(zero_point), 14), upper)
                               - slice(scale(18'(sum[1]), 13), upper)
                               + slice(scale(difference_12, 0), upper)
                               - slice(scale(difference_12, 3), upper)
                               + slice(scale(difference_12, 5), upper)
                               - slice(scale(difference_12, 11), upper)
                               - slice(scale(difference_12, 13), upper)
                               - slice(scale(difference_13, 1), upper)
                               + slice(scale(difference_13, 6), upper)
                               - slice(scale(difference_13, 9), upper)
                               + slice(scale(difference_13, 12), upper)
                               + slice(bias, upper);

      sine_slice[upper][1] = slice(flip(scale(odd_term[1], 1), seven), upper)
                             + slice(Width'(seven), upper)
                             + slice(flip(five ? scale(odd_term[1], 5) : scale(odd_term[1], 3), seven), upper)
                             + slice(Width'(seven), upper)
                             - slice(five ? scale(odd_term[1], 8) : scale(odd_term[1], 9), upper)
                             + slice(five ? scale(odd_term[1], 10) : scale(odd_term[1], 12), upper)
                             - slice(scale(odd_term[1], 14), upper)
                             + slice(flip(five ? scale(odd_term[2], 1) : scale(odd_term[2], 0), seven), upper)
                             + slice(Width'(seven), upper)
                             - slice(five ? scale(odd_term[2], 11) : scale(odd_term[2], 2), upper)
                             + slice(flip(scale(odd_term[2], 5), five), upper)
                             + slice(Width'(five), upper)
                             + slice(flip(scale(odd_term[2], 7), seven), upper)
                             + slice(Width'(seven), upper)
                             + slice(scale(odd_term[2], 9), upper)
                             - slice(five ? scale(odd_term[2], 13) : scale(odd_term[2], 14), upper)
                             - slice(scale(odd_term[3], 0), upper)
                             - slice(scale(odd_term[3], 2), upper)
                             + slice(scale(odd_term[3], 6), upper)
                             + slice(scale(odd_term[3], 10), upper)
                             - slice(scale(odd_term[3], 13), upper);

      sine_slice[upper][2] = slice(flip(five ? scale(odd_term[1], 1) : scale(odd_term[1], 0), seven), upper)
                             + slice(Width'(seven), upper)
                             - slice(five ? scale(odd_term[1], 11) : scale(odd_term[1], 2), upper)
                             + slice(flip(scale(odd_term[1], 5), five), upper)
                             + slice(Width'(five), upper)
                             + slice(flip(scale(odd_term[1], 7), seven), upper)
                             + slice(Width'(seven), upper)
                             + slice(scale(odd_term[1], 9), upper)
                             - slice(five ? scale(odd_term[1], 13) : scale(odd_term[1], 14), upper)
                             + slice(flip(five ? scale(odd_term[2], 1) : scale(odd_term[2], 0), five), upper)
                             + slice(Width'(five), upper)
                             + slice(five ? scale(odd_term[2], 8) : scale(odd_term[2], 2), upper)
                             - slice(five ? scale(odd_term[2], 5) : scale(odd_term[2], 6), upper)
                             - slice(scale(odd_term[2], 10), upper)
                             + slice(five ? scale(odd_term[2], 14) : scale(odd_term[2], 13), upper)
                             + slice(scale(odd_term[3], 1), upper)
                             + slice(scale(odd_term[3], 3), upper)
                             + slice(scale(odd_term[3], 9), upper)
                             - slice(scale(odd_term[3], 12), upper)
                             + slice(scale(odd_term[3], 14), upper);

      sine_slice[upper][3] = - slice(scale(odd_term[1], 0), upper)
                             - slice(scale(odd_term[1], 2), upper)
                             + slice(scale(odd_term[1], 6), upper)
                             + slice(scale(odd_term[1], 10), upper)
                             - slice(scale(odd_term[1], 13), upper)
                             + slice(scale(odd_term[2], 1), upper)
                             + slice(scale(odd_term[2], 3), upper)
                             + slice(scale(odd_term[2], 9), upper)
                             - slice(scale(odd_term[2], 12), upper)
                             + slice(scale(odd_term[2], 14), upper)
                             - slice(scale(odd_term[3], 0), upper)
                             - slice(scale(odd_term[3], 2), upper)
                             + slice(scale(odd_term[3], 5), upper)
                             - slice(scale(odd_term[3], 7), upper)
                             + slice(scale(odd_term[3], 9), upper)
                             - slice(scale(odd_term[3], 14), upper);
    end
  end

  // The full sums stay within +-3.43e9 for any register contents, so they never
  // wrap in 33 bits and the high sums fit 19 bits. A pair's low sums carry out
  // between -17 and 16.
  logic signed [18:0]          zero_sum;
  logic signed [HighWidth-1:0] cosine_high [1:3];
  logic signed [HighWidth-1:0] sine_high [1:3];
  logic signed [5:0]           plus_carry [1:3];
  logic signed [5:0]           minus_carry [1:3];

  always_ff @(posedge clk) begin
    zero_sum <= 19'(zero_point) + 19'(sum[1]) + 19'(sum[2]) + 19'(sum_three) + 19'(shift_round);
    for (int k = 1; k < 4; k++) begin
      cosine_high[k] <= HighWidth'(cosine_slice[1][k]);
      sine_high[k] <= HighWidth'(sine_slice[1][k]);
      plus_carry[k] <= 6'((cosine_slice[0][k] + sine_slice[0][k]) >>> Cut);
      minus_carry[k] <= 6'((cosine_slice[0][k] - sine_slice[0][k]) >>> Cut);
    end
  end

  // output pairs
  logic signed [19:0] plus [1:3];
  logic signed [19:0] minus [1:3];

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      plus[k] = 20'(cosine_high[k]) + 20'(sine_high[k]) + 20'(plus_carry[k]);
      minus[k] = 20'(cosine_high[k]) - 20'(sine_high[k]) + 20'(minus_carry[k]);
    end
  end

  always_ff @(posedge clk) begin
    zero_value <= zero_sum;
    for (int k = 1; k < 4; k++) begin
      pair_values[2 * k - 2] <= plus[k];
      pair_values[2 * k - 1] <= minus[k];
    end
  end

endmodule
