module readout_buffer #(
  parameter int WIDTH = 41,
  parameter int DEPTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue,
  output logic             can_issue,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  // the port register holds the last of the DEPTH credited words
  localparam int ENTRIES = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entries [ENTRIES];
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] read_slot;
  logic [WIDTH-1:0] head;
  logic [COUNT_WIDTH-1:0] stored;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credits_next;
  logic transfer;
  logic pop;

  assign transfer = port_valid & port_ready;
  assign pop = (stored != '0) & (~port_valid | port_ready);

  // credits
  always_comb begin
    credits_next = credits;
    if (issue & ~transfer)
      credits_next = credits - 1'b1;
    if (transfer & ~issue)
      credits_next = credits + 1'b1;
  end

  // can_issue is registered because it travels to the scheduler in the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(DEPTH);
      can_issue <= 1'b1;
    end else begin
      credits <= credits_next;
      can_issue <= credits_next != '0;
    end
  end

  // fifo, with one-hot slots to keep the enables and the read shallow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= ENTRIES'(1);
      read_slot <= ENTRIES'(1);
      stored <= '0;
    end else begin
      if (push_valid)
        write_slot <= (write_slot << 1) | (write_slot >> (ENTRIES - 1));
      if (pop)
        read_slot <= (read_slot << 1) | (read_slot >> (ENTRIES - 1));
      if (push_valid & ~pop)
        stored <= stored + 1'b1;
      if (pop & ~push_valid)
        stored <= stored - 1'b1;
    end
  end

  // Entries hold data only while their stream runs, and took 3.6 mW (carrier) and
  // 2.9 mW (link) on clk. Each entry has its own gate in place of its write enable,
  // because a gate over several entries would overwrite a word not yet read.
  for (genvar k = 0; k < ENTRIES; k++) begin : u_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_valid & write_slot[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= push_data;

    assign entries[k] = word;
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++)
      head |= entries[index] & {WIDTH{read_slot[index]}};
  end

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else if (~port_valid | port_ready)
      port_valid <= stored != '0;
  end

  // reset keeps the port outputs known before the first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_data <= '0;
    else if (pop)
      port_data <= head;
  end

endmodule
