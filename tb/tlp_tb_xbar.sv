// Crossbar model: xbi source, xbo sink, and their port checks
`timescale 1ns/1ps

module tlp_tb_xbar
  import tlp_tb_pkg::*;
  import tlp_tb_model_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        xbi_valid,
  output logic [63:0] xbi_data,
  output logic [7:0]  xbi_ctl,
  input  logic        xbi_ready,
  input  logic        xbo_valid,
  input  logic [63:0] xbo_data,
  input  logic [7:0]  xbo_ctl,
  output logic        xbo_ready
);

  int gap_left;
  tb_frame current;
  bit frame_open;

  initial begin
    xbi_valid = 1'b0;
    xbi_data = 64'h0;
    xbi_ctl = 8'h0;
    xbo_ready = 1'b0;
    gap_left = 0;
    frame_open = 1'b0;
  end

  // xbi source
  function automatic void word_taken(tb_word w);
    xbi_words++;
    if (w.ctl[CTL_SOF]) begin
      xbi_frames++;
      xbi_sof_time = $realtime;
    end
    if (w.closes != null) begin
      w.closes.closed_at = $realtime;
      w.closes.closed_known = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin
    xbi_ready_level = xbi_ready;
    if (xbi_valid && xbi_ready && xbi_showing) begin
      word_taken(xbi_offered);
      xbi_has_word = 1'b0;
      xbi_showing = 1'b0;
    end
    if (!xbi_has_word && xbi_queue.size() > 0) begin
      xbi_offered = xbi_queue.pop_front();
      xbi_has_word = 1'b1;
      gap_left = xbi_offered.gap;
      if (xbi_pause_percent > 0 && rnd_chance(xbi_pause_percent)) begin
        gap_left += rnd_range(1, xbi_pause_max);
      end
    end
    if (xbi_has_word && !xbi_showing && gap_left > 0) begin
      gap_left--;
    end
    if (xbi_has_word && (xbi_showing || gap_left == 0)) begin
      xbi_showing = 1'b1;
      xbi_valid <= 1'b1;
      xbi_data <= xbi_offered.data;
      xbi_ctl <= xbi_offered.ctl;
    end else begin
      xbi_valid <= 1'b0;
      xbi_data <= rnd64();
      xbi_ctl <= 8'(rnd());
    end
  end

  // xbo sink and frame monitor
  function automatic void xbo_frame_end();
    model.sb_up.observe(current);
    frame_open = 1'b0;
  endfunction

  function automatic void xbo_take(bit [63:0] d, bit [7:0] c);
    real cycles;
    xbo_words++;
    if (xbo_window) begin
      xbo_bytes += (c[CTL_EOF] && c[CTL_HALF]) ? 4 : 8;
      if (xbo_first_time == 0.0) begin
        xbo_first_time = $realtime;
      end
      xbo_last_time = $realtime;
    end
    if (c[CTL_SOF]) begin
      if (frame_open) begin
        xbo_frame_end();
      end
      current = new();
      frame_open = 1'b1;
      note($sformatf("xbo: sof %016h", d));
      if (measure_latency) begin
        cycles = ($realtime - core_period - lrx_sof_time) / core_period;
        if (cycles > up_latency_worst) begin
          up_latency_worst = cycles;
        end
      end
    end else if (!frame_open) begin
      fail($sformatf("xbo: word outside a frame, data %016h ctl %02h", d, c));
      return;
    end
    current.data.push_back(d);
    current.ctl.push_back(c);
    if (current.size() > MAX_WORDS) begin
      fail("xbo: frame longer than 268 words");
    end
    if (c[CTL_EOF]) begin
      xbo_frame_end();
    end
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (frame_open && checks_on) begin
        xbo_frame_end();
      end
      frame_open = 1'b0;
    end else if (xbo_valid && xbo_ready && checks_on) begin
      xbo_take(xbo_data, xbo_ctl);
    end
    if (xbo_hold) begin
      xbo_ready <= 1'b0;
    end else if (xbo_ready_percent >= 100) begin
      xbo_ready <= 1'b1;
    end else begin
      xbo_ready <= rnd_chance(xbo_ready_percent);
    end
  end

  // Port properties, in the manner of "SVA断言工程化编写" (SVA assertions for
  // formal verification): one sampling clock, the reset in disable iff, and a
  // named property for each handshake rule. Named sequences are written as
  // let expressions, which Verilator accepts.
  let xbi_held = xbi_valid && !xbi_ready;
  let xbo_held = xbo_valid && !xbo_ready;

  property p_word_held(logic held, logic valid, logic [63:0] data, logic [7:0] ctl);
    @(posedge clk_core) disable iff (!rst_core_n || !checks_on)
      held |=> valid && $stable(data) && $stable(ctl);
  endproperty

  property p_quiet_in_reset(logic signal);
    @(posedge clk_core) disable iff (!checks_on)
      !rst_core_n |-> !signal;
  endproperty

  property p_ctl_idle(logic valid, logic [7:0] ctl);
    @(posedge clk_core) disable iff (!checks_on)
      !valid |-> ctl == 8'h00;
  endproperty

  property p_no_error_flag;
    @(posedge clk_core) disable iff (!rst_core_n || !checks_on)
      xbo_valid |-> !xbo_ctl[CTL_ERROR];
  endproperty

  property p_ready_low_while_closed;
    @(posedge clk_core) disable iff (!rst_core_n || !checks_on)
      xbi_must_wait |-> !xbi_ready;
  endproperty

  a_xbo_held: assert property (p_word_held(xbo_held, xbo_valid, xbo_data, xbo_ctl))
    else fail("xbo: offered word changed or was withdrawn before it moved");
  a_xbi_held: assert property (p_word_held(xbi_held, xbi_valid, xbi_data, xbi_ctl))
    else fail("xbi: bench changed an offered word");
  a_xbo_ctl_idle: assert property (p_ctl_idle(xbo_valid, xbo_ctl))
    else fail($sformatf("xbo: xbo_ctl %02h with xbo_valid low", $sampled(xbo_ctl)));
  a_xbo_reset: assert property (p_quiet_in_reset(xbo_valid))
    else fail("xbo_valid high while rst_core_n is asserted");
  a_xbi_reset: assert property (p_quiet_in_reset(xbi_ready))
    else fail("xbi_ready high while rst_core_n is asserted");
  a_xbo_error: assert property (p_no_error_flag)
    else fail("xbo: error flag set on an output word");
  a_xbi_closed: assert property (p_ready_low_while_closed)
    else fail("xbi_ready high while the core is not up");

endmodule
