// Proof harness: the down path and its staging buffer, wired as in the top,
// never let a late close toggle closed unless a sof left staging open

module dn_late_close_top (
  input logic        clk,
  input logic        rst_n,
  input logic        core_sees_ltx_rst,
  input logic        core_up,
  input logic [15:0] local_da,
  input logic        xbi_valid,
  input logic [63:0] xbi_data,
  input logic [7:0]  xbi_ctl,
  input logic [31:0] fwd_rdata0,
  input logic [31:0] fwd_rdata1,
  input logic        fwd_wr_valid,
  input logic        fwd_wr_way,
  input logic [7:0]  fwd_wr_addr,
  input logic [31:0] fwd_wr_data,
  input logic        pm_free_valid,
  input logic [7:0]  pm_free_proxy,
  input logic        pm_pend_valid,
  input logic [23:0] pm_pend_sid,
  input logic [7:0]  pm_pend_proxy,
  input logic        pm_rel_valid,
  input logic [7:0]  pm_rel_proxy,
  input logic [31:0] hi_rdata,
  input logic [31:0] lo_rdata,
  input logic        dnf_wr_ready,
  input logic        ltx_rst_n,
  input logic        ltx_sees_core_rst,
  input logic        dnf_rd_valid,
  input logic [71:0] dnf_rd_data,
  input logic        ltx_ready
);

  // Start in reset, as after power-up
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Staging connections
  logic        stg_in_valid;
  logic [63:0] stg_in_data;
  logic [7:0]  stg_in_ctl;
  logic        stg_in_abort;
  logic        stg_room;
  logic        stg_out_valid;
  logic [63:0] stg_out_data;
  logic [7:0]  stg_out_ctl;
  logic        stg_out_ready;
  logic        stg_out_discard;
  logic        stg_late_close;

  // The SRAM read data is free, since no flag is stored in the ring. The loop
  // clock is the core clock.
  tlp_stage_buf #(
    .UP (1'b0)
  ) u_dn_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (stg_in_valid),
    .in_data       (stg_in_data),
    .in_ctl        (stg_in_ctl),
    .in_abort      (stg_in_abort),
    .out_valid     (stg_out_valid),
    .out_data      (stg_out_data),
    .out_ctl       (stg_out_ctl),
    .out_ready     (stg_out_ready),
    .out_discard   (stg_out_discard),
    .late_close    (stg_late_close),
    .room          (stg_room),
    .credit_enable (1'b0),
    .credit_clear  (1'b0),
    .frame_decided (1'b0),
    .grant         (),
    .p0_cs         (),
    .p0_we         (),
    .p0_addr       (),
    .hi_wdata      (),
    .lo_wdata      (),
    .p1_cs         (),
    .p1_addr       (),
    .hi_rdata      (hi_rdata),
    .lo_rdata      (lo_rdata)
  );

  tlp_down_path u_dn_path (
    .clk_core           (clk),
    .core_rst_n         (rst_n),
    .core_sees_ltx_rst  (core_sees_ltx_rst),
    .core_up            (core_up),
    .local_da           (local_da),
    .xbi_valid          (xbi_valid),
    .xbi_data           (xbi_data),
    .xbi_ctl            (xbi_ctl),
    .xbi_ready          (),
    .fwd_rd_en          (),
    .fwd_rd_addr0       (),
    .fwd_rd_addr1       (),
    .fwd_rdata0         (fwd_rdata0),
    .fwd_rdata1         (fwd_rdata1),
    .fwd_wr_valid       (fwd_wr_valid),
    .fwd_wr_way         (fwd_wr_way),
    .fwd_wr_addr        (fwd_wr_addr),
    .fwd_wr_data        (fwd_wr_data),
    .pm_free_valid      (pm_free_valid),
    .pm_free_proxy      (pm_free_proxy),
    .pm_pend_valid      (pm_pend_valid),
    .pm_pend_sid        (pm_pend_sid),
    .pm_pend_proxy      (pm_pend_proxy),
    .pm_rel_valid       (pm_rel_valid),
    .pm_rel_proxy       (pm_rel_proxy),
    .dn_assign          (),
    .dn_assign_sid      (),
    .dn_assign_proxy    (),
    .dn_assign_way      (),
    .dn_assign_addr     (),
    .dn_decided_valid   (),
    .dn_decided_proxy   (),
    .dn_evt_valid       (),
    .dn_evt_kind        (),
    .dn_evt_proxy       (),
    .dn_evt_alpa        (),
    .dn_evt_oxid        (),
    .dn_evt_orig        (),
    .stg_in_valid       (stg_in_valid),
    .stg_in_data        (stg_in_data),
    .stg_in_ctl         (stg_in_ctl),
    .stg_in_abort       (stg_in_abort),
    .stg_room           (stg_room),
    .stg_out_valid      (stg_out_valid),
    .stg_out_data       (stg_out_data),
    .stg_out_ctl        (stg_out_ctl),
    .stg_out_ready      (stg_out_ready),
    .stg_out_discard    (stg_out_discard),
    .stg_late_close     (stg_late_close),
    .dnf_wr_valid       (),
    .dnf_wr_data        (),
    .dnf_wr_ready       (dnf_wr_ready),
    .clk_ltx            (clk),
    .ltx_rst_n          (ltx_rst_n),
    .ltx_sees_core_rst  (ltx_sees_core_rst),
    .dnf_rd_valid       (dnf_rd_valid),
    .dnf_rd_data        (dnf_rd_data),
    .dnf_rd_ready       (),
    .dnf_rd_keep        (),
    .ltx_valid          (),
    .ltx_data           (),
    .ltx_ctl            (),
    .ltx_ready          (ltx_ready),
    .cnt_dn_frames      (),
    .cnt_dn_drop_miss   (),
    .cnt_dn_drop_did    (),
    .cnt_dn_drop_nofree (),
    .cnt_dn_crc_err     ()
  );

  // Invariants across the two blocks
  dn_late_close_check u_late_close_check (
    .rst_n             (rst_n),
    .core_sees_ltx_rst (core_sees_ltx_rst),
    .stg_late_close    (stg_late_close),
    .rewrite_valid_q   (u_dn_path.rewrite_valid_q),
    .rewrite_dropped_q (u_dn_path.rewrite_dropped_q),
    .rewrite_sof       (u_dn_path.rewrite_ctl_q[7]),
    .crc_valid_q       (u_dn_path.crc_valid_q),
    .crc_dropped_q     (u_dn_path.crc_dropped_q),
    .crc_sof_q         (u_dn_path.crc_sof_q),
    .stg_in_valid      (stg_in_valid),
    .stg_in_abort      (stg_in_abort),
    .stg_in_sof        (stg_in_ctl[7]),
    .frames_used       (u_dn_stage.frames_used),
    .words_used        (u_dn_stage.words_used),
    .late_pending      (u_dn_stage.g_late_close.late_pending),
    .read_open_q       (u_dn_path.read_open_q),
    .late_wanted_q     (u_dn_path.late_wanted_q)
  );

endmodule

// The late-close value is read only when stg_late_close is high outside a
// loop transmit reset, and it must then be 1. A late close follows a sof
// taken open. Until the close, staging shows no sof and no eof, so the read
// stays open and the first cycle of a loop transmit reset discards the close.
module dn_late_close_check (
  input logic       rst_n,
  input logic       core_sees_ltx_rst,
  input logic       stg_late_close,
  input logic       rewrite_valid_q,
  input logic       rewrite_dropped_q,
  input logic       rewrite_sof,
  input logic       crc_valid_q,
  input logic       crc_dropped_q,
  input logic       crc_sof_q,
  input logic       stg_in_valid,
  input logic       stg_in_abort,
  input logic       stg_in_sof,
  input logic [4:0] frames_used,
  input logic [9:0] words_used,
  input logic       late_pending,
  input logic       read_open_q,
  input logic       late_wanted_q
);

  // Words and frames in staging or in the three stages after the decision.
  // A word leaves the decision only while staging holds at most 496 words
  // and 12 frames.
  logic [10:0] words_booked;
  logic [5:0]  frames_booked;

  assign words_booked = 11'(words_used) + 11'(rewrite_valid_q | rewrite_dropped_q) + 11'(crc_valid_q | crc_dropped_q) + 11'(stg_in_valid | stg_in_abort);
  assign frames_booked = 6'(frames_used) + 6'(rewrite_valid_q & rewrite_sof) + 6'(crc_valid_q & crc_sof_q) + 6'(stg_in_valid & stg_in_sof);

  always_comb begin
    if (rst_n) begin
      assert (words_booked <= 11'd500);
      assert (frames_booked <= 6'd16);
      assert (!late_pending || (late_wanted_q && read_open_q));

      // The late-close value
      assert (!stg_late_close || core_sees_ltx_rst || late_wanted_q);
    end
  end

endmodule

// Bound into the down staging buffer. Only the open frame, the last one
// allocated, can be unclosed, and a sof that leaves unclosed is that frame's,
// with the read side inside it. The skid words are numbered oldest first:
// the skid queue, the captured word, then the word in flight.
module dn_stage_ring_check (
  input logic       rst_n,
  input logic       frame_open,
  input logic [3:0] open_frame,
  input logic [3:0] new_frame,
  input logic [4:0] frames_used,
  input logic [8:0] wr_addr,
  input logic [9:0] words_used,
  input logic       frame_closed [16],
  input logic [8:0] frame_last [16],
  input logic       rd_in_frame,
  input logic [3:0] rd_frame,
  input logic [8:0] rd_addr,
  input logic       issued_valid,
  input logic [7:0] issued_flags,
  input logic       capture_valid,
  input logic [7:0] capture_flags,
  input logic [1:0] queue_count,
  input logic [7:0] queue_flags [3],
  input logic       late_pending
);

  // Skid words, oldest first
  logic [4:0]      word_valid;
  logic [4:0][7:0] word_flags;
  logic            reading_open;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      word_valid[i] = (queue_count > 2'(i));
      word_flags[i] = queue_flags[i];
    end
    word_valid[3] = capture_valid;
    word_flags[3] = capture_flags;
    word_valid[4] = issued_valid;
    word_flags[4] = issued_flags;
    reading_open = frame_open && (rd_frame == open_frame) && rd_in_frame;
  end

  always_comb begin
    if (rst_n) begin
      // Descriptors and addresses
      assert (new_frame == rd_frame + frames_used[3:0]);
      assert (wr_addr == rd_addr + words_used[8:0]);
      assert (!frame_open || (frames_used != 5'd0 && open_frame == new_frame - 4'd1 && !frame_closed[open_frame]));
      for (int i = 0; i < 16; i++) begin
        if ({1'b0, 4'(i) - rd_frame} < frames_used && !(frame_open && 4'(i) == open_frame)) begin
          assert (frame_closed[i]);
        end
      end
      assert (frames_used != 5'd0 || words_used == 10'd0);
      assert (frame_open || frames_used == 5'd0 || frame_last[new_frame - 4'd1] == wr_addr - 9'd1);

      // Skid flags: bit 7 sof, bit 6 eof, bit 4 closed
      for (int i = 0; i < 5; i++) begin
        if (word_valid[i]) begin
          assert (!word_flags[i][6] || word_flags[i][4]);
        end
        if (word_valid[i] && word_flags[i][7] && !word_flags[i][4]) begin
          assert (reading_open);
          for (int j = i + 1; j < 5; j++) begin
            if (word_valid[j]) begin
              assert (!word_flags[j][7] && !word_flags[j][6]);
            end
          end
        end
      end

      // Waiting for a late close
      if (late_pending) begin
        assert (reading_open);
        for (int i = 0; i < 5; i++) begin
          if (word_valid[i]) begin
            assert (!word_flags[i][7] && !word_flags[i][6]);
          end
        end
      end
    end
  end

endmodule

bind tlp_stage_buf dn_stage_ring_check u_ring_check (
  .*,
  .late_pending (g_late_close.late_pending)
);
