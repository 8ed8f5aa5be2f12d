  // clock gates

  // A gate passes the nine edges after the cycles of its window, eight of them
  // from the transform control's tail count and one because its enable is a
  // register.
  localparam int GATE_TAIL_EDGES = 9;

  bit gates_armed = 1'b0;
  int gate_faults = 0;
  longint transform_cycle = -1;
  longint readout_cycle = -1;

  function automatic void check_gate(string name, logic gate, logic test_enable, logic due);
    if ((gate | test_enable) !== due) begin
      stream_fail(gate_faults, $sformatf("clock gate %s enable %b (GATE %b, SCE %b), the rule gives %b",
                                         name, gate | test_enable, gate, test_enable, due));
    end
  endfunction

  function automatic void check_gate_edge(string name, logic gate, logic test_enable, logic due, longint clock_edge);
    if ((gate | test_enable) !== due) begin
      stream_fail(gate_faults, $sformatf("clock gate %s enable %b (GATE %b, SCE %b) before edge %0d, the rule gives %b",
                                         name, gate | test_enable, gate, test_enable, clock_edge, due));
    end
  endfunction

  // gate pins of the generated instances
  localparam int RADIX_COUNT = 2;
  localparam int CARRIER_ENTRIES = 19;
  localparam int LINK_ENTRIES = 10;
  localparam int BANKS = 8;

  logic [CARRIER_ENTRIES-1:0] carrier_entry_gate;
  logic [CARRIER_ENTRIES-1:0] carrier_entry_test;
  logic [LINK_ENTRIES-1:0] link_entry_gate;
  logic [LINK_ENTRIES-1:0] link_entry_test;
  logic [BANKS-1:0] bank_write_gate;
  logic [BANKS-1:0] bank_write_test;
  logic [BANKS-1:0] bank_read_gate;
  logic [BANKS-1:0] bank_read_test;
  logic [BANKS-1:0] bank_writing;
  logic [BANKS-1:0] bank_reading;
  logic [RADIX_COUNT-1:0][2:0] pass_kind_gate;
  logic [RADIX_COUNT-1:0][2:0] pass_kind_test;

  for (genvar k = 0; k < CARRIER_ENTRIES; k++) begin : carrier_entry_pins
    assign carrier_entry_gate[k] = dut.u_carrier_output.u_buffer.u_entry[k].u_clock_gate.u_icg.GATE;
    assign carrier_entry_test[k] = dut.u_carrier_output.u_buffer.u_entry[k].u_clock_gate.u_icg.SCE;
  end

  for (genvar k = 0; k < LINK_ENTRIES; k++) begin : link_entry_pins
    assign link_entry_gate[k] = dut.u_link_output.u_buffer.u_entry[k].u_clock_gate.u_icg.GATE;
    assign link_entry_test[k] = dut.u_link_output.u_buffer.u_entry[k].u_clock_gate.u_icg.SCE;
  end

  // the macro pins show the edges at which a bank took a write or a read
  for (genvar i = 0; i < BANKS; i++) begin : bank_pins
    assign bank_write_gate[i] = dut.u_bank[i].u_memory.u_write_gate.u_icg.GATE;
    assign bank_write_test[i] = dut.u_bank[i].u_memory.u_write_gate.u_icg.SCE;
    assign bank_read_gate[i] = dut.u_bank[i].u_memory.u_read_gate.u_icg.GATE;
    assign bank_read_test[i] = dut.u_bank[i].u_memory.u_read_gate.u_icg.SCE;
    assign bank_writing[i] = dut.u_bank[i].u_memory.u_sram.A_MEN & dut.u_bank[i].u_memory.u_sram.A_WEN;
    assign bank_reading[i] = dut.u_bank[i].u_memory.u_sram.B_MEN & dut.u_bank[i].u_memory.u_sram.B_REN;
  end

  for (genvar i = 0; i < RADIX_COUNT; i++) begin : pass_kind_pins
    assign pass_kind_gate[i] = {dut.u_radix[i].u_unit.u_wide_gate.u_icg.GATE,
                                dut.u_radix[i].u_unit.u_twiddle_gate.u_icg.GATE,
                                dut.u_radix[i].u_unit.u_narrow_gate.u_icg.GATE};
    assign pass_kind_test[i] = {dut.u_radix[i].u_unit.u_wide_gate.u_icg.SCE,
                                dut.u_radix[i].u_unit.u_twiddle_gate.u_icg.SCE,
                                dut.u_radix[i].u_unit.u_narrow_gate.u_icg.SCE};
  end

  // readout buffer entries

  int carrier_slot = 0;
  int link_slot = 0;

  function automatic void check_entry_gates(logic core_running);
    logic carrier_push;
    logic link_push;

    if (!core_running) begin
      carrier_slot = 0;
      link_slot = 0;
    end

    carrier_push = dut.u_equalizer.carrier_valid;
    link_push = dut.u_bank_scheduler.link_valid;
    for (int k = 0; k < CARRIER_ENTRIES; k++) begin
      check_gate_edge($sformatf("u_carrier_output.u_buffer.u_entry[%0d]", k), carrier_entry_gate[k],
                      carrier_entry_test[k], carrier_push && carrier_slot == k, cycle + 1);
    end
    for (int k = 0; k < LINK_ENTRIES; k++) begin
      check_gate_edge($sformatf("u_link_output.u_buffer.u_entry[%0d]", k), link_entry_gate[k],
                      link_entry_test[k], link_push && link_slot == k, cycle + 1);
    end

    if (carrier_push === 1'b1) carrier_slot = (carrier_slot + 1) % CARRIER_ENTRIES;
    if (link_push === 1'b1) link_slot = (link_slot + 1) % LINK_ENTRIES;
  endfunction

  // write-back trail, crossbar lanes and bank wrappers

  // The trail gate passes edges 0 to 11 after a pass read, and each lane gate
  // passes edge 4 after a read of its kind.
  localparam int TRAIL_EDGES = 11;
  localparam int LANE_EDGE = 4;

  longint pass_read_edge = -1;
  bit [LANE_EDGE-1:0] pass_reads = '0;
  bit [LANE_EDGE-1:0] readout_reads = '0;

  // The trail and bank gates must be open for the edge that makes the read or
  // write, which shows only in the state after that edge. Their enables are kept
  // for a cycle and checked then.
  bit held_valid = 1'b0;
  logic held_trail_gate;
  logic held_trail_test;
  logic [BANKS-1:0] held_write_gate;
  logic [BANKS-1:0] held_write_test;
  logic [BANKS-1:0] held_read_gate;
  logic [BANKS-1:0] held_read_test;

  function automatic void check_bank_loop_gates(logic core_running);
    logic pass_read;
    logic readout_read;

    if (!core_running) begin
      pass_read_edge = -1;
      pass_reads = '0;
      readout_reads = '0;
    end

    // reads made at the edge just passed
    pass_read = |dut.u_bank_scheduler.read_enable && !dut.u_bank_scheduler.read_readout;
    readout_read = |dut.u_bank_scheduler.read_enable && dut.u_bank_scheduler.read_readout;
    if (core_running && pass_read === 1'b1) pass_read_edge = cycle;

    // enables before that edge, skipped where a reset has cleared the state since
    if (held_valid && core_running) begin
      check_gate_edge("u_bank_scheduler.u_trail_gate", held_trail_gate, held_trail_test,
                      pass_read_edge >= 0 && cycle - pass_read_edge <= TRAIL_EDGES, cycle);
      for (int i = 0; i < BANKS; i++) begin
        check_gate_edge($sformatf("u_bank[%0d].u_memory.u_write_gate", i), held_write_gate[i], held_write_test[i],
                        bank_writing[i], cycle);
        check_gate_edge($sformatf("u_bank[%0d].u_memory.u_read_gate", i), held_read_gate[i], held_read_test[i],
                        bank_reading[i], cycle);
      end
    end

    if (!core_running) begin
      check_gate_edge("u_bank_scheduler.u_trail_gate", dut.u_bank_scheduler.u_trail_gate.u_icg.GATE,
                      dut.u_bank_scheduler.u_trail_gate.u_icg.SCE, 1'b0, cycle + 1);
      for (int i = 0; i < BANKS; i++) begin
        check_gate_edge($sformatf("u_bank[%0d].u_memory.u_write_gate", i), bank_write_gate[i], bank_write_test[i],
                        1'b0, cycle + 1);
        check_gate_edge($sformatf("u_bank[%0d].u_memory.u_read_gate", i), bank_read_gate[i], bank_read_test[i],
                        1'b0, cycle + 1);
      end
    end

    held_valid = 1'b1;
    held_trail_gate = dut.u_bank_scheduler.u_trail_gate.u_icg.GATE;
    held_trail_test = dut.u_bank_scheduler.u_trail_gate.u_icg.SCE;
    held_write_gate = bank_write_gate;
    held_write_test = bank_write_test;
    held_read_gate = bank_read_gate;
    held_read_test = bank_read_test;

    if (core_running) begin
      pass_reads = {pass_reads[LANE_EDGE-2:0], pass_read === 1'b1};
      readout_reads = {readout_reads[LANE_EDGE-2:0], readout_read === 1'b1};
    end
    check_gate_edge("u_read_crossbar.u_lane_gate", dut.u_read_crossbar.u_lane_gate.u_icg.GATE,
                    dut.u_read_crossbar.u_lane_gate.u_icg.SCE, pass_reads[LANE_EDGE-1], cycle + 1);
    check_gate_edge("u_read_crossbar.u_readout_gate", dut.u_read_crossbar.u_readout_gate.u_icg.GATE,
                    dut.u_read_crossbar.u_readout_gate.u_icg.SCE, readout_reads[LANE_EDGE-1], cycle + 1);
  endfunction

  // pass-kind gates of the radix units and the divider gate

  // The radix units take the index of pass k at edge 3 after pass k starts, and
  // keep 5 between transforms. A CIR readout opens the divider gate from edge 11
  // to edge 3802 after its start, and ends at edge 3806.
  localparam int PASS_INDEX_DELAY = 3;
  localparam int DIVIDER_OPEN = 11;
  localparam int DIVIDER_CLOSE = 3802;
  localparam int CIR_READOUT_EDGES = 3806;

  // narrow, twiddle and wide, as bits 0 to 2 of the pins
  localparam bit [5:0] PASS_KIND_PASSES[3] = '{6'b001111, 6'b001110, 6'b110000};
  localparam string PASS_KIND_NAMES[3] = '{"u_narrow_gate", "u_twiddle_gate", "u_wide_gate"};

  int radix_pass = 0;
  int pending_pass = 0;
  longint pending_pass_edge = -1;
  bit transform_passing = 1'b0;
  int control_pass = 0;
  logic held_radix_due = 1'b0;
  int held_radix_pass = 0;

  bit control_readout = 1'b0;
  longint cir_readout_edge = -1;

  function automatic void check_pass_gates(logic core_running, logic radix_due);
    logic passing;
    logic reading_out;
    int pass_now;

    if (!core_running) begin
      radix_pass = 0;
      pending_pass_edge = -1;
      transform_passing = 1'b0;
      control_readout = 1'b0;
      cir_readout_edge = -1;
      held_radix_due = 1'b0;
      radix_due = 1'b0;
    end

    // pass starts and readout starts, from the transform control's state
    passing = dut.u_transform_control.state == dut.u_transform_control.STATE_PASS;
    reading_out = dut.u_transform_control.state == dut.u_transform_control.STATE_READOUT;
    pass_now = int'(dut.u_transform_control.pass_index);
    if (pending_pass_edge == cycle) radix_pass = pending_pass;
    if (core_running && passing === 1'b1 && (!transform_passing || pass_now != control_pass)) begin
      pending_pass = pass_now;
      pending_pass_edge = cycle + PASS_INDEX_DELAY;
    end
    if (core_running && reading_out === 1'b1 && !control_readout
        && dut.u_transform_control.kind == KIND_CIR) begin
      cir_readout_edge = cycle;
    end
    if (core_running && reading_out === 1'b0 && control_readout && cir_readout_edge >= 0) begin
      if (cycle - cir_readout_edge != CIR_READOUT_EDGES) begin
        fail($sformatf("CIR readout from edge %0d ended at edge %0d, the divider gate rule takes edge %0d",
                       cir_readout_edge, cycle, cir_readout_edge + CIR_READOUT_EDGES));
      end
      cir_readout_edge = -1;
    end
    transform_passing = core_running && passing === 1'b1;
    control_readout = core_running && reading_out === 1'b1;
    control_pass = pass_now;

    for (int i = 0; i < RADIX_COUNT; i++) begin
      for (int gate = 0; gate < 3; gate++) begin
        check_gate_edge($sformatf("u_radix[%0d].u_unit.%s", i, PASS_KIND_NAMES[gate]), pass_kind_gate[i][gate],
                        pass_kind_test[i][gate], held_radix_due && PASS_KIND_PASSES[gate][held_radix_pass], cycle + 1);
      end
    end

    check_gate_edge("u_equalizer.u_divider_gate", dut.u_equalizer.u_divider_gate.u_icg.GATE,
                    dut.u_equalizer.u_divider_gate.u_icg.SCE,
                    cir_readout_edge >= 0 && cycle + 1 - cir_readout_edge >= DIVIDER_OPEN
                    && cycle + 1 - cir_readout_edge <= DIVIDER_CLOSE, cycle + 1);

    held_radix_due = radix_due;
    held_radix_pass = radix_pass;
  endfunction

  always @(sample_point) begin
    logic transforming;
    logic equalizing;
    logic consuming;
    logic radix_due;
    logic equalizer_due;
    logic input_due;

    if (armed && dut.core_reset_n === 1'b0) gates_armed = 1'b1;

    if (gates_armed && scan_en === 1'b0 && test_mode === 1'b0) begin
      if (dut.core_reset_n !== 1'b1) begin
        transform_cycle = -1;
        readout_cycle = -1;
      end

      // windows of the transform control
      transforming = dut.u_transform_control.state == dut.u_transform_control.STATE_SETTLE
                   || dut.u_transform_control.state == dut.u_transform_control.STATE_PASS;
      equalizing = dut.u_transform_control.state == dut.u_transform_control.STATE_READOUT
                 && dut.u_transform_control.kind != KIND_INVERSE;

      // beat leaving the input register
      consuming = dut.u_input_mapper.head_valid
                && dut.u_input_mapper.state != dut.u_input_mapper.STATE_WAIT
                && !(dut.u_input_mapper.head.first
                     && (dut.u_input_mapper.state == dut.u_input_mapper.STATE_LOAD
                         || dut.u_input_mapper.state == dut.u_input_mapper.STATE_DROP));

      radix_due = transform_cycle >= 0 && cycle - transform_cycle <= GATE_TAIL_EDGES;
      equalizer_due = readout_cycle >= 0 && cycle - readout_cycle <= GATE_TAIL_EDGES;
      input_due = (sync_in_valid && sync_in_ready) || consuming;

      check_gate("u_radix[0]", dut.u_radix[0].u_unit.u_clock_gate.u_icg.GATE,
                 dut.u_radix[0].u_unit.u_clock_gate.u_icg.SCE, radix_due);
      check_gate("u_radix[1]", dut.u_radix[1].u_unit.u_clock_gate.u_icg.GATE,
                 dut.u_radix[1].u_unit.u_clock_gate.u_icg.SCE, radix_due);
      check_gate("u_equalizer", dut.u_equalizer.u_clock_gate.u_icg.GATE,
                 dut.u_equalizer.u_clock_gate.u_icg.SCE, equalizer_due);
      check_gate("u_input_mapper", dut.u_input_mapper.u_clock_gate.u_icg.GATE,
                 dut.u_input_mapper.u_clock_gate.u_icg.SCE, input_due);

      if (transforming === 1'b1) transform_cycle = cycle;
      if (equalizing === 1'b1) readout_cycle = cycle;

      check_entry_gates(dut.core_reset_n === 1'b1);
      check_bank_loop_gates(dut.core_reset_n === 1'b1);
      check_pass_gates(dut.core_reset_n === 1'b1, radix_due);
    end else begin
      held_valid = 1'b0;
    end
  end
