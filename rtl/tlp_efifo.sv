// Elastic FIFO between two asynchronous clocks. Words are held in DEPTH rows of
// flops, each behind its own clock gate, and are read through a mux into a
// registered first-word-fall-through output. Each side counts over 2 x DEPTH
// states and publishes its count in a cyclic Gray code, which the other side
// synchronizes and converts back to a count for full and empty.
module tlp_efifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 72
) (
  input  wire             wr_clk,
  input  wire             wr_rst_n,
  input  wire             wr_clear,
  input  wire             wr_valid,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_ready,
  input  wire             rd_clk,
  input  wire             rd_rst_n,
  input  wire             rd_clear,
  input  wire             rd_keep,
  output wire             rd_valid,
  output wire [WIDTH-1:0] rd_data,
  input  wire             rd_ready,
  input  wire             scan_en
);

  // Pointer code
  // The window of the binary-reflected code centred on its midpoint is cyclic
  // for any even number of states, so exactly one bit changes per step at
  // every depth, the wrap included.
  localparam int STATES = 2 * DEPTH;
  localparam int PTR_WIDTH = $clog2(STATES);
  localparam int ADDR_WIDTH = $clog2(DEPTH);
  localparam int OFFSET = (1 << (PTR_WIDTH - 1)) - DEPTH;

  function automatic logic [PTR_WIDTH-1:0] next_count(input logic [PTR_WIDTH-1:0] count);
    if (count == PTR_WIDTH'(STATES - 1)) begin
      return '0;
    end
    return count + 1'b1;
  endfunction

  function automatic logic [PTR_WIDTH-1:0] to_gray(input logic [PTR_WIDTH-1:0] count);
    logic [PTR_WIDTH-1:0] code;
    code = count + PTR_WIDTH'(OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] to_count(input logic [PTR_WIDTH-1:0] gray);
    logic [PTR_WIDTH-1:0] code;
    code[PTR_WIDTH-1] = gray[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - PTR_WIDTH'(OFFSET);
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] next_addr(input logic [ADDR_WIDTH-1:0] addr);
    if (addr == ADDR_WIDTH'(DEPTH - 1)) begin
      return '0;
    end
    return addr + 1'b1;
  endfunction

  logic                  wr_live;
  logic [3:0]            wr_clear_delay;
  logic                  wr_hold;
  logic [PTR_WIDTH-1:0]  wr_count;
  logic [PTR_WIDTH-1:0]  wr_gray;
  logic [ADDR_WIDTH-1:0] wr_addr;
  logic [PTR_WIDTH-1:0]  rd_gray_sync;
  logic [PTR_WIDTH-1:0]  rd_seen;
  logic [PTR_WIDTH-1:0]  full_count;
  logic                  wr_full;
  logic                  wr_push;

  logic                  rd_live;
  logic [3:0]            rd_clear_delay;
  logic                  rd_hold;
  logic [PTR_WIDTH-1:0]  rd_count;
  logic [PTR_WIDTH-1:0]  rd_gray;
  logic [ADDR_WIDTH-1:0] rd_addr;
  logic [PTR_WIDTH-1:0]  wr_gray_sync;
  logic [PTR_WIDTH-1:0]  wr_seen;
  logic                  rd_empty;
  logic                  rd_load;
  logic                  out_valid;
  logic [WIDTH-1:0]      out_data;
  logic [WIDTH-1:0]      rows [DEPTH];

  // Write side
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_live <= 1'b0;
    end else begin
      wr_live <= 1'b1;
    end
  end

  // The pointers take no asynchronous reset, because the other side samples
  // them. A clear moves the pointer only after four cycles of blocking.
  always_ff @(posedge wr_clk) begin
    wr_clear_delay <= {wr_clear_delay[2:0], wr_clear};
  end

  assign wr_hold = wr_clear & (&wr_clear_delay);

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_count <= '0;
      wr_gray <= to_gray('0);
      wr_addr <= '0;
    end else if (wr_push) begin
      wr_count <= next_count(wr_count);
      wr_gray <= to_gray(next_count(wr_count));
      wr_addr <= next_addr(wr_addr);
    end
  end

  tlp_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_sync_rptr (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Full when the write count is DEPTH states ahead of the read count
  assign rd_seen = to_count(rd_gray_sync);
  assign full_count = (rd_seen >= PTR_WIDTH'(DEPTH)) ? rd_seen - PTR_WIDTH'(DEPTH) : rd_seen + PTR_WIDTH'(DEPTH);
  assign wr_full = (wr_count == full_count);
  assign wr_ready = wr_live & ~wr_clear & ~wr_full;
  assign wr_push = wr_valid & wr_ready;

  // Storage rows
  for (genvar r = 0; r < DEPTH; r++) begin : g_row
    logic             row_enable;
    logic             row_clk;
    logic [WIDTH-1:0] row_data;

    assign row_enable = wr_push & (wr_addr == ADDR_WIDTH'(r));

    tlp_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= wr_data;
    end

    assign rows[r] = row_data;
  end

  // Read side
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_live <= 1'b0;
    end else begin
      rd_live <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    rd_clear_delay <= {rd_clear_delay[2:0], rd_clear};
  end

  assign rd_hold = rd_clear & (&rd_clear_delay);

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_count <= '0;
      rd_gray <= to_gray('0);
      rd_addr <= '0;
    end else if (rd_load) begin
      rd_count <= next_count(rd_count);
      rd_gray <= to_gray(next_count(rd_count));
      rd_addr <= next_addr(rd_addr);
    end
  end

  tlp_sync #(
    .WIDTH (PTR_WIDTH)
  ) u_sync_wptr (
    .clk   (rd_clk),
    .rst_n (1'b1),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign wr_seen = to_count(wr_gray_sync);
  assign rd_empty = (rd_count == wr_seen);
  assign rd_load = rd_live & ~rd_clear & ~rd_empty & (~out_valid | rd_ready);

  // Output register. A word that the reader keeps on offer stays through a
  // clear until it is taken, as a port word must not change while offered.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_valid <= 1'b0;
    end else if (rd_clear && !rd_keep) begin
      out_valid <= 1'b0;
    end else if (rd_load) begin
      out_valid <= 1'b1;
    end else if (rd_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      out_data <= rows[rd_addr];
    end
  end

  assign rd_valid = out_valid;
  assign rd_data = out_data;

endmodule
