  // every gate's enable, GATE or SCE, in one vector

  localparam int BANK_WORDS = 512;
  localparam int GATES = 59;
  localparam int PASS_KIND_BASE = 2;
  localparam int TRAIL = 8;
  localparam int LANE = 9;
  localparam int READOUT_LANE = 10;
  localparam int EQUALIZER = 11;
  localparam int DIVIDER = 12;
  localparam int INPUT_MAPPER = 13;
  localparam int BANK_WRITE_BASE = 14;
  localparam int BANK_READ_BASE = 22;
  localparam int CARRIER_ENTRY_BASE = 30;
  localparam int LINK_ENTRY_BASE = 49;

  logic [GATES-1:0] gate_enables;

  assign gate_enables[0] = dut.u_radix[0].u_unit.u_clock_gate.u_icg.GATE | dut.u_radix[0].u_unit.u_clock_gate.u_icg.SCE;
  assign gate_enables[1] = dut.u_radix[1].u_unit.u_clock_gate.u_icg.GATE | dut.u_radix[1].u_unit.u_clock_gate.u_icg.SCE;
  assign gate_enables[PASS_KIND_BASE +: 6] = pass_kind_gate | pass_kind_test;
  assign gate_enables[TRAIL] = dut.u_bank_scheduler.u_trail_gate.u_icg.GATE
                             | dut.u_bank_scheduler.u_trail_gate.u_icg.SCE;
  assign gate_enables[LANE] = dut.u_read_crossbar.u_lane_gate.u_icg.GATE | dut.u_read_crossbar.u_lane_gate.u_icg.SCE;
  assign gate_enables[READOUT_LANE] = dut.u_read_crossbar.u_readout_gate.u_icg.GATE
                                    | dut.u_read_crossbar.u_readout_gate.u_icg.SCE;
  assign gate_enables[EQUALIZER] = dut.u_equalizer.u_clock_gate.u_icg.GATE | dut.u_equalizer.u_clock_gate.u_icg.SCE;
  assign gate_enables[DIVIDER] = dut.u_equalizer.u_divider_gate.u_icg.GATE | dut.u_equalizer.u_divider_gate.u_icg.SCE;
  assign gate_enables[INPUT_MAPPER] = dut.u_input_mapper.u_clock_gate.u_icg.GATE
                                    | dut.u_input_mapper.u_clock_gate.u_icg.SCE;
  assign gate_enables[BANK_WRITE_BASE +: BANKS] = bank_write_gate | bank_write_test;
  assign gate_enables[BANK_READ_BASE +: BANKS] = bank_read_gate | bank_read_test;
  assign gate_enables[CARRIER_ENTRY_BASE +: CARRIER_ENTRIES] = carrier_entry_gate | carrier_entry_test;
  assign gate_enables[LINK_ENTRY_BASE +: LINK_ENTRIES] = link_entry_gate | link_entry_test;

  function automatic string gate_name(int index);
    if (index < PASS_KIND_BASE) return $sformatf("u_radix[%0d]", index);
    if (index < TRAIL) begin
      return $sformatf("u_radix[%0d].u_unit.%s", (index - PASS_KIND_BASE) / 3,
                       PASS_KIND_NAMES[(index - PASS_KIND_BASE) % 3]);
    end
    if (index == TRAIL) return "u_bank_scheduler.u_trail_gate";
    if (index == LANE) return "u_read_crossbar.u_lane_gate";
    if (index == READOUT_LANE) return "u_read_crossbar.u_readout_gate";
    if (index == EQUALIZER) return "u_equalizer";
    if (index == DIVIDER) return "u_equalizer.u_divider_gate";
    if (index == INPUT_MAPPER) return "u_input_mapper";
    if (index < BANK_READ_BASE) return $sformatf("u_bank[%0d].u_memory.u_write_gate", index - BANK_WRITE_BASE);
    if (index < CARRIER_ENTRY_BASE) return $sformatf("u_bank[%0d].u_memory.u_read_gate", index - BANK_READ_BASE);
    if (index < LINK_ENTRY_BASE) return $sformatf("u_carrier_output.u_buffer.u_entry[%0d]", index - CARRIER_ENTRY_BASE);
    return $sformatf("u_link_output.u_buffer.u_entry[%0d]", index - LINK_ENTRY_BASE);
  endfunction

  // gates that no beat can open before the given event at the ports
  function automatic logic [GATES-1:0] gate_range(int base, int count);
    logic [GATES-1:0] mask;
    mask = '0;
    for (int index = base; index < base + count; index++) mask[index] = 1'b1;
    return mask;
  endfunction

  localparam logic [GATES-1:0] ALL_GATES = '1;
  logic [GATES-1:0] transform_gates;
  logic [GATES-1:0] equalizer_gates;
  logic [GATES-1:0] bank_write_gates;
  logic [GATES-1:0] carrier_gates;
  logic [GATES-1:0] link_gates;

  initial begin
    transform_gates = gate_range(0, TRAIL + 2) | gate_range(BANK_READ_BASE, BANKS);
    equalizer_gates = gate_range(READOUT_LANE, 2);
    bank_write_gates = gate_range(BANK_WRITE_BASE, BANKS);
    carrier_gates = gate_range(CARRIER_ENTRY_BASE, CARRIER_ENTRIES);
    link_gates = gate_range(LINK_ENTRY_BASE, LINK_ENTRIES);
  end

  // the gates open when a reset comes, for the log
  function automatic string open_gates(logic [GATES-1:0] enables);
    string text;
    text = "";
    for (int index = 0; index < BANK_WRITE_BASE; index++) begin
      if (enables[index] === 1'b1) text = {text, " ", gate_name(index)};
    end
    return $sformatf("%s, %0d bank write, %0d bank read, %0d carrier entry and %0d link entry gates", text,
                     $countones(enables[BANK_WRITE_BASE +: BANKS]), $countones(enables[BANK_READ_BASE +: BANKS]),
                     $countones(enables[CARRIER_ENTRY_BASE +: CARRIER_ENTRIES]),
                     $countones(enables[LINK_ENTRY_BASE +: LINK_ENTRIES]));
  endfunction

  function automatic void check_closed(logic [GATES-1:0] closed, string reason);
    for (int index = 0; index < GATES; index++) begin
      if (closed[index]) begin
        checks++;
        if (gate_enables[index] !== 1'b0) begin
          stream_fail(quiet_faults, $sformatf("clock gate %s enable %b %s", gate_name(index), gate_enables[index],
                                              reason));
        end
      end
    end
  endfunction

  // The SRAM models are read once the first beat after a release is taken,
  // when the clear must have zeroed every word of every bank.
  bit bank_probe = 1'b0;

  for (genvar i = 0; i < BANKS; i++) begin : bank_contents
    always @(posedge bank_probe) begin
      int dirty;
      dirty = 0;
      for (int address = 0; address < BANK_WORDS; address++) begin
        if (dut.u_bank[i].u_memory.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== 32'h0) dirty++;
      end
      checks++;
      if (dirty != 0) begin
        fail($sformatf("bank %0d holds %0d words other than zero when the first beat after the release is taken",
                       i, dirty));
      end
    end
  end

  function automatic bit payload_clear();
    return {carrier_i, carrier_q, carrier_csi, carrier_last} === '0 && {sync_out_data, sync_out_last} === '0;
  endfunction

  function automatic string payload_text();
    return $sformatf("carrier %h link %h", {carrier_last, carrier_csi, carrier_q, carrier_i},
                     {sync_out_last, sync_out_data});
  endfunction

  // reset lengths at the pins

  localparam int CORE_RESET_MINIMUM = 16;
  localparam int REGISTER_RESET_MINIMUM = 8;

  realtime core_reset_fall = -1.0;
  realtime register_reset_fall = -1.0;
  int core_reset_edges = 0;
  int register_reset_edges = 0;

  function automatic bit same_time(realtime first, realtime second);
    return first - second < 0.0005 && second - first < 0.0005;
  endfunction

  always @(posedge clk) if (rst_n === 1'b0) core_reset_edges++;
  always @(posedge reg_clk) if (reg_rst_n === 1'b0) register_reset_edges++;

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    core_reset_edges = 0;
  end

  always @(negedge reg_rst_n) begin
    register_reset_fall = $realtime;
    register_reset_edges = 0;
  end

  always @(posedge rst_n) if (core_reset_fall >= 0.0) begin
    checks++;
    if (core_reset_edges != CORE_RESET_MINIMUM
        || !same_time($realtime - core_reset_fall, CORE_RESET_MINIMUM * PERIOD_NS)) begin
      fail($sformatf("rst_n held for %0d clk edges (%0.3f ns), not the minimum of %0d (%0.3f ns)", core_reset_edges,
                     $realtime - core_reset_fall, CORE_RESET_MINIMUM, CORE_RESET_MINIMUM * PERIOD_NS));
    end
  end

  always @(posedge reg_rst_n) if (register_reset_fall >= 0.0) begin
    checks++;
    if (register_reset_edges != REGISTER_RESET_MINIMUM
        || !same_time($realtime - register_reset_fall, 2 * REGISTER_RESET_MINIMUM * PERIOD_NS)) begin
      fail($sformatf("reg_rst_n held for %0d reg_clk edges (%0.3f ns), not the minimum of %0d (%0.3f ns)",
                     register_reset_edges, $realtime - register_reset_fall, REGISTER_RESET_MINIMUM,
                     2 * REGISTER_RESET_MINIMUM * PERIOD_NS));
    end
  end

  // edge ahead of a core reset

  // The included checks compare the trail and bank gates a cycle late and skip
  // that comparison across a core reset, so the enables before the last edge
  // ahead of rst_n are compared here. This must run after that edge and before
  // rst_n falls, because the scheduler's read enables clear with the reset.
  function automatic string last_edge_text();
    return $sformatf("trail %b, %0d bank write and %0d bank read gates", held_trail_gate | held_trail_test,
                     $countones(held_write_gate | held_write_test), $countones(held_read_gate | held_read_test));
  endfunction

  function automatic void check_last_edge();
    logic pass_read;
    longint last_read;

    if (!gates_armed || dut.core_reset_n !== 1'b1) return;
    checks += 1 + 2 * BANKS;
    if (!held_valid) begin
      fail("no gate enables were kept at the sample point before the edge ahead of rst_n");
      return;
    end

    pass_read = |dut.u_bank_scheduler.read_enable && !dut.u_bank_scheduler.read_readout;
    last_read = pass_read === 1'b1 ? cycle : pass_read_edge;
    check_gate_edge("u_bank_scheduler.u_trail_gate", held_trail_gate, held_trail_test,
                    last_read >= 0 && cycle - last_read <= TRAIL_EDGES, cycle);
    for (int i = 0; i < BANKS; i++) begin
      check_gate_edge($sformatf("u_bank[%0d].u_memory.u_write_gate", i), held_write_gate[i], held_write_test[i],
                      bank_writing[i], cycle);
      check_gate_edge($sformatf("u_bank[%0d].u_memory.u_read_gate", i), held_read_gate[i], held_read_test[i],
                      bank_reading[i], cycle);
    end
  endfunction

  // valid and data held while ready is low

  bit carrier_held = 1'b0;
  bit link_held = 1'b0;
  logic [40:0] carrier_held_word = '0;
  logic [64:0] link_held_word = '0;

  function automatic void check_held_outputs();
    if (carrier_held) begin
      checks++;
      if (carrier_valid !== 1'b1 || {carrier_last, carrier_csi, carrier_q, carrier_i} !== carrier_held_word) begin
        fail($sformatf("carrier_valid %b and word %h while carrier_ready was low, %h held before", carrier_valid,
                       {carrier_last, carrier_csi, carrier_q, carrier_i}, carrier_held_word));
      end
    end
    if (link_held) begin
      checks++;
      if (sync_out_valid !== 1'b1 || {sync_out_last, sync_out_data} !== link_held_word) begin
        fail($sformatf("sync_out_valid %b and beat %h while sync_out_ready was low, %h held before", sync_out_valid,
                       {sync_out_last, sync_out_data}, link_held_word));
      end
    end
    carrier_held = rst_n === 1'b1 && carrier_valid === 1'b1 && !carrier_ready;
    link_held = rst_n === 1'b1 && sync_out_valid === 1'b1 && !sync_out_ready;
    carrier_held_word = {carrier_last, carrier_csi, carrier_q, carrier_i};
    link_held_word = {sync_out_last, sync_out_data};
  endfunction
