module link_output #(
  parameter int DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  output logic        can_issue,
  input  logic        push_valid,
  input  logic [64:0] push_data,
  output logic        sync_out_valid,
  input  logic        sync_out_ready,
  output logic [63:0] sync_out_data,
  output logic        sync_out_last
);

  readout_buffer #(
    .WIDTH (65),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue      (issue),
    .can_issue  (can_issue),
    .push_valid (push_valid),
    .push_data  (push_data),
    .port_valid (sync_out_valid),
    .port_ready (sync_out_ready),
    .port_data  ({sync_out_last, sync_out_data})
  );

endmodule
