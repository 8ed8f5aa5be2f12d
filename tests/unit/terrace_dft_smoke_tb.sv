`timescale 1ns / 1ps

module terrace_dft_smoke_tb #(
  parameter int RADIX_UNITS = 2
);

  import vector_files_pkg::*;

  localparam int BEATS = 16384;
  localparam int WORDS = 4 * 3780;
  localparam int TIMEOUT = 300000;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        sync_in_valid = 1'b0;
  logic        sync_in_ready;
  logic [47:0] sync_in_data = 48'd0;
  logic [1:0]  sync_in_kind = 2'd0;
  logic        sync_in_first = 1'b0;
  logic        sync_in_last = 1'b0;
  logic        sync_in_single = 1'b0;
  logic        sync_out_valid;
  logic        sync_out_ready = 1'b1;
  logic [63:0] sync_out_data;
  logic        sync_out_last;
  logic        carrier_valid;
  logic        carrier_ready = 1'b1;
  logic [15:0] carrier_i;
  logic [15:0] carrier_q;
  logic [7:0]  carrier_csi;
  logic        carrier_last;
  logic [7:0]  s_axi_awaddr = 8'd0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'hf;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [7:0]  s_axi_araddr = 8'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [15:0] scan_out;

  terrace_dft #(
    .RADIX_UNITS (RADIX_UNITS)
  ) dut (
    .clk (clk), .reg_clk (reg_clk), .rst_n (rst_n), .reg_rst_n (reg_rst_n),
    .sync_in_valid (sync_in_valid), .sync_in_ready (sync_in_ready), .sync_in_data (sync_in_data),
    .sync_in_kind (sync_in_kind), .sync_in_first (sync_in_first), .sync_in_last (sync_in_last),
    .sync_in_single (sync_in_single),
    .sync_out_valid (sync_out_valid), .sync_out_ready (sync_out_ready), .sync_out_data (sync_out_data),
    .sync_out_last (sync_out_last),
    .carrier_valid (carrier_valid), .carrier_ready (carrier_ready), .carrier_i (carrier_i),
    .carrier_q (carrier_q), .carrier_csi (carrier_csi), .carrier_last (carrier_last),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready), .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready), .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  // both clocks come from delays, so that no simulator orders reg_clk behind clk
  always #4 clk = !clk;

  initial begin
    #4;
    forever begin
      reg_clk = 1'b1;
      #8;
      reg_clk = 1'b0;
      #8;
    end
  end

  // vectors
  logic [55:0] beats [BEATS];
  logic [31:0] channel_words [WORDS];
  logic [31:0] body_words [WORDS];
  logic [64:0] link_words [WORDS];
  logic [40:0] carrier_words [WORDS];
  logic [31:0] counts [8];
  string       data;
  int          seed;
  bit          pressure;
  bit          progress;
  int          errors = 0;

  initial begin
    if (!$value$plusargs("data=%s", data))
      data = "build/ctl/smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    pressure = $test$plusargs("pressure");
    progress = $test$plusargs("progress");
    load_vectors();
  end

  // every file must match the manifest and hold as many lines as counts.hex gives
  task automatic load_vectors();
    vector_word_t count_lines[$];
    vector_word_t beat_lines[$];
    vector_word_t channel_lines[$];
    vector_word_t body_lines[$];
    vector_word_t link_lines[$];
    vector_word_t carrier_lines[$];
    bit good;

    good = read_vectors(data, "counts.hex", 8, count_lines);
    good &= read_vectors(data, "beats.hex", 14, beat_lines);
    good &= read_vectors(data, "channel.hex", 8, channel_lines);
    good &= read_vectors(data, "body.hex", 8, body_lines);
    good &= read_vectors(data, "link.hex", 17, link_lines);
    good &= read_vectors(data, "carriers.hex", 11, carrier_lines);
    if (!good) $fatal(1, "vectors in %s refused", data);
    if (count_lines.size() != 8) $fatal(1, "counts.hex in %s holds %0d lines, not 8", data, count_lines.size());
    foreach (counts[index]) counts[index] = count_lines[index][31:0];
    if (beat_lines.size() != counts[0] || channel_lines.size() != counts[1] || body_lines.size() != counts[2]
        || link_lines.size() != counts[3] || carrier_lines.size() != counts[4] || counts[0] > BEATS
        || counts[1] > WORDS || counts[2] > WORDS || counts[3] > WORDS || counts[4] > WORDS) begin
      $fatal(1, "vectors in %s do not agree with counts.hex", data);
    end
    foreach (beat_lines[index]) beats[index] = beat_lines[index][55:0];
    foreach (channel_lines[index]) channel_words[index] = channel_lines[index][31:0];
    foreach (body_lines[index]) body_words[index] = body_lines[index][31:0];
    foreach (link_lines[index]) link_words[index] = link_lines[index][64:0];
    foreach (carrier_lines[index]) carrier_words[index] = carrier_lines[index][40:0];
    $display("%s", summary());
  endtask

  // register access, driven 1 ns after the edge so that no simulator can let the
  // bench and the register file race for the same edge
  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic address_open;
    logic data_open;
    logic address_fire;
    logic data_fire;
    @(posedge reg_clk);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wvalid = 1'b1;
    address_open = 1'b1;
    data_open = 1'b1;
    while (address_open || data_open) begin
      address_fire = address_open && s_axi_awready;
      data_fire = data_open && s_axi_wready;
      @(posedge reg_clk);
      #1;
      if (address_fire) begin
        address_open = 1'b0;
        s_axi_awvalid = 1'b0;
      end
      if (data_fire) begin
        data_open = 1'b0;
        s_axi_wvalid = 1'b0;
      end
    end
    while (!s_axi_bvalid) begin
      @(posedge reg_clk);
      #1;
    end
    @(posedge reg_clk);
    #1;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    logic address_fire;
    @(posedge reg_clk);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    address_fire = 1'b0;
    while (!address_fire) begin
      address_fire = s_axi_arready;
      @(posedge reg_clk);
      #1;
    end
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) begin
      @(posedge reg_clk);
      #1;
    end
    value = s_axi_rdata;
    @(posedge reg_clk);
    #1;
  endtask

  // link input with random gaps
  int beat_index = 0;
  int cycle = 0;
  logic driving = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (progress && cycle % 1000 == 0)
      $display("cycle %0d: ready %b, %0d beats sent", cycle, sync_in_ready, beat_index);
    if (driving) begin
      if (!sync_in_valid || sync_in_ready) begin
        if (beat_index < int'(counts[0]) && ($urandom(seed + cycle) % 8 != 0)) begin
          sync_in_valid <= 1'b1;
          {sync_in_first, sync_in_last, sync_in_single, sync_in_kind} <= beats[beat_index][55:51];
          sync_in_data <= beats[beat_index][47:0];
          beat_index <= beat_index + 1;
        end else begin
          sync_in_valid <= 1'b0;
        end
      end
    end
  end

  // the bank clear after reset holds the input for at most 520 cycles
  int release_cycle = -1;
  bit ready_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && release_cycle < 0)
      release_cycle <= cycle;
    if (sync_in_ready && !ready_seen) begin
      ready_seen <= 1'b1;
      $display("input ready %0d cycles after reset", cycle - release_cycle);
      if (cycle - release_cycle > 520) begin
        errors++;
        $display("input ready later than 520 cycles after reset");
      end
    end
  end

  // ready held high, or random with +pressure
  always @(posedge clk) begin
    if (pressure) begin
      carrier_ready <= $urandom(seed * 7 + cycle) % 4 != 0;
      sync_out_ready <= $urandom(seed * 11 + cycle) % 3 != 0;
    end
  end

  // output streams
  int carrier_first = 0;
  int link_first = 0;
  int channel_index = 0;
  int body_index = 0;
  int link_index = 0;
  int carrier_index = 0;

  always @(posedge clk) begin
    if (dut.channel_valid) begin
      if (dut.readout_data[0] !== channel_words[channel_index]) begin
        errors++;
        if (errors < 20)
          $display("channel %0d: got %h expected %h", channel_index, dut.readout_data[0], channel_words[channel_index]);
      end
      channel_index++;
    end
    if (dut.body_valid) begin
      if (dut.readout_data[0] !== body_words[body_index]) begin
        errors++;
        if (errors < 20)
          $display("body %0d: got %h expected %h", body_index, dut.readout_data[0], body_words[body_index]);
      end
      body_index++;
    end
    if (sync_out_valid && sync_out_ready) begin
      if ({sync_out_last, sync_out_data} !== link_words[link_index]) begin
        errors++;
        if (errors < 20)
          $display("link %0d: got %h expected %h", link_index, {sync_out_last, sync_out_data}, link_words[link_index]);
      end
      if (link_index % 1890 == 0)
        link_first = cycle;
      if (link_index % 1890 == 1889)
        $display("1890 link beats in %0d cycles", cycle - link_first + 1);
      link_index++;
    end
    if (carrier_valid && carrier_ready) begin
      if (counts[5] != 0 && {carrier_last, carrier_csi, carrier_q, carrier_i} !== carrier_words[carrier_index]) begin
        errors++;
        if (errors < 20)
          $display("carrier %0d: got %h expected %h", carrier_index,
                   {carrier_last, carrier_csi, carrier_q, carrier_i}, carrier_words[carrier_index]);
      end
      if (carrier_index % 3780 == 0)
        carrier_first = cycle;
      if (carrier_index % 3780 == 3779)
        $display("3780 carriers in %0d cycles", cycle - carrier_first + 1);
      carrier_index++;
    end
  end

  // transform length and drains, seen at the bank ports
  int transform_start = -1;
  int last_write = -1;
  int last_read = -1;
  int longest = 0;
  int pass_reads = 0;
  logic [2:0] read_pass = 3'd0;

  always @(posedge clk) begin
    if (dut.u_bank_scheduler.start_pass)
      pass_reads <= 0;
    if (dut.read_enable != 8'd0 && !dut.u_bank_scheduler.read_readout) begin
      if (dut.u_bank_scheduler.radix_pass == 3'd0 && transform_start < 0)
        transform_start <= cycle;
      if (dut.u_bank_scheduler.radix_pass != read_pass && cycle - last_read != 13) begin
        errors++;
        $display("pass %0d starts %0d cycles after the last read", dut.u_bank_scheduler.radix_pass, cycle - last_read);
      end
      read_pass <= dut.u_bank_scheduler.radix_pass;
      last_read <= cycle;
    end
    if (dut.schedule_enable != 8'd0 && dut.u_bank_scheduler.writeback_pass == 3'd5 && transform_start >= 0)
      last_write <= cycle;
    if (dut.u_bank_scheduler.read_readout && transform_start >= 0) begin
      // the last write reaches the array one cycle after the bank port
      if (last_write - transform_start + 2 > longest)
        longest = last_write - transform_start + 2;
      $display("transform of %0d cycles", last_write - transform_start + 2);
      transform_start <= -1;
      read_pass <= 3'd0;
    end
  end

  logic [31:0] register_value;

  initial begin
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_write(8'h04, 32'h5);
    driving = 1'b1;
    while (cycle < TIMEOUT &&
           !(channel_index >= int'(counts[1]) && body_index >= int'(counts[2]) &&
             link_index >= int'(counts[3]) && carrier_index >= int'(counts[4])))
      @(posedge clk);
    repeat (50) @(posedge clk);
    register_read(8'h18, register_value);
    if (register_value !== counts[6]) begin
      errors++;
      $display("EVENTS %h, expected %h", register_value, counts[6]);
    end
    register_read(8'h1c, register_value);
    if (register_value !== counts[7]) begin
      errors++;
      $display("BLOCKS %h, expected %h", register_value, counts[7]);
    end
    if (channel_index != int'(counts[1]) || body_index != int'(counts[2]) ||
        link_index != int'(counts[3]) || carrier_index != int'(counts[4])) begin
      errors++;
      $display("counts: channel %0d/%0d body %0d/%0d link %0d/%0d carriers %0d/%0d", channel_index, counts[1],
               body_index, counts[2], link_index, counts[3], carrier_index, counts[4]);
    end
    $display("longest transform %0d cycles, finished at cycle %0d", longest, cycle);
    if (errors != 0)
      $error("smoke test failed with %0d errors", errors);
    else
      $display("smoke test passed");
    $finish;
  end

endmodule
