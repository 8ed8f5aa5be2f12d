`timescale 1ns / 1ps

module memory_wrapper_tb;

  localparam int READ_LATENCY = 3;
  localparam int CYCLES = 6000;

  logic        clk;

  logic        bank_write_enable;
  logic [8:0]  bank_write_address;
  logic [31:0] bank_write_data;
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;
  logic [31:0] bank_read_data;

  logic        weight_enable;
  logic        weight_write_enable;
  logic [8:0]  weight_address;
  logic [63:0] weight_write_data;
  logic [63:0] weight_read_data;

  initial clk = 1'b0;
  always #4 clk = !clk;

  bank_memory u_bank (
    .clk           (clk),
    .scan_en       (1'b0),
    .write_enable  (bank_write_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data)
  );

  weight_memory u_weight (
    .clk          (clk),
    .enable       (weight_enable),
    .write_enable (weight_write_enable),
    .address      (weight_address),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data)
  );

  // reference contents and the read word due at each cycle
  logic [31:0] bank_model [512];
  logic [63:0] weight_model [512];
  logic [31:0] bank_due [CYCLES + READ_LATENCY + 1];
  logic [63:0] weight_due [CYCLES + READ_LATENCY + 1];
  bit          bank_due_valid [CYCLES + READ_LATENCY + 1];
  bit          weight_due_valid [CYCLES + READ_LATENCY + 1];

  int errors = 0;
  int bank_reads = 0;
  int weight_reads = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("error at cycle %0d: %s", $time / 8, message);
    end
  endtask

  initial begin
    logic [31:0] bank_expected;
    logic [63:0] weight_expected;
    bit          bank_known;
    bit          weight_known;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    bank_known = 1'b0;
    weight_known = 1'b0;
    bank_write_enable = 1'b0;
    bank_read_enable = 1'b0;
    weight_enable = 1'b0;
    weight_write_enable = 1'b0;

    // fill both memories so that every read has a known word
    for (int now = 0; now < CYCLES; now++) begin
      logic fill;

      @(negedge clk);

      // check the word due now, and that read data holds between reads
      if (bank_due_valid[now]) begin
        bank_expected = bank_due[now];
        bank_known = 1'b1;
      end
      if (bank_known && bank_read_data !== bank_expected) begin
        fail($sformatf("bank read data %h, expected %h", bank_read_data, bank_expected));
      end
      if (weight_due_valid[now]) begin
        weight_expected = weight_due[now];
        weight_known = 1'b1;
      end
      if (weight_known && weight_read_data !== weight_expected) begin
        fail($sformatf("weight read data %h, expected %h", weight_read_data, weight_expected));
      end

      // new requests, with a read of the word written one cycle earlier now and then
      fill = now < 2 * 512;
      bank_write_enable = fill ? now % 2 == 0 : $urandom_range(0, 2) == 0;
      bank_write_address = fill ? 9'(now / 2) : 9'($urandom);
      bank_write_data = $urandom;
      bank_read_enable = !fill && $urandom_range(0, 1) == 1;
      bank_read_address = $urandom_range(0, 3) == 0 ? u_bank.sram_write_address : 9'($urandom);
      if (bank_read_enable && bank_write_enable && bank_read_address == bank_write_address) begin
        bank_read_address = bank_write_address + 1'b1;
      end

      weight_enable = fill || $urandom_range(0, 3) != 0;
      weight_write_enable = fill ? 1'b1 : $urandom_range(0, 2) == 0;
      weight_address = fill ? 9'(now / 2) : $urandom_range(0, 3) == 0 ? u_weight.sram_address : 9'($urandom);
      weight_write_data = {$urandom, $urandom};

      // the read sees writes made up to the cycle before
      if (bank_read_enable) begin
        bank_due[now + READ_LATENCY] = bank_model[bank_read_address];
        bank_due_valid[now + READ_LATENCY] = 1'b1;
        bank_reads++;
      end
      if (bank_write_enable) begin
        bank_model[bank_write_address] = bank_write_data;
      end
      if (weight_enable && !weight_write_enable) begin
        weight_due[now + READ_LATENCY] = weight_model[weight_address];
        weight_due_valid[now + READ_LATENCY] = 1'b1;
        weight_reads++;
      end
      if (weight_enable && weight_write_enable) begin
        weight_model[weight_address] = weight_write_data;
      end
    end

    $display("memory_wrapper_tb: %0d bank reads, %0d weight reads at a latency of %0d cycles",
             bank_reads, weight_reads, READ_LATENCY);
    if (errors > 0) begin
      $error("memory_wrapper_tb: %0d errors", errors);
    end
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
