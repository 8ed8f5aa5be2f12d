module input_mapper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sync_in_valid,
  output logic             sync_in_ready,
  input  logic [47:0]      sync_in_data,
  input  logic [1:0]       sync_in_kind,
  input  logic             sync_in_first,
  input  logic             sync_in_last,
  input  logic             sync_in_single,
  input  logic [40:0]      configuration,
  input  logic             configuration_alive,
  input  logic             accept_enable,
  input  logic             release_banks,
  input  logic             weights_valid,
  input  logic [1:0]       header_mode,
  output logic             block_start,
  output logic             first_waiting,
  output logic [40:0]      block_configuration,
  output logic             block_configured,
  output logic [1:0]       block_kind,
  output logic             block_dropped,
  output logic             block_end,
  output logic             block_abort,
  output logic             block_excess,
  output logic [1:0]       sample_valid,
  output logic [1:0][7:0]  sample_bank,
  output logic [1:0][8:0]  sample_address,
  output logic [1:0][31:0] sample_data
);

  localparam logic [1:0] KIND_CIR = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;

  localparam logic [1:0] STATE_WAIT = 2'd0;
  localparam logic [1:0] STATE_IDLE = 2'd1;
  localparam logic [1:0] STATE_LOAD = 2'd2;
  localparam logic [1:0] STATE_DROP = 2'd3;

  // the configuration in force when a beat is transferred travels with it
  typedef struct packed {
    logic [40:0] configuration;
    logic        configured;
    logic        first;
    logic        last;
    logic        single;
    logic [1:0]  kind;
    logic [47:0] data;
  } beat_t;

  logic gated_clk;
  logic transfer;
  logic consume;

  // input registers
  beat_t head;
  beat_t spare;
  logic  head_valid;
  logic  spare_valid;
  logic  head_free;
  logic  head_valid_next;
  logic  spare_valid_next;
  logic  abort_now;

  beat_t incoming;

  assign incoming = {configuration, configuration_alive, sync_in_first, sync_in_last, sync_in_single,
                     sync_in_kind, sync_in_data};
  assign transfer = sync_in_valid & sync_in_ready;
  assign head_free = !head_valid | consume;
  assign head_valid_next = spare_valid | transfer | !head_free;
  assign spare_valid_next = head_free ? spare_valid & transfer : spare_valid | transfer;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (transfer | consume),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      sync_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      sync_in_ready <= accept_enable & !spare_valid_next & !abort_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_free)
      head <= spare_valid ? spare : incoming;
    if (transfer & !(head_free & !spare_valid))
      spare <= incoming;
  end

  // framing
  logic [1:0] state;
  logic [1:0] kind;
  logic       start_now;
  logic       counted_now;
  logic       load_now;

  assign start_now = head_valid & head.first & (state == STATE_IDLE);
  assign abort_now = head_valid & head.first & (state == STATE_LOAD || state == STATE_DROP);
  assign consume = head_valid & (state != STATE_WAIT) & !abort_now;
  assign counted_now = (head.kind == KIND_CIR) | (head.kind == KIND_INVERSE)
                     | ((head.kind == KIND_BODY) & weights_valid);
  assign load_now = (start_now & counted_now) | (consume & (state == STATE_LOAD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_WAIT;
      kind <= KIND_CIR;
    end else begin
      case (state)
        STATE_WAIT: begin
          if (release_banks)
            state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (start_now) begin
            kind <= head.kind;
            if (!counted_now)
              state <= head.last ? STATE_IDLE : STATE_DROP;
            else
              state <= head.last ? STATE_WAIT : STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (abort_now | (consume & head.last))
            state <= STATE_WAIT;
        end
        default: begin
          if (abort_now)
            state <= STATE_WAIT;
          else if (consume & head.last)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign block_start = start_now;
  assign first_waiting = (head_valid & head.first & !consume) | (spare_valid & spare.first);
  assign block_configuration = head.configuration;
  assign block_configured = head.configured;
  assign block_kind = start_now ? head.kind : kind;
  assign block_dropped = start_now ? !counted_now : state == STATE_DROP;
  assign block_end = consume & head.last & (start_now | state == STATE_LOAD | state == STATE_DROP);
  assign block_abort = abort_now;

  // beat j carries samples n = 2j and n + 1
  logic [10:0] beat_index;
  logic [1:0][4:0] m;
  logic [1:0][2:0] s;
  logic [1:0][2:0] t;
  logic [11:0] limit;
  logic        inverse;
  logic        second_present;
  logic [1:0]  keep;

  function automatic logic [4:0] add_modulo(input logic [4:0] value, input logic [4:0] step, input logic [4:0] size);
    logic [5:0] sum;
    sum = {1'b0, value} + {1'b0, step};
    return (sum >= {1'b0, size}) ? 5'(sum - {1'b0, size}) : sum[4:0];
  endfunction

  always_comb begin
    case (header_mode)
      2'd0: limit = 12'd420;
      2'd1: limit = 12'd595;
      default: limit = 12'd945;
    endcase
    if (block_kind != KIND_CIR)
      limit = 12'd3780;
  end

  assign inverse = block_kind == KIND_INVERSE;
  assign second_present = !(head.last & head.single);
  assign keep[0] = {beat_index, 1'b0} < limit;
  assign keep[1] = ({beat_index, 1'b1} < limit) & second_present;
  assign block_excess = load_now & (!keep[0] | (!keep[1] & second_present));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 11'd0;
      m <= {5'd11, 5'd0};
      s <= {3'd1, 3'd0};
      t <= {3'd1, 3'd0};
    end else if (load_now) begin
      if (beat_index != 11'd1890)
        beat_index <= beat_index + 11'd1;
      for (int i = 0; i < 2; i++) begin
        m[i] <= add_modulo(m[i], 5'd22, 5'd27);
        s[i] <= 3'(add_modulo({2'd0, s[i]}, 5'd2, 5'd5));
        t[i] <= 3'(add_modulo({2'd0, t[i]}, 5'd2, 5'd7));
      end
    end else if (state != STATE_LOAD) begin
      beat_index <= 11'd0;
      m <= {5'd11, 5'd0};
      s <= {3'd1, 3'd0};
      t <= {3'd1, 3'd0};
    end
  end

  // bank and address of each sample
  logic [1:0][9:0]  linear;
  logic [1:0][2:0]  bank;
  logic [1:0][11:0] sample_i;
  logic [1:0][11:0] sample_q;
  logic [1:0][11:0] sample_high;
  logic [1:0][11:0] sample_low;

  // (p + 3q + r) mod 8 for m = 9p + 3q + r
  function automatic logic [2:0] digit_offset(input logic [4:0] value);
    logic [2:0] offset;
    offset = 3'd0;
    for (int entry = 0; entry < 27; entry++)
      if (value == 5'(entry))
        offset = 3'((entry / 9 + 3 * (entry / 3 % 3) + entry % 3) % 8);
    return offset;
  endfunction

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      linear[i] = 10'd35 * {5'd0, m[i]} + 10'd7 * {7'd0, s[i]} + {7'd0, t[i]};
      bank[i] = {beat_index[0], 1'(i), 1'b0} + digit_offset(m[i]) + s[i] + {t[i][1:0], 1'b0} + t[i];
      sample_i[i] = head.data[24*i +: 12];
      sample_q[i] = head.data[24*i+12 +: 12];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_valid <= 2'b00;
    else
      sample_valid <= keep & {2{load_now}};
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      sample_bank[i] <= 8'd1 << bank[i];
      sample_address[i] <= linear[i][9:1];
      sample_high[i] <= inverse ? sample_i[i] : sample_q[i];
      sample_low[i] <= inverse ? sample_q[i] : sample_i[i];
    end
  end

  // a 12-bit sample v is stored as 8 v
  for (genvar i = 0; i < 2; i++) begin : g_word
    assign sample_data[i] = {sample_high[i][11], sample_high[i], 3'd0, sample_low[i][11], sample_low[i], 3'd0};
  end

endmodule
