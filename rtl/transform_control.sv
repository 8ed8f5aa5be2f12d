module transform_control #(
  parameter int RADIX_UNITS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  output logic                   core_reset_n,

  // register file
  input  logic                   enable,
  input  logic                   register_alive,
  output logic                   core_alive,
  output logic                   core_busy,
  output logic                   weights_valid,
  output logic                   event_toggle,
  output logic [11:0]            event_bits,
  output logic [1:0]             event_kind,

  // input mapper
  input  logic                   block_start,
  input  logic                   first_waiting,
  input  logic [40:0]            block_configuration,
  input  logic                   block_configured,
  input  logic [1:0]             block_kind,
  input  logic                   block_dropped,
  input  logic                   block_end,
  input  logic                   block_abort,
  input  logic                   block_excess,
  output logic                   configuration_alive,
  output logic                   accept_enable,
  output logic                   release_banks,
  output logic [1:0]             header_copy,

  // bank scheduler
  output logic                   start_pass,
  output logic [2:0]             pass_index,
  output logic                   start_readout,
  output logic [1:0]             readout_kind,
  output logic                   start_clear,
  input  logic                   last_access,
  input  logic [2:0]             radix_pass,
  input  logic [2:0]             writeback_pass,
  input  logic                   link_valid,
  input  logic                   link_last,

  // radix units
  output logic                   radix_enable,
  output logic [1:0]             pass_shift,
  input  logic [RADIX_UNITS-1:0] radix_out_valid,
  input  logic [RADIX_UNITS-1:0] radix_overflow,

  // equalizer
  output logic                   equalizer_enable,
  output logic [4:0]             weight_shift_copy,
  output logic [4:0]             output_shift_copy,
  output logic [4:0]             csi_shift_copy,
  input  logic                   weights_done,
  input  logic                   weight_overflow,
  input  logic                   carrier_overflow,
  input  logic                   carrier_valid,
  input  logic                   carrier_last
);

  localparam logic [1:0] KIND_CIR = 2'd0;
  localparam logic [1:0] KIND_BODY = 2'd1;
  localparam logic [1:0] KIND_INVERSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam int EVENT_WEIGHT_CLIP = 6;
  localparam int EVENT_CARRIER_CLIP = 7;
  localparam int EVENT_ABORT = 8;
  localparam int EVENT_NO_WEIGHTS = 9;
  localparam int EVENT_EXCESS = 10;
  localparam int EVENT_RESERVED = 11;

  // A start leaves here four cycles before its first read, so waiting eight
  // cycles after the last read of a pass puts the next read 13 cycles behind it.
  localparam logic [3:0] DRAIN_WAIT = 4'd8;
  localparam logic [3:0] GATE_TAIL = 4'd8;

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_IDLE,
    STATE_LOAD,
    STATE_SETTLE,
    STATE_PASS,
    STATE_READOUT,
    STATE_ABORT
  } state_t;

  // core reset
  logic [7:0] status_delay;
  logic       status_reset_n;

  reset_synchronizer u_reset_synchronizer (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  assign core_alive = core_reset_n;

  // Status and event outputs are cleared eight cycles after the core reset,
  // once the register file has stopped sampling them. The delay stages carry
  // no reset of their own.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    status_delay <= {status_delay[6:0], core_reset_n};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign status_reset_n = test_mode ? rst_n : status_delay[7];

  // The input mapper samples the registers with every beat it takes, and a
  // CIR copies what its first beat carried, if the register domain was out of
  // reset then.
  logic [1:0]  register_alive_copy;
  logic [11:0] scale_fwd_copy;
  logic [11:0] scale_inv_copy;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      register_alive_copy <= 2'b00;
    else
      register_alive_copy <= {register_alive_copy[0], register_alive};
  end

  assign configuration_alive = register_alive_copy[1];

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      header_copy <= 2'd2;
      scale_fwd_copy <= 12'ha56;
      scale_inv_copy <= 12'ha56;
      weight_shift_copy <= 5'd15;
      output_shift_copy <= 5'd10;
      csi_shift_copy <= 5'd4;
    end else if (block_start & (block_kind == KIND_CIR) & block_configured) begin
      {header_copy, scale_fwd_copy, scale_inv_copy, weight_shift_copy, output_shift_copy, csi_shift_copy}
        <= block_configuration;
    end
  end

  // block sequence
  state_t     state;
  logic [1:0] kind;
  logic [2:0] pass;
  logic       draining;
  logic [3:0] drain_count;
  logic       readout_end;
  logic       next_step;

  assign readout_end = (kind == KIND_CIR) ? weights_done
                     : (kind == KIND_BODY) ? carrier_valid & carrier_last
                     : link_valid & link_last;
  assign next_step = draining & (drain_count == 4'd0);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= STATE_CLEAR;
      kind <= KIND_CIR;
      pass <= 3'd0;
      draining <= 1'b0;
      drain_count <= 4'd0;
      start_pass <= 1'b0;
      start_readout <= 1'b0;
      start_clear <= 1'b0;
      release_banks <= 1'b0;
    end else begin
      start_pass <= 1'b0;
      start_readout <= 1'b0;
      start_clear <= 1'b0;
      release_banks <= 1'b0;
      if (last_access & (state == STATE_PASS)) begin
        draining <= 1'b1;
        drain_count <= DRAIN_WAIT;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end else begin
        draining <= 1'b0;
      end
      if (block_start)
        kind <= block_kind;
      case (state)
        STATE_CLEAR: begin
          if (last_access) begin
            state <= STATE_IDLE;
            release_banks <= 1'b1;
          end
        end
        STATE_IDLE: begin
          if (block_abort) begin
            state <= STATE_ABORT;
            start_clear <= 1'b1;
          end else if (block_start & !block_dropped) begin
            state <= block_end ? STATE_SETTLE : STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (block_abort) begin
            state <= STATE_ABORT;
            start_clear <= 1'b1;
          end else if (block_end) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          state <= STATE_PASS;
          pass <= 3'd0;
          start_pass <= 1'b1;
        end
        STATE_PASS: begin
          if (next_step) begin
            if (pass == 3'd5) begin
              state <= STATE_READOUT;
              start_readout <= 1'b1;
            end else begin
              pass <= pass + 3'd1;
              start_pass <= 1'b1;
            end
          end
        end
        STATE_READOUT: begin
          if (readout_end) begin
            state <= STATE_IDLE;
            release_banks <= 1'b1;
          end
        end
        default: begin
          if (last_access) begin
            state <= STATE_IDLE;
            release_banks <= 1'b1;
          end
        end
      endcase
    end
  end

  assign pass_index = pass;
  assign readout_kind = kind;
  assign accept_enable = enable & (state != STATE_CLEAR) & (state != STATE_ABORT);

  // clock gates, held a little past the last beat so the pipelines empty
  logic [3:0] radix_tail;
  logic [3:0] equalizer_tail;
  logic       equalizer_readout;

  assign equalizer_readout = (state == STATE_READOUT) & (kind != KIND_INVERSE);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      radix_tail <= 4'd0;
      equalizer_tail <= 4'd0;
      radix_enable <= 1'b0;
      equalizer_enable <= 1'b0;
    end else begin
      radix_tail <= (state == STATE_SETTLE || state == STATE_PASS) ? GATE_TAIL
                  : (radix_tail != 4'd0) ? radix_tail - 4'd1 : 4'd0;
      equalizer_tail <= equalizer_readout ? GATE_TAIL
                      : (equalizer_tail != 4'd0) ? equalizer_tail - 4'd1 : 4'd0;
      radix_enable <= (state == STATE_SETTLE) | (state == STATE_PASS) | (radix_tail != 4'd0);
      equalizer_enable <= equalizer_readout | (equalizer_tail != 4'd0);
    end
  end

  // pass shift follows the pass that the scheduler feeds to the radix units
  logic [11:0] scale;

  assign scale = (kind == KIND_INVERSE) ? scale_inv_copy : scale_fwd_copy;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      pass_shift <= 2'd0;
    else begin
      case (radix_pass)
        3'd0: pass_shift <= scale[1:0];
        3'd1: pass_shift <= scale[3:2];
        3'd2: pass_shift <= scale[5:4];
        3'd3: pass_shift <= scale[7:6];
        3'd4: pass_shift <= scale[9:8];
        default: pass_shift <= scale[11:10];
      endcase
    end
  end

  // events of the open block
  logic [11:0] events;
  logic [11:0] events_now;
  logic [11:0] start_events;
  logic [11:0] finish_events;
  logic        finish;

  always_comb begin
    start_events = 12'd0;
    start_events[EVENT_RESERVED] = block_kind == KIND_RESERVED;
    start_events[EVENT_NO_WEIGHTS] = (block_kind == KIND_BODY) & block_dropped;
    events_now = block_start ? start_events : events;
    events_now[EVENT_EXCESS] = events_now[EVENT_EXCESS] | block_excess;
    events_now[EVENT_WEIGHT_CLIP] = events_now[EVENT_WEIGHT_CLIP] | weight_overflow;
    events_now[EVENT_CARRIER_CLIP] = events_now[EVENT_CARRIER_CLIP] | carrier_overflow;
    events_now[{1'b0, writeback_pass}] = events_now[{1'b0, writeback_pass}] | (|(radix_overflow & radix_out_valid));
    finish_events = events_now;
    finish_events[EVENT_ABORT] = block_abort;
  end

  assign finish = block_abort
                | (block_end & block_dropped)
                | ((state == STATE_READOUT) & readout_end);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n)
      events <= 12'd0;
    else
      events <= events_now;
  end

  // Handovers are at least two cycles apart so that the register file, on
  // the half-rate clock, sees every toggle. Only dropped blocks can finish
  // that close together, and their events merge.
  logic        pending;
  logic [11:0] pending_events;
  logic [1:0]  pending_kind;
  logic        holdoff;
  logic        handover;

  assign handover = pending & !holdoff;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
      pending_events <= 12'd0;
      pending_kind <= 2'd0;
      holdoff <= 1'b0;
    end else begin
      holdoff <= handover;
      if (finish) begin
        pending <= 1'b1;
        pending_events <= finish_events | ((pending & !handover) ? pending_events : 12'd0);
        pending_kind <= block_start ? block_kind : kind;
      end else if (handover) begin
        pending <= 1'b0;
      end
    end
  end

  // status seen by the register file
  always_ff @(posedge clk or negedge status_reset_n) begin
    if (!status_reset_n) begin
      event_toggle <= 1'b0;
      event_bits <= 12'd0;
      event_kind <= 2'd0;
      core_busy <= 1'b0;
      weights_valid <= 1'b0;
    end else begin
      if (handover) begin
        event_toggle <= !event_toggle;
        event_bits <= pending_events;
        event_kind <= pending_kind;
      end
      // a one-beat dropped block starts and finishes in the same cycle, and a
      // first beat that waits in the input registers already counts as started
      if (finish)
        core_busy <= first_waiting;
      else if (block_start | first_waiting)
        core_busy <= 1'b1;
      // an aborted CIR has already replaced the configuration of the weights
      if ((state == STATE_READOUT) & (kind == KIND_CIR) & weights_done)
        weights_valid <= 1'b1;
      else if ((state == STATE_LOAD) & (kind == KIND_CIR) & block_abort)
        weights_valid <= 1'b0;
    end
  end

endmodule
