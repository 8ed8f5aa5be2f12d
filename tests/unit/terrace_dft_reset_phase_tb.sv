`timescale 1ns / 1ps

module terrace_dft_reset_phase_tb;

  import terrace_dft_tb_pkg::*;
  import vector_files_pkg::*;

  localparam real PERIOD_NS = 7.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 8;
  localparam int READY_EDGE = 517;
  localparam int CLEAR_WRITES = 512;
  localparam int BUS_READY_EDGE = 3;
  localparam int ENABLE_SETTLE = 8;
  localparam longint CYCLE_LIMIT = 400000;
  localparam logic [31:0] ENABLE = 32'h5;
  localparam int GROUPS = 10;

  // groups that take a reset, and edges from the event that times it
  localparam int READOUT_GROUP = 0;
  localparam int LOAD_GROUP = 1;
  localparam int CORE_GROUP = 3;
  localparam int CARRIER_STALL_GROUP = 5;
  localparam int LINK_STALL_GROUP = 6;
  localparam int CLEAR_GROUP = 7;
  localparam int BOTH_GROUP = 8;
  localparam int REGISTER_RESET_EDGE = 500;
  localparam int CARRIER_STALL_EDGE = 1000;
  localparam int CARRIER_RESET_EDGE = 1300;
  localparam int LINK_STALL_EDGE = 300;
  localparam int LINK_RESET_EDGE = 600;
  localparam int STALL_AFTER_RELEASE = 100;
  localparam int CLEAR_RESET_EDGE = 500;
  localparam int BOTH_RESET_EDGE = 1000;
  localparam int CLEAR_PIPELINE = 3;
  localparam logic [31:0] UNANSWERED_WRITE = 32'h0000_0555;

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
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  terrace_dft dut (.*);

  longint cycle = 0;
  longint reg_edge = 0;
  event sample_point;
  bit armed = 1'b0;
  int phase = 0;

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
      if (reg_clk) reg_edge++;
      cycle++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  `include "terrace_dft_tb_clock_gates.svh"
  `include "terrace_dft_reset_checks.svh"

  // vectors

  vector_word_t group_lines[$];
  vector_word_t setting_lines[$];
  vector_word_t beat_lines[$];
  vector_word_t carrier_lines[$];
  vector_word_t link_lines[$];
  string vectors;

  int group_first[GROUPS + 1];
  longint carriers_after[GROUPS];
  longint links_after[GROUPS];

  task automatic load_vectors();
    bit good;

    good = read_vectors(vectors, "groups.hex", 28, group_lines);
    good &= read_vectors(vectors, "settings.hex", 11, setting_lines);
    good &= read_vectors(vectors, "beats.hex", 14, beat_lines);
    good &= read_vectors(vectors, "carriers.hex", 11, carrier_lines);
    good &= read_vectors(vectors, "link.hex", 17, link_lines);
    if (!good) $fatal(1, "vectors in %s refused", vectors);

    if (group_lines.size() != GROUPS) begin
      $fatal(1, "vectors in %s: %0d groups, not %0d", vectors, group_lines.size(), GROUPS);
    end
    group_first[0] = 0;
    for (int group = 0; group < GROUPS; group++) begin
      group_first[group + 1] = group_first[group] + int'(group_lines[group][95:80]);
      carriers_after[group] = (group > 0 ? carriers_after[group - 1] : 0) + group_lines[group][79:64];
      links_after[group] = (group > 0 ? links_after[group - 1] : 0) + group_lines[group][63:48];
    end
    if (group_first[GROUPS] != beat_lines.size() || carriers_after[GROUPS - 1] != carrier_lines.size()
        || links_after[GROUPS - 1] != link_lines.size()) begin
      $fatal(1, "vectors in %s: the groups give %0d beats, %0d carriers and %0d link beats, %s %0d, %0d and %0d",
             vectors, group_first[GROUPS], carriers_after[GROUPS - 1], links_after[GROUPS - 1], "the files",
             beat_lines.size(), carrier_lines.size(), link_lines.size());
    end
    foreach (group_lines[group]) begin
      if (group_lines[group][111:96] >= group_lines[group][95:80]) begin
        $fatal(1, "vectors in %s: group %0d arms its reset at beat %0d of %0d", vectors, group,
               group_lines[group][111:96], group_lines[group][95:80]);
      end
    end
    if (group_lines[LOAD_GROUP][111:96] < 20) $fatal(1, "vectors in %s: group %0d arms too early", vectors, LOAD_GROUP);
    foreach (setting_lines[index]) begin
      if (setting_lines[index][43:40] >= GROUPS || !register_static(setting_lines[index][39:32])) begin
        $fatal(1, "vectors in %s: setting %0d is %h", vectors, index, setting_lines[index][43:0]);
      end
    end
    $display("%s", summary());
  endtask

  // input

  int beat_next = 0;
  int offer_end = 0;
  bit input_transfer = 1'b0;

  function automatic void present_beat();
    if (rst_n === 1'b1 && beat_next < offer_end) begin
      {sync_in_first, sync_in_last, sync_in_single, sync_in_kind} = beat_lines[beat_next][55:51];
      sync_in_data = beat_lines[beat_next][47:0];
      sync_in_valid = 1'b1;
    end else begin
      sync_in_valid = 1'b0;
    end
  endfunction

  // both sinks stall from stall_from to stall_until
  longint stall_from = -1;
  longint stall_until = -1;

  always @(negedge clk) begin
    if (input_transfer) begin
      input_transfer = 1'b0;
      beat_next++;
    end
    present_beat();
    carrier_ready = !(stall_from >= 0 && cycle >= stall_from && (stall_until < 0 || cycle < stall_until));
    sync_out_ready = carrier_ready;
  end

  // monitors

  int carrier_index = 0;
  int link_index = 0;
  longint release_cycle = -1;
  bit first_taken = 1'b1;
  int clear_writes[BANKS];
  logic [GATES-1:0] quiet = '0;
  longint gate_cycles = 0;

  // the input must stop while ENABLE is cleared by a register reset
  longint enable_low_from = -1;
  longint enable_low_until = -1;

  // events that time the resets
  int arm_beat = -1;
  longint arm_edge = -1;
  int readouts = 0;
  longint readout_edge = -1;
  bit was_reading = 1'b0;
  longint clear_write_edge = -1;

  always @(sample_point) if (armed) begin
    logic [40:0] carrier_word;
    logic [64:0] link_word;
    logic [2:0] role;
    longint since;
    bit reading;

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
    end
    check_held_outputs();

    input_transfer = rst_n === 1'b1 && sync_in_valid && sync_in_ready === 1'b1;
    bank_probe = 1'b0;

    // core reset and its release
    if (rst_n !== 1'b1) begin
      checks++;
      if (sync_in_ready !== 1'b0 || carrier_valid !== 1'b0 || sync_out_valid !== 1'b0 || !payload_clear()) begin
        fail($sformatf("rst_n asserted with sync_in_ready %b carrier_valid %b sync_out_valid %b, payload %s",
                       sync_in_ready, carrier_valid, sync_out_valid, payload_text()));
      end
    end else if (release_cycle >= 0) begin
      if ($isunknown({sync_in_ready, carrier_valid, sync_out_valid})) begin
        fail($sformatf("unknown valid or ready: sync_in_ready %b carrier_valid %b sync_out_valid %b", sync_in_ready,
                       carrier_valid, sync_out_valid));
      end
      if (!first_taken) begin
        since = cycle - release_cycle;
        checks++;
        if (since >= 1 && sync_in_ready !== (since >= READY_EDGE)) begin
          fail($sformatf("sync_in_ready %b after edge %0d from the release of rst_n, rises after edge %0d",
                         sync_in_ready, since, READY_EDGE));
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
              fail($sformatf("bank %0d took %0d writes in the clear after rst_n, not %0d", bank,
                             clear_writes[bank], CLEAR_WRITES));
            end
          end
        end
      end
    end

    // ENABLE cleared by a register reset stops the input
    if (enable_low_from >= 0 && cycle >= enable_low_from && (enable_low_until < 0 || cycle <= enable_low_until)) begin
      checks++;
      if (sync_in_ready !== 1'b0) begin
        fail($sformatf("sync_in_ready %b %0d cycles after reg_rst_n fell, before ENABLE is written again",
                       sync_in_ready, cycle - enable_low_from + ENABLE_SETTLE));
      end
    end

    // gates closed in reset and until a beat could open them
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

    // reset triggers
    if (input_transfer && beat_next == arm_beat) arm_edge = cycle + 1;
    reading = rst_n === 1'b1 && dut.u_transform_control.state == dut.u_transform_control.STATE_READOUT;
    if (reading && !was_reading) begin
      readouts++;
      readout_edge = cycle;
    end
    was_reading = reading;
    if (rst_n === 1'b1 && gate_enables[BANK_WRITE_BASE +: BANKS] === '1) clear_write_edge = cycle + 1;

    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("still running after %0d cycles, at beat %0d", CYCLE_LIMIT, beat_next));
      finish_run();
    end
  end

  // register bus

  localparam int BUS_RESPONSE_LIMIT = 64;

  logic [31:0] shadow[8];
  int reads_open = 0;
  int writes_open = 0;
  longint reg_release_edge = -1;
  int bus_faults = 0;

  function automatic void shadow_reset();
    foreach (shadow[index]) shadow[index] = 32'h0;
    shadow[ID_ADDRESS[4:2]] = ID_VALUE;
    shadow[CONTROL_ADDRESS[4:2]] = CONTROL_RESET;
    shadow[SCALE_FWD_ADDRESS[4:2]] = SCALE_RESET;
    shadow[SCALE_INV_ADDRESS[4:2]] = SCALE_RESET;
    shadow[EQ_CONFIG_ADDRESS[4:2]] = EQ_CONFIG_RESET;
  endfunction

  // outputs of the bus in reset, the response fields included
  function automatic bit bus_quiet();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
            s_axi_rdata} === '0;
  endfunction

  function automatic string bus_text();
    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b bresp %0d rresp %0d rdata %h", s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata);
  endfunction

  // Ready and valid outputs are low through a register reset. The readies are
  // low after the first and second rising reg_clk edges after the release and
  // high after the third, and no response comes without a request.
  always @(sample_point) if (armed) begin
    longint since;

    if (reg_release_edge >= 0 && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                                             s_axi_bresp, s_axi_rresp, s_axi_rdata})) begin
      stream_fail(bus_faults, $sformatf("register bus output unknown: %s", bus_text()));
    end
    if (reg_rst_n !== 1'b1) begin
      checks++;
      if (!bus_quiet()) stream_fail(bus_faults, $sformatf("reg_rst_n asserted with %s", bus_text()));
    end else if (!reg_clk && reg_release_edge >= 0) begin
      since = reg_edge - reg_release_edge;
      if (since <= BUS_READY_EDGE) begin
        checks++;
        if ({s_axi_awready, s_axi_wready, s_axi_arready} !== (since == BUS_READY_EDGE ? 3'b111 : 3'b000)) begin
          stream_fail(bus_faults, $sformatf("after reg_clk edge %0d from the release of reg_rst_n: %s, %s", since,
                                            bus_text(), "the readies rise at edge 3"));
        end
      end
      if (s_axi_bvalid === 1'b1 && writes_open == 0) stream_fail(bus_faults, "write response with no write open");
      if (s_axi_rvalid === 1'b1 && reads_open == 0) stream_fail(bus_faults, "read response with no read open");
    end
  end

  // the sample point ahead of the next rising reg_clk edge
  task automatic bus_sample();
    do @(sample_point); while (reg_clk !== 1'b0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  task automatic after_reg_edge();
    @(posedge reg_clk);
    #(PERIOD_NS / 4.0);
  endtask

  // A read handshake at the coming edge, or at handshake_edge when given. The
  // response must come in the next cycle, and is taken at once.
  task automatic register_read(logic [7:0] address, logic [31:0] expected, string context_text,
                               longint handshake_edge = -1);
    int waited;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    reads_open++;
    waited = 0;
    do begin
      bus_sample();
      if (s_axi_rvalid === 1'b1) fail($sformatf("read response before the handshake of a read of %h", address));
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < BUS_RESPONSE_LIMIT);
    checks++;
    if (handshake_edge >= 0 && reg_edge + 1 != handshake_edge) begin
      fail($sformatf("read of %h %s handshaken at reg_clk edge %0d after the release, due at edge %0d", address,
                     context_text, reg_edge + 1 - reg_release_edge, handshake_edge - reg_release_edge));
    end
    after_reg_edge();
    s_axi_arvalid = 1'b0;

    bus_sample();
    checks++;
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("read of %h %s: no s_axi_rvalid in the cycle after the handshake", address, context_text));
    end else if (s_axi_rresp !== RESPONSE_OKAY || s_axi_rdata !== expected) begin
      fail($sformatf("read of %h %s gave %h with response %0d, expected %h", address, context_text, s_axi_rdata,
                     s_axi_rresp, expected));
    end
    after_reg_edge();
    reads_open--;
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, string context_text,
                                longint handshake_edge = -1);
    bit address_taken;
    bit data_taken;
    int waited;

    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    writes_open++;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < BUS_RESPONSE_LIMIT) begin
      bus_sample();
      if (s_axi_bvalid === 1'b1) fail($sformatf("write response before the handshakes of a write of %h", address));
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (address_taken && data_taken && handshake_edge >= 0) begin
        checks++;
        if (reg_edge + 1 != handshake_edge) begin
          fail($sformatf("write of %h %s handshaken at reg_clk edge %0d after the release, due at edge %0d",
                         address, context_text, reg_edge + 1 - reg_release_edge, handshake_edge - reg_release_edge));
        end
      end
      after_reg_edge();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited++;
    end

    // made in the cycle after both are held, with bvalid
    bus_sample();
    checks++;
    if (s_axi_bvalid === 1'b1) fail($sformatf("write of %h %s answered in the cycle of its handshake", address,
                                              context_text));
    after_reg_edge();
    if (address == CONTROL_ADDRESS && data[0] && enable_low_from >= 0 && enable_low_until < 0) begin
      enable_low_until = cycle;
    end
    bus_sample();
    checks++;
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== RESPONSE_OKAY) begin
      fail($sformatf("write of %h %s: s_axi_bvalid %b response %0d in the cycle after both were held", address,
                     context_text, s_axi_bvalid, s_axi_bresp));
    end
    after_reg_edge();
    writes_open--;
    shadow[address[4:2]] = data & register_mask(address);
  endtask

  task automatic check_configuration(string context_text);
    foreach (shadow[index]) begin
      if (register_static({index[2:0], 2'b00})) register_read({index[2:0], 2'b00}, shadow[index], context_text);
    end
  endtask

  task automatic write_settings(int step, string context_text);
    foreach (setting_lines[index]) begin
      if (setting_lines[index][43:40] == step) begin
        register_write(setting_lines[index][39:32], setting_lines[index][31:0], context_text);
      end
    end
  endtask

  // registers at rest after a group, then EVENTS cleared
  task automatic check_rest(int group);
    string text;
    text = $sformatf("at rest after group %0d", group);
    register_read(STATUS_ADDRESS, 32'(group_lines[group][47:40]), text);
    register_read(EVENTS_ADDRESS, 32'(group_lines[group][35:24]), text);
    register_read(BLOCKS_ADDRESS, 32'(group_lines[group][17:0]), text);
    register_write(EVENTS_ADDRESS, 32'h0000_0fff, text);
    register_read(EVENTS_ADDRESS, 32'h0, "after EVENTS is cleared");
  endtask

  // resets

  int core_resets = 0;
  int register_resets = 0;

  // a quarter period after the given edge, or the one behind it, at the phase of the run
  task automatic reset_point(longint from_edge);
    do @(posedge clk); while (cycle < from_edge || reg_clk != (phase == 0));
    #(PERIOD_NS / 4.0);
  endtask

  function automatic string phase_text();
    return reg_clk ? "reg_clk rising" : "reg_clk falling";
  endfunction

  function automatic void register_reset_begin();
    reg_rst_n = 1'b0;
    register_resets++;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    reads_open = 0;
    writes_open = 0;
    shadow_reset();
    enable_low_from = cycle + ENABLE_SETTLE;
    enable_low_until = -1;
  endfunction

  function automatic void register_reset_check();
    checks++;
    if (!bus_quiet()) fail($sformatf("1 ps after reg_rst_n is asserted: %s", bus_text()));
  endfunction

  function automatic void core_reset_begin();
    check_last_edge();
    rst_n = 1'b0;
    core_resets++;
    input_transfer = 1'b0;
    carrier_held = 1'b0;
    link_held = 1'b0;
    present_beat();
  endfunction

  function automatic void core_reset_check();
    check_closed(ALL_GATES, "1 ps after rst_n is asserted");
    checks++;
    if (sync_in_ready !== 1'b0 || carrier_valid !== 1'b0 || sync_out_valid !== 1'b0 || !payload_clear()) begin
      fail($sformatf("1 ps after rst_n: sync_in_ready %b carrier_valid %b sync_out_valid %b, payload %s",
                     sync_in_ready, carrier_valid, sync_out_valid, payload_text()));
    end
  endfunction

  task automatic register_reset_assert(string context_text);
    $display("register reset %0d at edge %0d (%s), %s, %s, open:%s", register_resets + 1, cycle, phase_text(),
             context_text, bus_text(), open_gates(gate_enables));
    register_reset_begin();
    #0.001;
    register_reset_check();
  endtask

  task automatic register_reset_release();
    repeat (2 * REGISTER_RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    reg_release_edge = reg_edge;
  endtask

  task automatic core_reset_assert(string context_text);
    $display("core reset %0d at edge %0d (%s), %s, open:%s, before the edge: %s", core_resets + 1, cycle,
             phase_text(), context_text, open_gates(gate_enables), last_edge_text());
    core_reset_begin();
    #0.001;
    core_reset_check();
  endtask

  // beats from first up to before last are offered from the first cycle after the release
  task automatic core_reset_release(int first, int last);
    beat_next = first;
    offer_end = last;
    rst_n = 1'b1;
    release_cycle = cycle;
    first_taken = 1'b0;
    foreach (clear_writes[bank]) clear_writes[bank] = 0;
    present_beat();
  endtask

  // both at once, released together since both minimum lengths are 16 clk cycles
  task automatic both_resets(string context_text, int first, int last);
    $display("both resets at edge %0d (%s), %s, %s, open:%s, before the edge: %s", cycle, phase_text(), context_text,
             bus_text(), open_gates(gate_enables), last_edge_text());
    core_reset_begin();
    register_reset_begin();
    #0.001;
    core_reset_check();
    register_reset_check();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    reg_rst_n = 1'b1;
    reg_release_edge = reg_edge;
    core_reset_release(first, last);
  endtask

  task automatic wait_outputs(int group);
    while (carrier_index < carriers_after[group] || link_index < links_after[group] || beat_next < offer_end) begin
      @(posedge clk);
    end
    wait_cycles(40);
    checks++;
    if (carrier_index != carriers_after[group] || link_index != links_after[group]) begin
      fail($sformatf("group %0d ends with %0d carriers and %0d link beats, the model gives %0d and %0d", group,
                     carrier_index, link_index, carriers_after[group], links_after[group]));
    end
  endtask

  task automatic finish_run();
    $display("terrace_dft_reset_phase_tb: phase %0d, %0d register and %0d core resets, %0d carriers and %0d %s",
             phase, register_resets, core_resets, carrier_index, link_index,
             $sformatf("link beats against the model, %0d cycles with every gate checked", gate_cycles));
    if (failures == 0) $display("%0d passed, 0 failed", checks);
    else begin
      $display("%0d passed, %0d failed", checks - failures, failures);
      $error("terrace_dft_reset_phase_tb failed");
    end
    $finish;
  endtask

  // events that time a reset

  function automatic int armed_beat(int group);
    return group_first[group] + int'(group_lines[group][111:96]);
  endfunction

  // returns at the sample point before the edge that transfers the beat
  task automatic wait_beat(int beat);
    arm_beat = beat;
    arm_edge = -1;
    wait (arm_edge >= 0);
  endtask

  // the readout of the block whose last beat is the armed beat of the group
  task automatic wait_readout(int group);
    int seen;
    wait_beat(armed_beat(group));
    seen = readouts;
    wait (readouts > seen);
  endtask

  // reg_rst_n in the readout of the body of group 0, with a read response and a write address open
  task automatic register_reset_in_readout();
    wait_readout(READOUT_GROUP);
    while (cycle < readout_edge + REGISTER_RESET_EDGE - 40) @(posedge clk);
    #(PERIOD_NS / 4.0);

    s_axi_rready = 1'b0;
    s_axi_araddr = ID_ADDRESS;
    s_axi_arvalid = 1'b1;
    do bus_sample(); while (s_axi_arready !== 1'b1);
    reads_open++;
    after_reg_edge();
    s_axi_arvalid = 1'b0;
    s_axi_awaddr = SCALE_INV_ADDRESS;
    s_axi_awvalid = 1'b1;
    do bus_sample(); while (s_axi_awready !== 1'b1);
    writes_open++;
    after_reg_edge();
    s_axi_awvalid = 1'b0;

    reset_point(readout_edge + REGISTER_RESET_EDGE);
    register_reset_assert($sformatf("edge %0d after the readout of the body of group %0d starts",
                                    cycle - readout_edge, READOUT_GROUP));
    register_reset_release();
    register_read(CONTROL_ADDRESS, CONTROL_RESET, "issued at the release", reg_release_edge + BUS_READY_EDGE + 1);
    check_configuration("after reg_rst_n");
    register_read(STATUS_ADDRESS, 32'h3, "in the body readout after reg_rst_n");
    register_write(CONTROL_ADDRESS, ENABLE, "after reg_rst_n");
  endtask

  // reg_rst_n in the load of the CIR of group 1, with a write response open
  task automatic register_reset_in_load();
    wait_beat(armed_beat(LOAD_GROUP) - 20);
    while (cycle < arm_edge) @(posedge clk);
    #(PERIOD_NS / 4.0);

    s_axi_bready = 1'b0;
    s_axi_awaddr = SCALE_INV_ADDRESS;
    s_axi_wdata = UNANSWERED_WRITE;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    writes_open++;
    do bus_sample(); while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    after_reg_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    wait_beat(armed_beat(LOAD_GROUP));
    reset_point(arm_edge);
    checks++;
    if (s_axi_bvalid !== 1'b1) fail("the write left open before reg_rst_n has no response waiting");
    register_reset_assert($sformatf("beat %0d of the CIR of group %0d taken", armed_beat(LOAD_GROUP)
                                    - group_first[LOAD_GROUP], LOAD_GROUP));
    register_reset_release();
    register_write(CONTROL_ADDRESS, ENABLE, "issued at the release", reg_release_edge + BUS_READY_EDGE + 1);
    check_configuration("after reg_rst_n");
    register_read(STATUS_ADDRESS, 32'h3, "in the CIR load after reg_rst_n");
  endtask

  // rst_n in the load of the CIR of group 3, with a read and a write while it is held
  task automatic core_reset_in_load();
    wait_beat(armed_beat(CORE_GROUP));
    reset_point(arm_edge);
    core_reset_assert($sformatf("beat %0d of the CIR of group %0d taken", armed_beat(CORE_GROUP)
                                - group_first[CORE_GROUP], CORE_GROUP));

    // The register file sees the core's flag fall two reg_clk edges after
    // rst_n, so the read comes after those. Both accesses end before the release.
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(PERIOD_NS / 4.0);
        checks++;
        if (reads_open != 0 || writes_open != 0) fail("register access still open at the release of rst_n");
        core_reset_release(group_first[CORE_GROUP + 1], group_first[CORE_GROUP + 2]);
      end
      begin
        repeat (2) after_reg_edge();
        register_read(STATUS_ADDRESS, 32'h7, "while rst_n is asserted");
        write_settings(CORE_GROUP, "while rst_n is asserted");
      end
    join

    register_read(STATUS_ADDRESS, 32'h7, "issued at the release of rst_n", reg_edge + 1);
    wait_cycles(40);
    register_read(STATUS_ADDRESS, 32'h0, "after rst_n");
    check_configuration("after rst_n");
  endtask

  // reg_rst_n in a readout with both sinks stalled until a while after the release
  task automatic register_reset_under_pressure(int group, int stall_edge, int reset_edge);
    bit link;
    string kind;

    wait_readout(group);
    link = beat_lines[armed_beat(group)][52:51] == KIND_INVERSE;
    kind = link ? "inverse block" : "body";
    stall_from = readout_edge + stall_edge;
    stall_until = -1;
    reset_point(readout_edge + reset_edge);
    checks++;
    if (link ? sync_out_valid !== 1'b1 || sync_out_ready : carrier_valid !== 1'b1 || carrier_ready) begin
      fail($sformatf("the stalled readout of group %0d holds no output at reg_rst_n (carrier %b/%b, link %b/%b %s)",
                     group, carrier_valid, carrier_ready, sync_out_valid, sync_out_ready, "valid/ready"));
    end
    register_reset_assert($sformatf("edge %0d after the readout of the %s of group %0d starts, %s %0d",
                                    cycle - readout_edge, kind, group, "sinks stalled from edge", stall_edge));
    register_reset_release();
    stall_until = cycle + STALL_AFTER_RELEASE;
    if (link) begin
      register_write(CONTROL_ADDRESS, ENABLE, "issued at the release", reg_release_edge + BUS_READY_EDGE + 1);
      check_configuration("after reg_rst_n");
      register_read(STATUS_ADDRESS, 32'h3, $sformatf("in the stalled readout of the %s after reg_rst_n", kind));
    end else begin
      register_read(STATUS_ADDRESS, 32'h3, "issued at the release", reg_release_edge + BUS_READY_EDGE + 1);
      check_configuration("after reg_rst_n");
      register_write(CONTROL_ADDRESS, ENABLE, "after reg_rst_n");
    end
  endtask

  // reg_rst_n in the bank clear after an aborted block, late enough that the
  // clear ends before ENABLE is written again
  task automatic register_reset_in_clear();
    wait_beat(armed_beat(CLEAR_GROUP));
    reset_point(arm_edge + CLEAR_RESET_EDGE);
    checks++;
    if (sync_in_ready !== 1'b0 || gate_enables[BANK_WRITE_BASE +: BANKS] !== '1) begin
      fail($sformatf("reg_rst_n not inside the bank clear of group %0d: sync_in_ready %b, bank write gates %b",
                     CLEAR_GROUP, sync_in_ready, gate_enables[BANK_WRITE_BASE +: BANKS]));
    end
    register_reset_assert($sformatf("edge %0d after the first beat that aborts the block of group %0d",
                                    cycle - arm_edge, CLEAR_GROUP));
    register_reset_release();
    register_write(CONTROL_ADDRESS, ENABLE, "issued at the release", reg_release_edge + BUS_READY_EDGE + 1);
    $display("bank clear of group %0d wrote last at edge %0d, ENABLE written again at edge %0d", CLEAR_GROUP,
             clear_write_edge, enable_low_until);
    checks++;
    if (clear_write_edge + CLEAR_PIPELINE >= enable_low_until) begin
      fail($sformatf("the bank clear wrote last at edge %0d, too late for the input to wait on ENABLE (edge %0d)",
                     clear_write_edge, enable_low_until));
    end
    check_configuration("after reg_rst_n");
  endtask

  // both resets in the transform of the body of group 8, with a read and a
  // write issued at the release and the settings of the next group written
  // before its first beat
  task automatic both_resets_in_transform();
    wait_beat(armed_beat(BOTH_GROUP));
    reset_point(arm_edge + BOTH_RESET_EDGE);
    checks++;
    if (gate_enables[0] !== 1'b1) fail($sformatf("both resets of group %0d come outside the transform", BOTH_GROUP));
    both_resets($sformatf("edge %0d after the last beat of the body of group %0d", cycle - arm_edge, BOTH_GROUP),
                group_first[BOTH_GROUP + 1], group_first[GROUPS]);
    fork
      register_read(STATUS_ADDRESS, 32'h0, "issued at the release of both resets",
                    reg_release_edge + BUS_READY_EDGE + 1);
      register_write(CONTROL_ADDRESS, ENABLE, "issued at the release of both resets",
                     reg_release_edge + BUS_READY_EDGE + 1);
    join
    write_settings(BOTH_GROUP + 1, "after both resets");
    checks++;
    if (first_taken) fail("the first beat after both resets was taken before the settings were written");
    check_configuration("after both resets");
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/unitrun/terrace_dft_reset_phase";
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    load_vectors();
    shadow_reset();

    // both resets from power-up, the monitors armed with them
    reset_point(4);
    armed = 1'b1;
    both_resets("from power-up", 0, 0);

    write_settings(READOUT_GROUP, "before group 0");
    offer_end = group_first[READOUT_GROUP + 1];
    register_reset_in_readout();
    wait_outputs(READOUT_GROUP);
    check_rest(READOUT_GROUP);

    write_settings(LOAD_GROUP, "before group 1");
    offer_end = group_first[LOAD_GROUP + 1];
    register_reset_in_load();
    wait_outputs(LOAD_GROUP);
    check_rest(LOAD_GROUP);

    write_settings(2, "before group 2");
    offer_end = group_first[3];
    wait_outputs(2);
    check_rest(2);

    offer_end = group_first[CORE_GROUP + 1];
    core_reset_in_load();
    wait_outputs(CORE_GROUP + 1);
    check_rest(CORE_GROUP + 1);

    write_settings(CARRIER_STALL_GROUP, "before group 5");
    offer_end = group_first[CARRIER_STALL_GROUP + 1];
    register_reset_under_pressure(CARRIER_STALL_GROUP, CARRIER_STALL_EDGE, CARRIER_RESET_EDGE);
    wait_outputs(CARRIER_STALL_GROUP);
    check_rest(CARRIER_STALL_GROUP);

    offer_end = group_first[LINK_STALL_GROUP + 1];
    register_reset_under_pressure(LINK_STALL_GROUP, LINK_STALL_EDGE, LINK_RESET_EDGE);
    wait_outputs(LINK_STALL_GROUP);
    check_rest(LINK_STALL_GROUP);

    offer_end = group_first[CLEAR_GROUP + 1];
    register_reset_in_clear();
    wait_outputs(CLEAR_GROUP);
    check_rest(CLEAR_GROUP);

    offer_end = group_first[BOTH_GROUP + 1];
    both_resets_in_transform();
    wait_outputs(GROUPS - 1);
    check_rest(GROUPS - 1);
    finish_run();
  end

endmodule
