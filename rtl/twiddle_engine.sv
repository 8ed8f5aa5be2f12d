module twiddle_engine (
  input  logic             clk,
  input  logic             product_clk,
  input  logic             bypass,
  input  logic             active,
  input  logic [1:0]       shift,
  input  logic [4:0]       step,
  input  logic [3:0][18:0] outer_values,
  input  logic [3:0][17:0] inner_values,
  output logic [7:0][18:0] products
);

  // C_27[m] as {cr, ci}, where every ci fits 15 bits
  function automatic logic [30:0] coefficient(input logic [4:0] index);
    case (index)
      5'd0: coefficient = {16'sd16384, 15'sd0};
      5'd1: coefficient = {16'sd15942, -15'sd3778};
      5'd2: coefficient = {16'sd14641, -15'sd7353};
      5'd3: coefficient = {16'sd12551, -15'sd10531};
      5'd4: coefficient = {16'sd9784, -15'sd13142};
      5'd5: coefficient = {16'sd6489, -15'sd15044};
      5'd6: coefficient = {16'sd2845, -15'sd16135};
      5'd7: coefficient = {-16'sd953, -15'sd16356};
      5'd8: coefficient = {-16'sd4699, -15'sd15696};
      5'd9: coefficient = {-16'sd8192, -15'sd14189};
      5'd10: coefficient = {-16'sd11243, -15'sd11917};
      5'd11: coefficient = {-16'sd13689, -15'sd9003};
      5'd12: coefficient = {-16'sd15396, -15'sd5604};
      5'd13: coefficient = {-16'sd16273, -15'sd1902};
      5'd14: coefficient = {-16'sd16273, 15'sd1902};
      5'd15: coefficient = {-16'sd15396, 15'sd5604};
      5'd16: coefficient = {-16'sd13689, 15'sd9003};
      5'd17: coefficient = {-16'sd11243, 15'sd11917};
      5'd18: coefficient = {-16'sd8192, 15'sd14189};
      5'd19: coefficient = {-16'sd4699, 15'sd15696};
      5'd20: coefficient = {-16'sd953, 15'sd16356};
      5'd21: coefficient = {16'sd2845, 15'sd16135};
      5'd22: coefficient = {16'sd6489, 15'sd15044};
      5'd23: coefficient = {16'sd9784, 15'sd13142};
      5'd24: coefficient = {16'sd12551, 15'sd10531};
      5'd25: coefficient = {16'sd14641, 15'sd7353};
      default: coefficient = {16'sd15942, 15'sd3778};
    endcase
  endfunction

  // twiddle indices, one cycle ahead of the operands
  logic [4:0] first_index;
  logic [5:0] double_index;
  logic [4:0] second_index;
  logic [1:0][30:0] factor;

  assign first_index = !active ? 5'd0 : step >= 5'd27 ? step - 5'd27 : step;
  assign double_index = {first_index, 1'b0};
  assign second_index = double_index >= 6'd27 ? 5'(double_index - 6'd27) : double_index[4:0];

  always_ff @(posedge clk) begin
    factor[0] <= coefficient(first_index);
    factor[1] <= coefficient(second_index);
  end

  // partial products
  // inner_values holds outputs 1 and 2 of the butterfly as real 1, real 2,
  // imaginary 1, imaginary 2. The outer values only wait for them.
  // rr - ii and ri + ir are each one tree of radix-4 Booth rows, summed once
  // over the rows' bits 13:0 and once over bits 32:14, so that no carry crosses
  // bit 14 in this stage (run 49: factor to real_by_real -0.002 ns at 7.5 ns).
  localparam int Width = 33;
  localparam int Cut = 14;

  // digit k of a factor, as its bits 2k+1, 2k and 2k-1
  function automatic logic [2:0] digit(input logic signed [15:0] factor_part, input int k);
    logic [16:0] padded;
    padded = {factor_part, 1'b0};
    digit = padded[2 * k +: 3];
  endfunction

  function automatic logic negative(input logic [2:0] booth);
    negative = booth[2] && !(booth[1] && booth[0]);
  endfunction

  // A negative row is left inverted, and its 1 is added to the low slice.
  function automatic logic signed [Width-1:0] row(input logic signed [17:0] value,
                                                  input logic [2:0] booth, input int k);
    logic signed [Width-1:0] multiple;
    case (booth)
      3'b001, 3'b010, 3'b101, 3'b110: multiple = Width'(value);
      3'b011, 3'b100: multiple = Width'(value) <<< 1;
      default: multiple = '0;
    endcase
    multiple = multiple <<< (2 * k);
    row = negative(booth) ? ~multiple : multiple;
  endfunction

  // Keep only bits 18:0 of a sum of high slices, since the unsigned arm makes
  // this shift a logical one.
  function automatic logic signed [Width-1:0] slice(input logic signed [Width-1:0] word,
                                                    input int upper);
    slice = upper != 0 ? word >>> Cut : Width'(word[Cut-1:0]);
  endfunction

  logic signed [17:0] real_operand [0:1];
  logic signed [17:0] imag_operand [0:1];
  logic signed [15:0] cosine [0:1];
  logic signed [15:0] sine [0:1];
  logic signed [Width-1:0] real_slice [0:1][0:1];
  logic signed [Width-1:0] imag_slice [0:1][0:1];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      real_operand[j] = inner_values[j];
      imag_operand[j] = inner_values[2 + j];
      cosine[j] = factor[j][30:15];
      sine[j] = 16'(signed'(factor[j][14:0]));
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int upper = 0; upper < 2; upper++) begin
        real_slice[j][upper] = '0;
        imag_slice[j][upper] = '0;
        for (int k = 0; k < 8; k++) begin
          real_slice[j][upper] += slice(row(real_operand[j], digit(cosine[j], k), k), upper)
                                  + slice(Width'(negative(digit(cosine[j], k))), upper)
                                  - slice(row(imag_operand[j], digit(sine[j], k), k), upper)
                                  - slice(Width'(negative(digit(sine[j], k))), upper);
          imag_slice[j][upper] += slice(row(real_operand[j], digit(sine[j], k), k), upper)
                                  + slice(Width'(negative(digit(sine[j], k))), upper)
                                  + slice(row(imag_operand[j], digit(cosine[j], k), k), upper)
                                  + slice(Width'(negative(digit(cosine[j], k))), upper);
        end
      end
    end
  end

  // For every C_27 entry a low sum lies within -2^17 and 2^18 - 1, so bits
  // 18:13 hold its carry out of bit 13 and its bit 13, where the bias of a
  // shift by 0 falls.
  logic signed [18:0] real_high [0:1];
  logic signed [18:0] imag_high [0:1];
  logic signed [5:0]  real_low [0:1];
  logic signed [5:0]  imag_low [0:1];
  logic [3:0][18:0]   waiting;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      real_high[j] <= 19'(real_slice[j][1]);
      imag_high[j] <= 19'(imag_slice[j][1]);
      real_low[j] <= real_slice[j][0][18:13];
      imag_low[j] <= imag_slice[j][0][18:13];
    end
    waiting <= outer_values;
  end

  // rounding for a shift by 14 + s
  // Only the shift by 14 is made here. The shift by s follows in radix_unit,
  // where all passes share it.
  // In pass 0 the butterfly outputs come in two cycles late and take the place
  // of the products, as with C_27[0]. The select stands before the adders,
  // since after them it lengthened the unit's slowest path.
  // A shift by 1 to 3 puts its bias wholly above bit 13, so one 3-bit word
  // holds either bias.
  logic               round_up;
  logic        [2:0]  real_bias [0:1];
  logic        [2:0]  imag_bias [0:1];
  logic signed [18:0] real_sum [0:1];
  logic signed [18:0] imag_sum [0:1];

  assign round_up = !bypass && shift == 2'd0;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      real_bias[j] = {shift == 2'd3, shift == 2'd2, shift == 2'd1 || (round_up && real_low[j][0])};
      imag_bias[j] = {shift == 2'd3, shift == 2'd2, shift == 2'd1 || (round_up && imag_low[j][0])};
      real_sum[j] = (bypass ? 19'(real_operand[j]) : real_high[j])
                  + (bypass ? 19'sd0 : 19'(real_low[j] >>> 1))
                  + 19'(real_bias[j]);
      imag_sum[j] = (bypass ? 19'(imag_operand[j]) : imag_high[j])
                  + (bypass ? 19'sd0 : 19'(imag_low[j] >>> 1))
                  + 19'(imag_bias[j]);
    end
  end

  // product stage, on the narrow butterfly's clock since pass 0 runs through it
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 2; j++) begin
      products[2 + j] <= real_sum[j];
      products[4 + j] <= imag_sum[j];
    end
    products[1:0] <= bypass ? outer_values[1:0] : waiting[1:0];
    products[7:6] <= bypass ? outer_values[3:2] : waiting[3:2];
  end

endmodule
