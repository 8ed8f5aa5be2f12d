`timescale 1ns / 1ps

package terrace_dft_tb_pkg;

  // register map
  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h04;
  localparam logic [7:0] SCALE_FWD_ADDRESS = 8'h08;
  localparam logic [7:0] SCALE_INV_ADDRESS = 8'h0c;
  localparam logic [7:0] EQ_CONFIG_ADDRESS = 8'h10;
  localparam logic [7:0] STATUS_ADDRESS = 8'h14;
  localparam logic [7:0] EVENTS_ADDRESS = 8'h18;
  localparam logic [7:0] BLOCKS_ADDRESS = 8'h1c;

  localparam logic [31:0] ID_VALUE = 32'h5444_4654;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0004;
  localparam logic [31:0] SCALE_RESET = 32'h0000_0a56;
  localparam logic [31:0] EQ_CONFIG_RESET = 32'h0004_0a0f;

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  // status and event bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_WEIGHTS = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam logic [31:0] EVENT_OVERFLOW = 32'h03f;
  localparam logic [31:0] EVENT_WEIGHT_CLIP = 32'h040;
  localparam logic [31:0] EVENT_CARRIER_CLIP = 32'h080;
  localparam logic [31:0] EVENT_ABORT = 32'h100;
  localparam logic [31:0] EVENT_NO_WEIGHTS = 32'h200;
  localparam logic [31:0] EVENT_EXCESS = 32'h400;
  localparam logic [31:0] EVENT_RESERVED = 32'h800;

  // block kinds
  localparam logic [1:0] KIND_CIR = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam int CARRIERS = 3780;
  localparam int LINK_BEATS = 1890;

  function automatic bit register_mapped(logic [7:0] address);
    return address[7:5] == 3'd0;
  endfunction

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ID_ADDRESS: return 32'hffff_ffff;
      CONTROL_ADDRESS: return 32'h0000_0007;
      SCALE_FWD_ADDRESS: return 32'h0000_0fff;
      SCALE_INV_ADDRESS: return 32'h0000_0fff;
      EQ_CONFIG_ADDRESS: return 32'h001f_1f1f;
      STATUS_ADDRESS: return 32'h0000_0007;
      EVENTS_ADDRESS: return 32'h0000_0fff;
      BLOCKS_ADDRESS: return 32'h0003_ffff;
      default: return 32'h0;
    endcase
  endfunction

  // registers whose value follows from the writes alone
  function automatic bit register_static(logic [7:0] address);
    case ({address[7:2], 2'b00})
      ID_ADDRESS, CONTROL_ADDRESS, SCALE_FWD_ADDRESS, SCALE_INV_ADDRESS, EQ_CONFIG_ADDRESS: return 1'b1;
      default: return !register_mapped(address);
    endcase
  endfunction

  function automatic string kind_name(logic [1:0] kind);
    case (kind)
      KIND_CIR: return "cir";
      KIND_BODY: return "body";
      KIND_INVERSE: return "inverse";
      default: return "reserved";
    endcase
  endfunction

  // splitmix64, so that every simulator draws the same sequence from a seed
  class random_stream;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed;
    endfunction

    function longint unsigned next();
      longint unsigned value;
      state = state + 64'h9e37_79b9_7f4a_7c15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      value = (value ^ (value >> 27)) * 64'h94d0_49bb_1331_11eb;
      return value ^ (value >> 31);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
