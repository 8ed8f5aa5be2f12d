`timescale 1ns / 1ps

module equalizer_tb;

  import vector_files_pkg::*;

  localparam int BODY_LATENCY = 9;
  localparam int WEIGHT_LATENCY = 17;
  localparam int DONE_LATENCY = 19;
  localparam int MAX_CYCLES = 400000;
  localparam int MAX_CARRIERS = 80000;
  localparam int MAX_IMAGES = 16;
  localparam int WORDS = 512;

  logic        clk;
  logic        rst_n;
  logic        enable;
  logic [4:0]  weight_shift;
  logic [4:0]  csi_shift;
  logic [4:0]  output_shift;
  logic        channel_valid;
  logic [31:0] channel_data;
  logic        body_valid;
  logic [31:0] body_data;
  logic        carrier_valid;
  logic [15:0] carrier_i;
  logic [15:0] carrier_q;
  logic [7:0]  carrier_csi;
  logic        carrier_last;
  logic        weights_done;
  logic        weight_overflow;
  logic        carrier_overflow;

  initial clk = 1'b0;
  always #4 clk = !clk;

  equalizer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .enable           (enable),
    .weight_shift     (weight_shift),
    .csi_shift        (csi_shift),
    .output_shift     (output_shift),
    .channel_valid    (channel_valid),
    .channel_data     (channel_data),
    .body_valid       (body_valid),
    .body_data        (body_data),
    .carrier_valid    (carrier_valid),
    .carrier_i        (carrier_i),
    .carrier_q        (carrier_q),
    .carrier_csi      (carrier_csi),
    .carrier_last     (carrier_last),
    .weights_done     (weights_done),
    .weight_overflow  (weight_overflow),
    .carrier_overflow (carrier_overflow)
  );

  // vectors
  logic [83:0] stimulus [MAX_CYCLES];
  logic [3:0]  weight_expected [MAX_CARRIERS];
  logic [50:0] carrier_expected [MAX_CARRIERS];
  logic [64:0] memory_expected [MAX_IMAGES * 4 * WORDS];
  logic [31:0] counts [4];

  // results due at a cycle, in stream order
  int weight_due [$];
  int weight_index [$];
  int carrier_due [$];
  int carrier_index [$];
  int done_due [$];

  int errors = 0;
  int carriers_checked = 0;
  int weights_checked = 0;
  int images_checked = 0;
  int overflow_pulses = 0;
  int carrier_clips = 0;

  // carriers checked by their clips (bit 0 I, bit 1 Q), all and with a stored CSI above 0
  int clip_kinds [4] = '{0, 0, 0, 0};
  int clip_kinds_stored [4] = '{0, 0, 0, 0};

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", $time / 8, message);
    end
  endtask

  task automatic compare_word(input int image, input int memory, input int address, input logic [63:0] actual);
    logic [64:0] expected;
    expected = memory_expected[(image * 4 + memory) * WORDS + address];
    if (expected[64] && actual !== expected[63:0]) begin
      fail($sformatf("memory %0d address %0d holds %h, expected %h", memory, address, actual, expected[63:0]));
    end
  endtask

  task automatic check_image(input int image);
    for (int address = 0; address < WORDS; address++) begin
      compare_word(image, 0, address, dut.u_weight[0].u_memory.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      compare_word(image, 1, address, dut.u_weight[1].u_memory.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      compare_word(image, 2, address, dut.u_weight[2].u_memory.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      compare_word(image, 3, address, dut.u_weight[3].u_memory.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address]);
    end
  endtask

  // outputs seen after the edge of cycle now
  task automatic check_outputs(input int now);
    logic        expect_overflow;
    logic        expect_done;
    logic [50:0] expected;
    logic [1:0]  clips;

    expect_overflow = 1'b0;
    if (weight_due.size() > 0 && weight_due[0] == now) begin
      expect_overflow = weight_expected[weight_index[0]][0];
      void'(weight_due.pop_front());
      void'(weight_index.pop_front());
      weights_checked++;
    end
    if (weight_overflow !== expect_overflow) begin
      fail($sformatf("weight_overflow %b, expected %b", weight_overflow, expect_overflow));
    end
    overflow_pulses += int'(weight_overflow === 1'b1);

    expect_done = done_due.size() > 0 && done_due[0] == now;
    if (weights_done !== expect_done) begin
      fail($sformatf("weights_done %b, expected %b", weights_done, expect_done));
    end
    if (expect_done) begin
      void'(done_due.pop_front());
      check_image(images_checked);
      images_checked++;
    end

    if (carrier_due.size() > 0 && carrier_due[0] == now) begin
      expected = carrier_expected[carrier_index[0]];
      clips = expected[50:49];
      if (carrier_valid !== 1'b1) begin
        fail($sformatf("carrier %0d missing", carrier_index[0]));
      end
      if ({carrier_overflow, carrier_last, carrier_csi, carrier_q, carrier_i} !== {|clips, expected[48], expected[39:0]}) begin
        fail($sformatf("carrier %0d: overflow %b last %b csi %h q %h i %h, expected %b %b %h %h %h (clipped I %b Q %b, stored csi %h)",
                       carrier_index[0], carrier_overflow, carrier_last, carrier_csi, carrier_q, carrier_i,
                       |clips, expected[48], expected[39:32], expected[31:16], expected[15:0], clips[0], clips[1],
                       expected[47:40]));
      end
      carrier_clips += int'(|clips);
      clip_kinds[clips]++;
      clip_kinds_stored[clips] += int'(expected[47:40] != 8'd0);
      void'(carrier_due.pop_front());
      void'(carrier_index.pop_front());
      carriers_checked++;
    end else if (carrier_valid !== 1'b0 || carrier_last !== 1'b0 || carrier_overflow !== 1'b0) begin
      fail($sformatf("unexpected carrier: valid %b last %b overflow %b", carrier_valid, carrier_last, carrier_overflow));
    end
  endtask

  // every file must match the manifest and hold as many lines as counts.hex gives
  task automatic load_vectors(string folder);
    vector_word_t count_lines[$];
    vector_word_t stimulus_lines[$];
    vector_word_t weight_lines[$];
    vector_word_t carrier_lines[$];
    vector_word_t memory_lines[$];
    bit good;

    good = read_vectors(folder, "counts.hex", 8, count_lines);
    good &= read_vectors(folder, "stimulus.hex", 21, stimulus_lines);
    good &= read_vectors(folder, "weights.hex", 1, weight_lines);
    good &= read_vectors(folder, "carriers.hex", 13, carrier_lines);
    good &= read_vectors(folder, "memory.hex", 17, memory_lines);
    if (!good) $fatal(1, "vectors in %s refused", folder);
    if (count_lines.size() != 4) $fatal(1, "counts.hex in %s holds %0d lines, not 4", folder, count_lines.size());
    foreach (counts[index]) counts[index] = count_lines[index][31:0];
    if (counts[0] == 0 || counts[0] > MAX_CYCLES || counts[1] > MAX_CARRIERS || counts[2] > MAX_CARRIERS
        || counts[3] > MAX_IMAGES || stimulus_lines.size() != counts[0] || weight_lines.size() != counts[1]
        || carrier_lines.size() != counts[2] || memory_lines.size() != counts[3] * 4 * WORDS) begin
      $fatal(1, "vectors in %s: counts %0d, %0d, %0d and %0d against %0d, %0d, %0d and %0d lines", folder,
             counts[0], counts[1], counts[2], counts[3], stimulus_lines.size(), weight_lines.size(),
             carrier_lines.size(), memory_lines.size());
    end
    foreach (stimulus_lines[index]) stimulus[index] = stimulus_lines[index][83:0];
    foreach (weight_lines[index]) weight_expected[index] = weight_lines[index][3:0];
    foreach (carrier_lines[index]) carrier_expected[index] = carrier_lines[index][50:0];
    foreach (memory_lines[index]) memory_expected[index] = memory_lines[index][64:0];
    $display("%s", summary());
  endtask

  initial begin
    string folder;
    int    channel_count;
    int    body_count;
    int    cycles;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/equalizer/vectors";
    end
    load_vectors(folder);
    cycles = int'(counts[0]);

    // the first line asserts rst_n, and the falling edge resets even a two-state start
    channel_count = 0;
    body_count = 0;
    rst_n = 1'b1;
    enable = 1'b0;
    channel_valid = 1'b0;
    body_valid = 1'b0;

    // apply one line a cycle at the falling edge, after checking the last edge
    for (int now = 0; now < cycles + DONE_LATENCY + 2; now++) begin
      logic [83:0] line;

      @(negedge clk);
      if (now > 0) begin
        check_outputs(now);
      end
      line = now < cycles ? stimulus[now] : {4'b1000, 80'd0};
      if (line[79]) begin
        $fatal(1, "stimulus line %0d is malformed", now);
      end
      rst_n = line[83];
      enable = line[82];
      channel_valid = line[81];
      body_valid = line[80];
      weight_shift = line[78:74];
      csi_shift = line[73:69];
      output_shift = line[68:64];
      channel_data = line[63:32];
      body_data = line[31:0];

      // a reset drops every result still in flight
      if (!rst_n) begin
        weight_due.delete();
        weight_index.delete();
        carrier_due.delete();
        carrier_index.delete();
        done_due.delete();
      end
      if (channel_valid) begin
        weight_due.push_back(now + WEIGHT_LATENCY);
        weight_index.push_back(channel_count);
        if (weight_expected[channel_count][1]) begin
          done_due.push_back(now + DONE_LATENCY);
        end
        channel_count++;
      end
      if (body_valid) begin
        carrier_due.push_back(now + BODY_LATENCY);
        carrier_index.push_back(body_count);
        body_count++;
      end
    end

    if (channel_count != int'(counts[1]) || body_count != int'(counts[2]) || images_checked != int'(counts[3])) begin
      fail($sformatf("streams out of step: %0d channel, %0d body, %0d images", channel_count, body_count, images_checked));
    end
    if (weight_due.size() + carrier_due.size() + done_due.size() > 0) begin
      fail("results still due at the end");
    end
    $display("equalizer_tb: %0d weight results (%0d clipped), %0d carriers (%0d clipped), %0d memory images",
             weights_checked, overflow_pulses, carriers_checked, carrier_clips, images_checked);
    $display("carriers clipped in I only %0d (%0d with a stored CSI), Q only %0d (%0d), both %0d (%0d), neither %0d (%0d)",
             clip_kinds[1], clip_kinds_stored[1], clip_kinds[2], clip_kinds_stored[2], clip_kinds[3],
             clip_kinds_stored[3], clip_kinds[0], clip_kinds_stored[0]);

    // A kind whose carriers all have a stored CSI of 0 cannot show a missing erasure,
    // so it counts as absent.
    foreach (clip_kinds_stored[kind]) begin
      if (clip_kinds_stored[kind] == 0) begin
        fail($sformatf("no carrier clipped in %s with a stored CSI above 0",
                       kind == 0 ? "neither" : kind == 1 ? "I only" : kind == 2 ? "Q only" : "both"));
      end
    end
    if (errors > 0) begin
      $error("equalizer_tb: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
