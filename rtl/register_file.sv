module register_file (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  // address bits 1:0 and data bits outside the map are not used
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        enable,
  output logic [1:0]  header_mode,
  output logic [11:0] scale_fwd,
  output logic [11:0] scale_inv,
  output logic [4:0]  weight_shift,
  output logic [4:0]  output_shift,
  output logic [4:0]  csi_shift,
  output logic        register_alive,
  input  logic        core_alive,
  input  logic        core_busy,
  input  logic        weights_valid,
  input  logic        event_toggle,
  input  logic [11:0] event_bits,
  input  logic [1:0]  event_kind
);

  localparam logic [2:0] ID_INDEX = 3'd0;
  localparam logic [2:0] CONTROL_INDEX = 3'd1;
  localparam logic [2:0] SCALE_FWD_INDEX = 3'd2;
  localparam logic [2:0] SCALE_INV_INDEX = 3'd3;
  localparam logic [2:0] EQ_CONFIG_INDEX = 3'd4;
  localparam logic [2:0] STATUS_INDEX = 3'd5;
  localparam logic [2:0] EVENTS_INDEX = 3'd6;
  localparam logic [2:0] BLOCKS_INDEX = 3'd7;
  localparam logic [31:0] IDENTIFICATION = 32'h5444_4654;
  localparam logic [31:0] READ_BITS = IDENTIFICATION | 32'h001f_ffff;
  localparam logic [1:0] SLVERR = 2'b10;

  logic [2:0] clear_delay;
  logic config_reset_n;
  logic [1:0] core_alive_copy;
  logic core_running;
  logic toggle_seen;
  logic new_event;
  logic counted_block;

  logic address_held;
  logic data_held;
  logic [2:0] write_index;
  logic write_outside;
  logic [12:0] write_low;
  logic [4:0] write_high;
  logic [2:0] write_strobe;
  logic write_error;
  logic address_accept;
  logic data_accept;
  logic write_now;
  logic [7:0] write_select;
  logic read_accept;
  logic read_outside;
  logic read_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;

  logic enable_next;
  logic [1:0] header_next;
  logic [11:0] scale_fwd_next;
  logic [11:0] scale_inv_next;
  logic [4:0] weight_shift_next;
  logic [4:0] output_shift_next;
  logic [4:0] csi_shift_next;
  logic busy;
  logic busy_next;
  logic weights;
  logic weights_next;
  logic [11:0] events;
  logic [11:0] events_clear;
  logic [11:0] events_next;
  logic [15:0] block_count;
  logic [15:0] block_count_next;
  logic [1:0] last_kind;
  logic [1:0] last_kind_next;

  // resets
  reset_synchronizer u_reset_synchronizer (
    .clk          (reg_clk),
    .reset_n      (reg_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (register_alive)
  );

  // the configuration clear lags register_alive by three edges, so that the
  // core has stopped copying first, and it releases one edge after it, before
  // the first write can land. the stages have no reset for that reason.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge reg_clk) begin
    clear_delay[0] <= register_alive;
    clear_delay[1] <= clear_delay[0] | register_alive;
    clear_delay[2] <= clear_delay[1] | register_alive;
  end
  /* verilator lint_on SYNCASYNCNET */

  assign config_reset_n = test_mode ? reg_rst_n : clear_delay[2];

  // core flags
  // no reset, because these follow the core through a register reset
  always_ff @(posedge reg_clk) begin
    core_alive_copy <= {core_alive_copy[0], core_alive};
    toggle_seen <= event_toggle;
  end

  assign core_running = core_alive_copy[1];
  assign new_event = core_running & (event_toggle ^ toggle_seen);

  // write channel
  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign write_now = address_held & data_held & (~s_axi_bvalid | s_axi_bready);

  always_ff @(posedge reg_clk or negedge register_alive) begin
    if (!register_alive) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      address_held <= ~write_now & (address_held | address_accept);
      data_held <= ~write_now & (data_held | data_accept);
      s_axi_awready <= write_now | ~(address_held | address_accept);
      s_axi_wready <= write_now | ~(data_held | data_accept);
      s_axi_bvalid <= write_now | (s_axi_bvalid & ~s_axi_bready);
    end
  end

  always_ff @(posedge reg_clk) begin
    if (address_accept) begin
      write_index <= s_axi_awaddr[4:2];
      write_outside <= s_axi_awaddr[7:5] != 3'd0;
    end
    if (data_accept) begin
      write_low <= s_axi_wdata[12:0];
      write_high <= s_axi_wdata[20:16];
      write_strobe <= s_axi_wstrb[2:0];
    end
  end

  // response registers are reset so that no output is unknown after reset
  always_ff @(posedge reg_clk or negedge register_alive) begin
    if (!register_alive)
      write_error <= 1'b0;
    else if (write_now)
      write_error <= write_outside;
  end

  assign s_axi_bresp = write_error ? SLVERR : 2'b00;

  // register writes
  always_comb begin
    write_select = 8'd0;
    if (write_now & ~write_outside)
      write_select[write_index] = 1'b1;
  end

  always_comb begin
    enable_next = enable;
    header_next = header_mode;
    scale_fwd_next = scale_fwd;
    scale_inv_next = scale_inv;
    weight_shift_next = weight_shift;
    output_shift_next = output_shift;
    csi_shift_next = csi_shift;
    events_clear = 12'd0;
    if (write_select[CONTROL_INDEX] & write_strobe[0]) begin
      enable_next = write_low[0];
      header_next = write_low[2:1];
    end
    if (write_select[SCALE_FWD_INDEX] & write_strobe[0])
      scale_fwd_next[7:0] = write_low[7:0];
    if (write_select[SCALE_FWD_INDEX] & write_strobe[1])
      scale_fwd_next[11:8] = write_low[11:8];
    if (write_select[SCALE_INV_INDEX] & write_strobe[0])
      scale_inv_next[7:0] = write_low[7:0];
    if (write_select[SCALE_INV_INDEX] & write_strobe[1])
      scale_inv_next[11:8] = write_low[11:8];
    if (write_select[EQ_CONFIG_INDEX] & write_strobe[0])
      weight_shift_next = write_low[4:0];
    if (write_select[EQ_CONFIG_INDEX] & write_strobe[1])
      output_shift_next = write_low[12:8];
    if (write_select[EQ_CONFIG_INDEX] & write_strobe[2])
      csi_shift_next = write_high;
    if (write_select[EVENTS_INDEX] & write_strobe[0])
      events_clear[7:0] = write_low[7:0];
    if (write_select[EVENTS_INDEX] & write_strobe[1])
      events_clear[11:8] = write_low[11:8];
  end

  always_ff @(posedge reg_clk or negedge config_reset_n) begin
    if (!config_reset_n) begin
      enable <= 1'b0;
      header_mode <= 2'd2;
      scale_fwd <= 12'ha56;
      scale_inv <= 12'ha56;
      weight_shift <= 5'd15;
      output_shift <= 5'd10;
      csi_shift <= 5'd4;
    end else begin
      enable <= enable_next;
      header_mode <= header_next;
      scale_fwd <= scale_fwd_next;
      scale_inv <= scale_inv_next;
      weight_shift <= weight_shift_next;
      output_shift <= output_shift_next;
      csi_shift <= csi_shift_next;
    end
  end

  // status and events, a set beats a clear
  assign busy_next = core_running ? core_busy : busy;
  assign weights_next = core_running ? weights_valid : weights;
  assign events_next = (events & ~events_clear) | (new_event ? event_bits : 12'd0);
  // dropped blocks (no weights, reserved kind) hand over events but are not counted
  assign counted_block = new_event & ~event_bits[9] & ~event_bits[11];
  assign block_count_next = counted_block ? block_count + 1'b1 : block_count;
  assign last_kind_next = counted_block ? event_kind : last_kind;

  always_ff @(posedge reg_clk or negedge register_alive) begin
    if (!register_alive) begin
      busy <= 1'b0;
      weights <= 1'b0;
      events <= 12'd0;
      block_count <= 16'd0;
      last_kind <= 2'd0;
    end else begin
      busy <= busy_next;
      weights <= weights_next;
      events <= events_next;
      block_count <= block_count_next;
      last_kind <= last_kind_next;
    end
  end

  // read channel
  // the read takes the values after this cycle's write and events
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign read_outside = s_axi_araddr[7:5] != 3'd0;

  always_comb begin
    read_value = 32'd0;
    if (!read_outside) begin
      case (s_axi_araddr[4:2])
        ID_INDEX: read_value = IDENTIFICATION;
        CONTROL_INDEX: read_value[2:0] = {header_next, enable_next};
        SCALE_FWD_INDEX: read_value[11:0] = scale_fwd_next;
        SCALE_INV_INDEX: read_value[11:0] = scale_inv_next;
        EQ_CONFIG_INDEX: read_value[20:0] = {csi_shift_next, 3'd0, output_shift_next, 3'd0, weight_shift_next};
        STATUS_INDEX: read_value[2:0] = {~core_running, weights_next, busy_next};
        EVENTS_INDEX: read_value[11:0] = events_next;
        BLOCKS_INDEX: read_value[17:0] = {last_kind_next, block_count_next};
      endcase
    end
  end

  always_ff @(posedge reg_clk or negedge register_alive) begin
    if (!register_alive) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= ~read_accept & ~(s_axi_rvalid & ~s_axi_rready);
      s_axi_rvalid <= read_accept | (s_axi_rvalid & ~s_axi_rready);
    end
  end

  always_ff @(posedge reg_clk or negedge register_alive) begin
    if (!register_alive)
      read_error <= 1'b0;
    else if (read_accept)
      read_error <= read_outside;
  end

  // bits that read zero in every register have no flip-flop
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_read_bit
    if (READ_BITS[bit_index]) begin : g_stored
      always_ff @(posedge reg_clk or negedge register_alive) begin
        if (!register_alive)
          read_data[bit_index] <= 1'b0;
        else if (read_accept)
          read_data[bit_index] <= read_value[bit_index];
      end
    end else begin : g_zero
      assign read_data[bit_index] = 1'b0;
    end
  end

  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_error ? SLVERR : 2'b00;

endmodule
