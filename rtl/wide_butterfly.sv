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
  logic              five;
  logic        [2:0] shift_round;
  logic signed [Width-1:0] bias;
  logic signed [17:0] cross_23;
  logic signed [17:0] odd_term [1:3];
  logic signed [18:0] zero_sum;
  logic signed [Width-1:0] cosine_sum [1:3];
  logic signed [Width-1:0] sine_sum [1:3];

  assign five = !seven;
  assign shift_round = {shift == 2'd3, shift == 2'd2, shift == 2'd1};
  assign bias = (Width'(shift_round) <<< 14) + Width'(8192);
  assign cross_23 = seven ? difference_23 : '0;

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      odd_term[i] = 18'(odd[i]);
    end
  end

  always_ff @(posedge clk) begin
    zero_sum <= 19'(zero_point) + 19'(sum[1]) + 19'(sum[2]) + 19'(sum_three) + 19'(shift_round);

    cosine_sum[1] <= scale(18'(zero_point), 14)
                     - (five ? scale(sum_three, 12) : scale(sum_three, 13))
                     - scale(difference_13, 0)
                     + scale(difference_13, 3)
                     - (five ? scale(difference_13, 6) : scale(difference_13, 5))
                     + (five ? scale(difference_13, 10) : scale(difference_13, 11))
                     + scale(difference_13, 13)
                     + scale(cross_23, 1)
                     - scale(cross_23, 6)
                     + scale(cross_23, 9)
                     - scale(cross_23, 12)
                     + bias;

    cosine_sum[2] <= scale(18'(zero_point), 14)
                     - (five ? scale(sum_three, 12) : scale(18'(sum[2]), 13))
                     + scale(difference_12, 1)
                     - scale(difference_12, 6)
                     + scale(difference_12, 9)
                     - scale(difference_12, 12)
                     + scale(difference_23, 0)
                     - scale(difference_23, 3)
                     + (five ? scale(difference_23, 6) : scale(difference_23, 5))
                     - (five ? scale(difference_23, 10) : scale(difference_23, 11))
                     - scale(difference_23, 13)
                     + bias;

    cosine_sum[3] <= scale(18'(zero_point), 14)
                     - scale(18'(sum[1]), 13)
                     + scale(difference_12, 0)
                     - scale(difference_12, 3)
                     + scale(difference_12, 5)
                     - scale(difference_12, 11)
                     - scale(difference_12, 13)
                     - scale(difference_13, 1)
                     + scale(difference_13, 6)
                     - scale(difference_13, 9)
                     + scale(difference_13, 12)
                     + bias;

    sine_sum[1] <= flip(scale(odd_term[1], 1), seven)
                   + Width'(seven)
                   + flip(five ? scale(odd_term[1], 5) : scale(odd_term[1], 3), seven)
                   + Width'(seven)
                   - (five ? scale(odd_term[1], 8) : scale(odd_term[1], 9))
                   + (five ? scale(odd_term[1], 10) : scale(odd_term[1], 12))
                   - scale(odd_term[1], 14)
                   + flip(five ? scale(odd_term[2], 1) : scale(odd_term[2], 0), seven)
                   + Width'(seven)
                   - (five ? scale(odd_term[2], 11) : scale(odd_term[2], 2))
                   + flip(scale(odd_term[2], 5), five)
                   + Width'(five)
                   + flip(scale(odd_term[2], 7), seven)
                   + Width'(seven)
                   + scale(odd_term[2], 9)
                   - (five ? scale(odd_term[2], 13) : scale(odd_term[2], 14))
                   - scale(odd_term[3], 0)
                   - scale(odd_term[3], 2)
                   + scale(odd_term[3], 6)
                   + scale(odd_term[3], 10)
                   - scale(odd_term[3], 13);

    sine_sum[2] <= flip(five ? scale(odd_term[1], 1) : scale(odd_term[1], 0), seven)
                   + Width'(seven)
                   - (five ? scale(odd_term[1], 11) : scale(odd_term[1], 2))
                   + flip(scale(odd_term[1], 5), five)
                   + Width'(five)
                   + flip(scale(odd_term[1], 7), seven)
                   + Width'(seven)
                   + scale(odd_term[1], 9)
                   - (five ? scale(odd_term[1], 13) : scale(odd_term[1], 14))
                   + flip(five ? scale(odd_term[2], 1) : scale(odd_term[2], 0), five)
                   + Width'(five)
                   + (five ? scale(odd_term[2], 8) : scale(odd_term[2], 2))
                   - (five ? scale(odd_term[2], 5) : scale(odd_term[2], 6))
                   - scale(odd_term[2], 10)
                   + (five ? scale(odd_term[2], 14) : scale(odd_term[2], 13))
                   + scale(odd_term[3], 1)
                   + scale(odd_term[3], 3)
                   + scale(odd_term[3], 9)
                   - scale(odd_term[3], 12)
                   + scale(odd_term[3], 14);

    sine_sum[3] <= - scale(odd_term[1], 0)
                   - scale(odd_term[1], 2)
                   + scale(odd_term[1], 6)
                   + scale(odd_term[1], 10)
                   - scale(odd_term[1], 13)
                   + scale(odd_term[2], 1)
                   + scale(odd_term[2], 3)
                   + scale(odd_term[2], 9)
                   - scale(odd_term[2], 12)
                   + scale(odd_term[2], 14)
                   - scale(odd_term[3], 0)
                   - scale(odd_term[3], 2)
                   + scale(odd_term[3], 5)
                   - scale(odd_term[3], 7)
                   + scale(odd_term[3], 9)
                   - scale(odd_term[3], 14);
  end

  // output pairs
  logic signed [Width:0] plus [1:3];
  logic signed [Width:0] minus [1:3];

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      plus[k] = (Width + 1)'(cosine_sum[k]) + (Width + 1)'(sine_sum[k]);
      minus[k] = (Width + 1)'(cosine_sum[k]) - (Width + 1)'(sine_sum[k]);
    end
  end

  always_ff @(posedge clk) begin
    zero_value <= zero_sum;
    for (int k = 1; k < 4; k++) begin
      pair_values[2 * k - 2] <= plus[k][Width:14];
      pair_values[2 * k - 1] <= minus[k][Width:14];
    end
  end

endmodule
