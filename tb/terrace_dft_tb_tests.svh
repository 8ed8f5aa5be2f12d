  // helpers for the tests
  task automatic wait_until_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  task automatic between_cases(int phase = 0);
    pulse_core_reset(phase);
    restore_configuration();
    wait_input_ready();
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // the first requests after a release of reg_rst_n are taken at the fourth edge,
  // the first one at which the ready outputs are high
  task automatic check_first_requests(string what);
    wait_bus_idle();
    if (last_aw_edge != reg_release_edge + 4 || last_w_edge != reg_release_edge + 4) begin
      fail($sformatf("%s: write valid from the first cycle after reg_rst_n release taken at edges %0d and %0d, expected 4",
                     what, last_aw_edge - reg_release_edge, last_w_edge - reg_release_edge));
    end
    if (last_ar_edge != reg_release_edge + 4) begin
      fail($sformatf("%s: read valid from the first cycle after reg_rst_n release taken at edge %0d, expected 4",
                     what, last_ar_edge - reg_release_edge));
    end
  endtask

  // sync_in_ready rises at the 517th edge after the release of rst_n, so a beat
  // offered from the first cycle is taken at the 518th
  task automatic check_first_beat(longint release_cycle, string what);
    wait (first_accept_cycle >= 0);
    if (first_accept_cycle != release_cycle + 518) begin
      fail($sformatf("%s: beat valid from the first cycle after rst_n release taken at edge %0d, expected 518",
                     what, first_accept_cycle - release_cycle));
    end
  endtask

  bit background_stop = 1'b0;

  task automatic background_reads();
    while (!background_stop) begin
      logic [7:0] address;
      wait_cycles(16 + bus_random.below(64));
      case (bus_random.below(6))
        0: address = ID_ADDRESS;
        1: address = CONTROL_ADDRESS;
        2: address = SCALE_FWD_ADDRESS;
        3: address = SCALE_INV_ADDRESS;
        4: address = EQ_CONFIG_ADDRESS;
        default: address = STATUS_ADDRESS;
      endcase
      if (!background_stop) queue_read(address, bus_random.below(3));
    end
  endtask

  // workload: whole frames back to back with every partner ready
  task automatic test_workload();
    cycle_limit = 120000;
    start_up();
    run_case("workload");
    $display("FIGURE transform_cycles %0d", longest_transform);
    $display("FIGURE frame_cycles %0d", longest_frame);
  endtask

  // random gaps on the input, random back-pressure on both outputs, and both
  // outputs held off at the start of every readout until their valid has waited,
  // so that valid cannot follow ready and each output buffer fills to its credits
  task automatic test_stalls();
    cycle_limit = 160000;
    start_up();
    input_gap_percent = 15 + test_random.below(25);
    carrier_ready_percent = 35 + test_random.below(45);
    link_ready_percent = 35 + test_random.below(45);
    r_ready_percent = 60;
    carrier_policy = READY_NEVER;
    link_policy = READY_NEVER;
    $display("stalls: input gaps %0d%%, carrier ready %0d%%, link ready %0d%%", input_gap_percent,
             carrier_ready_percent, link_ready_percent);
    fork
      for (int body = 0; ; body++) begin
        wait (carrier_index >= body * CARRIERS);
        carrier_policy = READY_NEVER;
        wait (carrier_valid_run == 0);
        wait (carrier_valid_run >= hold_after_valid);
        carrier_policy = READY_RANDOM;
      end
      for (int inverse = 0; ; inverse++) begin
        wait (link_index >= inverse * LINK_BEATS);
        link_policy = READY_NEVER;
        wait (link_valid_run == 0);
        wait (link_valid_run >= hold_after_valid);
        link_policy = READY_RANDOM;
      end
      background_reads();
    join_none
    run_case("stalls");
    background_stop = 1'b1;
    wait_bus_idle();
  endtask

  task automatic test_taps();
    cycle_limit = 110000;
    start_up();
    run_case("taps");
  endtask

  // The bodies saturate carriers in I only, in Q only and in both, and leave others
  // unclipped, so that every way to a CSI of zero is taken and the CSI of the rest is kept.
  task automatic test_fullscale();
    cycle_limit = 60000;
    start_up();
    run_case("fullscale", 1'b1);
    $display("fullscale: carriers clipped in I only %0d, in Q only %0d, in both %0d, in neither %0d, CSI faults %0d",
             clip_counts[1], clip_counts[2], clip_counts[3], clip_counts[0], csi_faults);
    if (clip_counts[1] == 0 || clip_counts[2] == 0 || clip_counts[3] == 0 || clip_counts[0] == 0) begin
      fail("fullscale: the carriers do not include each of I only, Q only, both and neither clipped");
    end
    if (csi_faults > 0) fail($sformatf("fullscale: %0d carriers with a wrong CSI", csi_faults));
  endtask

  // Twiddle sums on the rounding ties of passes 1 and 2, so that an inverted Booth
  // row that loses its 1 changes a link beat. Random frames put a sum there only a
  // few times a run.
  task automatic test_rounding();
    cycle_limit = 40000;
    start_up();
    run_case("rounding");
  endtask

  task automatic test_drops();
    cycle_limit = 70000;
    start_up();
    check_drop_rate = 1'b1;
    run_case("drops", 1'b1);
  endtask

  task automatic test_config();
    cycle_limit = 70000;
    start_up();
    run_case("config");
  endtask

  // register bus
  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] writable[4];
    int position;

    cycle_limit = 60000;
    writable[0] = CONTROL_ADDRESS;
    writable[1] = SCALE_FWD_ADDRESS;
    writable[2] = SCALE_INV_ADDRESS;
    writable[3] = EQ_CONFIG_ADDRESS;
    start_up();

    // reset values, unmapped addresses and ignored address bits
    for (int address = 0; address < 8'h20; address += 4) queue_read(8'(address));
    queue_read(8'h20);
    queue_read(8'h3c);
    queue_read(8'h80);
    queue_read(8'hff);
    queue_read(8'h07);
    queue_read(8'h12);
    wait_bus_idle();
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after reset");
    expect_register(EVENTS_ADDRESS, 32'h0, "EVENTS after reset");
    expect_register(BLOCKS_ADDRESS, 32'h0, "BLOCKS after reset");

    // writes to read-only and unmapped addresses change nothing
    queue_write(ID_ADDRESS, 32'hffff_ffff);
    queue_write(STATUS_ADDRESS, 32'hffff_ffff);
    queue_write(BLOCKS_ADDRESS, 32'hffff_ffff);
    queue_write(8'h20, 32'hffff_ffff);
    queue_write(8'hfc, 32'hffff_ffff);
    queue_write(8'h43, 32'hffff_ffff);
    wait_bus_idle();
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after writes to read-only registers");
    expect_register(BLOCKS_ADDRESS, 32'h0, "BLOCKS after writes to read-only registers");
    queue_read(ID_ADDRESS);

    // byte strobes
    queue_write(8'h0b, 32'h0000_0123);
    queue_read(8'h0a);
    queue_read(SCALE_FWD_ADDRESS);
    for (int strobe = 0; strobe < 16; strobe++) begin
      queue_write(EQ_CONFIG_ADDRESS, 32'(bus_random.next()), 4'(strobe));
      queue_read(EQ_CONFIG_ADDRESS);
      queue_write(SCALE_INV_ADDRESS, 32'(bus_random.next()), 4'(strobe));
      queue_read(SCALE_INV_ADDRESS);
    end
    wait_bus_idle();

    // every order of address, data and read, with the response taken at once or held
    for (int address_delay = 0; address_delay < 4; address_delay++) begin
      for (int data_delay = 0; data_delay < 4; data_delay++) begin
        for (int read_delay = 0; read_delay < 6; read_delay++) begin
          logic [7:0] address = writable[1 + bus_random.below(3)];
          b_hold = (address_delay + data_delay + read_delay) % 3;
          r_hold = read_delay % 2;
          queue_write(address, 32'(bus_random.next()), 4'hf, address_delay, data_delay);
          queue_read(address, read_delay);
          wait_bus_idle();
        end
      end
    end
    b_hold = 0;
    r_hold = 0;

    // back to back
    for (int index = 0; index < 8; index++) queue_write(writable[1 + index % 3], 32'(bus_random.next()));
    for (int index = 0; index < 8; index++) queue_read(writable[1 + index % 3]);
    wait_bus_idle();
    for (int index = 0; index < 6; index++) begin
      queue_write(writable[1 + index % 3], 32'(bus_random.next()));
      queue_read(writable[1 + (index + 1) % 3]);
    end
    wait_bus_idle();

    // responses held while more requests wait
    b_hold = 6;
    for (int index = 0; index < 4; index++) queue_write(writable[1 + index % 3], 32'(bus_random.next()));
    wait_bus_idle();
    b_hold = 0;
    r_hold = 5;
    for (int index = 0; index < 6; index++) queue_read(writable[index % 4]);
    wait_bus_idle();
    r_hold = 0;
    for (int index = 1; index < 4; index++) queue_read(writable[index]);
    wait_bus_idle();

    // random traffic
    b_ready_percent = 40;
    r_ready_percent = 40;
    for (int index = 0; index < 160; index++) begin
      logic [7:0] address = bus_random.chance(10) ? 8'(bus_random.next()) : writable[1 + bus_random.below(3)];
      if (bus_random.chance(50)) begin
        queue_write(address, 32'(bus_random.next()), 4'(bus_random.below(16)), bus_random.below(4), bus_random.below(4));
      end else begin
        queue_read(address, bus_random.below(4));
      end
      if (bus_random.chance(30)) wait_bus_idle();
    end
    wait_bus_idle();
    b_ready_percent = 100;
    r_ready_percent = 100;
    restore_configuration();

    // events from a reserved block and a body before any CIR
    begin_case("events");
    position = 0;
    make_writes(position, 0);
    input_stop = block_end_beat[1] + 1;
    wait (input_next >= input_stop);
    wait_idle();
    check_registers(2, 1'b0, 1'b0);

    // clearing follows the byte strobes
    register_write(EVENTS_ADDRESS, EVENT_RESERVED, 4'b0001);
    expect_register(EVENTS_ADDRESS, EVENT_RESERVED | EVENT_NO_WEIGHTS, "EVENTS after a clear without its byte");
    register_write(EVENTS_ADDRESS, EVENT_RESERVED, 4'b0010);
    expect_register(EVENTS_ADDRESS, EVENT_NO_WEIGHTS, "EVENTS after clearing RESERVED");
    register_write(EVENTS_ADDRESS, 32'h0);
    expect_register(EVENTS_ADDRESS, EVENT_NO_WEIGHTS, "EVENTS after writing zero");
    register_write(EVENTS_ADDRESS, 32'hffff_ffff, 4'b1101);
    expect_register(EVENTS_ADDRESS, EVENT_NO_WEIGHTS, "EVENTS after a clear that leaves out byte 1");
    register_write(EVENTS_ADDRESS, 32'hffff_ffff);
    expect_register(EVENTS_ADDRESS, 32'h0, "EVENTS after clearing all");
    events_cleared_block = 2;

    // an inverse block, with the input switched off in the middle of its load
    input_stop = block_end_beat[2] + 1;
    wait (input_next >= block_first_beat[2] + 300);
    register_read(STATUS_ADDRESS, value);
    if (!value[STATUS_BUSY]) fail($sformatf("STATUS 0x%0h without BUSY while an inverse block loads", value));
    register_write(CONTROL_ADDRESS, shadow[CONTROL_ADDRESS[4:2]] & ~32'h1);
    wait_cycles(8);
    position = input_next;
    wait_cycles(300);
    if (input_next != position) fail($sformatf("%0d beats taken while CONTROL.ENABLE was 0", input_next - position));
    register_write(CONTROL_ADDRESS, shadow[CONTROL_ADDRESS[4:2]] | 32'h1);
    wait (input_next >= input_stop);
    wait (link_index >= link_count);
    wait_idle();
    check_registers(3, 1'b0, 1'b1);

    test_clear_race();
  endtask

  // A clear written in the cycle that an event is set must leave the event set,
  // and a read in the cycle of that write returns the value after it. The write
  // is moved one reg_clk cycle further from a reserved block in every round.
  task automatic test_clear_race();
    string outcomes = "";
    int stage = 0;
    int rounds = 0;
    bit seen_same_cycle = 1'b0;

    for (int block = 3; block < block_count; block++) begin
      int delay = block - 3;
      int ticket;
      logic [31:0] value;
      bit same_cycle;
      bit kept;

      // the beat is offered with the clearing write delayed by the round number
      do @(posedge clk); while (reg_clk != 1'b0);
      input_stop = block_end_beat[block] + 1;
      ticket = reads_issued;
      queue_write(EVENTS_ADDRESS, EVENT_RESERVED, 4'hf, delay, delay);
      queue_read(EVENTS_ADDRESS, delay + 1);
      wait (input_next >= input_stop);
      wait_bus_idle();
      if (last_ar_edge != write_edges[write_edges.size() - 1]) begin
        fail("clear race: the read did not meet the clearing write in one cycle");
      end
      same_cycle = read_results[ticket][11];
      wait_cycles(40);
      register_read(EVENTS_ADDRESS, value);
      kept = value[11];
      if (kept) register_write(EVENTS_ADDRESS, EVENT_RESERVED);
      outcomes = {outcomes, $sformatf(" %0d%0d", same_cycle, kept)};
      rounds++;

      // rounds run from clear-before-set (0 1) through set-with-clear (1 1) to set-before-clear (0 0)
      if (same_cycle && !kept) begin
        fail($sformatf("clear race round %0d: the read in the cycle of the clear saw RESERVED, yet it was cleared", delay));
      end
      case ({same_cycle, kept})
        2'b01: if (stage > 0) stage = 3;
        2'b11: begin
          seen_same_cycle = 1'b1;
          stage = stage == 0 ? 1 : 3;
        end
        default: stage = stage == 3 ? 3 : 2;
      endcase
      if (stage == 3) begin
        fail($sformatf("clear race round %0d: outcome %0d%0d out of order", delay, same_cycle, kept));
        stage = 2;
      end
    end
    $display("clear race outcomes (read in the write cycle, kept):%s", outcomes);
    if (!seen_same_cycle) fail("clear race: no round set RESERVED in the cycle of its clear, or the clear won");
    wait_idle();
    expect_register(BLOCKS_ADDRESS, {14'd0, KIND_INVERSE, 16'd1}, "BLOCKS after the clear race");
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the clear race");
  endtask

  // rst_n alone, twice, in mid-traffic
  task automatic test_core_reset();
    int position;
    int ticket;
    longint release_cycle;
    cycle_limit = 110000;
    start_up();

    // a frame, cut while the body's carriers are under back-pressure
    carrier_policy = READY_RANDOM;
    carrier_ready_percent = 50;
    begin_case("reset_frame");
    position = 0;
    make_writes(position, 0);
    input_stop = beat_count;
    wait (carrier_index >= 1200);
    wait (carrier_held);
    reset_point(0);
    core_reset_assert();
    input_withdraw();
    end_case(block_count - 1);

    // the next case starts in the first cycle after release, with the register
    // file as it was
    begin_case("reset_after");
    ticket = writes_issued;
    skip_written = 1'b1;
    position = 0;
    make_writes(position, 0);
    skip_written = 1'b0;
    if (writes_issued != ticket) fail("case reset_after needs register values other than those of reset_frame");
    ticket = reads_issued;
    queue_read(STATUS_ADDRESS, 2);
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    core_reset_release();
    release_cycle = core_release_cycle;
    input_stop = beat_count;
    queue_read(ID_ADDRESS);
    wait_bus_idle();
    if (!read_results[ticket][STATUS_CORE_RESET]) fail("STATUS.CORE_RESET not set while rst_n is asserted");
    wait_cycles(24);
    check_registers(0, 1'b0, 1'b1);
    check_first_beat(release_cycle, "rst_n during a carrier output");
    carrier_ready_percent = 70;

    // cut again while the CIR loads, at the other phase of reg_clk
    wait (input_next >= block_first_beat[2] + 100);
    reset_point(1);
    core_reset_assert();
    input_withdraw();
    end_case(2);
    begin_case("reset_short");
    repeat (16) @(posedge clk);
    #(period_ns / 4.0);
    core_reset_release();
    input_stop = beat_count;
    queue_read(STATUS_ADDRESS);
    wait_cycles(24);
    check_registers(0, 1'b0, 1'b1);
    send_case(beat_count, 1'b0);
    finish_case();
  endtask

  // the blocks that ended before a reset of the register file no longer count
  task automatic rebase(int ended);
    blocks_base_count = ended > 0 ? (0 - int'(blocks_memory[ended - 1][15:0])) & 32'hffff : 0;
    blocks_base_kind = 2'd0;
    events_cleared_block = ended;
    events_carried = 32'h0;
  endtask

  // reg_rst_n alone, twice, in mid-traffic
  task automatic test_reg_reset();
    int position;
    logic [31:0] control;
    cycle_limit = 90000;
    start_up();

    link_policy = READY_RANDOM;
    link_ready_percent = 70;
    begin_case("reg_frame");
    position = 0;
    make_writes(position, 0);
    control = shadow[CONTROL_ADDRESS[4:2]];
    input_stop = beat_count;

    // a read response and a write address wait when the reset comes
    wait (link_index >= 300);
    r_hold = 1000;
    queue_read(ID_ADDRESS);
    queue_write(SCALE_FWD_ADDRESS, 32'h3, 4'hf, 0, 1000);
    wait (s_axi_rvalid === 1'b1 && aw_full);
    pulse_reg_reset(1);
    r_hold = 0;
    queue_write(CONTROL_ADDRESS, control);
    queue_read(ID_ADDRESS);
    check_first_requests("reg_rst_n during an inverse readout");
    position = 0;
    make_writes(position, 0);
    rebase(1);

    // again while the body loads, at the other phase
    wait (input_next >= block_first_beat[3] + 500);
    pulse_reg_reset(0);
    queue_write(CONTROL_ADDRESS, control);
    queue_read(STATUS_ADDRESS);
    check_first_requests("reg_rst_n during a body load");
    position = 0;
    make_writes(position, 0);
    rebase(3);
    finish_case();
  endtask

  // both resets together from the state the design powers up in, then again in
  // mid-traffic at the other phase
  task automatic test_both_resets();
    int position;
    longint release_cycle;
    cycle_limit = 60000;
    repeat (40) @(posedge clk);

    for (int round = 0; round < 2; round++) begin
      if (round > 0) wait (link_index >= 500);
      reset_point(round);
      armed = 1'b1;
      core_reset_assert();
      reg_reset_assert();
      input_withdraw();
      begin_case("both");
      repeat (16) @(posedge clk);
      #(period_ns / 4.0);
      core_reset_release();
      reg_reset_release();
      release_cycle = core_release_cycle;
      queue_write(CONTROL_ADDRESS, CONTROL_RESET | 32'h1);
      queue_read(ID_ADDRESS);
      input_stop = beat_count;
      check_first_requests($sformatf("both resets, round %0d", round));
      position = 0;
      make_writes(position, 0);
      check_first_beat(release_cycle, $sformatf("both resets, round %0d", round));
      if (round > 0) finish_case();
    end
  endtask

  // reg_rst_n in each cycle around the copy of the configuration at a CIR's
  // first beat: the CIR must use either the written values or the reset values
  task automatic test_config_sweep();
    logic [31:0] events_new;
    logic [31:0] events_old;
    cycle_limit = 130000;
    start_up();
    load_case("sweep_old");
    events_old = event_memory[0];

    for (int offset = -6; offset <= 5; offset++) begin
      int position;
      longint offer_cycle;
      longint assert_cycle;
      longint release_cycle;
      logic [31:0] events;
      string copy;

      between_cases(offset & 1);
      begin_case("sweep_new");
      events_new = event_memory[0];
      position = 0;
      make_writes(position, 0);
      offer_cycle = cycle + 8;
      assert_cycle = offer_cycle + 1 + longint'(offset);
      fork
        begin
          wait_until_cycle(offer_cycle);
          #(period_ns / 4.0);
          input_stop = beat_count;
        end
        begin
          wait_until_cycle(assert_cycle);
          #(period_ns / 4.0);
          reg_reset_assert();
          repeat (16) @(posedge clk);
          #(period_ns / 4.0);
          reg_reset_release();
          release_cycle = cycle;
          queue_write(CONTROL_ADDRESS, CONTROL_RESET | 32'h1);
          queue_read(CONTROL_ADDRESS);
        end
      join
      check_first_requests($sformatf("configuration sweep, offset %0d", offset));
      wait (input_next >= beat_count);
      wait_idle();

      register_read(EVENTS_ADDRESS, events);
      copy = events === events_new ? "written" : events === events_old ? "reset" : "neither";
      $display("configuration sweep: first beat at %0d, reg_rst_n at %0d, released at %0d: EVENTS 0x%03h (%s values)",
               first_accept_cycle - offer_cycle, assert_cycle - offer_cycle, release_cycle - offer_cycle, events, copy);
      if (events !== events_new && events !== events_old) begin
        fail($sformatf("configuration sweep offset %0d: EVENTS 0x%03h matches neither the written (0x%03h) nor the reset (0x%03h) configuration",
                       offset, events, events_new, events_old));
      end else if (first_accept_cycle + 3 <= assert_cycle && events !== events_new) begin
        fail($sformatf("configuration sweep offset %0d: first beat taken %0d cycles before reg_rst_n, yet the reset values served",
                       offset, assert_cycle - first_accept_cycle));
      end else if (first_accept_cycle > release_cycle && events !== events_old) begin
        fail($sformatf("configuration sweep offset %0d: first beat taken after the release, yet the cleared values did not serve", offset));
      end
      expect_register(BLOCKS_ADDRESS, 32'h0000_0001, "BLOCKS after the swept CIR");
      expect_register(STATUS_ADDRESS, 32'h0000_0002, "STATUS after the swept CIR");
      register_write(EVENTS_ADDRESS, 32'hffff_ffff);
    end
  endtask

  // rst_n in each cycle around the end of an inverse readout: the block is
  // counted once or not at all, and counted for sure once its status has crossed
  task automatic test_status_sweep();
    longint span;
    int offsets[$];
    cycle_limit = 130000;
    start_up();

    run_case("status_inverse");
    span = last_link_cycle - first_accept_cycle;
    for (int offset = -2; offset <= 9; offset++) offsets.push_back(offset);
    offsets.push_back(24);

    foreach (offsets[round]) begin
      int offset = offsets[round];
      logic [31:0] blocks_before;
      logic [31:0] blocks_after;
      logic [31:0] events;
      logic [31:0] status;
      int ticket;
      longint target;

      register_read(BLOCKS_ADDRESS, blocks_before);
      begin_case("status_inverse");
      input_stop = beat_count;
      wait (first_accept_cycle >= 0);
      target = first_accept_cycle + span + longint'(offset);
      wait_until_cycle(target);
      #(period_ns / 4.0);
      core_reset_assert();
      ticket = reads_issued;
      queue_read(STATUS_ADDRESS, 2);
      repeat (16) @(posedge clk);
      #(period_ns / 4.0);
      core_reset_release();
      wait_bus_idle();
      if (!read_results[ticket][STATUS_CORE_RESET]) fail("STATUS.CORE_RESET not set while rst_n is asserted");
      wait_cycles(24);
      register_read(STATUS_ADDRESS, status);
      register_read(BLOCKS_ADDRESS, blocks_after);
      register_read(EVENTS_ADDRESS, events);
      $display("status sweep: rst_n %0d cycles after the last link beat: %0d of %0d link beats, BLOCKS 0x%05h to 0x%05h",
               offset, link_index, link_count, blocks_before, blocks_after);
      if (status !== 32'h0) fail($sformatf("status sweep offset %0d: STATUS 0x%0h after the reset", offset, status));
      if ((events & ~event_memory[0]) != 32'h0) begin
        fail($sformatf("status sweep offset %0d: EVENTS 0x%03h beyond those of the block (0x%03h)", offset, events, event_memory[0]));
      end
      if (blocks_after[15:0] == blocks_before[15:0] + 16'd1) begin
        if (blocks_after[17:16] != KIND_INVERSE) fail($sformatf("status sweep offset %0d: BLOCKS.LAST_KIND %0d", offset, blocks_after[17:16]));
      end else if (blocks_after !== blocks_before) begin
        fail($sformatf("status sweep offset %0d: BLOCKS moved from 0x%05h to 0x%05h", offset, blocks_before, blocks_after));
      end else if (offset >= 24) begin
        fail($sformatf("status sweep offset %0d: the block is not counted although it ended %0d cycles before rst_n", offset, offset));
      end
      if (offset < 0 && link_index >= link_count) fail($sformatf("status sweep offset %0d: the last link beat left during rst_n", offset));
      register_write(EVENTS_ADDRESS, 32'hffff_ffff);
      wait_input_ready();
    end
  endtask

  // STATUS.BUSY through an abort and its bank clear (input A), and across the end
  // of a readout while the next block waits in the input registers (input B)
  bit status_polling = 1'b0;

  // A read returns the core's status as it was after the clk edge before its
  // address handshake. The core registers a beat before it sees the first flag,
  // and it ends a readout as the last link beat enters the output buffer, two
  // cycles before the port transfers it. BUSY is therefore judged from 2 cycles
  // after a first beat to 2 cycles before the last link beat, and must read 0
  // from 8 cycles after that beat, the bound within which events follow a
  // readout end.
  localparam int BUSY_RISE = 2;
  localparam int BUSY_EARLY_FALL = 2;
  localparam int BUSY_FALL = 8;

  task automatic poll_status(int delay);
    queue_read(STATUS_ADDRESS, delay);
    while (status_polling) begin
      if (ar_queue.size() < 2) queue_read(STATUS_ADDRESS);
      @(posedge clk);
    end
  endtask

  function automatic void set_beat(int index, bit first, bit last);
    beat_memory[index] = {first, last, 1'b0, KIND_INVERSE, 3'd0, 48'h000_0c0_000_400};
    beat_block[index] = -1;
  endfunction

  function automatic void begin_made_blocks(string name, int beats);
    take_transfers();
    case_name = name;
    beat_count = beats;
    carrier_count = 0;
    link_count = 0;
    write_count = 0;
    block_count = 0;
    restart_case();
  endfunction

  // reads from ticket first on with their address handshake at a clk edge from
  // earliest to latest must show BUSY at due; returns how many were judged
  function automatic int check_busy(string label, int first, longint origin, longint earliest, longint latest, bit due);
    int judged = 0;
    int faults = 0;
    longint first_fault = -1;
    longint last_fault = -1;
    for (int ticket = first; ticket < reads_done; ticket++) begin
      longint taken;
      logic [31:0] status;
      if (!read_cycles.exists(ticket) || read_results[ticket][34]) continue;
      taken = read_cycles[ticket];
      status = read_results[ticket][31:0];
      if (taken < earliest || taken > latest) continue;
      judged++;
      if (status[STATUS_BUSY] !== due) begin
        stream_fail(faults, $sformatf("input %s: STATUS 0x%08h read at cycle %0d (first beat + %0d), BUSY %0d where %0d is due",
                                      label, status, taken, taken - origin, status[STATUS_BUSY], due));
        if (first_fault < 0) first_fault = taken;
        last_fault = taken;
      end
    end
    if (faults > 0) begin
      fail($sformatf("input %s: BUSY not %0d on %0d of %0d reads, first beat + %0d to + %0d", label, due, faults, judged,
                     first_fault - origin, last_fault - origin));
    end
    return judged;
  endfunction

  function automatic int count_reads(int first, longint earliest, longint latest);
    int count = 0;
    for (int ticket = first; ticket < reads_done; ticket++) begin
      if (read_cycles.exists(ticket) && read_cycles[ticket] >= earliest && read_cycles[ticket] <= latest) count++;
    end
    return count;
  endfunction

  // The link beats of these blocks have no model output, so they are taken
  // without comparison. Each round starts at a rising clk edge at which reg_clk
  // falls, so that the beats and the reads keep their place in every round.
  task automatic test_status_busy();
    bit [32:0] covered = '0;
    cycle_limit = 25000;
    start_up();
    carrier_policy = READY_ALWAYS;
    link_policy = READY_ALWAYS;
    link_unreferenced = 1'b1;

    // input A: four beats of an inverse block, then a one-beat inverse block that aborts it
    begin
      int first;
      longint origin;
      longint abort;
      longint readout_end;

      begin_made_blocks("busy_abort", 5);
      set_beat(0, 1'b1, 1'b0);
      for (int index = 1; index < 4; index++) set_beat(index, 1'b0, 1'b0);
      set_beat(4, 1'b1, 1'b1);
      first = reads_issued;
      do @(posedge clk); while (reg_clk != 1'b0);
      status_polling = 1'b1;
      fork
        poll_status(0);
      join_none
      input_stop = beat_count;
      wait (input_next >= beat_count);
      origin = first_accept_cycle;
      abort = input_last_accept;
      if (abort != origin + 4) fail($sformatf("input A: aborting beat taken at first beat + %0d, not + 4", abort - origin));

      wait (last_link_cycle >= 0);
      readout_end = last_link_cycle;
      wait_until_cycle(readout_end + 64);
      status_polling = 1'b0;
      wait_bus_idle();
      $display("status busy: input A, aborting beat at + %0d, last link beat at + %0d", abort - origin,
               readout_end - origin);

      void'(check_busy("A", first, origin, origin + BUSY_RISE, readout_end - BUSY_EARLY_FALL, 1'b1));
      if (count_reads(first, abort + 1, abort + 512) == 0) fail("input A: no STATUS read during the bank clear");
      if (check_busy("A", first, origin, readout_end + BUSY_FALL, cycle, 1'b0) == 0) begin
        fail("input A: no STATUS read after the readout");
      end
    end

    // input B: a one-beat inverse block, then the first beat of the next block,
    // which waits until the readout ends. The second round moves the reads by one
    // reg_clk cycle, so that the two rounds read at every reg_clk edge near the end.
    for (int round = 0; round < 2; round++) begin
      int first;
      longint origin;
      longint readout_end;

      between_cases();
      begin_made_blocks("busy_wait", 2);
      set_beat(0, 1'b1, 1'b1);
      set_beat(1, 1'b1, 1'b0);
      first = reads_issued;
      do @(posedge clk); while (reg_clk != 1'b0);
      status_polling = 1'b1;
      fork
        poll_status(round);
      join_none
      input_stop = beat_count;
      wait (input_next >= beat_count);
      origin = first_accept_cycle;
      if (input_last_accept != origin + 1) begin
        fail($sformatf("input B: second first beat taken at first beat + %0d, not + 1", input_last_accept - origin));
      end

      wait (last_link_cycle >= 0);
      readout_end = last_link_cycle;
      wait_until_cycle(readout_end + 64);
      status_polling = 1'b0;
      wait_bus_idle();
      $display("status busy: input B round %0d, last link beat at + %0d", round, readout_end - origin);

      if (check_busy("B", first, origin, origin + BUSY_RISE, cycle, 1'b1) == 0) fail("input B: no STATUS read");
      for (int offset = -16; offset <= 16; offset++) begin
        if (count_reads(first, readout_end + offset, readout_end + offset) > 0) covered[offset + 16] = 1'b1;
      end
    end

    // together the rounds must read at every reg_clk edge, one clk edge in two
    for (int offset = -16; offset < 16; offset++) begin
      if (!covered[offset + 16] && !covered[offset + 17]) begin
        fail($sformatf("input B: neither round read STATUS %0d or %0d cycles from the last link beat", offset, offset + 1));
      end
    end

    // the rst_n of between_cases ends the waiting block
    between_cases();
    expect_register(STATUS_ADDRESS, 32'h0, "STATUS after the core reset that ends input B");
    link_unreferenced = 1'b0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "taps": test_taps();
      "fullscale": test_fullscale();
      "rounding": test_rounding();
      "drops": test_drops();
      "config": test_config();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "config_sweep": test_config_sweep();
      "status_sweep": test_status_sweep();
      "status_busy": test_status_busy();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask
