module read_crossbar #(
  parameter int RADIX_UNITS = 2
) (
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic [7:0][31:0]                       bank_data,
  input  logic [RADIX_UNITS-1:0][3:0][7:0]       lane_select,
  input  logic [1:0][7:0]                        readout_select,
  input  logic                                   lane_load,
  input  logic                                   readout_load,
  output logic [RADIX_UNITS-1:0][3:0][31:0]      lane_data,
  output logic [1:0][31:0]                       readout_data
);

  // one-hot selects keep each output a flat and-or of the eight banks
  function automatic logic [31:0] pick(input logic [7:0][31:0] words, input logic [7:0] select);
    logic [31:0] word;
    word = 32'd0;
    for (int bank = 0; bank < 8; bank++)
      word = word | (words[bank] & {32{select[bank]}});
    return word;
  endfunction

  // Lane registers, 1.7 mW on clk, are read only with the valid that leaves beside
  // them. Unit 0 is valid whenever unit 1 is, so one gate serves both units.
  logic lane_clk;
  logic readout_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_load),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int unit = 0; unit < RADIX_UNITS; unit++)
      for (int lane = 0; lane < 4; lane++)
        lane_data[unit][lane] <= pick(bank_data, lane_select[unit][lane]);
  end

  always_ff @(posedge readout_clk) begin
    for (int lane = 0; lane < 2; lane++)
      readout_data[lane] <= pick(bank_data, readout_select[lane]);
  end

endmodule
