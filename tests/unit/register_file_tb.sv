module register_file_tb;

  import vector_files_pkg::*;

  localparam int MAX_OPERATIONS = 65536;
  localparam logic [3:0] WRITE = 4'd0;
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] EVENT = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] REGISTER_RESET = 4'd4;
  localparam logic [3:0] CORE_RESET = 4'd5;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;

  logic enable;
  logic [1:0] header_mode;
  logic [11:0] scale_fwd;
  logic [11:0] scale_inv;
  logic [4:0] weight_shift;
  logic [4:0] output_shift;
  logic [4:0] csi_shift;
  logic register_alive;
  logic core_alive = 1'b0;
  logic core_busy = 1'b0;
  logic weights_valid = 1'b0;
  logic event_toggle = 1'b0;
  logic [11:0] event_bits = '0;
  logic [1:0] event_kind = '0;

  logic [83:0] operations [MAX_OPERATIONS];
  string vectors;
  int checks = 0;
  int errors = 0;

  always #4 clk = ~clk;

  initial begin
    #4;
    forever begin
      reg_clk = 1'b1;
      #8;
      reg_clk = 1'b0;
      #8;
    end
  end

  register_file u_dut (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .enable        (enable),
    .header_mode   (header_mode),
    .scale_fwd     (scale_fwd),
    .scale_inv     (scale_inv),
    .weight_shift  (weight_shift),
    .output_shift  (output_shift),
    .csi_shift     (csi_shift),
    .register_alive(register_alive),
    .core_alive    (core_alive),
    .core_busy     (core_busy),
    .weights_valid (weights_valid),
    .event_toggle  (event_toggle),
    .event_bits    (event_bits),
    .event_kind    (event_kind)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // The testbench drives and observes at the falling reg_clk edge, so a
  // handshake seen there is made at the next rising edge.
  task automatic step(input int count = 1);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                output logic [1:0] response);
    int address_delay = $urandom_range(0, 3);
    int data_delay = $urandom_range(0, 3);
    fork
      begin
        step(address_delay);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        while (!s_axi_awready)
          step();
        step();
        s_axi_awvalid = 1'b0;
      end
      begin
        step(data_delay);
        s_axi_wdata = data;
        s_axi_wstrb = strobes;
        s_axi_wvalid = 1'b1;
        while (!s_axi_wready)
          step();
        step();
        s_axi_wvalid = 1'b0;
      end
      begin
        s_axi_bready = 1'($urandom_range(0, 1));
        while (!(s_axi_bvalid && s_axi_bready)) begin
          step();
          s_axi_bready = 1'($urandom_range(0, 1));
        end
        response = s_axi_bresp;
        step();
        s_axi_bready = 1'b0;
      end
    join
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    step($urandom_range(0, 2));
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready)
      step();
    step();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'($urandom_range(0, 1));
    while (!(s_axi_rvalid && s_axi_rready)) begin
      step();
      s_axi_rready = 1'($urandom_range(0, 1));
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    step();
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] value, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    read_register(address, data, response);
    check(data === value && response === expected_response,
          $sformatf("read %h gave %h/%0d, expected %h/%0d", address, data, response, value, expected_response));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] value, input logic [3:0] strobes,
                              input logic [1:0] expected_response);
    logic [1:0] response;
    write_register(address, value, strobes, response);
    check(response === expected_response, $sformatf("write %h gave %0d, expected %0d", address, response, expected_response));
  endtask

  // core side, changed just after a clk edge
  task automatic core_event(input logic [11:0] bits, input logic [1:0] kind);
    @(posedge clk);
    #1;
    event_toggle = ~event_toggle;
    event_bits = bits;
    event_kind = kind;
  endtask

  task automatic reset_registers();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    step(8);
    reg_rst_n = 1'b1;
    while (!s_axi_arready)
      step();
  endtask

  function automatic bit readies(input logic value);
    return s_axi_awready === value && s_axi_wready === value && s_axi_arready === value;
  endfunction

  // register operations, refused unless both files match the manifest and agree on the count
  task automatic load_vectors(output int count);
    vector_word_t lines[$];
    vector_word_t length[$];
    bit good;

    good = read_vectors(vectors, "register_operations.hex", 21, lines);
    good &= read_vectors(vectors, "register_length.hex", 8, length);
    if (!good) $fatal(1, "vectors in %s refused", vectors);
    count = length.size() == 1 ? int'(length[0]) : -1;
    if (count <= 0 || count > MAX_OPERATIONS || lines.size() != count) begin
      $fatal(1, "vectors in %s: length %0d with %0d operations", vectors, count, lines.size());
    end
    foreach (lines[index]) operations[index] = lines[index][83:0];
    $display("%s", summary());
  endtask

  // register operations from the model
  task automatic replay();
    int count;
    logic [3:0] kind;
    logic [7:0] address;
    logic [3:0] strobes;
    logic [3:0] response;
    logic [31:0] data;
    logic [31:0] value;
    load_vectors(count);
    for (int index = 0; index < count; index++) begin
      {kind, address, strobes, response, data, value} = operations[index];
      case (kind)
        WRITE: expect_write(address, data, strobes, response[1:0]);
        READ: expect_read(address, value, response[1:0]);
        EVENT: begin
          core_event(data[11:0], data[13:12]);
          step(2);
        end
        STATUS: begin
          @(posedge clk);
          #1;
          core_busy = data[0];
          weights_valid = data[1];
          step(2);
        end
        REGISTER_RESET: reset_registers();
        CORE_RESET: begin
          core_alive = ~data[0];
          step(3);
        end
        default: check(1'b0, "unknown operation");
      endcase
    end
    $display("replayed %0d register operations", count);
  endtask

  // write address and data in either order, cycle by cycle
  task automatic handshake_orders();
    for (int order = 0; order < 3; order++) begin
      s_axi_bready = 1'b1;
      s_axi_awaddr = 8'h08;
      s_axi_wdata = 32'h0000_0100 + order;
      s_axi_wstrb = 4'hf;
      s_axi_awvalid = order != 1;
      s_axi_wvalid = order != 0;
      step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (order == 0) begin
        check(!s_axi_awready && s_axi_wready && !s_axi_bvalid, "address held alone");
        step();
        check(!s_axi_awready && s_axi_wready && !s_axi_bvalid, "address still held");
        s_axi_wvalid = 1'b1;
        step();
        s_axi_wvalid = 1'b0;
      end else if (order == 1) begin
        check(s_axi_awready && !s_axi_wready && !s_axi_bvalid, "data held alone");
        step();
        check(s_axi_awready && !s_axi_wready && !s_axi_bvalid, "data still held");
        s_axi_awvalid = 1'b1;
        step();
        s_axi_awvalid = 1'b0;
      end
      check(!s_axi_awready && !s_axi_wready && !s_axi_bvalid, "both held, no response yet");
      step();
      check(s_axi_awready && s_axi_wready && s_axi_bvalid && s_axi_bresp == 2'b00, "write made with bvalid");
      check(scale_fwd == 12'(12'h100 + order), "write landed");
      step();
      check(!s_axi_bvalid, "one response with bready held");
      s_axi_bready = 1'b0;
    end
  endtask

  // address and data valid throughout, bready held, then bready low
  task automatic write_streams();
    int responses = 0;
    s_axi_awaddr = 8'h0c;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int beat = 0; beat < 20; beat++) begin
      s_axi_wdata = 32'h200 + beat / 2;
      step();
      if (s_axi_bvalid)
        responses++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    step();
    check(responses == 10 && scale_inv == 12'h209, $sformatf("%0d responses in 20 cycles", responses));
    s_axi_bready = 1'b0;

    // a second write waits for the first response
    s_axi_wdata = 32'h301;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    step();
    s_axi_wdata = 32'h302;
    step();
    check(s_axi_bvalid && scale_inv == 12'h301 && s_axi_awready && s_axi_wready, "first write made");
    step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    step(4);
    check(s_axi_bvalid && scale_inv == 12'h301 && !s_axi_awready && !s_axi_wready, "second write waits");
    s_axi_bready = 1'b1;
    step();
    s_axi_bready = 1'b0;
    check(s_axi_bvalid && scale_inv == 12'h302, "second write made as the first response goes");
    step(3);
    check(s_axi_bvalid, "second response held");
    s_axi_bready = 1'b1;
    step();
    s_axi_bready = 1'b0;
    check(!s_axi_bvalid && s_axi_awready && s_axi_wready, "responses done");
  endtask

  // arvalid throughout, rready held, then rready low
  task automatic read_streams();
    int responses = 0;
    s_axi_araddr = 8'h00;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int beat = 0; beat < 20; beat++) begin
      step();
      check(s_axi_arready == !s_axi_rvalid, "arready while no response waits");
      if (s_axi_rvalid) begin
        responses++;
        check(s_axi_rdata == 32'h5444_4654, "identification");
      end
    end
    check(responses == 10, $sformatf("%0d read responses in 20 cycles", responses));
    s_axi_rready = 1'b0;
    s_axi_araddr = 8'h0c;
    step();
    if (!s_axi_rvalid)
      step();
    s_axi_arvalid = 1'b0;
    step(3);
    check(s_axi_rvalid && !s_axi_arready, "response held");
    s_axi_rready = 1'b1;
    step();
    s_axi_rready = 1'b0;
    check(!s_axi_rvalid && s_axi_arready, "response taken");
  endtask

  // a read at the edge of a write sees it, and a set beats a clear
  task automatic same_cycle();
    logic [1:0] response;
    logic [31:0] data;
    core_event(12'h0f0, 2'd1);
    step(2);
    s_axi_awaddr = 8'h18;
    s_axi_wdata = 32'h0000_00ff;
    s_axi_wstrb = 4'h1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = 8'h18;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    // the falling reg_clk edge is a clk edge, so the event lands at the edge that makes the write
    #1;
    event_toggle = ~event_toggle;
    event_bits = 12'h011;
    event_kind = 2'd2;
    step();
    s_axi_arvalid = 1'b0;
    check(s_axi_bvalid && s_axi_rvalid && s_axi_rdata == 32'h011, $sformatf("events %h after clear and set", s_axi_rdata));
    step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    s_axi_awaddr = 8'h04;
    s_axi_wdata = 32'h0000_0003;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    step();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_araddr = 8'h04;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    step();
    s_axi_arvalid = 1'b0;
    check(s_axi_bvalid && s_axi_rvalid && s_axi_rdata == 32'h3, "read at the write's edge");
    step();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;

    // an event flipped just after a mid-cycle clk edge is seen at the next reg_clk edge
    expect_write(8'h18, 32'hfff, 4'hf, 2'b00);
    s_axi_araddr = 8'h18;
    s_axi_rready = 1'b1;
    @(posedge reg_clk);
    #9;
    event_toggle = ~event_toggle;
    event_bits = 12'h400;
    event_kind = 2'd0;
    #2;
    s_axi_arvalid = 1'b1;
    step();
    s_axi_arvalid = 1'b0;
    check(s_axi_rvalid && s_axi_rdata == 32'h400, "event within one clk cycle");
    read_register(8'h1c, data, response);
    check(data[17:16] == 2'd0, "last kind");
  endtask

  // reset of the register domain alone
  task automatic register_reset();
    expect_write(8'h04, 32'h1, 4'hf, 2'b00);
    expect_write(8'h10, 32'h0003_0201, 4'hf, 2'b00);
    core_event(12'h123, 2'd3);
    step(2);
    s_axi_awaddr = 8'h08;
    s_axi_awvalid = 1'b1;
    s_axi_araddr = 8'h00;
    s_axi_arvalid = 1'b1;
    step();
    s_axi_arvalid = 1'b0;
    step();
    check(!s_axi_awready && s_axi_rvalid, "access outstanding");
    #3;
    reg_rst_n = 1'b0;
    #1;
    check(!register_alive && readies(1'b0) && !s_axi_bvalid && !s_axi_rvalid, "bus stops at once");
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge reg_clk);
      #1;
      if (edge_count < 3)
        check(enable && weight_shift == 5'd1 && output_shift == 5'd2 && csi_shift == 5'd3,
              $sformatf("configuration kept at edge %0d", edge_count));
      else
        check(!enable && header_mode == 2'd2 && scale_fwd == 12'ha56 && scale_inv == 12'ha56
              && weight_shift == 5'd15 && output_shift == 5'd10 && csi_shift == 5'd4,
              "configuration cleared at the third edge");
    end
    step(6);
    s_axi_awaddr = 8'h08;
    s_axi_wdata = 32'h0000_0777;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h10;
    reg_rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge reg_clk);
      #1;
      check(register_alive == (edge_count >= 2), $sformatf("register_alive at edge %0d", edge_count));
      check(readies(edge_count >= 3), $sformatf("readies at edge %0d", edge_count));
    end
    @(posedge reg_clk);
    #1;
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && s_axi_rvalid, "accepted at the fourth edge");
    check(s_axi_rdata == 32'h0004_0a0f, "reset value read first");
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    @(posedge reg_clk);
    #1;
    check(s_axi_bvalid && scale_fwd == 12'h777, "first write after release");
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    step(2);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    expect_read(8'h18, 32'h0, 2'b00);
    expect_read(8'h1c, 32'h0, 2'b00);
  endtask

  // reset of the core alone
  task automatic core_reset();
    expect_read(8'h14, 32'h3, 2'b00);
    @(posedge clk);
    #1;
    core_alive = 1'b0;
    // the core clears its status eight clk cycles later
    repeat (8) @(posedge clk);
    #1;
    core_busy = 1'b0;
    weights_valid = 1'b0;
    step(3);
    expect_read(8'h14, 32'h7, 2'b00);
    core_event(12'hfff, 2'd1);
    step(6);
    core_event(12'h000, 2'd0);
    step(2);
    expect_read(8'h18, 32'h0, 2'b00);
    expect_read(8'h1c, 32'h0, 2'b00);
    @(posedge clk);
    #1;
    core_alive = 1'b1;
    step(3);
    expect_read(8'h14, 32'h0, 2'b00);
    core_event(12'h002, 2'd1);
    step(2);
    expect_read(8'h18, 32'h2, 2'b00);
    expect_read(8'h1c, 32'h0001_0001, 2'b00);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/regs";
    step(10);
    core_alive = 1'b1;
    reg_rst_n = 1'b1;
    while (!s_axi_arready)
      step();

    replay();
    reset_registers();
    handshake_orders();
    write_streams();
    read_streams();
    same_cycle();
    register_reset();
    @(posedge clk);
    #1;
    core_busy = 1'b1;
    weights_valid = 1'b1;
    step(2);
    core_reset();
    expect_write(8'h40, 32'hffff_ffff, 4'hf, 2'b10);
    expect_read(8'hfc, 32'h0, 2'b10);
    expect_read(8'h07, 32'h0000_0004, 2'b00);

    $display("register_file_tb: %0d checks", checks);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
