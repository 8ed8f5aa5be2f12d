`timescale 1ns / 1ps

module terrace_dft_tb;

  import terrace_dft_tb_pkg::*;

  // ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic sync_in_valid = 1'b0;
  logic sync_in_ready;
  logic [47:0] sync_in_data = '0;
  logic [1:0] sync_in_kind = '0;
  logic sync_in_first = 1'b0;
  logic sync_in_last = 1'b0;
  logic sync_in_single = 1'b0;

  logic sync_out_valid;
  logic sync_out_ready = 1'b0;
  logic [63:0] sync_out_data;
  logic sync_out_last;

  logic carrier_valid;
  logic carrier_ready = 1'b0;
  logic [15:0] carrier_i;
  logic [15:0] carrier_q;
  logic [7:0] carrier_csi;
  logic carrier_last;

  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  terrace_dft dut (.*);

  longint cycle = 0;
  longint reg_edge = 0;
  event sample_point;

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 8.0;
  longint cycle_limit = 400000;
  longint test_start = 0;

  random_stream input_random;
  random_stream carrier_random;
  random_stream link_random;
  random_stream bus_random;
  random_stream test_random;

  // reporting
  int failures = 0;
  int shown = 0;
  int carrier_faults = 0;
  int link_faults = 0;

  function automatic void fail(string message);
    failures++;
    shown++;
    if (shown <= 80) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (shown == 80) $display("BENCH FAIL further failures are counted but not shown");
  endfunction

  // a lost or repeated beat shifts every later comparison, so only the first
  // few differences of a stream are shown
  function automatic void stream_fail(ref int faults, input string message);
    faults++;
    if (faults <= 6) begin
      fail(message);
    end else begin
      failures++;
    end
  endfunction

  // Monitors sample a quarter period ahead of each rising clk edge, drivers
  // change inputs on the falling edge and resets move a quarter period after a
  // rising edge, so that nothing races with the design's own edges.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 4.0);
      ->sample_point;
      #(period_ns / 4.0);
      clk = 1'b1;
      reg_clk = !reg_clk;
      cycle++;
      if (reg_clk) reg_edge++;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // reset state
  bit armed = 1'b0;
  longint core_reset_count = 0;
  longint core_release_cycle = -1;
  longint reg_release_edge = -1;
  bit core_ready_due = 1'b0;

  // case data
  localparam int BEAT_CAPACITY = 40960;
  localparam int CARRIER_CAPACITY = 32768;
  localparam int LINK_CAPACITY = 16384;
  localparam int WRITE_CAPACITY = 256;
  localparam int BLOCK_CAPACITY = 256;

  logic [55:0] beat_memory[BEAT_CAPACITY];
  logic [42:0] carrier_memory[CARRIER_CAPACITY];
  logic [64:0] link_memory[LINK_CAPACITY];
  logic [39:0] write_memory[WRITE_CAPACITY];
  logic [31:0] write_beat_memory[WRITE_CAPACITY];
  logic [31:0] event_memory[BLOCK_CAPACITY];
  logic [31:0] blocks_memory[BLOCK_CAPACITY];
  logic [31:0] count_memory[8];

  string case_folder = "tests/cases";
  string case_name = "";
  int beat_count = 0;
  int carrier_count = 0;
  int link_count = 0;
  int write_count = 0;
  int block_count = 0;

  // blocks as the beats delimit them, in order of their end
  int block_first_beat[BLOCK_CAPACITY];
  int block_end_beat[BLOCK_CAPACITY];
  bit block_aborted[BLOCK_CAPACITY];
  logic [1:0] block_kind[BLOCK_CAPACITY];
  int beat_block[BEAT_CAPACITY];

  function automatic string case_file(string name, string file);
    return $sformatf("%s/%s/%s", case_folder, name, file);
  endfunction

  task automatic load_case(string name);
    int open_block;
    bit open;

    case_name = name;
    $readmemh(case_file(name, "counts.hex"), count_memory);
    beat_count = int'(count_memory[0]);
    carrier_count = int'(count_memory[1]);
    link_count = int'(count_memory[2]);
    write_count = int'(count_memory[3]);
    block_count = int'(count_memory[4]);
    if (beat_count > BEAT_CAPACITY || carrier_count > CARRIER_CAPACITY || link_count > LINK_CAPACITY
        || write_count > WRITE_CAPACITY || block_count > BLOCK_CAPACITY) begin
      $fatal(1, "case %s is larger than the bench memories", name);
    end

    if (beat_count > 0) $readmemh(case_file(name, "beats.hex"), beat_memory, 0, beat_count - 1);
    if (carrier_count > 0) $readmemh(case_file(name, "carriers.hex"), carrier_memory, 0, carrier_count - 1);
    if (link_count > 0) $readmemh(case_file(name, "link.hex"), link_memory, 0, link_count - 1);
    if (write_count > 0) begin
      $readmemh(case_file(name, "config.hex"), write_memory, 0, write_count - 1);
      $readmemh(case_file(name, "config_beat.hex"), write_beat_memory, 0, write_count - 1);
    end
    if (block_count > 0) begin
      $readmemh(case_file(name, "events.hex"), event_memory, 0, block_count - 1);
      $readmemh(case_file(name, "blocks.hex"), blocks_memory, 0, block_count - 1);
    end

    // delimit blocks the way the interface does: a first beat opens one, a last
    // beat or a first beat inside it closes it
    open = 1'b0;
    open_block = 0;
    for (int k = 0; k < BLOCK_CAPACITY; k++) begin
      block_first_beat[k] = -1;
      block_end_beat[k] = -1;
      block_aborted[k] = 1'b0;
      block_kind[k] = KIND_RESERVED;
    end
    begin
      int ended = 0;
      int started = 0;
      int first_of[BLOCK_CAPACITY];
      logic [1:0] kind_of[BLOCK_CAPACITY];
      for (int index = 0; index < beat_count; index++) begin
        logic [55:0] beat = beat_memory[index];
        beat_block[index] = -1;
        if (beat[55]) begin
          if (open) begin
            block_first_beat[ended] = first_of[open_block];
            block_kind[ended] = kind_of[open_block];
            block_end_beat[ended] = index;
            block_aborted[ended] = 1'b1;
            ended++;
          end
          open = 1'b1;
          open_block = started;
          first_of[started] = index;
          kind_of[started] = beat[52:51];
          started++;
        end
        if (open) beat_block[index] = open_block;
        if (open && beat[54]) begin
          block_first_beat[ended] = first_of[open_block];
          block_kind[ended] = kind_of[open_block];
          block_end_beat[ended] = index;
          ended++;
          open = 1'b0;
        end
      end
      if (ended != block_count) begin
        fail($sformatf("case %s: the beats delimit %0d blocks but the model lists %0d", name, ended, block_count));
      end
    end
  endtask

  // expected register state, carried across cases
  int blocks_base_count = 0;
  logic [1:0] blocks_base_kind = 2'd0;
  int events_cleared_block = 0;
  logic [31:0] events_carried = 32'h0;

  function automatic logic [31:0] expected_blocks_register(int ended);
    logic [31:0] value;
    int count;
    logic [1:0] kind;
    count = blocks_base_count;
    kind = blocks_base_kind;
    if (ended > 0 && blocks_memory[ended - 1][15:0] != 16'd0) begin
      count = blocks_base_count + int'(blocks_memory[ended - 1][15:0]);
      kind = blocks_memory[ended - 1][17:16];
    end
    value = {14'd0, kind, 16'(count)};
    return value;
  endfunction

  function automatic logic [31:0] expected_events(int ended);
    logic [31:0] value = events_carried;
    for (int k = events_cleared_block; k < ended; k++) value |= event_memory[k];
    return value;
  endfunction

  // an aborted CIR has replaced the configuration copy, so it invalidates the weights
  function automatic bit weights_after(int ended, bit valid_before);
    bit weights = valid_before;
    for (int k = 0; k < ended; k++) begin
      if (block_kind[k] == KIND_CIR) weights = !block_aborted[k];
    end
    return weights;
  endfunction

  // progress and watchdog
  longint progress_cycle = 0;

  initial begin
    automatic longint last_check = 0;
    forever begin
      @(posedge clk);
      if (cycle - last_check >= 1000) begin
        last_check = cycle;
        if (cycle - progress_cycle > 40000) begin
          fail($sformatf("watchdog: no transfer on any port for %0d cycles", cycle - progress_cycle));
          finish_run();
        end
        if (cycle - test_start > cycle_limit) begin
          fail($sformatf("watchdog: test %s exceeded %0d cycles", test_name, cycle_limit));
          finish_run();
        end
      end
    end
  end

  // link input source
  int input_next = 0;
  int input_stop = 0;
  int input_gap_percent = 0;
  bit input_transfer = 1'b0;
  longint input_last_accept = -1;
  int input_block_beats = 0;

  // bench view of the core, for the timing rules of the input
  bit input_open = 1'b0;
  logic [1:0] input_kind = KIND_CIR;
  bit weights_expected = 1'b0;
  longint abort_cycle = -1;
  int beats_after_abort = 0;
  int readout_watch_kind = -1;
  int readout_watch_output = 0;
  longint readout_watch_end = -1;
  int beats_after_last = 0;
  int processed_bodies = 0;
  int processed_inverses = 0;
  bit check_drop_rate = 1'b0;
  bit input_fresh = 1'b0;
  longint first_accept_cycle = -1;

  // figures
  longint body_last_cycles[$];
  longint inverse_last_cycles[$];
  longint frame_start_cycles[$];
  longint last_frame_end = -1;
  longint longest_transform = 0;
  longint longest_frame = 0;

  task automatic present_beat(int index);
    logic [55:0] beat = beat_memory[index];
    sync_in_valid = 1'b1;
    sync_in_first = beat[55];
    sync_in_last = beat[54];
    sync_in_single = beat[53];
    sync_in_kind = beat[52:51];
    sync_in_data = beat[47:0];
  endtask

  // a transfer is taken over on the falling edge after it, or at once when a
  // reset or a new case comes first
  function automatic void take_input_transfer();
    if (input_transfer) begin
      input_transfer = 1'b0;
      note_input_beat(input_next, cycle);
      input_next++;
      sync_in_valid = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    take_input_transfer();
    if (!sync_in_valid && input_next < input_stop && !input_random.chance(input_gap_percent)) begin
      present_beat(input_next);
    end
  end

  // only legal while rst_n is asserted, when the link partner is reset as well
  task automatic input_withdraw();
    sync_in_valid = 1'b0;
    input_stop = input_next;
  endtask

  function automatic void note_input_beat(int index, longint taken);
    logic [55:0] beat = beat_memory[index];
    bit first = beat[55];
    bit last = beat[54];
    logic [1:0] kind = beat[52:51];
    int block = beat_block[index];

    progress_cycle = taken;

    // at most two beats while the previous block is still read out
    if (readout_watch_kind >= 0) begin
      if (readout_watch_end < 0 || taken <= readout_watch_end) begin
        beats_after_last++;
        if (beats_after_last > 2) begin
          fail($sformatf("beat %0d taken while the previous %s block was still being read out (%0d beats after its last)",
                         index, kind_name(2'(readout_watch_kind)), beats_after_last));
        end
      end else begin
        readout_watch_kind = -1;
      end
    end

    // the bank clear after an abort holds the input for 512 cycles
    if (abort_cycle >= 0) begin
      if (taken < abort_cycle + 512) begin
        beats_after_abort++;
        if (beats_after_abort > 2) begin
          fail($sformatf("beat %0d taken %0d cycles after an aborting first beat, inside the 512-cycle bank clear",
                         index, taken - abort_cycle));
        end
      end else begin
        abort_cycle = -1;
      end
    end

    // dropped beats flow at full rate once the input has room
    if (check_drop_rate && block >= 0 && input_open && !first && input_block_beats >= 3
        && (input_kind == KIND_RESERVED || (input_kind == KIND_BODY && !weights_expected))
        && taken != input_last_accept + 1) begin
      fail($sformatf("beat %0d of a dropped %s block waited %0d cycles", index, kind_name(input_kind),
                     taken - input_last_accept));
    end
    if (check_drop_rate && input_fresh && !first && input_last_accept > core_release_cycle
        && taken != input_last_accept + 1) begin
      fail($sformatf("beat %0d before any first beat waited %0d cycles", index, taken - input_last_accept));
    end
    if (first) input_fresh = 1'b0;
    if (index == 0) first_accept_cycle = taken;

    if (first) begin
      if (input_open) begin
        abort_cycle = taken;
        beats_after_abort = 0;
        if (input_kind == KIND_CIR) weights_expected = 1'b0;
      end
      input_open = 1'b1;
      input_kind = kind;
      input_block_beats = 0;
      if (kind == KIND_CIR) frame_start_cycles.push_back(taken);
    end
    if (input_open) input_block_beats++;
    if (input_open && last) begin
      input_open = 1'b0;
      if (input_kind == KIND_CIR) begin
        // the weights are read out one carrier a cycle after the transform
        weights_expected = 1'b1;
        readout_watch_kind = int'(KIND_CIR);
        readout_watch_end = taken + 3700;
        beats_after_last = 0;
      end
      if (input_kind == KIND_BODY && weights_expected) begin
        body_last_cycles.push_back(taken);
        readout_watch_kind = int'(KIND_BODY);
        readout_watch_output = processed_bodies * CARRIERS;
        readout_watch_end = -1;
        beats_after_last = 0;
        processed_bodies++;
      end
      if (input_kind == KIND_INVERSE) begin
        inverse_last_cycles.push_back(taken);
        readout_watch_kind = int'(KIND_INVERSE);
        readout_watch_output = processed_inverses * LINK_BEATS;
        readout_watch_end = -1;
        beats_after_last = 0;
        processed_inverses++;
      end
    end
    input_last_accept = taken;
  endfunction

  function automatic void reset_input_view();
    input_open = 1'b0;
    weights_expected = 1'b0;
    abort_cycle = -1;
    readout_watch_kind = -1;
    processed_bodies = 0;
    processed_inverses = 0;
    body_last_cycles.delete();
    inverse_last_cycles.delete();
    frame_start_cycles.delete();
    last_frame_end = -1;
  endfunction

  // enable as the register file holds it, for the input rules
  bit enable_expected = 1'b0;
  longint enable_settle_cycle = 0;

  always @(sample_point) begin
    if (armed) begin
      if (!$isunknown(sync_in_ready)) begin
        if (!rst_n && sync_in_ready) fail("sync_in_ready high while rst_n is asserted");
        if (rst_n && core_release_cycle >= 0) begin
          automatic longint since = cycle - core_release_cycle;
          if (since <= 516 && sync_in_ready) begin
            fail($sformatf("sync_in_ready high %0d rising clk edges after rst_n release, before the 517th", since));
          end
          if (since == 517 && core_ready_due && !sync_in_ready && enable_expected && reg_rst_n
              && cycle >= enable_settle_cycle) begin
            fail("sync_in_ready not high after the 517th rising clk edge after rst_n release with CONTROL.ENABLE set");
          end
          if (core_ready_due && sync_in_ready) core_ready_due = 1'b0;
          if (core_ready_due && since > 520) begin
            core_ready_due = 1'b0;
            if (enable_expected && reg_rst_n && cycle >= enable_settle_cycle) begin
              fail("sync_in_ready still low 520 cycles after rst_n release with CONTROL.ENABLE set");
            end
          end
        end
        if (!enable_expected && cycle >= enable_settle_cycle && sync_in_ready) begin
          fail("sync_in_ready high while CONTROL.ENABLE is 0");
        end
      end
    end
    input_transfer = rst_n && sync_in_valid && sync_in_ready === 1'b1;
  end

  // output sinks
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  int carrier_policy = READY_ALWAYS;
  int carrier_ready_percent = 100;
  int link_policy = READY_ALWAYS;
  int link_ready_percent = 100;
  int hold_after_valid = 64;

  int carrier_index = 0;
  int link_index = 0;
  // blocks made up in a test have no model output, so only the position of
  // sync_out_last is checked on their link beats
  bit link_unreferenced = 1'b0;
  longint last_link_cycle = -1;
  bit carrier_transfer = 1'b0;
  bit link_transfer = 1'b0;
  logic [40:0] carrier_word = '0;
  logic [64:0] link_word = '0;
  int carrier_valid_run = 0;
  int link_valid_run = 0;

  // carriers by the clips that the model gives them (bit 0 I, bit 1 Q)
  int clip_counts[4] = '{0, 0, 0, 0};
  int csi_faults = 0;

  bit carrier_held = 1'b0;
  logic [40:0] carrier_held_word = '0;
  longint carrier_held_resets = 0;
  bit link_held = 1'b0;
  logic [64:0] link_held_word = '0;
  longint link_held_resets = 0;

  always @(sample_point) begin
    carrier_transfer = 1'b0;
    carrier_word = {carrier_last, carrier_csi, carrier_q, carrier_i};
    if (armed) begin
      if (!rst_n && carrier_valid === 1'b1) fail("carrier_valid high while rst_n is asserted");
      if (carrier_held && rst_n && core_reset_count == carrier_held_resets) begin
        if (carrier_valid !== 1'b1) fail("carrier_valid fell without a transfer");
        else if (carrier_word !== carrier_held_word) fail("carrier data changed while carrier_ready was low");
      end
      carrier_transfer = rst_n && carrier_valid === 1'b1 && carrier_ready;
      carrier_held = rst_n && carrier_valid === 1'b1 && !carrier_ready;
      carrier_held_word = carrier_word;
      carrier_held_resets = core_reset_count;
      carrier_valid_run = carrier_valid === 1'b1 ? carrier_valid_run + 1 : 0;
    end
  end

  always @(sample_point) begin
    link_transfer = 1'b0;
    link_word = {sync_out_last, sync_out_data};
    if (armed) begin
      if (!rst_n && sync_out_valid === 1'b1) fail("sync_out_valid high while rst_n is asserted");
      if (link_held && rst_n && core_reset_count == link_held_resets) begin
        if (sync_out_valid !== 1'b1) fail("sync_out_valid fell without a transfer");
        else if (link_word !== link_held_word) fail("sync_out data changed while sync_out_ready was low");
      end
      link_transfer = rst_n && sync_out_valid === 1'b1 && sync_out_ready;
      link_held = rst_n && sync_out_valid === 1'b1 && !sync_out_ready;
      link_held_word = link_word;
      link_held_resets = core_reset_count;
      link_valid_run = sync_out_valid === 1'b1 ? link_valid_run + 1 : 0;
    end
  end

  function automatic bit ready_draw(int policy, int percent, random_stream stream);
    case (policy)
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      default: return stream.chance(percent);
    endcase
  endfunction

  function automatic string carrier_text(logic [40:0] word);
    return $sformatf("i=%0d q=%0d csi=%0d last=%0d", $signed(word[15:0]), $signed(word[31:16]), word[39:32], word[40]);
  endfunction

  function automatic string link_text(logic [64:0] word);
    return $sformatf("%0d,%0d %0d,%0d last=%0d", $signed(word[15:0]), $signed(word[31:16]), $signed(word[47:32]),
                     $signed(word[63:48]), word[64]);
  endfunction

  function automatic void take_carrier_transfer();
    if (carrier_transfer) begin
      carrier_transfer = 1'b0;
      progress_cycle = cycle;
      if (carrier_index >= carrier_count) begin
        stream_fail(carrier_faults, $sformatf("carrier beyond the %0d that case %s expects: %s", carrier_count, case_name,
                       carrier_text(carrier_word)));
      end else begin
        logic [42:0] expected = carrier_memory[carrier_index];
        if (carrier_word !== expected[40:0]) begin
          stream_fail(carrier_faults, $sformatf("carrier k=%0d of body %0d: expected %s, got %s", carrier_index % CARRIERS,
                         carrier_index / CARRIERS, carrier_text(expected[40:0]), carrier_text(carrier_word)));
        end
        // the erasure of a clipped carrier is checked apart from the model's CSI as well
        clip_counts[expected[42:41]]++;
        if (carrier_word[39:32] !== expected[39:32] || (expected[42:41] != 2'd0 && carrier_word[39:32] !== 8'd0)) begin
          csi_faults++;
        end
        if (carrier_index % CARRIERS == 0) note_first_output(KIND_BODY);
        if (carrier_memory[carrier_index][40]) note_frame_end();
      end
      carrier_index++;
      note_output(int'(KIND_BODY), carrier_index);
    end
  endfunction

  always @(negedge clk) begin
    take_carrier_transfer();
    carrier_ready = ready_draw(carrier_policy, carrier_ready_percent, carrier_random);
  end

  function automatic void take_link_transfer();
    if (link_transfer) begin
      link_transfer = 1'b0;
      progress_cycle = cycle;
      if (link_unreferenced) begin
        if (link_word[64] !== (link_index % LINK_BEATS == LINK_BEATS - 1)) begin
          stream_fail(link_faults, $sformatf("link beat m=%0d of inverse %0d: last=%0d", link_index % LINK_BEATS,
                         link_index / LINK_BEATS, link_word[64]));
        end
        if (link_index % LINK_BEATS == 0) note_first_output(KIND_INVERSE);
        if (link_word[64]) last_link_cycle = cycle;
      end else if (link_index >= link_count) begin
        stream_fail(link_faults, $sformatf("link beat beyond the %0d that case %s expects: %s", link_count, case_name, link_text(link_word)));
      end else begin
        if (link_word !== link_memory[link_index]) begin
          stream_fail(link_faults, $sformatf("link beat m=%0d of inverse %0d: expected %s, got %s", link_index % LINK_BEATS,
                         link_index / LINK_BEATS, link_text(link_memory[link_index]), link_text(link_word)));
        end
        if (link_index % LINK_BEATS == 0) note_first_output(KIND_INVERSE);
        if (link_word[64]) last_link_cycle = cycle;
      end
      link_index++;
      note_output(int'(KIND_INVERSE), link_index);
    end
  endfunction

  always @(negedge clk) begin
    take_link_transfer();
    sync_out_ready = ready_draw(link_policy, link_ready_percent, link_random);
  end

  function automatic void note_output(int kind, int received);
    if (readout_watch_kind == kind && readout_watch_end < 0 && received > readout_watch_output) begin
      // the readout of the block lasts at least 1,889 cycles past its first read
      readout_watch_end = cycle + 1000;
    end
  endfunction

  // transform cycles are taken from the last beat of a block to its first output:
  // the load tail, the six passes with their drains and the readout latency
  function automatic void note_first_output(logic [1:0] kind);
    longint span = -1;
    if (kind == KIND_BODY && body_last_cycles.size() > 0) span = cycle - body_last_cycles.pop_front();
    if (kind == KIND_INVERSE && inverse_last_cycles.size() > 0) span = cycle - inverse_last_cycles.pop_front();
    if (span > longest_transform) longest_transform = span;
  endfunction

  // a frame runs from its first accepted sample, or from the end of the frame
  // before if its CIR waited in the input buffer, to its last carrier
  function automatic void note_frame_end();
    if (frame_start_cycles.size() > 0) begin
      longint start = frame_start_cycles.pop_front();
      longint span;
      if (last_frame_end > start) start = last_frame_end;
      span = cycle - start;
      if (span > longest_frame) longest_frame = span;
    end
    last_frame_end = cycle;
  endfunction

  // Every output is judged in four states once the resets have acted, valid or
  // not. An output is reported when it turns unknown, not in every cycle.
  bit [17:0] unknown_reported = '0;

  function automatic void check_known(int index, string name, bit unknown);
    if (unknown && !unknown_reported[index]) begin
      fail($sformatf("%s unknown after reset (rst_n %b, reg_rst_n %b)", name, rst_n, reg_rst_n));
    end
    unknown_reported[index] = unknown;
  endfunction

  always @(sample_point) begin
    if (armed) begin
      check_known(0, "sync_in_ready", $isunknown(sync_in_ready));
      check_known(1, "sync_out_valid", $isunknown(sync_out_valid));
      check_known(2, "sync_out_data", $isunknown(sync_out_data));
      check_known(3, "sync_out_last", $isunknown(sync_out_last));
      check_known(4, "carrier_valid", $isunknown(carrier_valid));
      check_known(5, "carrier_i", $isunknown(carrier_i));
      check_known(6, "carrier_q", $isunknown(carrier_q));
      check_known(7, "carrier_csi", $isunknown(carrier_csi));
      check_known(8, "carrier_last", $isunknown(carrier_last));
      check_known(9, "s_axi_awready", $isunknown(s_axi_awready));
      check_known(10, "s_axi_wready", $isunknown(s_axi_wready));
      check_known(11, "s_axi_bvalid", $isunknown(s_axi_bvalid));
      check_known(12, "s_axi_bresp", $isunknown(s_axi_bresp));
      check_known(13, "s_axi_arready", $isunknown(s_axi_arready));
      check_known(14, "s_axi_rvalid", $isunknown(s_axi_rvalid));
      check_known(15, "s_axi_rdata", $isunknown(s_axi_rdata));
      check_known(16, "s_axi_rresp", $isunknown(s_axi_rresp));
      check_known(17, "scan_out", $isunknown(scan_out));
    end
  end

  // register bus: requests
  typedef struct {
    logic [7:0] address;
    int delay;
  } address_request;

  typedef struct {
    logic [31:0] data;
    logic [3:0] strobe;
    int delay;
  } data_request;

  address_request aw_queue[$];
  data_request w_queue[$];
  address_request ar_queue[$];
  int aw_wait = -1;
  int w_wait = -1;
  int ar_wait = -1;
  bit aw_handshake = 1'b0;
  bit w_handshake = 1'b0;
  bit ar_handshake = 1'b0;

  int b_hold = 0;
  int r_hold = 0;
  int b_ready_percent = 100;
  int r_ready_percent = 100;
  int b_waited = 0;
  int r_waited = 0;
  bit b_handshake = 1'b0;
  bit r_handshake = 1'b0;

  // results, one per request in order; lost ones are marked
  int writes_issued = 0;
  int reads_issued = 0;
  int writes_done = 0;
  int reads_done = 0;
  logic [2:0] write_results[$];
  logic [34:0] read_results[$];
  // clk edge of each read's address handshake, by request number
  longint read_cycles[int];

  function automatic void axi_drive_ready();
    if (b_handshake) begin
      b_handshake = 1'b0;
      b_waited = 0;
    end
    if (b_hold > 0) begin
      if (s_axi_bvalid === 1'b1 && !s_axi_bready) b_waited++;
      s_axi_bready = b_waited >= b_hold;
    end else begin
      s_axi_bready = bus_random.chance(b_ready_percent);
    end

    if (r_handshake) begin
      r_handshake = 1'b0;
      r_waited = 0;
    end
    if (r_hold > 0) begin
      if (s_axi_rvalid === 1'b1 && !s_axi_rready) r_waited++;
      s_axi_rready = r_waited >= r_hold;
    end else begin
      s_axi_rready = bus_random.chance(r_ready_percent);
    end
  endfunction

  always @(negedge clk) begin
    if (!reg_clk) begin
      if (aw_handshake) begin
        aw_handshake = 1'b0;
        void'(aw_queue.pop_front());
        s_axi_awvalid = 1'b0;
      end
      if (w_handshake) begin
        w_handshake = 1'b0;
        void'(w_queue.pop_front());
        s_axi_wvalid = 1'b0;
      end
      if (ar_handshake) begin
        ar_handshake = 1'b0;
        void'(ar_queue.pop_front());
        s_axi_arvalid = 1'b0;
      end

      if (reg_rst_n && !s_axi_awvalid && aw_queue.size() > 0) begin
        if (aw_wait < 0) aw_wait = aw_queue[0].delay;
        if (aw_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = aw_queue[0].address;
        end
        aw_wait--;
      end
      if (reg_rst_n && !s_axi_wvalid && w_queue.size() > 0) begin
        if (w_wait < 0) w_wait = w_queue[0].delay;
        if (w_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = w_queue[0].data;
          s_axi_wstrb = w_queue[0].strobe;
        end
        w_wait--;
      end
      if (reg_rst_n && !s_axi_arvalid && ar_queue.size() > 0) begin
        if (ar_wait < 0) ar_wait = ar_queue[0].delay;
        if (ar_wait == 0) begin
          s_axi_arvalid = 1'b1;
          s_axi_araddr = ar_queue[0].address;
        end
        ar_wait--;
      end
      axi_drive_ready();
    end
  end

  // register bus: monitor and register model
  logic [31:0] shadow[8];
  bit aw_full = 1'b0;
  bit w_full = 1'b0;
  logic [7:0] held_address = '0;
  logic [31:0] held_data = '0;
  logic [3:0] held_strobe = '0;
  longint write_due_edge = -1;
  bit write_uncertain = 1'b0;
  logic [7:0] uncertain_address = '0;
  longint b_due_edge = -1;
  longint r_due_edge = -1;
  logic [1:0] b_expected[$];
  logic [42:0] r_expected[$];
  bit b_held = 1'b0;
  logic [1:0] b_held_resp = '0;
  bit r_held = 1'b0;
  logic [33:0] r_held_word = '0;
  longint write_edges[$];
  longint last_aw_edge = -1;
  longint last_w_edge = -1;
  longint last_ar_edge = -1;

  function automatic void shadow_reset();
    for (int index = 0; index < 8; index++) shadow[index] = 32'h0;
    shadow[ID_ADDRESS[4:2]] = ID_VALUE;
    shadow[CONTROL_ADDRESS[4:2]] = CONTROL_RESET;
    shadow[SCALE_FWD_ADDRESS[4:2]] = SCALE_RESET;
    shadow[SCALE_INV_ADDRESS[4:2]] = SCALE_RESET;
    shadow[EQ_CONFIG_ADDRESS[4:2]] = EQ_CONFIG_RESET;
  endfunction

  function automatic void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint made);
    logic [31:0] bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    logic [2:0] slot = address[4:2];
    write_edges.push_back(made);
    if (!register_mapped(address)) return;
    case ({address[7:2], 2'b00})
      CONTROL_ADDRESS, SCALE_FWD_ADDRESS, SCALE_INV_ADDRESS, EQ_CONFIG_ADDRESS: begin
        shadow[slot] = ((shadow[slot] & ~bytes) | (data & bytes)) & register_mask(address);
      end
      default: ;
    endcase
    if ({address[7:2], 2'b00} == CONTROL_ADDRESS && strobe[0]) begin
      bit enable = data[0];
      if (enable != enable_expected) begin
        enable_expected = enable;
        // the input follows ENABLE within a few clk cycles
        enable_settle_cycle = cycle + 1 + 4;
      end
    end
  endfunction

  function automatic void axi_reset_state();
    aw_full = 1'b0;
    w_full = 1'b0;
    write_due_edge = -1;
    write_uncertain = 1'b0;
    b_due_edge = -1;
    r_due_edge = -1;
    b_expected.delete();
    r_expected.delete();
    b_held = 1'b0;
    r_held = 1'b0;
    shadow_reset();
    enable_expected = 1'b0;
  endfunction

  always @(sample_point) begin
    if (!reg_clk) axi_sample();
  end

  function automatic void axi_sample();
    longint next_edge = reg_edge + 1;
    longint since = next_edge - reg_release_edge;
    bit aw_hs;
    bit w_hs;
    bit ar_hs;
    bit b_hs;
    bit r_hs;

    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    ar_handshake = 1'b0;
    b_handshake = 1'b0;
    r_handshake = 1'b0;
    if (!armed) return;

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) return;

    if (!reg_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("register bus ready or valid high while reg_rst_n is asserted");
      end
      return;
    end

    // state after the previous edge
    if (since <= 3) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail($sformatf("register bus ready high before the third reg_clk edge after release (edge %0d)", since - 1));
      end
    end else if (since == 4) begin
      if (!(s_axi_awready && s_axi_wready && s_axi_arready)) begin
        fail($sformatf("register bus ready not high after the third reg_clk edge after release (aw %b w %b ar %b)",
                       s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
    if (since >= 4) begin
      if (s_axi_arready != !s_axi_rvalid) begin
        fail($sformatf("s_axi_arready %b with s_axi_rvalid %b: arready must be high exactly while no read response waits",
                       s_axi_arready, s_axi_rvalid));
      end
      if (!write_uncertain) begin
        if (s_axi_awready == aw_full) fail($sformatf("s_axi_awready %b with the address buffer %s", s_axi_awready,
                                                    aw_full ? "full" : "empty"));
        if (s_axi_wready == w_full) fail($sformatf("s_axi_wready %b with the data buffer %s", s_axi_wready,
                                                  w_full ? "full" : "empty"));
      end
    end

    if (b_held) begin
      if (!s_axi_bvalid) fail("s_axi_bvalid fell without a handshake");
      else if (s_axi_bresp !== b_held_resp) fail("s_axi_bresp changed while s_axi_bready was low");
    end
    if (r_held) begin
      if (!s_axi_rvalid) fail("s_axi_rvalid fell without a handshake");
      else if ({s_axi_rresp, s_axi_rdata} !== r_held_word) fail("read data changed while s_axi_rready was low");
    end
    if (b_due_edge == next_edge - 1 && !s_axi_bvalid) begin
      fail("s_axi_bvalid did not rise with the write, one cycle after address and data were both held");
    end
    if (r_due_edge == next_edge - 1 && !s_axi_rvalid) begin
      fail("s_axi_rvalid did not rise in the cycle after the read address handshake");
    end
    if (s_axi_bvalid && b_expected.size() == 0) fail("write response without a write");
    if (s_axi_rvalid && r_expected.size() == 0) fail("read response without a read");

    // a write whose response slot was busy is taken as made when its response shows
    if (write_uncertain && s_axi_bvalid && !b_held && b_expected.size() == 1) begin
      write_uncertain = 1'b0;
      aw_full = 1'b0;
      w_full = 1'b0;
      apply_write(held_address, held_data, held_strobe, next_edge - 1);
    end

    // the write made at this edge
    if (write_due_edge == next_edge) begin
      write_due_edge = -1;
      if (s_axi_bvalid) begin
        write_uncertain = 1'b1;
        uncertain_address = held_address;
      end else begin
        apply_write(held_address, held_data, held_strobe, next_edge);
        aw_full = 1'b0;
        w_full = 1'b0;
        b_due_edge = next_edge;
      end
    end

    // handshakes at this edge
    aw_hs = s_axi_awvalid && s_axi_awready;
    w_hs = s_axi_wvalid && s_axi_wready;
    ar_hs = s_axi_arvalid && s_axi_arready;
    b_hs = s_axi_bvalid && s_axi_bready;
    r_hs = s_axi_rvalid && s_axi_rready;

    if (aw_hs) begin
      last_aw_edge = next_edge;
      aw_full = 1'b1;
      held_address = s_axi_awaddr;
      progress_cycle = cycle;
    end
    if (w_hs) begin
      last_w_edge = next_edge;
      w_full = 1'b1;
      held_data = s_axi_wdata;
      held_strobe = s_axi_wstrb;
      progress_cycle = cycle;
    end
    if ((aw_hs || w_hs) && aw_full && w_full && write_due_edge < 0 && !write_uncertain) begin
      write_due_edge = next_edge + 1;
      b_expected.push_back(register_mapped(held_address) ? RESPONSE_OKAY : RESPONSE_SLVERR);
    end

    if (ar_hs) begin
      logic [7:0] address = s_axi_araddr;
      logic [31:0] value = register_mapped(address) ? shadow[address[4:2]] : 32'h0;
      bit exact = register_static(address) && !(write_uncertain && uncertain_address[4:2] == address[4:2]);
      logic [1:0] response = register_mapped(address) ? RESPONSE_OKAY : RESPONSE_SLVERR;
      last_ar_edge = next_edge;
      read_cycles[reads_done + r_expected.size()] = cycle + 1;
      r_expected.push_back({exact, address, response, value});
      r_due_edge = next_edge;
      progress_cycle = cycle;
    end

    if (b_hs) begin
      logic [1:0] expected = b_expected.size() > 0 ? b_expected.pop_front() : 2'bxx;
      if (s_axi_bresp !== expected) fail($sformatf("write response %0d, expected %0d", s_axi_bresp, expected));
      write_results.push_back({1'b0, s_axi_bresp});
      writes_done++;
      progress_cycle = cycle;
    end
    if (r_hs) begin
      logic [42:0] entry = r_expected.size() > 0 ? r_expected.pop_front() : '0;
      bit exact = entry[42];
      logic [7:0] address = entry[41:34];
      logic [1:0] response = entry[33:32];
      logic [31:0] value = entry[31:0];
      if (s_axi_rresp !== response) begin
        fail($sformatf("read of 0x%02h responded %0d, expected %0d", address, s_axi_rresp, response));
      end else if (exact && s_axi_rdata !== value) begin
        fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, s_axi_rdata, value));
      end else if ((s_axi_rdata & ~register_mask(address)) != 32'h0) begin
        fail($sformatf("read of 0x%02h returned 0x%08h with unlisted bits set", address, s_axi_rdata));
      end
      read_results.push_back({1'b0, s_axi_rresp, s_axi_rdata});
      reads_done++;
      progress_cycle = cycle;
    end

    aw_handshake = aw_hs;
    w_handshake = w_hs;
    ar_handshake = ar_hs;
    b_handshake = b_hs;
    r_handshake = r_hs;
    b_held = s_axi_bvalid && !s_axi_bready;
    b_held_resp = s_axi_bresp;
    r_held = s_axi_rvalid && !s_axi_rready;
    r_held_word = {s_axi_rresp, s_axi_rdata};
  endfunction

  // register access
  task automatic queue_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf,
                             int address_delay = 0, int data_delay = 0);
    address_request request_a;
    data_request request_w;
    request_a.address = address;
    request_a.delay = address_delay;
    request_w.data = data;
    request_w.strobe = strobe;
    request_w.delay = data_delay;
    aw_queue.push_back(request_a);
    w_queue.push_back(request_w);
    writes_issued++;
  endtask

  task automatic queue_read(logic [7:0] address, int delay = 0);
    address_request request;
    request.address = address;
    request.delay = delay;
    ar_queue.push_back(request);
    reads_issued++;
  endtask

  task automatic wait_bus_idle();
    wait (writes_done >= writes_issued && reads_done >= reads_issued);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    int ticket = writes_issued;
    queue_write(address, data, strobe);
    wait (writes_done > ticket);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    int ticket = reads_issued;
    queue_read(address);
    wait (reads_done > ticket);
    data = read_results[ticket][31:0];
  endtask

  // a reset of the register domain loses every outstanding request
  task automatic bus_drop_requests();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    aw_wait = -1;
    w_wait = -1;
    ar_wait = -1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    aw_handshake = 1'b0;
    w_handshake = 1'b0;
    ar_handshake = 1'b0;
    while (writes_done < writes_issued) begin
      write_results.push_back(3'b100);
      writes_done++;
    end
    while (reads_done < reads_issued) begin
      read_results.push_back({1'b1, 34'h0});
      reads_done++;
    end
  endtask

  // resets
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // the next reset point: a quarter period after a rising clk edge at which
  // reg_clk rises (phase 0) or falls (phase 1)
  task automatic reset_point(int phase);
    do @(posedge clk); while (reg_clk != (phase == 0));
    #(period_ns / 4.0);
  endtask

  function automatic void take_transfers();
    take_input_transfer();
    take_carrier_transfer();
    take_link_transfer();
  endfunction

  task automatic core_reset_assert();
    take_transfers();
    rst_n = 1'b0;
    core_reset_count++;
    core_ready_due = 1'b0;
    #0.001;
    if (armed && (sync_in_ready !== 1'b0 || sync_out_valid !== 1'b0 || carrier_valid !== 1'b0)) begin
      fail($sformatf("rst_n asserted but sync_in_ready %b sync_out_valid %b carrier_valid %b did not fall at once",
                     sync_in_ready, sync_out_valid, carrier_valid));
    end
    reset_input_view();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_cycle = cycle;
    core_ready_due = 1'b1;
    input_fresh = 1'b1;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 1'b0;
    bus_drop_requests();
    axi_reset_state();
    // the configuration registers clear three reg_clk cycles later
    enable_settle_cycle = cycle + 8;
    blocks_base_count = 0;
    blocks_base_kind = 2'd0;
    events_carried = 32'h0;
    #0.001;
    if (armed && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                  || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
      fail("reg_rst_n asserted but the register bus ready and valid outputs did not fall at once");
    end
  endtask

  task automatic reg_reset_release();
    reg_rst_n = 1'b1;
    reg_release_edge = reg_edge;
  endtask

  // rst_n for 16 clk cycles and reg_rst_n for 8 reg_clk cycles are the minimum
  // lengths; an odd length releases at the other phase of reg_clk
  task automatic pulse_core_reset(int phase, int length = 16);
    reset_point(phase);
    core_reset_assert();
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    core_reset_release();
  endtask

  task automatic pulse_reg_reset(int phase, int length = 16);
    reset_point(phase);
    reg_reset_assert();
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    reg_reset_release();
  endtask

  task automatic pulse_both_resets(int phase, int length = 16);
    reset_point(phase);
    armed = 1'b1;
    core_reset_assert();
    reg_reset_assert();
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    core_reset_release();
    reg_reset_release();
  endtask

  task automatic enable_input(logic [31:0] control = CONTROL_RESET);
    register_write(CONTROL_ADDRESS, control | 32'h1);
  endtask

  task automatic wait_input_ready();
    while (sync_in_ready !== 1'b1) @(posedge clk);
  endtask

  // both resets from power-up, then the input enabled
  task automatic start_up();
    repeat (4) @(posedge clk);
    pulse_both_resets(0);
    enable_input();
    wait_input_ready();
  endtask

  // register checks at rest
  task automatic wait_idle();
    logic [31:0] status;
    longint start = cycle;
    wait_cycles(24);
    register_read(STATUS_ADDRESS, status);
    while (status[STATUS_BUSY] && cycle < start + 20000) begin
      wait_cycles(16);
      register_read(STATUS_ADDRESS, status);
    end
    if (status[STATUS_BUSY]) begin
      fail($sformatf("STATUS 0x%0h: BUSY still set %0d cycles after the last output of case %s", status, cycle - start,
                     case_name));
    end
    // events follow the end of a readout within 8 clk cycles
    wait_cycles(24);
  endtask

  task automatic check_registers(int ended, bit weights, bit clear);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] blocks;
    logic [31:0] expected;

    register_read(STATUS_ADDRESS, status);
    expected = {29'd0, 1'b0, weights, 1'b0};
    if (status !== expected) begin
      fail($sformatf("case %s after block %0d: STATUS 0x%0h, expected 0x%0h (BUSY 0, WEIGHTS %0d, CORE_RESET 0)",
                     case_name, ended, status, expected, weights));
    end

    register_read(EVENTS_ADDRESS, events);
    expected = expected_events(ended);
    if (events !== expected) begin
      fail($sformatf("case %s after block %0d: EVENTS 0x%03h, expected 0x%03h", case_name, ended, events, expected));
    end

    register_read(BLOCKS_ADDRESS, blocks);
    expected = expected_blocks_register(ended);
    if (blocks !== expected) begin
      fail($sformatf("case %s after block %0d: BLOCKS 0x%05h, expected 0x%05h", case_name, ended, blocks, expected));
    end

    if (clear) begin
      register_write(EVENTS_ADDRESS, 32'h0000_0fff);
      register_read(EVENTS_ADDRESS, events);
      if (events !== 32'h0) fail($sformatf("EVENTS 0x%03h after writing ones to clear it", events));
      events_cleared_block = ended;
      events_carried = 32'h0;
    end
  endtask

  // A case from the model runs from a core reset with the register reset values
  // and its own writes. Every output is compared as it leaves, and the registers
  // are checked once the core is at rest.
  bit skip_written = 1'b0;

  task automatic begin_case(string name);
    take_transfers();
    load_case(name);
    restart_case();
  endtask

  function automatic void restart_case();
    input_next = 0;
    input_stop = 0;
    input_last_accept = -1;
    first_accept_cycle = -1;
    last_link_cycle = -1;
    carrier_index = 0;
    link_index = 0;
    events_cleared_block = 0;
    processed_bodies = 0;
    processed_inverses = 0;
    readout_watch_kind = -1;
    input_open = 1'b0;
  endfunction

  // fold the blocks that ended into the state that later cases start from
  task automatic end_case(int ended);
    if (ended > 0 && blocks_memory[ended - 1][15:0] != 16'd0) begin
      blocks_base_count = (blocks_base_count + int'(blocks_memory[ended - 1][15:0])) & 32'hffff;
      blocks_base_kind = blocks_memory[ended - 1][17:16];
    end
    events_carried = expected_events(ended);
    events_cleared_block = ended;
  endtask

  task automatic restore_configuration();
    register_write(SCALE_FWD_ADDRESS, SCALE_RESET);
    register_write(SCALE_INV_ADDRESS, SCALE_RESET);
    register_write(EQ_CONFIG_ADDRESS, EQ_CONFIG_RESET);
    register_write(CONTROL_ADDRESS, CONTROL_RESET | 32'h1);
  endtask

  // ENABLE is kept set, since the model has no notion of a stopped input. The
  // core takes a new value a few clk cycles after the write response at most.
  task automatic make_writes(ref int position, input int beat_index);
    bit written = 1'b0;
    while (position < write_count && int'(write_beat_memory[position]) <= beat_index) begin
      logic [7:0] address = write_memory[position][39:32];
      logic [31:0] data = write_memory[position][31:0];
      if ({address[7:2], 2'b00} == CONTROL_ADDRESS) data[0] = 1'b1;
      if (!(skip_written && register_static(address) && shadow[address[4:2]] == (data & register_mask(address)))) begin
        register_write(address, data);
        written = 1'b1;
      end
      position++;
    end
    if (written) wait_cycles(4);
  endtask

  task automatic send_case(int upto, bit checkpoints);
    int position = 0;
    while (input_next < upto) begin
      int target = upto;
      make_writes(position, input_next);
      if (position < write_count && int'(write_beat_memory[position]) < target) target = int'(write_beat_memory[position]);
      if (checkpoints) begin
        for (int k = 0; k < block_count; k++) begin
          if (!block_aborted[k] && block_end_beat[k] >= input_next && block_end_beat[k] + 1 < target) begin
            target = block_end_beat[k] + 1;
          end
        end
      end
      input_stop = target;
      wait (input_next >= input_stop);
      if (checkpoints) begin
        for (int k = 0; k < block_count; k++) begin
          if (!block_aborted[k] && block_end_beat[k] + 1 == input_next) begin
            wait_idle();
            check_registers(k + 1, weights_after(k + 1, 1'b0), 1'b1);
          end
        end
      end
    end
    make_writes(position, upto);
  endtask

  task automatic wait_outputs();
    wait (carrier_index >= carrier_count && link_index >= link_count);
  endtask

  task automatic finish_case();
    wait_outputs();
    wait_idle();
    check_registers(block_count, weights_after(block_count, 1'b0), 1'b1);
    end_case(block_count);
    $display("case %s: %0d beats, %0d carriers, %0d link beats, %0d blocks checked at cycle %0d", case_name,
             beat_count, carrier_count, link_count, block_count, cycle);
  endtask

  task automatic run_case(string name, bit checkpoints = 1'b0);
    begin_case(name);
    send_case(beat_count, checkpoints);
    finish_case();
  endtask

  // tests
  `include "terrace_dft_tb_tests.svh"

  // tb/run.sh defines RTL_HIERARCHY. The clock gate checks read names inside
  // the design, which netlists lack and which the portable bench must not use.
`ifdef RTL_HIERARCHY
  `include "terrace_dft_tb_clock_gates.svh"
`endif

  task automatic finish_run();
    if (carrier_faults > 6) $display("BENCH FAIL %0d carrier faults in all", carrier_faults);
    if (link_faults > 6) $display("BENCH FAIL %0d link output faults in all", link_faults);
    $display("test %s seed %0d: %0d cycles, %0d failed checks", test_name, seed, cycle, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d failed checks in test %s", failures, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    input_random = new(64'(seed) * 5 + 1);
    carrier_random = new(64'(seed) * 5 + 2);
    link_random = new(64'(seed) * 5 + 3);
    bus_random = new(64'(seed) * 5 + 4);
    test_random = new(64'(seed) * 5 + 5);
    shadow_reset();

    // A run may name several tests, separated by commas. Each starts with its
    // own resets, and its cycle limit counts from its start.
    for (int first = 0, last = 0; last <= test_name.len(); last++) begin
      if (last == test_name.len() || test_name[last] == ",") begin
        test_start = cycle;
        run_test(test_name.substr(first, last - 1));
        first = last + 1;
      end
    end
    finish_run();
  end

endmodule
