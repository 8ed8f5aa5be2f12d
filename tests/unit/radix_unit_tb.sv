module radix_unit_tb;

  import vector_files_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int Latency = 8;
  localparam int Depth = 1 << 16;

  logic             clk;
  logic             rst_n = 1'b0;
  logic             scan_en = 1'b0;
  logic             enable = 1'b0;
  logic [2:0]       pass_index = '0;
  logic [1:0]       pass_shift = '0;
  logic             in_valid = 1'b0;
  logic             in_second = 1'b0;
  logic [4:0]       twiddle_step = '0;
  logic [3:0][31:0] in_lane = '0;
  logic             out_valid;
  logic             out_second;
  logic [3:0][31:0] out_lane;
  logic             overflow;

  radix_unit dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .enable       (enable),
    .pass_index   (pass_index),
    .pass_shift   (pass_shift),
    .in_valid     (in_valid),
    .in_second    (in_second),
    .twiddle_step (twiddle_step),
    .in_lane      (in_lane),
    .out_valid    (out_valid),
    .out_second   (out_second),
    .out_lane     (out_lane),
    .overflow     (overflow)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // stimulus: present, valid, second, pass, shift, step, lanes 3..0
  // expected: valid, second, overflow, lanes 3..0
  logic [143:0] stimulus [0:Depth-1];
  logic [131:0] expected [0:Depth-1];
  string        folder;
  int           cycles;
  int           passed;
  int           failed;

  task automatic check(input int cycle);
    logic [131:0] want;
    logic         mismatch;
    want = cycle < 0 ? '0 : expected[cycle];
    mismatch = out_valid !== want[130];
    if (want[130]) begin
      mismatch |= out_second !== want[129];
      mismatch |= overflow !== want[128];
      mismatch |= out_lane !== want[127:0];
    end
    if (mismatch) begin
      failed++;
      if (failed <= 10) begin
        $error("input cycle %0d: got valid %b second %b overflow %b lanes %h, want %h",
               cycle, out_valid, out_second, overflow, out_lane, want);
      end
    end else if (want[130]) begin
      passed++;
    end
  endtask

  // Both files must match the manifest, hold one line a cycle and mark every
  // stimulus line as present.
  task automatic load_vectors();
    vector_word_t stimulus_lines[$];
    vector_word_t expected_lines[$];
    bit good;

    good = read_vectors(folder, "radix_unit_stimulus.hex", 36, stimulus_lines);
    good &= read_vectors(folder, "radix_unit_expected.hex", 33, expected_lines);
    if (!good) $fatal(1, "vectors in %s refused", folder);
    cycles = stimulus_lines.size();
    if (cycles == 0 || cycles > Depth || expected_lines.size() != cycles) begin
      $fatal(1, "vectors in %s: %0d stimulus and %0d expected lines", folder, cycles, expected_lines.size());
    end
    foreach (stimulus_lines[index]) begin
      if (stimulus_lines[index][140] !== 1'b1) $fatal(1, "stimulus line %0d is not marked present", index + 1);
      stimulus[index] = stimulus_lines[index][143:0];
      expected[index] = expected_lines[index][131:0];
    end
    $display("%s", summary());
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/radix";
    end
    load_vectors();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    enable = 1'b1;

    for (int cycle = 0; cycle < cycles + Latency; cycle++) begin
      @(negedge clk);
      check(cycle - Latency);
      if (cycle < cycles) begin
        {in_valid, in_second, pass_index, pass_shift, twiddle_step, in_lane} =
            stimulus[cycle][139:0];
      end else begin
        in_valid = 1'b0;
        in_second = 1'b0;
      end
    end

    $display("radix_unit_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "radix_unit_tb failed");
    end
    $finish;
  end

endmodule
