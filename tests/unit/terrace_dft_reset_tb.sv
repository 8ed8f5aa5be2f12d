`timescale 1ns / 1ps

module terrace_dft_reset_tb;

  import terrace_dft_tb_pkg::*;
  import vector_files_pkg::*;

  localparam real PERIOD_NS = 7.5;
  localparam int RESET_CYCLES = 16;
  localparam int READY_EDGE = 517;
  localparam int CLEAR_WRITES = 512;
  localparam longint CYCLE_LIMIT = 400000;

  // events that time a reset
  localparam int PASS_START = 1;
  localparam int PASS_DRAIN = 2;
  localparam int READOUT_START = 3;
  localparam int READOUT_END = 4;
  localparam int LOAD = 5;
  localparam int CLEAR = 6;

  // phase of the edge before a reset
  localparam int EITHER = 0;
  localparam int RISING = 1;
  localparam int FALLING = 2;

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
  logic sync_out_ready = 1'b1;
  logic [63:0] sync_out_data;
  logic sync_out_last;

  logic carrier_valid;
  logic carrier_ready = 1'b1;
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
  event sample_point;
  bit armed = 1'b0;

  // reporting
  int failures = 0;
  int shown = 0;
  longint checks = 0;
  int carrier_faults = 0;
  int link_faults = 0;
  int quiet_faults = 0;

  function automatic void fail(string message);
    failures++;
    shown++;
    if (shown <= 80) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (shown == 80) $display("BENCH FAIL further failures are counted but not shown");
  endfunction

  function automatic void stream_fail(ref int faults, input string message);
    faults++;
    if (faults <= 6) begin
      fail(message);
    end else begin
      failures++;
    end
  endfunction

  // Monitors sample a quarter period ahead of each rising clk edge, drivers
  // change on the falling edge and resets move a quarter period after a rising
  // edge. reg_clk rises on every second rising edge of clk.
  initial begin
    forever begin
      #(PERIOD_NS / 4.0);
      ->sample_point;
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      reg_clk = !reg_clk;
      cycle++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  `include "terrace_dft_tb_clock_gates.svh"
  `include "terrace_dft_reset_checks.svh"

  // vectors

  vector_word_t segment_lines[$];
  vector_word_t beat_lines[$];
  vector_word_t carrier_lines[$];
  vector_word_t link_lines[$];
  string vectors;

  task automatic load_vectors();
    bit good;
    longint beats;
    longint carriers;
    longint links;

    good = read_vectors(vectors, "segments.hex", 28, segment_lines);
    good &= read_vectors(vectors, "beats.hex", 14, beat_lines);
    good &= read_vectors(vectors, "carriers.hex", 11, carrier_lines);
    good &= read_vectors(vectors, "link.hex", 17, link_lines);
    if (!good) $fatal(1, "vectors in %s refused", vectors);

    beats = 0;
    carriers = 0;
    links = 0;
    foreach (segment_lines[index]) begin
      beats += segment_lines[index][111:96];
      carriers += segment_lines[index][95:80];
      links += segment_lines[index][79:64];
      if (segment_lines[index][63:48] >= segment_lines[index][111:96]) begin
        $fatal(1, "vectors in %s: segment %0d arms its reset at beat %0d of %0d", vectors, index,
               segment_lines[index][63:48], segment_lines[index][111:96]);
      end
    end
    if (segment_lines.size() == 0 || segment_lines[$][31:28] != 0 || beats != beat_lines.size()
        || carriers != carrier_lines.size() || links != link_lines.size()) begin
      $fatal(1, "vectors in %s: the segments give %0d beats, %0d carriers and %0d link beats, %s %0d, %0d and %0d",
             vectors, beats, carriers, links, "the files", beat_lines.size(), carrier_lines.size(), link_lines.size());
    end
    $display("%s", summary());
  endtask

  // segments and the input

  int segment = 0;
  int segment_first = 0;
  int segment_end = 0;
  int segment_armed = 0;
  int first_block_end = 0;
  int cut_event = 0;
  int cut_pass = 0;
  int cut_offset = 0;
  int cut_phase = EITHER;
  int cut_stall = 0;
  bit cut_partial = 1'b0;
  longint carriers_before = 0;
  longint links_before = 0;
  longint carriers_due = 0;
  longint links_due = 0;
  bit segment_sent = 1'b0;

  int beat_next = 0;
  bit input_transfer = 1'b0;

  function automatic void start_segment(int index);
    segment = index;
    segment_first = 0;
    carriers_due = 0;
    links_due = 0;
    for (int earlier = 0; earlier <= index; earlier++) begin
      if (earlier < index) segment_first += int'(segment_lines[earlier][111:96]);
      carriers_due += segment_lines[earlier][95:80];
      links_due += segment_lines[earlier][79:64];
    end
    segment_end = segment_first + int'(segment_lines[index][111:96]);
    segment_armed = segment_first + int'(segment_lines[index][63:48]);
    cut_stall = int'(segment_lines[index][47:32]);
    cut_event = int'(segment_lines[index][31:28]);
    cut_pass = int'(segment_lines[index][27:24]);
    cut_phase = int'(segment_lines[index][23:20]);
    cut_partial = segment_lines[index][16];
    cut_offset = int'(segment_lines[index][15:0]);
    carriers_before = carriers_due;
    links_before = links_due;
    if (cut_partial && beat_lines[segment_end - 1][52:51] == KIND_BODY) carriers_before -= CARRIERS;
    if (cut_partial && beat_lines[segment_end - 1][52:51] == KIND_INVERSE) links_before -= LINK_BEATS;
    first_block_end = segment_first;
    while (first_block_end < segment_end - 1 && !beat_lines[first_block_end][54]) first_block_end++;
    beat_next = segment_first;
    segment_sent = 1'b0;
  endfunction

  function automatic void present_beat();
    if (rst_n === 1'b1 && beat_next < segment_end) begin
      {sync_in_first, sync_in_last, sync_in_single, sync_in_kind} = beat_lines[beat_next][55:51];
      sync_in_data = beat_lines[beat_next][47:0];
      sync_in_valid = 1'b1;
    end else begin
      sync_in_valid = 1'b0;
    end
  endfunction

  function automatic int beat_index_in_block(int index);
    int first;
    first = index;
    while (first > 0 && !beat_lines[first][55]) first--;
    return index - first;
  endfunction

  // both sinks stall from stall_edge until the release
  longint stall_edge = -1;

  always @(negedge clk) begin
    if (input_transfer) begin
      input_transfer = 1'b0;
      beat_next++;
      present_beat();
    end
    carrier_ready = !(stall_edge >= 0 && cycle >= stall_edge);
    sync_out_ready = carrier_ready;
  end

  // register bus, for CONTROL alone
  task automatic register_write(logic [7:0] address, logic [31:0] data);
    bit address_fire;
    bit data_fire;
    bit response_fire;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    response_fire = 1'b0;
    while (!response_fire) begin
      @(sample_point);
      address_fire = !reg_clk && s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = !reg_clk && s_axi_wvalid && s_axi_wready === 1'b1;
      response_fire = !reg_clk && s_axi_bvalid === 1'b1;
      @(posedge clk);
      #(PERIOD_NS / 4.0);
      if (address_fire) s_axi_awvalid = 1'b0;
      if (data_fire) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b0;
    if (s_axi_bresp !== RESPONSE_OKAY) fail($sformatf("write of %h to %h answered %0d", data, address, s_axi_bresp));
  endtask

  // monitors

  int carrier_index = 0;
  int link_index = 0;
  int carriers_compared = 0;
  int links_compared = 0;
  longint release_cycle = -1;
  bit first_taken = 1'b0;
  int clear_writes[BANKS];
  logic [GATES-1:0] quiet = '1;
  longint gate_cycles = 0;

  // control events that time the reset
  bit was_passing = 1'b0;
  bit was_reading = 1'b0;
  bit was_pass_read = 1'b0;
  int was_pass = 0;
  longint trigger_edge = -1;
  string trigger_text = "";

  always @(sample_point) if (armed) begin
    logic [40:0] carrier_word;
    logic [64:0] link_word;
    logic [2:0] role;
    longint since;
    bit passing;
    bit reading;
    bit pass_read;
    int pass_now;

    // outputs
    if (carrier_valid === 1'b1 && carrier_ready) begin
      carrier_word = {carrier_last, carrier_csi, carrier_q, carrier_i};
      checks++;
      if (carrier_index >= carrier_lines.size()) begin
        stream_fail(carrier_faults, $sformatf("carrier %0d beyond the %0d expected", carrier_index,
                                              carrier_lines.size()));
      end else if (carrier_word !== carrier_lines[carrier_index][40:0]) begin
        stream_fail(carrier_faults, $sformatf("carrier %0d is %h, the model gives %h", carrier_index, carrier_word,
                                              carrier_lines[carrier_index][40:0]));
      end
      carrier_index++;
      carriers_compared++;
    end
    if (sync_out_valid === 1'b1 && sync_out_ready) begin
      link_word = {sync_out_last, sync_out_data};
      checks++;
      if (link_index >= link_lines.size()) begin
        stream_fail(link_faults, $sformatf("link beat %0d beyond the %0d expected", link_index, link_lines.size()));
      end else if (link_word !== link_lines[link_index][64:0]) begin
        stream_fail(link_faults, $sformatf("link beat %0d is %h, the model gives %h", link_index, link_word,
                                           link_lines[link_index][64:0]));
      end
      link_index++;
      links_compared++;
    end

    check_held_outputs();

    if (release_cycle >= 0
        && ($isunknown(sync_in_ready) || $isunknown(carrier_valid) || $isunknown(sync_out_valid))) begin
      fail($sformatf("unknown valid or ready: sync_in_ready %b carrier_valid %b sync_out_valid %b", sync_in_ready,
                     carrier_valid, sync_out_valid));
    end

    // input transfer at the coming edge, and the ready rule after release
    input_transfer = rst_n === 1'b1 && sync_in_valid && sync_in_ready === 1'b1;
    bank_probe = 1'b0;
    if (rst_n !== 1'b1) begin
      if (sync_in_ready !== 1'b0 || carrier_valid !== 1'b0 || sync_out_valid !== 1'b0) begin
        fail($sformatf("rst_n asserted with sync_in_ready %b carrier_valid %b sync_out_valid %b", sync_in_ready,
                       carrier_valid, sync_out_valid));
      end
      checks++;
      if (!payload_clear()) fail($sformatf("rst_n asserted with output payload %s", payload_text()));
    end else if (first_taken && beat_next > segment_first && beat_next <= first_block_end) begin
      // nothing holds the first block after a reset back
      checks++;
      if (sync_in_ready !== 1'b1) begin
        fail($sformatf("sync_in_ready %b at beat %0d of the first block after the release of rst_n", sync_in_ready,
                       beat_next - segment_first));
      end
    end else if (release_cycle >= 0 && !first_taken) begin
      since = cycle - release_cycle;
      checks++;
      if (since >= 1 && sync_in_ready !== (since >= READY_EDGE)) begin
        fail($sformatf("sync_in_ready %b after edge %0d from the release of rst_n, rises after edge %0d", sync_in_ready,
                       since, READY_EDGE));
      end
      for (int bank = 0; bank < BANKS; bank++) clear_writes[bank] += bank_write_gate[bank] | bank_write_test[bank];
      if (input_transfer) begin
        first_taken = 1'b1;
        bank_probe = 1'b1;
        if (since != READY_EDGE) begin
          fail($sformatf("first beat after the release of rst_n taken at edge %0d, due at edge %0d", since + 1,
                         READY_EDGE + 1));
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          checks++;
          if (clear_writes[bank] != CLEAR_WRITES) begin
            fail($sformatf("bank %0d took %0d writes in the clear after rst_n, not %0d", bank, clear_writes[bank],
                           CLEAR_WRITES));
          end
        end
      end
    end

    // Since the core reset, a gate stays closed until a beat at the ports can
    // have opened it: the input mapper's by a transfer, the transform gates by
    // the last beat of a processed block, and the divider and entry gates by
    // the last beat of a processed block of their kind.
    if (rst_n !== 1'b1) begin
      quiet = ALL_GATES;
    end else begin
      quiet &= ~bank_write_gates;
      if (input_transfer) quiet[INPUT_MAPPER] = 1'b0;
    end
    gate_cycles++;
    check_closed(quiet, rst_n !== 1'b1 ? "while rst_n is asserted"
                                       : "before any beat since the core reset could open it");
    if (input_transfer && sync_in_last) begin
      role = beat_lines[beat_next][50:48];
      if (role != 0) quiet &= ~(transform_gates | equalizer_gates);
      if (role[0]) quiet[DIVIDER] = 1'b0;
      if (role[1]) quiet &= ~carrier_gates;
      if (role[2]) quiet &= ~link_gates;
    end
    if (input_transfer && beat_next == segment_armed) begin
      segment_sent = 1'b1;
      if (cut_event == LOAD) begin
        trigger_edge = cycle + 1 + cut_offset;
        trigger_text = $sformatf("edge %0d after beat %0d of its block is taken", cut_offset,
                                 beat_index_in_block(beat_next));
      end
    end

    // events of the transform control, which time the reset of a segment
    passing = rst_n === 1'b1 && dut.u_transform_control.state == dut.u_transform_control.STATE_PASS;
    reading = rst_n === 1'b1 && dut.u_transform_control.state == dut.u_transform_control.STATE_READOUT;
    pass_read = rst_n === 1'b1 && |dut.u_bank_scheduler.read_enable && !dut.u_bank_scheduler.read_readout;
    pass_now = int'(dut.u_transform_control.pass_index);
    if (segment_sent && trigger_edge < 0) begin
      case (cut_event)
        PASS_START:
          if (passing && (!was_passing || pass_now != was_pass) && pass_now == cut_pass) begin
            trigger_edge = cycle + cut_offset;
            trigger_text = $sformatf("edge %0d after pass %0d starts", cut_offset, cut_pass);
          end
        PASS_DRAIN:
          if (was_pass_read && !pass_read && was_pass == cut_pass) begin
            trigger_edge = cycle - 1 + cut_offset;
            trigger_text = $sformatf("edge %0d after the last read of pass %0d", cut_offset, cut_pass);
          end
        READOUT_START:
          if (reading && !was_reading) begin
            trigger_edge = cycle + cut_offset;
            trigger_text = $sformatf("edge %0d after the readout starts", cut_offset);
            if (cut_stall > 0) begin
              stall_edge = cycle + cut_stall;
              trigger_text = $sformatf("%s, both sinks stalled from edge %0d", trigger_text, cut_stall);
            end
          end
        READOUT_END:
          if (!reading && was_reading) begin
            trigger_edge = cycle + cut_offset;
            trigger_text = $sformatf("edge %0d after the readout ends", cut_offset);
          end
        default: ;
      endcase
    end
    was_passing = passing;
    was_reading = reading;
    was_pass_read = pass_read;
    was_pass = pass_now;

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("segment %0d still running after %0d cycles", segment, CYCLE_LIMIT));
      finish_run();
    end
  end

  // core reset at the minimum length, a quarter period after edge trigger_edge
  int resets = 0;

  task automatic core_reset();
    checks++;
    if (cut_partial) begin
      $display("reset %0d cuts the readout after %0d carriers and %0d link beats of its block", resets + 1,
               carrier_index - carriers_before, link_index - links_before);
    end
    if (carrier_index < carriers_before || carrier_index > carriers_due || link_index < links_before
        || link_index > links_due) begin
      fail($sformatf("segment %0d gave %0d carriers and %0d link beats before its reset, the model %0d and %0d",
                     segment, carrier_index, link_index, carriers_before, links_before));
    end

    checks++;
    if (cut_event == CLEAR && first_taken) fail($sformatf("reset of segment %0d comes after its first beat", segment));

    // a stalled segment must hold a beat of its cut block at the port
    if (cut_stall > 0) begin
      checks++;
      if (beat_lines[segment_end - 1][52:51] == KIND_BODY ? carrier_valid !== 1'b1 || carrier_ready
                                                           : sync_out_valid !== 1'b1 || sync_out_ready) begin
        fail($sformatf("segment %0d stalled but holds no output at its reset (carrier %b/%b, link %b/%b valid/ready)",
                       segment, carrier_valid, carrier_ready, sync_out_valid, sync_out_ready));
      end
    end

    // the rest of a cut readout is lost
    carrier_index = carriers_due;
    link_index = links_due;
    $display("reset %0d at edge %0d (reg_clk %s), %s, %0d failures so far, open:%s, before the edge: %s", resets + 1,
             cycle, reg_clk ? "rising" : "falling", trigger_text, failures, open_gates(gate_enables),
             last_edge_text());
    check_last_edge();

    // each reset shows its own first few differences
    gate_faults = 0;
    quiet_faults = 0;
    carrier_faults = 0;
    link_faults = 0;
    rst_n = 1'b0;
    resets++;
    carrier_held = 1'b0;
    link_held = 1'b0;
    present_beat();
    #0.001;
    check_closed(ALL_GATES, "1 ps after rst_n is asserted");
    if (sync_in_ready !== 1'b0 || carrier_valid !== 1'b0 || sync_out_valid !== 1'b0) begin
      fail($sformatf("1 ps after rst_n: sync_in_ready %b carrier_valid %b sync_out_valid %b", sync_in_ready,
                     carrier_valid, sync_out_valid));
    end
    checks++;
    if (!payload_clear()) fail($sformatf("1 ps after rst_n: output payload %s", payload_text()));
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic core_release(int next);
    start_segment(next);
    rst_n = 1'b1;
    release_cycle = cycle;
    first_taken = 1'b0;
    foreach (clear_writes[bank]) clear_writes[bank] = 0;
    trigger_edge = -1;
    stall_edge = -1;
    if (cut_event == CLEAR) begin
      trigger_edge = cycle + cut_offset;
      trigger_text = $sformatf("edge %0d after the release", cut_offset);
    end
    present_beat();
  endtask

  task automatic finish_run();
    $display("terrace_dft_reset_tb: %0d core resets, %0d carriers and %0d link beats against the model, %0d cycles %s",
             resets, carriers_compared, links_compared, gate_cycles, "with every gate checked");
    if (failures == 0) $display("%0d passed, 0 failed", checks);
    else begin
      $display("%0d passed, %0d failed", checks - failures, failures);
      $error("terrace_dft_reset_tb failed");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unitrun/terrace_dft_reset";
    load_vectors();

    // both resets from power-up, the input enabled during the bank clear
    repeat (4) @(posedge clk);
    #(PERIOD_NS / 4.0);
    armed = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    core_release(0);
    register_write(CONTROL_ADDRESS, 32'h5);

    // a reset that must follow a given phase of reg_clk waits one edge more where needed
    for (int index = 0; index < segment_lines.size(); index++) begin
      if (cut_event == 0) begin
        wait (segment_sent);
        break;
      end
      while (trigger_edge < 0 || cycle < trigger_edge) @(posedge clk);
      if ((cut_phase == RISING && !reg_clk) || (cut_phase == FALLING && reg_clk)) begin
        @(posedge clk);
        trigger_text = {trigger_text, ", one edge later for the phase"};
      end
      #(PERIOD_NS / 4.0);
      core_reset();
      core_release(index + 1);
    end

    while (carrier_index < carriers_due || link_index < links_due) @(posedge clk);
    repeat (200) @(posedge clk);
    checks++;
    if (carrier_index != carrier_lines.size() || link_index != link_lines.size()) begin
      fail($sformatf("%0d carriers and %0d link beats, the model gives %0d and %0d", carrier_index, link_index,
                     carrier_lines.size(), link_lines.size()));
    end
    finish_run();
  end

endmodule
