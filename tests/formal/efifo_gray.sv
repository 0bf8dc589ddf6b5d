// Proof harness for the elastic FIFO pointer code

// Both sides run on one clock here, which is enough for the code itself
module efifo_gray_top #(
  parameter int DEPTH = 16
) (
  input logic clk,
  input logic wr_clear,
  input logic wr_valid,
  input logic rd_clear,
  input logic rd_keep,
  input logic rd_ready
);

  logic [3:0] steps = '0;

  always_ff @(posedge clk) begin
    if (steps != 4'hf) begin
      steps <= steps + 1'b1;
    end
  end

  // Start from a clear of both sides, as after power-up
  always_comb begin
    if (steps < 4'd6) begin
      assume (wr_clear);
      assume (rd_clear);
    end
  end

  tlp_efifo #(
    .DEPTH (DEPTH),
    .WIDTH (1)
  ) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (1'b1),
    .wr_clear (wr_clear),
    .wr_valid (wr_valid),
    .wr_data  (1'b0),
    .wr_ready (),
    .rd_clk   (clk),
    .rd_rst_n (1'b1),
    .rd_clear (rd_clear),
    .rd_keep  (rd_keep),
    .rd_valid (),
    .rd_data  (),
    .rd_ready (rd_ready),
    .scan_en  (1'b0)
  );

endmodule

// One pointer: its count, its published code and the count that the other
// side decodes from its synchronized copy of the code
module efifo_gray_check #(
  parameter int STATES = 32,
  parameter int PTR_WIDTH = 5
) (
  input logic                 clk,
  input logic                 hold,
  input logic [PTR_WIDTH-1:0] count,
  input logic [PTR_WIDTH-1:0] gray,
  input logic [PTR_WIDTH-1:0] seen
);

  logic [3:0]           steps = '0;
  logic                 hold_q;
  logic [PTR_WIDTH-1:0] count_q1;
  logic [PTR_WIDTH-1:0] count_q2;
  logic [PTR_WIDTH-1:0] gray_q1;
  logic [PTR_WIDTH-1:0] gray_change;
  logic [PTR_WIDTH-1:0] count_after;

  always_ff @(posedge clk) begin
    if (steps != 4'hf) begin
      steps <= steps + 1'b1;
    end
    hold_q <= hold;
    count_q1 <= count;
    count_q2 <= count_q1;
    gray_q1 <= gray;
  end

  assign gray_change = gray ^ gray_q1;
  assign count_after = (count_q1 == PTR_WIDTH'(STATES - 1)) ? '0 : count_q1 + 1'b1;

  // Checked once the clear has reached both synchronizers
  always_comb begin
    if (steps >= 4'd8) begin
      assert ({1'b0, count} < (PTR_WIDTH + 1)'(STATES));
      assert (seen == count_q2);
      if (!hold_q && count == count_q1) begin
        assert (gray_change == '0);
      end
      if (!hold_q && count != count_q1) begin
        assert (count == count_after);
        assert (gray_change != '0);
        assert ((gray_change & (gray_change - 1'b1)) == '0);
      end
    end
  end

endmodule

bind tlp_efifo efifo_gray_check #(
  .STATES    (STATES),
  .PTR_WIDTH (PTR_WIDTH)
) u_write_check (
  .clk   (wr_clk),
  .hold  (wr_hold),
  .count (wr_count),
  .gray  (wr_gray),
  .seen  (wr_seen)
);

bind tlp_efifo efifo_gray_check #(
  .STATES    (STATES),
  .PTR_WIDTH (PTR_WIDTH)
) u_read_check (
  .clk   (rd_clk),
  .hold  (rd_hold),
  .count (rd_count),
  .gray  (rd_gray),
  .seen  (rd_seen)
);
