module narrow_butterfly (
  input  logic             clk,
  input  logic             radix4,
  input  logic [1:0]       shift,
  input  logic [3:0][31:0] points,
  output logic [3:0][18:0] outer_values,
  output logic [3:0][17:0] inner_values
);

  localparam int Width = 31;

  function automatic logic signed [Width-1:0] scale(input logic signed [16:0] value,
                                                    input int shift_by);
    scale = Width'(value) <<< shift_by;
  endfunction

  logic signed [15:0] real_part [0:3];
  logic signed [15:0] imag_part [0:3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      real_part[i] = points[i][15:0];
      imag_part[i] = points[i][31:16];
    end
  end

  // pairs
  // A radix-4 butterfly keeps x0 - x2 in lead and x0 + x2 in total, a radix-3
  // one keeps x0 in both. The odd terms of the radix-4 case are negated to fit
  // the sign of the shared 2^14 row.
  logic signed [15:0] third_real;
  logic signed [15:0] third_imag;
  logic signed [16:0] lead_real;
  logic signed [16:0] lead_imag;
  logic signed [16:0] total_real;
  logic signed [16:0] total_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] odd_real;
  logic signed [16:0] odd_imag;

  assign third_real = radix4 ? real_part[3] : real_part[2];
  assign third_imag = radix4 ? imag_part[3] : imag_part[2];

  always_ff @(posedge clk) begin
    lead_real <= 17'(real_part[0]) - 17'(radix4 ? real_part[2] : 16'sd0);
    lead_imag <= 17'(imag_part[0]) - 17'(radix4 ? imag_part[2] : 16'sd0);
    total_real <= 17'(real_part[0]) + 17'(radix4 ? real_part[2] : 16'sd0);
    total_imag <= 17'(imag_part[0]) + 17'(radix4 ? imag_part[2] : 16'sd0);
    sum_real <= 17'(real_part[1]) + 17'(third_real);
    sum_imag <= 17'(imag_part[1]) + 17'(third_imag);
    odd_real <= 17'(third_imag) - 17'(imag_part[1]);
    odd_imag <= 17'(real_part[1]) - 17'(third_real);
  end

  // radix-3 rows, with 14189 as a shift-add tree
  // shift_round is 2^(s-1), the bias of the final rounding shift.
  logic        [2:0] shift_round;
  logic signed [16:0] half_real;
  logic signed [16:0] half_imag;
  logic signed [16:0] rest_real;
  logic signed [16:0] rest_imag;
  logic signed [18:0] outer [0:3];
  logic signed [17:0] cosine_real;
  logic signed [17:0] cosine_imag;
  logic signed [Width-1:0] sine_real;
  logic signed [Width-1:0] sine_imag;

  assign shift_round = {shift == 2'd3, shift == 2'd2, shift == 2'd1};
  assign half_real = radix4 ? '0 : sum_real;
  assign half_imag = radix4 ? '0 : sum_imag;
  assign rest_real = radix4 ? '0 : odd_real;
  assign rest_imag = radix4 ? '0 : odd_imag;

  always_ff @(posedge clk) begin
    outer[0] <= 19'(total_imag) + 19'(sum_imag) + 19'(shift_round);
    outer[1] <= 19'(total_imag) - 19'(sum_imag) + 19'(shift_round);
    outer[2] <= 19'(total_real) + 19'(sum_real) + 19'(shift_round);
    outer[3] <= 19'(total_real) - 19'(sum_real) + 19'(shift_round);

    cosine_real <= (18'(lead_real) <<< 1) - 18'(half_real) + 18'sd1;
    cosine_imag <= (18'(lead_imag) <<< 1) - 18'(half_imag) + 18'sd1;

    sine_real <= - scale(rest_real, 0)
                + scale(rest_real, 2)
                + scale(rest_real, 4)
                + scale(rest_real, 7)
                + scale(rest_real, 11)
                - scale(odd_real, 14);
    sine_imag <= - scale(rest_imag, 0)
                + scale(rest_imag, 2)
                + scale(rest_imag, 4)
                + scale(rest_imag, 7)
                + scale(rest_imag, 11)
                - scale(odd_imag, 14);
  end

  // output pairs
  // cosine holds lead * 2 - half + 1, the sum of its rows above bit 13
  logic signed [Width:0] plus_real;
  logic signed [Width:0] minus_real;
  logic signed [Width:0] plus_imag;
  logic signed [Width:0] minus_imag;

  assign plus_real = ((Width + 1)'(cosine_real) <<< 13) + (Width + 1)'(sine_real);
  assign minus_real = ((Width + 1)'(cosine_real) <<< 13) - (Width + 1)'(sine_real);
  assign plus_imag = ((Width + 1)'(cosine_imag) <<< 13) + (Width + 1)'(sine_imag);
  assign minus_imag = ((Width + 1)'(cosine_imag) <<< 13) - (Width + 1)'(sine_imag);

  always_ff @(posedge clk) begin
    outer_values <= {outer[3], outer[2], outer[1], outer[0]};
    inner_values[0] <= 18'(plus_real >>> 14);
    inner_values[1] <= 18'(minus_real >>> 14);
    inner_values[2] <= 18'(plus_imag >>> 14);
    inner_values[3] <= 18'(minus_imag >>> 14);
  end

endmodule
