`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int MaxCycles = 4096;
  localparam int Extra = 32;
  localparam real HalfPeriod = 20.0;

  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic sync_in_ready;
  logic sync_out_valid;
  logic [63:0] sync_out_data;
  logic sync_out_last;
  logic carrier_valid;
  logic [15:0] carrier_i;
  logic [15:0] carrier_q;
  logic [7:0] carrier_csi;
  logic carrier_last;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  // shift mode runs both trees from the same clock
  terrace_dft dut (
    .clk            (scan_clk),
    .reg_clk        (scan_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .sync_in_valid  (1'b0),
    .sync_in_ready  (sync_in_ready),
    .sync_in_data   (48'd0),
    .sync_in_kind   (2'd0),
    .sync_in_first  (1'b0),
    .sync_in_last   (1'b0),
    .sync_in_single (1'b0),
    .sync_out_valid (sync_out_valid),
    .sync_out_ready (1'b0),
    .sync_out_data  (sync_out_data),
    .sync_out_last  (sync_out_last),
    .carrier_valid  (carrier_valid),
    .carrier_ready  (1'b0),
    .carrier_i      (carrier_i),
    .carrier_q      (carrier_q),
    .carrier_csi    (carrier_csi),
    .carrier_last   (carrier_last),
    .s_axi_awaddr   (8'd0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b0),
    .s_axi_araddr   (8'd0),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int chains = Chains;
  int length[Chains];
  int latches[Chains];
  int inverted[Chains];
  logic seen[Chains][MaxCycles];

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string latch_count(int count);
    return $sformatf("%0d lockup latch%s", count, count == 1 ? "" : "es");
  endfunction

  // a different bit stream per chain, from a multiplicative hash of chain and cycle
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    mixed = (32'(chain) * 32'd40503 + 32'(cycle) + 32'd1) * 32'h9e3779b1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    return ^mixed[31:20];
  endfunction

  // whether the chain's output follows its pattern at this delay to the end of the run
  function automatic int matched_delay(int chain, int cycles, int delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern(chain, cycle - delay) ^ inverted[chain][0])) return 0;
    end
    return 1;
  endfunction

  initial begin
    int cycles;
    int longest;
    int passed;
    int failed;

    void'($value$plusargs("chains=%d", chains));
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      length[chain] = 0;
      latches[chain] = 0;
      inverted[chain] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), length[chain]));
      void'($value$plusargs($sformatf("latches%0d=%%d", chain), latches[chain]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain]));
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + Extra;
    if (longest == 0 || cycles > MaxCycles) begin
      $display("chain lengths missing or too long for the testbench (%0d cycles)", MaxCycles);
      $display("0 passed, 1 failed");
      $error("scan shift not run");
      $finish;
    end

    // scan_out is read and scan_in changed at the falling edge, half a period away from the capture
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HalfPeriod);
      for (int chain = 0; chain < Chains; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      scan_clk = 1'b0;
      #(HalfPeriod) scan_clk = 1'b1;
    end
    #(HalfPeriod) scan_clk = 1'b0;

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < chains; chain++) begin
      int wrong;
      int unknown;
      int found;
      wrong = 0;
      unknown = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== (pattern(chain, cycle - length[chain]) ^ inverted[chain][0])) wrong++;
      end
      if (length[chain] > 0 && wrong == 0 && unknown == 0) begin
        passed++;
        $display("shift %s %5d flops  %s  %0d bits out after %0d cycles  PASS",
                 pad($sformatf("chain %0d", chain), 9), length[chain], latch_count(latches[chain]),
                 cycles - length[chain], length[chain]);
      end else begin
        failed++;
        found = -1;
        for (int delay = (length[chain] > 8 ? length[chain] - 8 : 0); delay <= length[chain] + 8; delay++) begin
          if (found < 0 && delay < cycles - 8 && matched_delay(chain, cycles, delay)) found = delay;
        end
        $display("shift %s %5d flops  %s  %0d wrong, %0d unknown of %0d bits%s  FAIL",
                 pad($sformatf("chain %0d", chain), 9), length[chain], latch_count(latches[chain]), wrong, unknown,
                 cycles - length[chain], found >= 0 ? $sformatf(", matches after %0d cycles", found) : "");
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift failed");
    $finish;
  end

endmodule
