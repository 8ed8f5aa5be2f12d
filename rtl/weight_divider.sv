module weight_divider (
  input  logic             clk,
  input  logic [31:0]      divisor,
  input  logic [1:0][46:0] numerator,
  output logic [31:0]      divisor_out,
  output logic [1:0][11:0] quotient,
  output logic [1:0]       saturated
);

  localparam int STEPS = 12;

  logic [STEPS:0][31:0]        stage_divisor;
  logic [STEPS:0][1:0]         stage_saturated;
  logic [STEPS:0][1:0][11:0]   stage_bits;
  logic [STEPS-1:0][1:0][30:0] stage_remainder;

  // quotient of 4096 or more saturates
  always_ff @(posedge clk) begin
    stage_divisor[0] <= divisor;
    for (int lane = 0; lane < 2; lane++) begin
      stage_saturated[0][lane] <= numerator[lane][46:12] >= 35'(divisor);
      stage_remainder[0][lane] <= numerator[lane][42:12];
      stage_bits[0][lane] <= numerator[lane][11:0];
    end
  end

  // one restoring step a stage
  // numerator bits leave the top of stage_bits as quotient bits enter at the bottom
  for (genvar step = 0; step < STEPS; step++) begin : division_step
    logic [1:0] borrow;

    always_ff @(posedge clk) begin
      stage_divisor[step + 1] <= stage_divisor[step];
      stage_saturated[step + 1] <= stage_saturated[step];
      for (int lane = 0; lane < 2; lane++) begin
        stage_bits[step + 1][lane] <= {stage_bits[step][lane][10:0], !borrow[lane]};
      end
    end

    if (step < STEPS - 1) begin : next_remainder
      logic [1:0][31:0] difference;

      // the remainder stays below the divisor, at most 2^31, so bit 31 of the difference is the borrow
      always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
          difference[lane] = {stage_remainder[step][lane], stage_bits[step][lane][11]} - stage_divisor[step];
          borrow[lane] = difference[lane][31];
        end
      end

      always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (borrow[lane]) begin
            stage_remainder[step + 1][lane] <= {stage_remainder[step][lane][29:0], stage_bits[step][lane][11]};
          end else begin
            stage_remainder[step + 1][lane] <= difference[lane][30:0];
          end
        end
      end
    end else begin : last_bit
      always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
          borrow[lane] = {stage_remainder[step][lane], stage_bits[step][lane][11]} < stage_divisor[step];
        end
      end
    end
  end

  assign divisor_out = stage_divisor[STEPS];
  assign quotient = stage_bits[STEPS];
  assign saturated = stage_saturated[STEPS];

endmodule
