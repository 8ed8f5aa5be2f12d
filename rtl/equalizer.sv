module equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [4:0]  weight_shift,
  input  logic [4:0]  csi_shift,
  input  logic [4:0]  output_shift,
  input  logic        channel_valid,
  input  logic [31:0] channel_data,
  input  logic        body_valid,
  input  logic [31:0] body_data,
  output logic        carrier_valid,
  output logic [15:0] carrier_i,
  output logic [15:0] carrier_q,
  output logic [7:0]  carrier_csi,
  output logic        carrier_last,
  output logic        weights_done,
  output logic        weight_overflow,
  output logic        carrier_overflow
);

  localparam logic [11:0] LAST_CARRIER = 12'd3779;
  localparam int CHANNEL_STAGES = 17;
  localparam int BODY_STAGES = 8;
  localparam int DIVIDER_STAGES = 13;

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // stage valid bits
  logic [CHANNEL_STAGES-1:0] channel_stage_valid;
  logic [BODY_STAGES-1:0]    body_stage_valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_stage_valid <= '0;
      body_stage_valid <= '0;
    end else begin
      channel_stage_valid <= {channel_stage_valid[CHANNEL_STAGES-2:0], channel_valid};
      body_stage_valid <= {body_stage_valid[BODY_STAGES-2:0], body_valid};
    end
  end

  // channel input
  logic signed [15:0] channel_i;
  logic signed [15:0] channel_q;

  always_ff @(posedge gated_clk) begin
    channel_i <= channel_data[15:0];
    channel_q <= channel_data[31:16];
  end

  // take the shifts with carrier 0 and hold them through the drain, because the
  // configuration copy can change while the last carriers are still in flight
  logic       channel_first;
  logic       final_word;
  logic [4:0] held_weight_shift;
  logic [4:0] held_csi_shift;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_first <= 1'b1;
    end else if (channel_valid) begin
      channel_first <= 1'b0;
    end else if (final_word) begin
      channel_first <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (channel_valid && channel_first) begin
      held_weight_shift <= weight_shift;
      held_csi_shift <= csi_shift;
    end
  end

  // square halves and magnitudes
  // bits 1:0 of x * x[7:0] are always 0 and x[0], so only the bits above are registered
  logic signed [21:0] square_i_low;
  logic signed [21:0] square_q_low;
  logic [22:0]        square_i_high;
  logic [22:0]        square_q_high;
  logic [1:0][15:0]   magnitude;
  logic [14:0][1:0]   negative;

  always_ff @(posedge gated_clk) begin
    square_i_low <= 22'((24'(channel_i) * 24'($signed({1'b0, channel_i[7:0]}))) >>> 2);
    square_q_low <= 22'((24'(channel_q) * 24'($signed({1'b0, channel_q[7:0]}))) >>> 2);
    square_i_high <= channel_i * $signed(channel_i[15:8]);
    square_q_high <= channel_q * $signed(channel_q[15:8]);
    magnitude[0] <= channel_i[15] ? -channel_i : channel_i;
    magnitude[1] <= channel_q[15] ? -channel_q : channel_q;
    negative <= {negative[13:0], !channel_q[15], channel_i[15]};
  end

  // power and numerators
  logic [31:0]      square_low_sum;
  logic [23:0]      square_high_sum;
  logic [31:0]      power;
  logic [1:0][46:0] numerator;

  always_comb begin
    square_low_sum = 32'($signed({square_i_low, 1'b0, magnitude[0][0]})) + 32'($signed({square_q_low, 1'b0, magnitude[1][0]}));
    square_high_sum = 24'(square_i_high) + 24'(square_q_high);
  end

  always_ff @(posedge gated_clk) begin
    power <= square_low_sum + {square_high_sum, 8'd0};
    for (int lane = 0; lane < 2; lane++) begin
      numerator[lane] <= 47'(magnitude[lane]) << held_weight_shift;
    end
  end

  logic [31:0]      divider_power;
  logic [1:0][11:0] quotient;
  logic [1:0]       saturated;

  // divider gate, below the equalizer gate
  // The divider's 1,498 flip-flops drew 2.7 mW and ran through body readouts as
  // well. Stage valid bits 1 to 13 give, two edges on, the 13 edges that move a
  // carrier through it.
  logic divider_enable;
  logic divider_clk;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_enable <= 1'b0;
    end else begin
      divider_enable <= |channel_stage_valid[DIVIDER_STAGES:1];
    end
  end

  clock_gate u_divider_gate (
    .clk         (gated_clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (divider_clk)
  );

  weight_divider u_divider (
    .clk         (divider_clk),
    .divisor     (power),
    .numerator   (numerator),
    .divisor_out (divider_power),
    .quotient    (quotient),
    .saturated   (saturated)
  );

  // weight sign, clipping and csi
  logic [1:0][11:0] weight_value;
  logic [1:0]       weight_clip;
  logic             power_zero;
  logic [31:0]      power_shifted;
  logic [7:0]       csi;

  always_comb begin
    power_zero = divider_power == '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (negative[DIVIDER_STAGES+1][lane]) begin
        weight_clip[lane] = saturated[lane] || quotient[lane] > 12'd2048;
        weight_value[lane] = weight_clip[lane] ? 12'h800 : -quotient[lane];
      end else begin
        weight_clip[lane] = saturated[lane] || quotient[lane][11];
        weight_value[lane] = weight_clip[lane] ? 12'h7ff : quotient[lane];
      end
    end
    power_shifted = divider_power >> held_csi_shift;
    csi = |power_shifted[31:8] ? 8'hff : power_shifted[7:0];
  end

  logic [31:0] weight_half;

  always_ff @(posedge gated_clk) begin
    if (power_zero) begin
      weight_half <= {csi, 24'd0};
    end else begin
      weight_half <= {csi, weight_value[1], weight_value[0]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_overflow <= 1'b0;
    end else begin
      weight_overflow <= channel_stage_valid[CHANNEL_STAGES-2] && !power_zero && |weight_clip;
    end
  end

  // pairs of carriers into the weight memories
  logic        weight_valid;
  logic [11:0] weight_count;
  logic [31:0] even_half;
  logic        weight_last;
  logic        word_write;
  logic        last_write;

  assign weight_valid = channel_stage_valid[CHANNEL_STAGES-1];
  assign weight_last = weight_count == LAST_CARRIER;
  assign word_write = weight_valid && weight_count[0];
  assign final_word = word_write && weight_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_count <= '0;
      last_write <= 1'b0;
      weights_done <= 1'b0;
    end else begin
      if (weight_valid) begin
        weight_count <= weight_last ? '0 : weight_count + 1'b1;
      end
      last_write <= final_word;
      weights_done <= last_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (weight_valid && !weight_count[0]) begin
      even_half <= weight_half;
    end
  end

  // body carrier count and output shift
  logic [11:0] body_count;
  logic        body_read;
  logic        body_last;
  logic        body_next_first;
  logic [4:0]  held_output_shift;

  assign body_read = body_stage_valid[0];
  assign body_last = body_count == LAST_CARRIER;
  assign body_next_first = body_read ? body_last : body_count == '0;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      body_count <= '0;
    end else if (body_read) begin
      body_count <= body_last ? '0 : body_count + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (body_valid && body_next_first) begin
      held_output_shift <= output_shift;
    end
  end

  // weight memories, carrier k in memory k[2:1] at address k[11:3]
  logic [3:0]       memory_enable;
  logic [8:0]       memory_address;
  logic [3:0][63:0] memory_read_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (word_write) begin
        memory_enable[m] = weight_count[2:1] == 2'(m);
      end else begin
        memory_enable[m] = body_read && body_count[2:1] == 2'(m);
      end
    end
    memory_address = word_write ? weight_count[11:3] : body_count[11:3];
  end

  for (genvar m = 0; m < 4; m++) begin : u_weight
    weight_memory u_memory (
      .clk          (gated_clk),
      .enable       (memory_enable[m]),
      .write_enable (word_write),
      .address      (memory_address),
      .write_data   ({weight_half, even_half}),
      .read_data    (memory_read_data[m])
    );
  end

  // body samples wait for the weight read
  logic [4:0][31:0] body_delay;
  logic [2:0][2:0]  select_delay;
  logic [6:0]       last_delay;

  always_ff @(posedge gated_clk) begin
    body_delay <= {body_delay[3:0], body_data};
    select_delay <= {select_delay[1:0], body_count[2:0]};
    last_delay <= {last_delay[5:0], body_last};
  end

  // weight select
  logic [31:0]        selected_half;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;
  logic [3:0][7:0]    csi_delay;

  always_comb begin
    if (select_delay[2][0]) begin
      selected_half = memory_read_data[select_delay[2][2:1]][63:32];
    end else begin
      selected_half = memory_read_data[select_delay[2][2:1]][31:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    weight_i <= selected_half[11:0];
    weight_q <= selected_half[23:12];
    csi_delay <= {csi_delay[2:0], selected_half[31:24]};
  end

  // partial products, weights split into a signed high and an unsigned low part
  logic signed [15:0] body_i;
  logic signed [15:0] body_q;
  logic signed [21:0] zi_wi_low;
  logic signed [21:0] zi_wi_high;
  logic signed [21:0] zq_wq_low;
  logic signed [21:0] zq_wq_high;
  logic signed [21:0] zi_wq_low;
  logic signed [21:0] zi_wq_high;
  logic signed [21:0] zq_wi_low;
  logic signed [21:0] zq_wi_high;

  assign body_i = body_delay[4][15:0];
  assign body_q = body_delay[4][31:16];

  always_ff @(posedge gated_clk) begin
    zi_wi_low <= body_i * $signed({1'b0, weight_i[5:0]});
    zi_wi_high <= body_i * $signed(weight_i[11:6]);
    zq_wq_low <= body_q * $signed({1'b0, weight_q[5:0]});
    zq_wq_high <= body_q * $signed(weight_q[11:6]);
    zi_wq_low <= body_i * $signed({1'b0, weight_q[5:0]});
    zi_wq_high <= body_i * $signed(weight_q[11:6]);
    zq_wi_low <= body_q * $signed({1'b0, weight_i[5:0]});
    zq_wi_high <= body_q * $signed(weight_i[11:6]);
  end

  // complex product
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;

  always_ff @(posedge gated_clk) begin
    product_i <= ((29'(zi_wi_high) - 29'(zq_wq_high)) <<< 6) + 29'(zi_wi_low) - 29'(zq_wq_low);
    product_q <= ((29'(zi_wq_high) + 29'(zq_wi_high)) <<< 6) + 29'(zi_wq_low) + 29'(zq_wi_low);
  end

  // rounding shift, done as floor((floor(2y / 2^G) + 1) / 2)
  logic signed [29:0] shifted_i;
  logic signed [29:0] shifted_q;

  always_ff @(posedge gated_clk) begin
    shifted_i <= $signed({product_i, 1'b0}) >>> held_output_shift;
    shifted_q <= $signed({product_q, 1'b0}) >>> held_output_shift;
  end

  // round and saturate
  logic signed [28:0] rounded_i;
  logic signed [28:0] rounded_q;
  logic               clip_i;
  logic               clip_q;

  always_comb begin
    rounded_i = shifted_i[29:1] + 29'(shifted_i[0]);
    rounded_q = shifted_q[29:1] + 29'(shifted_q[0]);
    clip_i = rounded_i[28:15] != {14{rounded_i[28]}};
    clip_q = rounded_q[28:15] != {14{rounded_q[28]}};
  end

  // A carrier that saturates in I or Q leaves with a CSI of zero, so that the decoder
  // treats it as an erasure rather than as a reliable full-scale value.
  logic carrier_clip;

  assign carrier_clip = body_stage_valid[BODY_STAGES-1] && (clip_i || clip_q);

  always_ff @(posedge gated_clk) begin
    carrier_i <= clip_i ? {rounded_i[28], {15{!rounded_i[28]}}} : rounded_i[15:0];
    carrier_q <= clip_q ? {rounded_q[28], {15{!rounded_q[28]}}} : rounded_q[15:0];
    carrier_csi <= carrier_clip ? 8'd0 : csi_delay[3];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid <= 1'b0;
      carrier_last <= 1'b0;
      carrier_overflow <= 1'b0;
    end else begin
      carrier_valid <= body_stage_valid[BODY_STAGES-1];
      carrier_last <= body_stage_valid[BODY_STAGES-1] && last_delay[6];
      carrier_overflow <= carrier_clip;
    end
  end

endmodule
