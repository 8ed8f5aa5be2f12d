module bank_memory (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        sram_write_enable;
  logic [8:0]  sram_write_address;
  logic [31:0] sram_write_data;
  logic        sram_read_enable;
  logic [8:0]  sram_read_address;
  logic [31:0] sram_read_data;

  // macro enables stay on clk, so that an enable can always fall
  always_ff @(posedge clk) begin
    sram_write_enable <= write_enable;
    sram_read_enable <= read_enable;
  end

  // The wrapper's flops took 0.6 mW on clk. The macro reads the address and data
  // registers only under their enable, so they are loaded only with it.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_write_address <= write_address;
    sram_write_data <= write_data;
  end

  always_ff @(posedge read_clk) begin
    sram_read_address <= read_address;
  end

  // port a writes, port b reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_write_enable),
    .A_WEN       (sram_write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (sram_write_address),
    .A_DIN       (sram_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (sram_read_enable),
    .B_WEN       (1'b0),
    .B_REN       (sram_read_enable),
    .B_ADDR      (sram_read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (sram_read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read access leaves no slack for logic ahead of this register
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
