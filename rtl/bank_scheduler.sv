module bank_scheduler #(
  parameter int RADIX_UNITS = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                start_pass,
  input  logic [2:0]                          pass_index,
  input  logic                                start_readout,
  input  logic [1:0]                          readout_kind,
  input  logic                                start_clear,
  input  logic                                carrier_can_issue,
  input  logic                                link_can_issue,
  output logic                                carrier_issue,
  output logic                                link_issue,
  output logic                                last_access,
  output logic [7:0]                          read_enable,
  output logic [7:0][8:0]                     read_address,
  output logic [7:0]                          write_enable,
  output logic [7:0][8:0]                     write_address,
  output logic [7:0][RADIX_UNITS*4-1:0]       write_source,
  output logic [RADIX_UNITS-1:0][3:0][7:0]    lane_select,
  output logic [1:0][7:0]                     readout_select,
  output logic                                lane_load,
  output logic                                readout_load,
  output logic [2:0]                          radix_pass,
  output logic [RADIX_UNITS-1:0]              radix_valid,
  output logic                                radix_second,
  output logic [4:0]                          twiddle_step,
  output logic [2:0]                          writeback_pass,
  output logic                                channel_valid,
  output logic                                body_valid,
  output logic                                link_valid,
  output logic                                link_last
);

  localparam int LANES = RADIX_UNITS * 4;
  localparam int TRAIL = 12;
  localparam int RADIX_DELAY = 5;

  localparam logic [1:0] MODE_PASS = 2'd0;
  localparam logic [1:0] MODE_SINGLE = 2'd1;
  localparam logic [1:0] MODE_PAIR = 2'd2;
  localparam logic [1:0] MODE_CLEAR = 2'd3;

  localparam logic [1:0] KIND_CHANNEL = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;

  typedef struct packed {
    logic       readout;
    logic       pair;
    logic [2:0] pass;
    logic       beat;
    logic [1:0] a;
    logic       second_unit;
    logic [9:0] g0;
    logic [2:0] offset0;
    logic [9:0] g1;
    logic [2:0] offset1;
  } item_t;

  typedef struct packed {
    logic [2:0] pass;
    logic       beat;
    logic [1:0] a;
    logic       second_unit;
    logic [9:0] g0;
    logic [2:0] offset0;
    logic [2:0] offset1;
  } trail_t;

  typedef struct packed {
    logic [RADIX_UNITS-1:0] valid;
    logic                   second;
    logic [3:0]             twiddle;
    logic                   channel;
    logic                   body;
    logic                   link;
    logic                   last;
  } stream_t;

  // point arithmetic, a point is {p, q, r, s, t}
  function automatic logic [9:0] linear_index(input logic [11:0] point);
    logic [9:0] p_term;
    logic [9:0] q_term;
    logic [9:0] r_term;
    p_term = (point[11:10] == 2'd2) ? 10'd630 : (point[11:10] == 2'd1) ? 10'd315 : 10'd0;
    q_term = (point[9:8] == 2'd2) ? 10'd210 : (point[9:8] == 2'd1) ? 10'd105 : 10'd0;
    r_term = (point[7:6] == 2'd2) ? 10'd70 : (point[7:6] == 2'd1) ? 10'd35 : 10'd0;
    return p_term + q_term + r_term + {4'd0, point[5:3], 3'd0} - {7'd0, point[5:3]} + {7'd0, point[2:0]};
  endfunction

  function automatic logic [2:0] bank_offset(input logic [11:0] point);
    logic [2:0] q_times_three;
    logic [2:0] t_times_three;
    q_times_three = {point[9:8], 1'b0} + {1'b0, point[9:8]};
    t_times_three = {point[1:0], 1'b0} + point[2:0];
    return {1'b0, point[11:10]} + q_times_three + {1'b0, point[7:6]} + point[5:3] + t_times_three;
  endfunction

  // next point in linear order, the frozen coordinate stays zero
  function automatic logic [11:0] step_linear(input logic [11:0] point, input logic [4:0] frozen);
    logic [1:0] p;
    logic [1:0] q;
    logic [1:0] r;
    logic [2:0] s;
    logic [2:0] t;
    logic       carry;
    {p, q, r, s, t} = point;
    carry = 1'b1;
    if (carry & !frozen[0]) begin
      carry = t == 3'd6;
      t = carry ? 3'd0 : t + 3'd1;
    end
    if (carry & !frozen[1]) begin
      carry = s == 3'd4;
      s = carry ? 3'd0 : s + 3'd1;
    end
    if (carry & !frozen[2]) begin
      carry = r == 2'd2;
      r = carry ? 2'd0 : r + 2'd1;
    end
    if (carry & !frozen[3]) begin
      carry = q == 2'd2;
      q = carry ? 2'd0 : q + 2'd1;
    end
    if (carry & !frozen[4])
      p = (p == 2'd2) ? 2'd0 : p + 2'd1;
    return {p, q, r, s, t};
  endfunction

  // next carrier: every coordinate counts by itself, p is the low digit of k mod 27
  function automatic logic [11:0] step_carrier(input logic [11:0] point);
    logic [1:0] p;
    logic [1:0] q;
    logic [1:0] r;
    logic [2:0] s;
    logic [2:0] t;
    {p, q, r, s, t} = point;
    p = (p == 2'd2) ? 2'd0 : p + 2'd1;
    if (p == 2'd0) begin
      q = (q == 2'd2) ? 2'd0 : q + 2'd1;
      if (q == 2'd0)
        r = (r == 2'd2) ? 2'd0 : r + 2'd1;
    end
    s = (s == 3'd4) ? 3'd0 : s + 3'd1;
    t = (t == 3'd6) ? 3'd0 : t + 3'd1;
    return {p, q, r, s, t};
  endfunction

  function automatic logic [4:0] frozen_mask(input logic [2:0] pass);
    case (pass)
      3'd1: return 5'b10000;
      3'd2: return 5'b01000;
      3'd3: return 5'b00100;
      3'd4: return 5'b00010;
      3'd5: return 5'b00001;
      default: return 5'b00000;
    endcase
  endfunction

  function automatic logic [11:0] pass_cycles(input logic [2:0] pass);
    case (pass)
      3'd0: return (RADIX_UNITS == 2) ? 12'd473 : 12'd945;
      3'd4: return (RADIX_UNITS == 2) ? 12'd756 : 12'd1512;
      3'd5: return (RADIX_UNITS == 2) ? 12'd540 : 12'd1080;
      default: return (RADIX_UNITS == 2) ? 12'd630 : 12'd1260;
    endcase
  endfunction

  // point j of a butterfly, relative to point 0
  function automatic logic [9:0] point_distance(input logic [2:0] pass, input logic [2:0] j);
    case (pass)
      3'd1: return (j == 3'd2) ? 10'd630 : (j == 3'd1) ? 10'd315 : 10'd0;
      3'd2: return (j == 3'd2) ? 10'd210 : (j == 3'd1) ? 10'd105 : 10'd0;
      3'd3: return (j == 3'd2) ? 10'd70 : (j == 3'd1) ? 10'd35 : 10'd0;
      3'd4: return {4'd0, j, 3'd0} - {7'd0, j};
      default: return {7'd0, j};
    endcase
  endfunction

  function automatic logic [2:0] point_bank(input logic [2:0] pass, input logic [2:0] j);
    if (pass == 3'd2 || pass == 3'd5)
      return {j[1:0], 1'b0} + j;
    return j;
  endfunction

  function automatic logic [2:0] point_count(input logic [2:0] pass);
    case (pass)
      3'd0: return 3'd4;
      3'd4: return 3'd5;
      3'd5: return 3'd7;
      default: return 3'd3;
    endcase
  endfunction

  // targets of an item: one address per lane, one bank per unit and lane
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] lane_address(input item_t item, input int lane);
    logic [2:0] j;
    logic [9:0] point;
    j = 3'(lane) + {item.beat, 2'b00};
    if (item.readout)
      point = (lane == 1) ? item.g1 : item.g0;
    else if (item.pass == 3'd0)
      point = item.g0;
    else
      point = item.g0 + point_distance(item.pass, j);
    return point[9:1];
  endfunction

  function automatic logic [2:0] lane_bank(input item_t item, input int unit, input int lane);
    logic [2:0] j;
    logic [2:0] double_a;
    j = 3'(lane) + {item.beat, 2'b00};
    double_a = {item.a, 1'b0};
    if (item.readout)
      return (lane == 1) ? double_a + 3'd2 + item.offset1 : double_a + item.offset0;
    if (item.pass == 3'd0)
      return 3'(2 * lane) + ((unit == 1) ? item.offset1 : item.offset0);
    return double_a + 3'(4 * unit) + item.offset0 + point_bank(item.pass, j);
  endfunction

  function automatic logic lane_used(input logic valid, input item_t item, input int unit, input int lane);
    logic [2:0] j;
    j = 3'(lane) + {item.beat, 2'b00};
    if (!valid)
      return 1'b0;
    if (item.readout)
      return unit == 0 && (lane == 0 || (lane == 1 && item.pair));
    if (item.pass == 3'd0)
      return unit == 0 || item.second_unit;
    return j < point_count(item.pass);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // cursor
  logic        active;
  logic [1:0]  mode;
  logic [2:0]  pass;
  logic [1:0]  kind;
  logic [11:0] point;
  logic [1:0]  a;
  logic        beat;
  logic [11:0] remaining;
  logic        advance;
  logic        last_item;
  logic [11:0] partner;
  logic        beat_wrap;
  logic        a_wrap;

  assign advance = active
                 & !(mode == MODE_SINGLE && kind == KIND_BODY && !carrier_can_issue)
                 & !(mode == MODE_PAIR && !link_can_issue);
  assign last_item = remaining == 12'd1;
  assign carrier_issue = advance & (mode == MODE_SINGLE) & (kind == KIND_BODY);
  assign link_issue = advance & (mode == MODE_PAIR);
  assign partner = (mode == MODE_PASS) ? step_linear(point, 5'b00000) : step_carrier(point);
  assign beat_wrap = !((pass == 3'd4 || pass == 3'd5) && !beat);
  assign a_wrap = (RADIX_UNITS == 2) ? a[0] : (a == 2'd3);

  // the clear after reset starts by itself
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b1;
      mode <= MODE_CLEAR;
      pass <= 3'd0;
      kind <= 2'd0;
      point <= 12'd0;
      a <= 2'd0;
      beat <= 1'b0;
      remaining <= 12'd512;
    end else if (start_pass) begin
      active <= 1'b1;
      mode <= MODE_PASS;
      pass <= pass_index;
      point <= 12'd0;
      a <= 2'd0;
      beat <= 1'b0;
      remaining <= pass_cycles(pass_index);
    end else if (start_readout) begin
      active <= 1'b1;
      mode <= (readout_kind == KIND_CHANNEL || readout_kind == KIND_BODY) ? MODE_SINGLE : MODE_PAIR;
      kind <= readout_kind;
      point <= 12'd0;
      a <= 2'd0;
      beat <= 1'b0;
      remaining <= (readout_kind == KIND_CHANNEL || readout_kind == KIND_BODY) ? 12'd3780 : 12'd1890;
    end else if (start_clear) begin
      active <= 1'b1;
      mode <= MODE_CLEAR;
      remaining <= 12'd512;
    end else if (advance) begin
      active <= !last_item;
      remaining <= remaining - 12'd1;
      case (mode)
        MODE_PASS: begin
          if (pass == 3'd0) begin
            point <= (RADIX_UNITS == 2) ? step_linear(partner, 5'b00000) : partner;
          end else begin
            beat <= !beat_wrap;
            if (beat_wrap) begin
              a <= a_wrap ? 2'd0 : a + 2'd1;
              if (a_wrap)
                point <= step_linear(point, frozen_mask(pass));
            end
          end
        end
        MODE_SINGLE: begin
          point <= partner;
          a <= a + 2'd1;
        end
        MODE_PAIR: begin
          point <= step_carrier(partner);
          a <= a + 2'd2;
        end
        default: begin
        end
      endcase
    end
  end

  // item stage
  item_t       item;
  logic        item_valid;
  logic        item_last;
  logic        item_clear;
  logic [8:0]  clear_address;
  logic [3:0]  item_twiddle;
  logic        item_channel;
  logic        item_body;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_last <= 1'b0;
      item_clear <= 1'b0;
    end else begin
      item_valid <= advance & (mode != MODE_CLEAR);
      item_last <= advance & last_item;
      item_clear <= advance & (mode == MODE_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    item.readout <= mode != MODE_PASS;
    item.pair <= mode == MODE_PAIR;
    item.pass <= pass;
    item.beat <= beat;
    item.a <= a;
    item.second_unit <= (RADIX_UNITS == 2) && (point != 12'b10_10_10_100_110);
    item.g0 <= linear_index(point);
    item.offset0 <= bank_offset(point);
    item.g1 <= linear_index(partner);
    item.offset1 <= bank_offset(partner);
    clear_address <= remaining[8:0];
    item_twiddle <= (pass == 3'd1) ? 4'd3 * {2'd0, point[9:8]} + {2'd0, point[7:6]}
                  : (pass == 3'd2) ? 4'd3 * {2'd0, point[7:6]}
                  : 4'd0;
    item_channel <= kind == KIND_CHANNEL;
    item_body <= kind == KIND_BODY;
  end

  // read decode
  logic [RADIX_UNITS-1:0][3:0]       read_used;
  logic [RADIX_UNITS-1:0][3:0][2:0]  read_bank;
  logic [3:0][8:0]                   read_lane_address;
  logic [7:0]                        read_enable_next;
  logic [7:0][8:0]                   read_address_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_address[lane] = lane_address(item, lane);
      for (int unit = 0; unit < RADIX_UNITS; unit++) begin
        read_used[unit][lane] = lane_used(item_valid, item, unit, lane);
        read_bank[unit][lane] = lane_bank(item, unit, lane);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      read_enable_next[bank] = 1'b0;
      read_address_next[bank] = 9'd0;
      for (int lane = 0; lane < 4; lane++) begin
        logic hit;
        hit = 1'b0;
        for (int unit = 0; unit < RADIX_UNITS; unit++)
          hit = hit | (read_used[unit][lane] & (read_bank[unit][lane] == 3'(bank)));
        read_enable_next[bank] = read_enable_next[bank] | hit;
        read_address_next[bank] = read_address_next[bank] | (hit ? read_lane_address[lane] : 9'd0);
      end
    end
  end

  // bank ports and crossbar selects
  logic                              read_readout;
  logic [RADIX_UNITS-1:0][3:0][3:0]  select_delay [3];
  logic                              readout_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 8'd0;
      read_readout <= 1'b0;
      last_access <= 1'b0;
    end else begin
      read_enable <= read_enable_next;
      read_readout <= item_valid & item.readout;
      last_access <= item_last;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_address_next;
    for (int unit = 0; unit < RADIX_UNITS; unit++)
      for (int lane = 0; lane < 4; lane++)
        select_delay[0][unit][lane] <= {read_used[unit][lane], read_bank[unit][lane]};
    select_delay[1] <= select_delay[0];
    select_delay[2] <= select_delay[1];
    readout_delay[0] <= read_readout;
    readout_delay[1] <= readout_delay[0];
    for (int unit = 0; unit < RADIX_UNITS; unit++)
      for (int lane = 0; lane < 4; lane++)
        lane_select[unit][lane] <= {7'd0, select_delay[2][unit][lane][3]} << select_delay[2][unit][lane][2:0];
    for (int lane = 0; lane < 2; lane++)
      readout_select[lane] <= {7'd0, select_delay[2][0][lane][3] & readout_delay[1]} << select_delay[2][0][lane][2:0];
  end

  // pass items wait here until their results come back
  logic [TRAIL-1:0]   trail_valid;
  trail_t [TRAIL-1:0] trail;
  trail_t             trail_next;

  always_comb begin
    trail_next.pass = item.pass;
    trail_next.beat = item.beat;
    trail_next.a = item.a;
    trail_next.second_unit = item.second_unit;
    trail_next.g0 = item.g0;
    trail_next.offset0 = item.offset0;
    trail_next.offset1 = item.offset1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      trail_valid <= '0;
    else
      trail_valid <= {trail_valid[TRAIL-2:0], item_valid & !item.readout};
  end

  // Trail fields, 1.8 mW on clk, are read only behind their valid bit. The gate
  // opens while a pass item enters the trail or moves to a later stage.
  logic trail_clk;

  clock_gate u_trail_gate (
    .clk         (clk),
    .enable      ((item_valid & !item.readout) | (|trail_valid[TRAIL-2:0])),
    .test_enable (scan_en),
    .gated_clk   (trail_clk)
  );

  always_ff @(posedge trail_clk) begin
    trail <= {trail[TRAIL-2:0], trail_next};
  end

  // write decode
  item_t                             writeback;
  logic                              writeback_valid;
  logic [RADIX_UNITS-1:0][3:0]       writeback_used;
  logic [RADIX_UNITS-1:0][3:0][2:0]  writeback_bank;
  logic [3:0][8:0]                   writeback_lane_address;
  logic [7:0]                        write_enable_next;
  logic [7:0][8:0]                   write_address_next;
  logic [7:0][LANES-1:0]             write_source_next;

  always_comb begin
    writeback_valid = trail_valid[TRAIL-1];
    writeback.readout = 1'b0;
    writeback.pair = 1'b0;
    writeback.pass = trail[TRAIL-1].pass;
    writeback.beat = trail[TRAIL-1].beat;
    writeback.a = trail[TRAIL-1].a;
    writeback.second_unit = trail[TRAIL-1].second_unit;
    writeback.g0 = trail[TRAIL-1].g0;
    writeback.offset0 = trail[TRAIL-1].offset0;
    writeback.g1 = 10'd0;
    writeback.offset1 = trail[TRAIL-1].offset1;
    for (int lane = 0; lane < 4; lane++) begin
      writeback_lane_address[lane] = lane_address(writeback, lane);
      for (int unit = 0; unit < RADIX_UNITS; unit++) begin
        writeback_used[unit][lane] = lane_used(writeback_valid, writeback, unit, lane);
        writeback_bank[unit][lane] = lane_bank(writeback, unit, lane);
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      write_enable_next[bank] = 1'b0;
      write_address_next[bank] = 9'd0;
      write_source_next[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        logic hit;
        hit = 1'b0;
        for (int unit = 0; unit < RADIX_UNITS; unit++) begin
          write_source_next[bank][unit*4+lane] = writeback_used[unit][lane] & (writeback_bank[unit][lane] == 3'(bank));
          hit = hit | write_source_next[bank][unit*4+lane];
        end
        write_address_next[bank] = write_address_next[bank] | (hit ? writeback_lane_address[lane] : 9'd0);
        write_enable_next[bank] = write_enable_next[bank] | hit;
      end
      // zero behind every readout read, and the full clear
      write_enable_next[bank] = write_enable_next[bank] | (read_readout & read_enable[bank]) | item_clear;
      write_address_next[bank] = write_address_next[bank]
                               | (read_readout ? read_address[bank] : 9'd0)
                               | (item_clear ? clear_address : 9'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 8'd0;
    else
      write_enable <= write_enable_next;
  end

  always_ff @(posedge clk) begin
    write_address <= write_address_next;
    write_source <= write_source_next;
    writeback_pass <= trail[TRAIL-1].pass;
  end

  // pass held for the radix units between passes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      radix_pass <= 3'd0;
    else if (item_valid & !item.readout)
      radix_pass <= item.pass;
  end

  // radix and readout streams
  stream_t [RADIX_DELAY-1:0] stream;
  stream_t                   stream_next;

  always_comb begin
    for (int unit = 0; unit < RADIX_UNITS; unit++)
      stream_next.valid[unit] = item_valid & !item.readout & ((unit == 0) | item.second_unit | (item.pass != 3'd0));
    stream_next.second = item.beat;
    stream_next.twiddle = item_twiddle;
    stream_next.channel = item_valid & item.readout & item_channel;
    stream_next.body = item_valid & item.readout & item_body;
    stream_next.link = item_valid & item.pair;
    stream_next.last = item_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
    end else begin
      stream[0] <= stream_next;
      for (int stage = 1; stage < RADIX_DELAY; stage++)
        stream[stage] <= stream[stage-1];
    end
  end

  // the crossbar loads its lanes at the edge that brings their valid out
  assign lane_load = stream[RADIX_DELAY-2].valid[0];
  assign readout_load = stream[RADIX_DELAY-2].channel | stream[RADIX_DELAY-2].body | stream[RADIX_DELAY-2].link;

  assign radix_valid = stream[RADIX_DELAY-1].valid;
  assign radix_second = stream[RADIX_DELAY-1].second;
  assign twiddle_step = {1'b0, stream[RADIX_DELAY-1].twiddle};
  assign channel_valid = stream[RADIX_DELAY-1].channel;
  assign body_valid = stream[RADIX_DELAY-1].body;
  assign link_valid = stream[RADIX_DELAY-1].link;
  assign link_last = stream[RADIX_DELAY-1].link & stream[RADIX_DELAY-1].last;

endmodule
