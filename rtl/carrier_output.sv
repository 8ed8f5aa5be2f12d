module carrier_output #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  output logic        can_issue,
  input  logic        push_valid,
  input  logic [40:0] push_data,
  output logic        carrier_valid,
  input  logic        carrier_ready,
  output logic [15:0] carrier_i,
  output logic [15:0] carrier_q,
  output logic [7:0]  carrier_csi,
  output logic        carrier_last
);

  logic [40:0] carrier_data;

  readout_buffer #(
    .WIDTH (41),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue      (issue),
    .can_issue  (can_issue),
    .push_valid (push_valid),
    .push_data  (push_data),
    .port_valid (carrier_valid),
    .port_ready (carrier_ready),
    .port_data  (carrier_data)
  );

  assign carrier_i = carrier_data[15:0];
  assign carrier_q = carrier_data[31:16];
  assign carrier_csi = carrier_data[39:32];
  assign carrier_last = carrier_data[40];

endmodule
