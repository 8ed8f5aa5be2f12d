`timescale 1ns / 1ps

module x_check_tb;

  localparam int ResetCycles = 16;
  localparam int SettleCycles = 6;
  localparam int IdleCycles = 400;
  localparam int Outputs = 26;
  localparam int Samples = 2 * (ResetCycles + IdleCycles + 2);
  localparam int LastResetEdgeNs = 4 + 8 * ResetCycles;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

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
  logic [15:0] scan_out;

  // functional mode, every input idle and every ready low
  terrace_dft dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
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
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clk rises at 4 ns, which starts clk cycle 0, and every 8 ns after, reg_clk with every second one
  initial forever begin
    #4 clk = 1'b1;
    #4 clk = 1'b0;
  end

  initial forever begin
    #4 reg_clk = 1'b1;
    #8 reg_clk = 1'b0;
    #4;
  end

  string model = "netlist";
  string names[Outputs];
  int known_from[Outputs];

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic logic [Outputs-1:0] control_outputs();
    return {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
            carrier_last, carrier_valid, sync_out_last, sync_out_valid, sync_in_ready};
  endfunction

  initial begin
    int sample;
    int release_sample;
    int deadline;
    int passed;
    int failed;
    logic [Outputs-1:0] values;

    void'($value$plusargs("model=%s", model));
    names[0] = "sync_in_ready";
    names[1] = "sync_out_valid";
    names[2] = "sync_out_last";
    names[3] = "carrier_valid";
    names[4] = "carrier_last";
    names[5] = "s_axi_awready";
    names[6] = "s_axi_wready";
    names[7] = "s_axi_bvalid";
    names[8] = "s_axi_arready";
    names[9] = "s_axi_rvalid";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      names[10 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    for (int index = 0; index < Outputs; index++) known_from[index] = -1;

    // outputs are read 1 ns before every edge of clk, which includes every edge of reg_clk, and the
    // resets change a quarter period after a rising edge
    release_sample = 2 * ResetCycles + 1;
    #3;
    for (sample = 0; sample < Samples; sample++) begin
      values = control_outputs();
      for (int index = 0; index < Outputs; index++) begin
        if ($isunknown(values[index])) known_from[index] = -1;
        else if (known_from[index] < 0) known_from[index] = sample;
      end
      if (sample == 0 || sample == release_sample - 1) begin
        #3 rst_n = (sample != 0);
        reg_rst_n = (sample != 0);
        #1;
      end else begin
        #4;
      end
    end

    // the last synchronizer stage lets go at the third rising reg_clk edge after release
    deadline = release_sample + 2 * SettleCycles;
    passed = 0;
    failed = 0;
    for (int index = 0; index < Outputs; index++) begin
      string when;
      int at_ns;
      at_ns = 3 + 4 * known_from[index];
      if (known_from[index] < 0) when = "unknown at the end";
      else if (known_from[index] == 0) when = "known from the start";
      else if (known_from[index] < release_sample) when = $sformatf("known from clk cycle %0d (%0d ns), in reset",
                                                                      (at_ns - 4) / 8, at_ns);
      else when = $sformatf("known from clk cycle %0d (%0d ns), %0d after release", (at_ns - 4) / 8, at_ns,
                            (at_ns - LastResetEdgeNs) / 8);
      if (known_from[index] >= 0 && known_from[index] <= deadline) begin
        passed++;
        $display("%s %s %s PASS", pad(model, 8), pad(names[index], 16), pad(when, 48));
      end else begin
        failed++;
        $display("%s %s %s FAIL", pad(model, 8), pad(names[index], 16), pad(when, 48));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("unknown control outputs after reset");
    $finish;
  end

endmodule
