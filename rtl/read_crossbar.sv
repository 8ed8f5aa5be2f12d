module read_crossbar #(
  parameter int RADIX_UNITS = 2
) (
  input  logic                                   clk,
  input  logic [7:0][31:0]                       bank_data,
  input  logic [RADIX_UNITS-1:0][3:0][7:0]       lane_select,
  input  logic [1:0][7:0]                        readout_select,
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

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < RADIX_UNITS; unit++)
      for (int lane = 0; lane < 4; lane++)
        lane_data[unit][lane] <= pick(bank_data, lane_select[unit][lane]);
    for (int lane = 0; lane < 2; lane++)
      readout_data[lane] <= pick(bank_data, readout_select[lane]);
  end

endmodule
