module radix_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [2:0]       pass_index,
  input  logic [1:0]       pass_shift,
  input  logic             in_valid,
  input  logic             in_second,
  input  logic [4:0]       twiddle_step,
  input  logic [3:0][31:0] in_lane,
  output logic             out_valid,
  output logic             out_second,
  output logic [3:0][31:0] out_lane,
  output logic             overflow
);

  localparam int Latency = 8;

  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // beat tracking
  logic [Latency:1] valid_line;
  logic [Latency:1] second_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      second_line <= '0;
    end else begin
      valid_line <= {valid_line[Latency-1:1], in_valid};
      second_line <= {second_line[Latency-1:1], in_valid & in_second};
    end
  end

  assign out_valid = valid_line[Latency];
  assign out_second = second_line[Latency];

  // pass-kind gates inside the unit gate
  // All three sub-units were clocked in every pass of a transform, at 14.1 mW a
  // unit. Each now runs only in its own passes.
  logic narrow_enable;
  logic twiddle_enable;
  logic wide_enable;
  logic narrow_clk;
  logic twiddle_clk;
  logic wide_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_enable <= 1'b0;
      twiddle_enable <= 1'b0;
      wide_enable <= 1'b0;
    end else begin
      narrow_enable <= enable & !pass_index[2];
      twiddle_enable <= enable & !pass_index[2] & (pass_index[1:0] != 2'd0);
      wide_enable <= enable & pass_index[2];
    end
  end

  clock_gate u_narrow_gate (
    .clk         (datapath_clk),
    .enable      (narrow_enable),
    .test_enable (scan_en),
    .gated_clk   (narrow_clk)
  );

  clock_gate u_twiddle_gate (
    .clk         (datapath_clk),
    .enable      (twiddle_enable),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  clock_gate u_wide_gate (
    .clk         (datapath_clk),
    .enable      (wide_enable),
    .test_enable (scan_en),
    .gated_clk   (wide_clk)
  );

  // input registers
  // pass_index and pass_shift hold from a pass's first beat to its last
  // output, so one registered copy serves every stage.
  logic [2:0]       pass_register;
  logic [1:0]       shift;
  logic [3:1][4:0]  step_line;
  logic [3:0][31:0] input_beat;
  logic [3:0][31:0] held_beat;
  logic [3:0][31:0] older_beat;

  always_ff @(posedge datapath_clk) begin
    pass_register <= pass_index;
    shift <= pass_shift;
    step_line <= {step_line[2:1], twiddle_step};
    input_beat <= in_lane;
    held_beat <= input_beat;
    older_beat <= held_beat;
  end

  logic radix4;
  logic twiddled;
  logic wide;
  logic seven;

  assign radix4 = pass_register == 3'd0;
  assign twiddled = pass_register == 3'd1 || pass_register == 3'd2;
  assign wide = pass_register[2];
  assign seven = pass_register == 3'd5;

  // 5- and 7-point butterflies
  // The real outputs are computed while the second beat is in input_beat, the
  // imaginary ones a cycle later from the same two beats.
  logic             phase;
  logic [6:0][31:0] wide_points;
  logic [18:0]      zero_value;
  logic [5:0][19:0] pair_values;

  assign phase = second_line[2];
  assign wide_points = phase ? {held_beat[2:0], older_beat} : {input_beat[2:0], held_beat};

  wide_butterfly u_wide_butterfly (
    .clk         (wide_clk),
    .seven       (seven),
    .phase       (phase),
    .shift       (shift),
    .points      (wide_points),
    .zero_value  (zero_value),
    .pair_values (pair_values)
  );

  // 3- and 4-point butterflies and twiddles
  // A 4-point butterfly takes its beat a cycle later, from held_beat, and its
  // results go straight to the twiddle engine's product stage. The two cycles of
  // the twiddle multipliers are thereby left out of pass 0, which can run with
  // the twiddle gate closed.
  logic [3:0][31:0] narrow_points;
  logic [3:0][18:0] outer_values;
  logic [3:0][17:0] inner_values;
  logic [7:0][18:0] products;

  assign narrow_points = radix4 ? held_beat : input_beat;

  narrow_butterfly u_narrow_butterfly (
    .clk          (narrow_clk),
    .radix4       (radix4),
    .shift        (shift),
    .points       (narrow_points),
    .outer_values (outer_values),
    .inner_values (inner_values)
  );

  twiddle_engine u_twiddle_engine (
    .clk          (twiddle_clk),
    .product_clk  (narrow_clk),
    .bypass       (radix4),
    .active       (twiddled),
    .shift        (shift),
    .step         (step_line[3]),
    .outer_values (outer_values),
    .inner_values (inner_values),
    .products     (products)
  );

  // final shift and saturation
  // Each pair of slots holds the sum and the difference of one output pair:
  // 0 and 1 the outer pair, then 2 and 3, 4 and 5, 6 and 7. The rounding bias
  // is already added. Slot 1 is empty in 5- and 7-point passes.
  logic signed [19:0] source [0:7];
  logic signed [19:0] shifted [0:7];
  logic signed [15:0] saturated [0:7];
  logic       [7:0]   clipped;

  always_comb begin
    source[0] = wide ? 20'(signed'(zero_value)) : 20'(signed'(products[0]));
    source[1] = 20'(signed'(products[1]));
    for (int slot = 2; slot < 8; slot++) begin
      source[slot] = wide ? pair_values[slot - 2] : 20'(signed'(products[slot]));
    end
    for (int slot = 0; slot < 8; slot++) begin
      shifted[slot] = source[slot] >>> shift;
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (shifted[slot] > 20'sd32767) begin
        saturated[slot] <= 16'h7fff;
      end else if (shifted[slot] < -20'sd32768) begin
        saturated[slot] <= 16'h8000;
      end else begin
        saturated[slot] <= shifted[slot][15:0];
      end
      clipped[slot] <= shifted[slot] > 20'sd32767 || shifted[slot] < -20'sd32768;
    end
  end

  // output beats
  // A 5- or 7-point butterfly leaves its real outputs a cycle before the
  // imaginary ones, so the first beat takes them from first_hold and the
  // second beat from second_hold.
  logic signed [15:0] first_hold [0:7];
  logic               first_clipped [0:7];
  logic signed [15:0] second_hold [0:2];
  logic       [2:0]   second_clipped;

  always_ff @(posedge datapath_clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (slot != 1) begin
        first_hold[slot] <= saturated[slot];
        first_clipped[slot] <= clipped[slot];
      end
    end
    second_hold[0] <= first_hold[3];
    second_hold[1] <= first_hold[5];
    second_hold[2] <= first_hold[7];
    second_clipped <= {first_clipped[7], first_clipped[5], first_clipped[3]};
  end

  logic [15:0] lane_real [0:3];
  logic [15:0] lane_imag [0:3];
  logic [3:0]  lane_clipped;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_real[lane] = '0;
      lane_imag[lane] = '0;
      lane_clipped[lane] = 1'b0;
    end
    if (!wide) begin
      lane_real[0] = saturated[6];
      lane_imag[0] = saturated[0];
      lane_clipped[0] = clipped[6] | clipped[0];
      lane_real[1] = saturated[2];
      lane_imag[1] = saturated[4];
      lane_clipped[1] = clipped[2] | clipped[4];
      if (radix4) begin
        lane_real[2] = saturated[7];
        lane_imag[2] = saturated[1];
        lane_clipped[2] = clipped[7] | clipped[1];
        lane_real[3] = saturated[3];
        lane_imag[3] = saturated[5];
        lane_clipped[3] = clipped[3] | clipped[5];
      end else begin
        lane_real[2] = saturated[3];
        lane_imag[2] = saturated[5];
        lane_clipped[2] = clipped[3] | clipped[5];
      end
    end else if (!second_line[Latency-1]) begin
      lane_real[0] = first_hold[0];
      lane_imag[0] = saturated[0];
      lane_clipped[0] = first_clipped[0] | clipped[0];
      lane_real[1] = first_hold[2];
      lane_imag[1] = saturated[2];
      lane_clipped[1] = first_clipped[2] | clipped[2];
      lane_real[2] = first_hold[4];
      lane_imag[2] = saturated[4];
      lane_clipped[2] = first_clipped[4] | clipped[4];
      if (seven) begin
        lane_real[3] = first_hold[6];
        lane_imag[3] = saturated[6];
        lane_clipped[3] = first_clipped[6] | clipped[6];
      end else begin
        lane_real[3] = first_hold[5];
        lane_imag[3] = saturated[5];
        lane_clipped[3] = first_clipped[5] | clipped[5];
      end
    end else if (seven) begin
      lane_real[0] = second_hold[2];
      lane_imag[0] = first_hold[7];
      lane_clipped[0] = second_clipped[2] | first_clipped[7];
      lane_real[1] = second_hold[1];
      lane_imag[1] = first_hold[5];
      lane_clipped[1] = second_clipped[1] | first_clipped[5];
      lane_real[2] = second_hold[0];
      lane_imag[2] = first_hold[3];
      lane_clipped[2] = second_clipped[0] | first_clipped[3];
    end else begin
      lane_real[0] = second_hold[0];
      lane_imag[0] = first_hold[3];
      lane_clipped[0] = second_clipped[0] | first_clipped[3];
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      out_lane[lane] <= {lane_imag[lane], lane_real[lane]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= valid_line[Latency-1] & |lane_clipped;
    end
  end

endmodule
