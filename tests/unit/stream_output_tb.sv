module stream_output_tb;

  import vector_files_pkg::*;

  parameter int DEPTH = 24;
  parameter int LATENCY = 11;
  localparam int MAX_CYCLES = 32768;
  localparam int DRAIN = 200;

  // a credit returns LATENCY + 3 edges after its issue, so full rate needs DEPTH >= LATENCY + 3

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [7:0] cycle_flags [MAX_CYCLES];
  logic [40:0] carrier_words [MAX_CYCLES];
  logic [64:0] link_words [MAX_CYCLES];
  string vectors;
  int cycles;

  logic [1:0] issue = '0;
  logic [1:0] can_issue;
  logic [1:0] push_valid;
  logic [1:0][64:0] push_data;
  logic [1:0] port_valid;
  logic [1:0] port_ready = '0;
  logic [1:0][64:0] port_data;
  logic [1:0] attempt = '0;

  logic [LATENCY-1:0] in_flight [2];
  int issued [2];
  int transferred [2];
  int next_push [2];
  int expected [2];
  logic [1:0] last_valid;
  logic [1:0] last_ready;
  logic [1:0][64:0] last_data;
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  bit done = 1'b0;

  always #4 clk = ~clk;

  carrier_output #(
    .DEPTH (DEPTH)
  ) u_carrier (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .issue         (issue[0]),
    .can_issue     (can_issue[0]),
    .push_valid    (push_valid[0]),
    .push_data     (push_data[0][40:0]),
    .carrier_valid (port_valid[0]),
    .carrier_ready (port_ready[0]),
    .carrier_i     (port_data[0][15:0]),
    .carrier_q     (port_data[0][31:16]),
    .carrier_csi   (port_data[0][39:32]),
    .carrier_last  (port_data[0][40])
  );

  assign port_data[0][64:41] = '0;

  link_output #(
    .DEPTH (DEPTH)
  ) u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .issue          (issue[1]),
    .can_issue      (can_issue[1]),
    .push_valid     (push_valid[1]),
    .push_data      (push_data[1]),
    .sync_out_valid (port_valid[1]),
    .sync_out_ready (port_ready[1]),
    .sync_out_data  (port_data[1][63:0]),
    .sync_out_last  (port_data[1][64])
  );

  function automatic logic [64:0] word(int port, int index);
    if (port == 0)
      return {24'd0, carrier_words[index]};
    return link_words[index];
  endfunction

  // vectors, refused unless every file matches the manifest and the lengths agree
  task automatic load_vectors();
    vector_word_t flags[$];
    vector_word_t carriers[$];
    vector_word_t links[$];
    vector_word_t length[$];
    bit good;

    good = read_vectors(vectors, "stream_cycles.hex", 2, flags);
    good &= read_vectors(vectors, "stream_carrier_words.hex", 11, carriers);
    good &= read_vectors(vectors, "stream_link_words.hex", 17, links);
    good &= read_vectors(vectors, "stream_length.hex", 8, length);
    if (!good) $fatal(1, "vectors in %s refused", vectors);

    cycles = length.size() == 1 ? int'(length[0]) : -1;
    if (cycles <= 0 || cycles > MAX_CYCLES || flags.size() != cycles || carriers.size() != cycles
        || links.size() != cycles) begin
      $fatal(1, "vectors in %s: length %0d with %0d cycles, %0d carrier and %0d link words", vectors, cycles,
             flags.size(), carriers.size(), links.size());
    end
    foreach (flags[index]) begin
      cycle_flags[index] = flags[index][7:0];
      carrier_words[index] = carriers[index][40:0];
      link_words[index] = links[index][64:0];
    end
    $display("%s", summary());
  endtask

  // the read pipeline between issue and push
  for (genvar port = 0; port < 2; port++) begin : g_port
    assign push_valid[port] = in_flight[port][LATENCY-1];
  end

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/regs";
    load_vectors();
    for (int port = 0; port < 2; port++) begin
      in_flight[port] = '0;
      issued[port] = 0;
      transferred[port] = 0;
      next_push[port] = 0;
      expected[port] = 0;
    end
    last_valid = '0;
    last_ready = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // stimulus, mid-cycle
  always @(negedge clk) begin
    if (cycle < cycles) begin
      if (cycle_flags[cycle][5] && rst_n) begin
        rst_n = 1'b0;
        #1;
        checks++;
        if (port_valid !== 2'b00 || can_issue !== 2'b11) begin
          $error("reset did not clear valid at once (valid %b, can_issue %b)", port_valid, can_issue);
          errors++;
        end
        for (int port = 0; port < 2; port++) begin
          in_flight[port] = '0;
          issued[port] = 0;
          transferred[port] = 0;
          expected[port] = next_push[port];
        end
      end else if (!cycle_flags[cycle][5] && !rst_n) begin
        rst_n = 1'b1;
      end
      port_ready = {cycle_flags[cycle][2], cycle_flags[cycle][0]};
      attempt = {cycle_flags[cycle][3], cycle_flags[cycle][1]};
    end else begin
      port_ready = 2'b11;
      attempt = 2'b00;
    end
    issue = rst_n ? attempt & can_issue : 2'b00;
    for (int port = 0; port < 2; port++)
      push_data[port] = push_valid[port] ? word(port, next_push[port]) : 'x;
  end

  // checks at the edge
  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 2; port++) begin
        checks++;
        if (can_issue[port] !== (issued[port] - transferred[port] < DEPTH)) begin
          $error("port %0d: can_issue %b with %0d outstanding", port, can_issue[port], issued[port] - transferred[port]);
          errors++;
        end
        if (last_valid[port] && !last_ready[port] && (!port_valid[port] || port_data[port] !== last_data[port])) begin
          $error("port %0d: valid or data changed without a transfer", port);
          errors++;
        end
        if (port_valid[port] && port_ready[port]) begin
          if (port_data[port] !== word(port, expected[port])) begin
            $error("port %0d: word %0d is %h, expected %h", port, expected[port], port_data[port], word(port, expected[port]));
            errors++;
          end
          expected[port]++;
          transferred[port]++;
        end else if (cycle < cycles && cycle_flags[cycle][4] && cycle >= 100 && DEPTH >= LATENCY + 3) begin
          $error("port %0d: no transfer at cycle %0d at full rate", port, cycle);
          errors++;
        end
        if (push_valid[port])
          next_push[port]++;
        if (issue[port])
          issued[port]++;
        if (issued[port] - transferred[port] > DEPTH) begin
          $error("port %0d: more than DEPTH words outstanding", port);
          errors++;
        end
        in_flight[port] <= {in_flight[port][LATENCY-2:0], issue[port]};
      end
      last_valid <= port_valid;
      last_ready <= port_ready;
      last_data <= port_data;
    end else begin
      last_valid <= '0;
    end
    cycle++;
    if (cycle == cycles + DRAIN && !done) begin
      done = 1'b1;
      for (int port = 0; port < 2; port++) begin
        checks++;
        if (expected[port] != next_push[port] || port_valid[port]) begin
          $error("port %0d: %0d words pushed, %0d received", port, next_push[port], expected[port]);
          errors++;
        end
        $display("port %0d: %0d words received, %0d pushed", port, expected[port], next_push[port]);
      end
      $display("stream_output_tb DEPTH=%0d LATENCY=%0d: %0d checks", DEPTH, LATENCY, checks);
      $display("%0d passed, %0d failed", checks - errors, errors);
      $finish;
    end
  end

endmodule
