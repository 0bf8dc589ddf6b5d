// Loop model: lrx sender with credits, ltx receiver, and their port checks
`timescale 1ns/1ps

module tlp_tb_loop
  import tlp_tb_pkg::*;
  import tlp_tb_model_pkg::*;
(
  input  logic        clk_lrx,
  input  logic        clk_ltx,
  input  logic        rst_lrx_n,
  input  logic        rst_ltx_n,
  input  logic        rst_core_n,
  output logic        lrx_valid,
  output logic [63:0] lrx_data,
  output logic [7:0]  lrx_ctl,
  input  logic        lrx_credit,
  input  logic        ltx_valid,
  input  logic [63:0] ltx_data,
  input  logic [7:0]  ltx_ctl,
  output logic        ltx_ready
);

  // Receive side: a frame goes out only against a credit, in consecutive
  // cycles. The loop forgets its credits at rst_lrx_n.
  int word_index;
  int gap_left;
  bit last_was_sof;

  initial begin
    lrx_valid = 1'b0;
    lrx_data = 64'h0;
    lrx_ctl = 8'h0;
    ltx_ready = 1'b0;
    word_index = 0;
    gap_left = 0;
    last_was_sof = 1'b0;
  end

  function automatic bit can_start(tb_lrx_item item);
    return !item.needs_credit || lrx_credits > 0;
  endfunction

  function automatic void start_item(tb_lrx_item item);
    int fate = 0;
    item.start_cycle = lrx_cycle;
    if (item.ctl.size() > 0 && item.ctl[0][CTL_SOF]) begin
      if (item.needs_credit || (item.forced && lrx_credits > 0)) begin
        lrx_credits--;
      end else begin
        fate = 1;
      end
    end
    note($sformatf("lrx: item %0d '%s' starts, %0d words, fate %0d", item.id, item.label, item.data.size(), fate));
    model.optional_mode = item.optional;
    model.up_item(item, item.fate_override >= 0 ? item.fate_override : fate);
    model.optional_mode = 1'b0;
  endfunction

  always @(posedge clk_lrx or negedge rst_lrx_n) begin
    if (!rst_lrx_n) begin
      lrx_credits = 0;
      if (lrx_is_sending) begin
        lrx_sending.aborted = 1'b1;
        lrx_sending.done = 1'b1;
        lrx_is_sending = 1'b0;
      end
      last_was_sof = 1'b0;
      lrx_valid <= 1'b0;
      lrx_data <= 64'h0;
      lrx_ctl <= 8'h0;
    end else begin
      if (last_was_sof) begin
        lrx_sof_time = $realtime;
      end
      lrx_cycle++;
      if (lrx_credit) begin
        note($sformatf("lrx: credit at word %0d", lrx_is_sending ? word_index : -1));
        lrx_credit_cycles.push_back(lrx_cycle - 1);
        lrx_credits++;
        lrx_credits_received++;
        if (lrx_is_sending && lrx_sending.credit_word < 0) begin
          lrx_sending.credit_word = word_index;
        end
      end
      if (!lrx_is_sending && lrx_queue.size() > 0 && !lrx_hold) begin
        if (gap_left > 0) begin
          gap_left--;
        end else if (can_start(lrx_queue[0])) begin
          lrx_sending = lrx_queue.pop_front();
          lrx_is_sending = 1'b1;
          lrx_sent.push_back(lrx_sending);
          word_index = 0;
          start_item(lrx_sending);
        end
      end
      if (lrx_is_sending) begin
        lrx_valid <= 1'b1;
        lrx_data <= lrx_sending.data[word_index];
        lrx_ctl <= lrx_sending.ctl[word_index];
        last_was_sof = lrx_sending.ctl[word_index][CTL_SOF];
        if (lrx_sending.ctl[word_index][CTL_SOF]) begin
          lrx_frames++;
        end
        lrx_words++;
        lrx_sending.sent_words++;
        word_index++;
        if (word_index == lrx_sending.data.size()) begin
          lrx_sending.done = 1'b1;
          lrx_sending.end_time = $realtime;
          gap_left = lrx_sending.gap_after >= 0 ? lrx_sending.gap_after : (lrx_gap_max > 0 ? rnd_range(0, lrx_gap_max) : 0);
          lrx_is_sending = 1'b0;
        end
      end else begin
        last_was_sof = 1'b0;
        lrx_valid <= 1'b0;
        lrx_data <= rnd64();
        lrx_ctl <= 8'(rnd());
      end
    end
  end

  // Transmit side: read D_ID of the waiting sof, raise ltx_ready once the
  // frame is closed, keep it high to the eof. Modes: 0 that protocol,
  // 1 always ready, 2 ready held low.
  bit accepting;
  int delay_left;
  bit delay_armed;
  bit closed_seen;
  realtime closed_seen_at;
  int core_cleanup;
  real latency;

  initial begin
    accepting = 1'b0;
    delay_left = 0;
    delay_armed = 1'b0;
    closed_seen = 1'b0;
    closed_seen_at = 0.0;
    core_cleanup = 0;
  end

  function automatic void ltx_frame_end();
    model.sb_dn.observe(ltx_current);
    ltx_frame_open = 1'b0;
  endfunction

  function automatic void ltx_take(bit [63:0] d, bit [7:0] c);
    note($sformatf("ltx: word %016h ctl %02h", d, c));
    ltx_words++;
    if (ltx_window) begin
      ltx_bytes += (c[CTL_EOF] && c[CTL_HALF] && !c[CTL_SOF]) ? 4 : 8;
      if (ltx_first_time == 0.0) begin
        ltx_first_time = $realtime;
      end
      ltx_last_time = $realtime;
    end
    if (c[CTL_SOF]) begin
      if (ltx_frame_open) begin
        ltx_frame_end();
      end
      ltx_current = new();
      ltx_current.closed_seen = closed_seen || c[CTL_HALF];
      ltx_current.closed_seen_at = closed_seen ? closed_seen_at : $realtime;
      ltx_frame_open = 1'b1;
    end else if (!ltx_frame_open) begin
      fail($sformatf("ltx: word outside a frame, data %016h ctl %02h", d, c));
      return;
    end
    closed_seen = 1'b0;
    ltx_current.data.push_back(d);
    ltx_current.ctl.push_back(c);
    if (ltx_current.size() > MAX_WORDS) begin
      fail("ltx: frame longer than 268 words");
    end
    if (c[CTL_EOF]) begin
      ltx_frame_end();
    end
  endfunction

  always @(posedge clk_ltx or negedge rst_ltx_n) begin
    if (!rst_ltx_n) begin
      if (ltx_frame_open && checks_on) begin
        ltx_frame_end();
      end
      ltx_frame_open = 1'b0;
      accepting = 1'b0;
      delay_armed = 1'b0;
      closed_seen = 1'b0;
      ltx_valid_level = 1'b0;
      ltx_ctl_level = 8'h00;
      ltx_ready <= 1'b0;
    end else begin
      ltx_valid_level = ltx_valid;
      ltx_ctl_level = ltx_ctl;
      if (!rst_core_n) begin
        core_cleanup = 8;
      end else if (core_cleanup > 0) begin
        core_cleanup--;
      end

      // first sight of closed on the waiting sof word
      if (ltx_valid && ltx_ctl[CTL_SOF] && !ltx_ready) begin
        if (ltx_ctl[CTL_HALF] && !closed_seen) begin
          closed_seen = 1'b1;
          closed_seen_at = $realtime;
        end
      end
      if (!ltx_valid) begin
        closed_seen = 1'b0;
      end

      if (ltx_valid && ltx_ready && checks_on) begin
        if (measure_latency && ltx_ctl[CTL_SOF]) begin
          latency = ($realtime - ltx_period - xbi_sof_time) / core_period;
          if (latency > down_latency_worst) begin
            down_latency_worst = latency;
          end
        end
        ltx_take(ltx_data, ltx_ctl);
        if (ltx_ctl[CTL_SOF]) begin
          accepting = !ltx_ctl[CTL_EOF] && ltx_ctl[CTL_HALF];
        end else if (ltx_ctl[CTL_EOF]) begin
          accepting = 1'b0;
        end
      end

      case (ltx_mode)
        1: begin
          ltx_ready <= 1'b1;
        end
        2: begin
          ltx_ready <= 1'b0;
          delay_armed = 1'b0;
        end
        default: begin
          if (accepting) begin
            ltx_ready <= 1'b1;
          end else if (ltx_valid && ltx_ctl[CTL_SOF] && ltx_ctl[CTL_HALF] && !ltx_ready) begin
            if (!delay_armed) begin
              delay_armed = 1'b1;
              delay_left = ltx_delay_max > 0 ? rnd_range(0, ltx_delay_max) : 0;
            end
            if (delay_left == 0) begin
              ltx_ready <= 1'b1;
              delay_armed = 1'b0;
            end else begin
              delay_left--;
              ltx_ready <= 1'b0;
            end
          end else begin
            delay_armed = 1'b0;
            ltx_ready <= 1'b0;
          end
        end
      endcase

      if (ltx_stop_at >= 0 && ltx_words >= ltx_stop_at) begin
        ltx_ready <= 1'b0;
      end
    end
  end

  // Port properties, in the manner of "SVA断言工程化编写" (SVA assertions for
  // formal verification) and "SVA断言实战指南：从基础语法到复杂时序验证" (SVA
  // assertions practical guide): one sampling clock each, the own reset in
  // disable iff, and the other domain's reset only as a condition sampled in
  // this clock
  let ltx_held = ltx_valid && !ltx_ready;
  let in_cleanup = core_cleanup > 0 || !rst_core_n;

  // A held word may leave only by moving. The one exception is a sof word
  // that has not moved, which rst_core_n withdraws.
  property p_ltx_held;
    @(posedge clk_ltx) disable iff (!rst_ltx_n || !checks_on)
      ltx_held |=> (ltx_valid && $stable(ltx_data) && $stable(ltx_ctl[7:6]) && $stable(ltx_ctl[4:0])) ||
                   (in_cleanup && !ltx_valid && $past(ltx_ctl[CTL_SOF]));
  endproperty

  property p_ltx_ctl_idle;
    @(posedge clk_ltx) disable iff (!checks_on)
      !ltx_valid |-> ltx_ctl == 8'h00;
  endproperty

  property p_closed_only_rises;
    @(posedge clk_ltx) disable iff (!rst_ltx_n || !checks_on)
      ltx_held && ltx_ctl[CTL_SOF] && ltx_ctl[CTL_HALF] |=> in_cleanup || !ltx_valid || ltx_ctl[CTL_HALF];
  endproperty

  property p_ltx_contiguous;
    @(posedge clk_ltx) disable iff (!rst_ltx_n || !checks_on)
      accepting && ltx_ready && !in_cleanup |-> ltx_valid;
  endproperty

  // The loop opens the AL_PA in D_ID of the waiting sof word, so it must
  // already be a private address
  property p_waiting_private;
    @(posedge clk_ltx) disable iff (!rst_ltx_n || !checks_on)
      ltx_valid && ltx_ctl[CTL_SOF] |-> ltx_data[55:40] == 16'h0;
  endproperty

  property p_ltx_quiet_in_reset;
    @(posedge clk_ltx) disable iff (!checks_on)
      !rst_ltx_n |-> !ltx_valid;
  endproperty

  property p_ltx_no_error_flag;
    @(posedge clk_ltx) disable iff (!rst_ltx_n || !checks_on)
      ltx_valid |-> !ltx_ctl[CTL_ERROR];
  endproperty

  property p_ready_after_closed;
    @(posedge clk_ltx) disable iff (!rst_ltx_n || !checks_on)
      ltx_mode == 0 && ltx_valid && ltx_ready && ltx_ctl[CTL_SOF] |-> ltx_ctl[CTL_HALF];
  endproperty

  property p_no_credit_in_reset;
    @(posedge clk_lrx) disable iff (!checks_on)
      !rst_lrx_n |-> !lrx_credit;
  endproperty

  property p_one_credit_held;
    @(posedge clk_lrx) disable iff (!rst_lrx_n || !checks_on)
      lrx_credit |-> lrx_credits == 0;
  endproperty

  a_ltx_held: assert property (p_ltx_held)
    else fail($sformatf("ltx: held word changed or was withdrawn before it moved, now %0s ctl %02h",
                        $sampled(ltx_valid) ? "valid" : "not valid", $sampled(ltx_ctl)));
  a_ltx_ctl_idle: assert property (p_ltx_ctl_idle)
    else fail($sformatf("ltx: ltx_ctl %02h with ltx_valid low", $sampled(ltx_ctl)));
  a_ltx_closed: assert property (p_closed_only_rises)
    else fail("ltx: closed fell on a waiting sof word");
  a_ltx_contiguous: assert property (p_ltx_contiguous)
    else fail("ltx: ltx_valid fell inside a frame after ltx_ready rose");
  a_ltx_private: assert property (p_waiting_private)
    else fail("ltx: waiting sof word with a D_ID that is not private");
  a_ltx_reset: assert property (p_ltx_quiet_in_reset)
    else fail("ltx_valid high while rst_ltx_n is asserted");
  a_ltx_error: assert property (p_ltx_no_error_flag)
    else fail("ltx: error flag set on an output word");
  a_ltx_protocol: assert property (p_ready_after_closed)
    else fail("loop model raised ltx_ready before closed");
  a_lrx_reset: assert property (p_no_credit_in_reset)
    else fail("lrx_credit high while rst_lrx_n is asserted");
  a_lrx_one_credit: assert property (p_one_credit_held)
    else fail("loop: a second credit came while the loop held one");

endmodule
