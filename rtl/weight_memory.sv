module weight_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        sram_enable;
  logic        sram_write_enable;
  logic        sram_read_enable;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  // macro input registers
  always_ff @(posedge clk) begin
    sram_enable <= enable;
    sram_write_enable <= write_enable;
    sram_read_enable <= !write_enable;
    sram_address <= address;
    sram_write_data <= write_data;
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_enable),
    .A_WEN       (sram_write_enable),
    .A_REN       (sram_read_enable),
    .A_ADDR      (sram_address),
    .A_DIN       (sram_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read access leaves no slack for logic ahead of this register
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

endmodule
