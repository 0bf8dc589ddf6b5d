// Proof harness: after rst_core_n the down path decodes a PLOGI only from
// header fields that its own frame wrote

module dn_header_reset_top (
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
  input logic        stg_room,
  input logic        stg_out_valid,
  input logic [63:0] stg_out_data,
  input logic [7:0]  stg_out_ctl,
  input logic        stg_late_close,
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

  // Every other input is free, and the loop clock is the core clock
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
    .stg_in_valid       (),
    .stg_in_data        (),
    .stg_in_ctl         (),
    .stg_in_abort       (),
    .stg_room           (stg_room),
    .stg_out_valid      (stg_out_valid),
    .stg_out_data       (stg_out_data),
    .stg_out_ctl        (stg_out_ctl),
    .stg_out_ready      (),
    .stg_out_discard    (),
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

endmodule

// Bound into the down path. The R_CTL bit that a sof stores in its frame slot
// is read once, at word 3, for the PLOGI decode. It must have been written by
// a sof since the last reset, so its value at reset never reaches an output.
module dn_header_reset_check (
  input logic       clk_core,
  input logic       core_rst_n,
  input logic       parse_keep,
  input logic [7:0] in_ctl_q,
  input logic [8:0] parse_index,
  input logic [1:0] slot_tail_q,
  input logic [1:0] slot_current_q
);

  logic [3:0] written_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      written_q <= '0;
    end else if (parse_keep && in_ctl_q[7]) begin
      written_q[slot_tail_q] <= 1'b1;
    end
  end

  always_comb begin
    if (core_rst_n && parse_keep && !in_ctl_q[7] && (parse_index == 9'd3)) begin
      assert (written_q[slot_current_q]);
    end
  end

endmodule

bind tlp_down_path dn_header_reset_check u_header_reset_check (.*);
