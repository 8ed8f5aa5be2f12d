module terrace_dft #(
  parameter int RADIX_UNITS = 2
) (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,

  input  logic        sync_in_valid,
  output logic        sync_in_ready,
  input  logic [47:0] sync_in_data,
  input  logic [1:0]  sync_in_kind,
  input  logic        sync_in_first,
  input  logic        sync_in_last,
  input  logic        sync_in_single,

  output logic        sync_out_valid,
  input  logic        sync_out_ready,
  output logic [63:0] sync_out_data,
  output logic        sync_out_last,

  output logic        carrier_valid,
  input  logic        carrier_ready,
  output logic [15:0] carrier_i,
  output logic [15:0] carrier_q,
  output logic [7:0]  carrier_csi,
  output logic        carrier_last,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // A carrier is pushed 15 cycles after its read is issued and a link beat 6,
  // and a credit comes back 3 cycles after the push. Two credits are spare.
  localparam int CARRIER_DEPTH = 20;
  localparam int LINK_DEPTH = 11;

  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  // register file
  logic        enable;
  logic [1:0]  header_mode;
  logic [11:0] scale_fwd;
  logic [11:0] scale_inv;
  logic [4:0]  weight_shift;
  logic [4:0]  output_shift;
  logic [4:0]  csi_shift;
  logic        register_alive;
  logic        core_alive;
  logic        core_busy;
  logic        weights_valid;
  logic        event_toggle;
  logic [11:0] event_bits;
  logic [1:0]  event_kind;

  register_file u_register_file (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .enable         (enable),
    .header_mode    (header_mode),
    .scale_fwd      (scale_fwd),
    .scale_inv      (scale_inv),
    .weight_shift   (weight_shift),
    .output_shift   (output_shift),
    .csi_shift      (csi_shift),
    .register_alive (register_alive),
    .core_alive     (core_alive),
    .core_busy      (core_busy),
    .weights_valid  (weights_valid),
    .event_toggle   (event_toggle),
    .event_bits     (event_bits),
    .event_kind     (event_kind)
  );

  // control
  logic                   block_start;
  logic                   first_waiting;
  logic [40:0]            block_configuration;
  logic                   block_configured;
  logic                   configuration_alive;
  logic [1:0]             block_kind;
  logic                   block_dropped;
  logic                   block_end;
  logic                   block_abort;
  logic                   block_excess;
  logic                   accept_enable;
  logic                   release_banks;
  logic [1:0]             header_copy;
  logic                   start_pass;
  logic [2:0]             pass_index;
  logic                   start_readout;
  logic [1:0]             readout_kind;
  logic                   start_clear;
  logic                   last_access;
  logic [2:0]             radix_pass;
  logic [2:0]             writeback_pass;
  logic                   radix_enable;
  logic [1:0]             pass_shift;
  logic [RADIX_UNITS-1:0] radix_out_valid;
  logic [RADIX_UNITS-1:0] radix_overflow;
  logic                   equalizer_enable;
  logic [4:0]             weight_shift_copy;
  logic [4:0]             output_shift_copy;
  logic [4:0]             csi_shift_copy;
  logic                   weights_done;
  logic                   weight_overflow;
  logic                   carrier_overflow;
  logic                   equalized_valid;
  logic [15:0]            equalized_i;
  logic [15:0]            equalized_q;
  logic [7:0]             equalized_csi;
  logic                   equalized_last;
  logic                   link_valid;
  logic                   link_last;

  transform_control #(
    .RADIX_UNITS (RADIX_UNITS)
  ) u_transform_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .core_reset_n        (core_reset_n),
    .enable              (enable),
    .register_alive      (register_alive),
    .core_alive          (core_alive),
    .core_busy           (core_busy),
    .weights_valid       (weights_valid),
    .event_toggle        (event_toggle),
    .event_bits          (event_bits),
    .event_kind          (event_kind),
    .block_start         (block_start),
    .first_waiting       (first_waiting),
    .block_configuration (block_configuration),
    .block_configured    (block_configured),
    .block_kind          (block_kind),
    .block_dropped       (block_dropped),
    .block_end           (block_end),
    .block_abort         (block_abort),
    .block_excess        (block_excess),
    .configuration_alive (configuration_alive),
    .accept_enable       (accept_enable),
    .release_banks       (release_banks),
    .header_copy         (header_copy),
    .start_pass          (start_pass),
    .pass_index          (pass_index),
    .start_readout       (start_readout),
    .readout_kind        (readout_kind),
    .start_clear         (start_clear),
    .last_access         (last_access),
    .radix_pass          (radix_pass),
    .writeback_pass      (writeback_pass),
    .link_valid          (link_valid),
    .link_last           (link_last),
    .radix_enable        (radix_enable),
    .pass_shift          (pass_shift),
    .radix_out_valid     (radix_out_valid),
    .radix_overflow      (radix_overflow),
    .equalizer_enable    (equalizer_enable),
    .weight_shift_copy   (weight_shift_copy),
    .output_shift_copy   (output_shift_copy),
    .csi_shift_copy      (csi_shift_copy),
    .weights_done        (weights_done),
    .weight_overflow     (weight_overflow),
    .carrier_overflow    (carrier_overflow),
    .carrier_valid       (equalized_valid),
    .carrier_last        (equalized_last)
  );

  // input
  logic [1:0]       sample_valid;
  logic [1:0][7:0]  sample_bank;
  logic [1:0][8:0]  sample_address;
  logic [1:0][31:0] sample_data;

  input_mapper u_input_mapper (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .sync_in_valid       (sync_in_valid),
    .sync_in_ready       (sync_in_ready),
    .sync_in_data        (sync_in_data),
    .sync_in_kind        (sync_in_kind),
    .sync_in_first       (sync_in_first),
    .sync_in_last        (sync_in_last),
    .sync_in_single      (sync_in_single),
    .configuration       ({header_mode, scale_fwd, scale_inv, weight_shift, output_shift, csi_shift}),
    .configuration_alive (configuration_alive),
    .accept_enable       (accept_enable),
    .release_banks       (release_banks),
    .weights_valid       (weights_valid),
    .header_mode         (header_copy),
    .block_start         (block_start),
    .first_waiting       (first_waiting),
    .block_configuration (block_configuration),
    .block_configured    (block_configured),
    .block_kind          (block_kind),
    .block_dropped       (block_dropped),
    .block_end           (block_end),
    .block_abort         (block_abort),
    .block_excess        (block_excess),
    .sample_valid        (sample_valid),
    .sample_bank         (sample_bank),
    .sample_address      (sample_address),
    .sample_data         (sample_data)
  );

  // schedule
  logic                              carrier_can_issue;
  logic                              link_can_issue;
  logic                              carrier_issue;
  logic                              link_issue;
  logic [7:0]                        read_enable;
  logic [7:0][8:0]                   read_address;
  logic [7:0]                        schedule_enable;
  logic [7:0][8:0]                   schedule_address;
  logic [7:0][RADIX_UNITS*4-1:0]     schedule_source;
  logic [RADIX_UNITS-1:0][3:0][7:0]  lane_select;
  logic [1:0][7:0]                   readout_select;
  logic                              lane_load;
  logic                              readout_load;
  logic [RADIX_UNITS-1:0]            radix_valid;
  logic                              radix_second;
  logic [4:0]                        twiddle_step;
  logic                              channel_valid;
  logic                              body_valid;

  bank_scheduler #(
    .RADIX_UNITS (RADIX_UNITS)
  ) u_bank_scheduler (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .start_pass        (start_pass),
    .pass_index        (pass_index),
    .start_readout     (start_readout),
    .readout_kind      (readout_kind),
    .start_clear       (start_clear),
    .carrier_can_issue (carrier_can_issue),
    .link_can_issue    (link_can_issue),
    .carrier_issue     (carrier_issue),
    .link_issue        (link_issue),
    .last_access       (last_access),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .write_enable      (schedule_enable),
    .write_address     (schedule_address),
    .write_source      (schedule_source),
    .lane_select       (lane_select),
    .readout_select    (readout_select),
    .lane_load         (lane_load),
    .readout_load      (readout_load),
    .radix_pass        (radix_pass),
    .radix_valid       (radix_valid),
    .radix_second      (radix_second),
    .twiddle_step      (twiddle_step),
    .writeback_pass    (writeback_pass),
    .channel_valid     (channel_valid),
    .body_valid        (body_valid),
    .link_valid        (link_valid),
    .link_last         (link_last)
  );

  // banks
  logic [7:0]                         write_enable;
  logic [7:0][8:0]                    write_address;
  logic [7:0][31:0]                   write_data;
  logic [7:0][31:0]                   bank_data;
  logic [RADIX_UNITS-1:0][3:0][31:0]  radix_in;
  logic [RADIX_UNITS-1:0][3:0][31:0]  radix_out;
  logic [1:0][31:0]                   readout_data;

  for (genvar i = 0; i < 8; i++) begin : u_bank
    bank_memory u_memory (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[i]),
      .write_address (write_address[i]),
      .write_data    (write_data[i]),
      .read_enable   (read_enable[i]),
      .read_address  (read_address[i]),
      .read_data     (bank_data[i])
    );
  end

  read_crossbar #(
    .RADIX_UNITS (RADIX_UNITS)
  ) u_read_crossbar (
    .clk            (clk),
    .scan_en        (scan_en),
    .bank_data      (bank_data),
    .lane_select    (lane_select),
    .readout_select (readout_select),
    .lane_load      (lane_load),
    .readout_load   (readout_load),
    .lane_data      (radix_in),
    .readout_data   (readout_data)
  );

  write_crossbar #(
    .RADIX_UNITS (RADIX_UNITS)
  ) u_write_crossbar (
    .lane_data        (radix_out),
    .schedule_enable  (schedule_enable),
    .schedule_address (schedule_address),
    .schedule_source  (schedule_source),
    .sample_valid     (sample_valid),
    .sample_bank      (sample_bank),
    .sample_address   (sample_address),
    .sample_data      (sample_data),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // radix units
  for (genvar i = 0; i < RADIX_UNITS; i++) begin : u_radix
    /* verilator lint_off UNUSEDSIGNAL */
    logic out_second;
    /* verilator lint_on UNUSEDSIGNAL */

    radix_unit u_unit (
      .clk          (clk),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .enable       (radix_enable),
      .pass_index   (radix_pass),
      .pass_shift   (pass_shift),
      .in_valid     (radix_valid[i]),
      .in_second    (radix_second),
      .twiddle_step (twiddle_step),
      .in_lane      (radix_in[i]),
      .out_valid    (radix_out_valid[i]),
      .out_second   (out_second),
      .out_lane     (radix_out[i]),
      .overflow     (radix_overflow[i])
    );
  end

  // equalizer and carrier stream
  equalizer u_equalizer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .enable           (equalizer_enable),
    .weight_shift     (weight_shift_copy),
    .csi_shift        (csi_shift_copy),
    .output_shift     (output_shift_copy),
    .channel_valid    (channel_valid),
    .channel_data     (readout_data[0]),
    .body_valid       (body_valid),
    .body_data        (readout_data[0]),
    .carrier_valid    (equalized_valid),
    .carrier_i        (equalized_i),
    .carrier_q        (equalized_q),
    .carrier_csi      (equalized_csi),
    .carrier_last     (equalized_last),
    .weights_done     (weights_done),
    .weight_overflow  (weight_overflow),
    .carrier_overflow (carrier_overflow)
  );

  carrier_output #(
    .DEPTH (CARRIER_DEPTH)
  ) u_carrier_output (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .issue         (carrier_issue),
    .can_issue     (carrier_can_issue),
    .push_valid    (equalized_valid),
    .push_data     ({equalized_last, equalized_csi, equalized_q, equalized_i}),
    .carrier_valid (carrier_valid),
    .carrier_ready (carrier_ready),
    .carrier_i     (carrier_i),
    .carrier_q     (carrier_q),
    .carrier_csi   (carrier_csi),
    .carrier_last  (carrier_last)
  );

  // inverse results leave with I and Q swapped back
  logic [64:0] link_push;

  assign link_push = {link_last,
                      readout_data[1][15:0], readout_data[1][31:16],
                      readout_data[0][15:0], readout_data[0][31:16]};

  link_output #(
    .DEPTH (LINK_DEPTH)
  ) u_link_output (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .issue          (link_issue),
    .can_issue      (link_can_issue),
    .push_valid     (link_valid),
    .push_data      (link_push),
    .sync_out_valid (sync_out_valid),
    .sync_out_ready (sync_out_ready),
    .sync_out_data  (sync_out_data),
    .sync_out_last  (sync_out_last)
  );

  assign scan_out = 16'd0;

endmodule
