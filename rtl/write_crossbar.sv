module write_crossbar #(
  parameter int RADIX_UNITS = 2
) (
  input  logic [RADIX_UNITS-1:0][3:0][31:0]      lane_data,
  input  logic [7:0]                             schedule_enable,
  input  logic [7:0][8:0]                        schedule_address,
  input  logic [7:0][RADIX_UNITS*4-1:0]          schedule_source,
  input  logic [1:0]                             sample_valid,
  input  logic [1:0][7:0]                        sample_bank,
  input  logic [1:0][8:0]                        sample_address,
  input  logic [1:0][31:0]                       sample_data,
  output logic [7:0]                             write_enable,
  output logic [7:0][8:0]                        write_address,
  output logic [7:0][31:0]                       write_data
);

  // Every input comes from a register and every output goes into the input
  // register of a bank, so the far banks get the whole cycle for the wire.
  // The load and the transform never write in the same cycle, and a write
  // with no source selected stores zero.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [1:0] sample_hit;
      for (int sample = 0; sample < 2; sample++)
        sample_hit[sample] = sample_valid[sample] & sample_bank[sample][bank];
      write_enable[bank] = schedule_enable[bank] | (|sample_hit);
      write_address[bank] = schedule_address[bank];
      write_data[bank] = 32'd0;
      for (int sample = 0; sample < 2; sample++) begin
        write_address[bank] = write_address[bank] | (sample_address[sample] & {9{sample_hit[sample]}});
        write_data[bank] = write_data[bank] | (sample_data[sample] & {32{sample_hit[sample]}});
      end
      for (int unit = 0; unit < RADIX_UNITS; unit++)
        for (int lane = 0; lane < 4; lane++)
          write_data[bank] = write_data[bank] | (lane_data[unit][lane] & {32{schedule_source[bank][unit*4+lane]}});
    end
  end

endmodule
