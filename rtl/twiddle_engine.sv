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
  logic signed [17:0] real_operand [0:1];
  logic signed [17:0] imag_operand [0:1];
  logic signed [15:0] cosine [0:1];
  logic signed [14:0] sine [0:1];
  logic signed [31:0] real_by_real [0:1];
  logic signed [31:0] imag_by_imag [0:1];
  logic signed [31:0] real_by_imag [0:1];
  logic signed [31:0] imag_by_real [0:1];
  logic [3:0][18:0] waiting;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      real_operand[j] = inner_values[j];
      imag_operand[j] = inner_values[2 + j];
      cosine[j] = factor[j][30:15];
      sine[j] = factor[j][14:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      real_by_real[j] <= real_operand[j] * cosine[j];
      imag_by_imag[j] <= imag_operand[j] * sine[j];
      real_by_imag[j] <= real_operand[j] * sine[j];
      imag_by_real[j] <= imag_operand[j] * cosine[j];
    end
    waiting <= outer_values;
  end

  // rounding for a shift by 14 + s
  // Only the shift by 14 is made here. The shift by s follows in radix_unit,
  // where all passes share it.
  // In pass 0 the butterfly outputs come in two cycles late and take the place
  // of the products, as with C_27[0]. The select stands before the adders,
  // since after them it lengthened the unit's slowest path.
  logic signed [32:0] bias;
  logic signed [32:0] real_sum [0:1];
  logic signed [32:0] imag_sum [0:1];

  assign bias = 33'({shift == 2'd3, shift == 2'd2, shift == 2'd1, shift == 2'd0}) <<< 13;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      real_sum[j] = (bypass ? 33'(real_operand[j]) <<< 14 : 33'(real_by_real[j]))
                  - (bypass ? 33'sd0 : 33'(imag_by_imag[j]))
                  + bias;
      imag_sum[j] = (bypass ? 33'(imag_operand[j]) <<< 14 : 33'(real_by_imag[j]))
                  + (bypass ? 33'sd0 : 33'(imag_by_real[j]))
                  + bias;
    end
  end

  // product stage, on the narrow butterfly's clock since pass 0 runs through it
  always_ff @(posedge product_clk) begin
    for (int j = 0; j < 2; j++) begin
      products[2 + j] <= real_sum[j][32:14];
      products[4 + j] <= imag_sum[j][32:14];
    end
    products[1:0] <= bypass ? outer_values[1:0] : waiting[1:0];
    products[7:6] <= bypass ? outer_values[3:2] : waiting[3:2];
  end

endmodule
