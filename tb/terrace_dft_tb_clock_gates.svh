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
    end
  end
