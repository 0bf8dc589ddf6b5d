// Erlangen-TLP top: clock muxes, reset distribution, memories and unit wiring
module tlp #(
  parameter int LOOP_FIFO_DEPTH = 8  // 8 to 24, set from the first synthesis
) (
  input  wire         clk_core,
  input  wire         clk_lrx,
  input  wire         clk_ltx,
  input  wire         clk_scan,
  input  wire         rst_core_n,
  input  wire         rst_lrx_n,
  input  wire         rst_ltx_n,
  input  wire         scan_en,
  input  wire  [7:0]  scan_in,
  output wire  [7:0]  scan_out,

  input  wire         xbi_valid,
  input  wire  [63:0] xbi_data,
  input  wire  [7:0]  xbi_ctl,
  output wire         xbi_ready,
  output wire         xbo_valid,
  output wire  [63:0] xbo_data,
  output wire  [7:0]  xbo_ctl,
  input  wire         xbo_ready,

  input  wire         lrx_valid,
  input  wire  [63:0] lrx_data,
  input  wire  [7:0]  lrx_ctl,
  output wire         lrx_credit,
  output wire         ltx_valid,
  output wire  [63:0] ltx_data,
  output wire  [7:0]  ltx_ctl,
  input  wire         ltx_ready,

  input  wire         ahb_hsel,
  input  wire  [13:0] ahb_haddr,
  input  wire  [1:0]  ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire  [2:0]  ahb_hsize,
  input  wire  [31:0] ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire  [31:0] ahb_hrdata
);

  // Chains are stitched after placement, so the scan ports are not used yet
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Clocks

  wire core_clk;
  wire lrx_clk;
  wire ltx_clk;

  tlp_clock_mux u_clk_core_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (scan_en),
    .clk_out  (core_clk)
  );

  tlp_clock_mux u_clk_lrx_mux (
    .clk_func (clk_lrx),
    .clk_test (clk_scan),
    .select   (scan_en),
    .clk_out  (lrx_clk)
  );

  tlp_clock_mux u_clk_ltx_mux (
    .clk_func (clk_ltx),
    .clk_test (clk_scan),
    .select   (scan_en),
    .clk_out  (ltx_clk)
  );

  // ---------------------------------------------------------------------------
  // Resets

  wire core_rst_n;
  wire lrx_rst_n;
  wire ltx_rst_n;

  tlp_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_en   (scan_en),
    .rst_out_n (core_rst_n)
  );

  tlp_reset_sync u_lrx_rst_sync (
    .clk       (lrx_clk),
    .rst_in_n  (rst_lrx_n),
    .scan_en   (scan_en),
    .rst_out_n (lrx_rst_n)
  );

  tlp_reset_sync u_ltx_rst_sync (
    .clk       (ltx_clk),
    .rst_in_n  (rst_ltx_n),
    .scan_en   (scan_en),
    .rst_out_n (ltx_rst_n)
  );

  // Synchronous copies of each reset, in its own domain and in every domain
  // that shares a FIFO with it
  wire core_self_seen;
  wire lrx_self_seen;
  wire ltx_self_seen;
  wire core_lrx_seen;
  wire core_ltx_seen;
  wire lrx_core_seen;
  wire ltx_core_seen;

  tlp_sync u_core_self_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (core_self_seen)
  );

  tlp_sync u_core_lrx_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~rst_lrx_n),
    .q     (core_lrx_seen)
  );

  tlp_sync u_core_ltx_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (~rst_ltx_n),
    .q     (core_ltx_seen)
  );

  tlp_sync u_lrx_self_sync (
    .clk   (lrx_clk),
    .rst_n (1'b1),
    .d     (~rst_lrx_n),
    .q     (lrx_self_seen)
  );

  tlp_sync u_lrx_core_sync (
    .clk   (lrx_clk),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (lrx_core_seen)
  );

  tlp_sync u_ltx_self_sync (
    .clk   (ltx_clk),
    .rst_n (1'b1),
    .d     (~rst_ltx_n),
    .q     (ltx_self_seen)
  );

  tlp_sync u_ltx_core_sync (
    .clk   (ltx_clk),
    .rst_n (1'b1),
    .d     (~rst_core_n),
    .q     (ltx_core_seen)
  );

  // Held inactive in shift mode like the synchronized resets
  wire core_self_clear   = core_self_seen & ~scan_en;
  wire lrx_self_clear    = lrx_self_seen & ~scan_en;
  wire ltx_self_clear    = ltx_self_seen & ~scan_en;
  wire core_sees_lrx_rst = core_lrx_seen & ~scan_en;
  wire core_sees_ltx_rst = core_ltx_seen & ~scan_en;
  wire lrx_sees_core_rst = lrx_core_seen & ~scan_en;
  wire ltx_sees_core_rst = ltx_core_seen & ~scan_en;

  // ---------------------------------------------------------------------------
  // Core up: tables clear, ENABLE set and the core out of reset

  wire enable;
  wire pm_clear_done;
  wire trk_clear_done;
  logic core_up;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= pm_clear_done & trk_clear_done & enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration and status

  wire [15:0]  local_da;
  wire [4:0]   age_limit;
  wire [15:0]  walk_interval;
  wire [255:0] pool;
  wire [255:0] assigned;
  wire [255:0] hold;
  wire [15:0]  cnt_inc;

  // ---------------------------------------------------------------------------
  // Table memories, port 0 only

  wire        fwd0_cs;
  wire        fwd0_we;
  wire [7:0]  fwd0_addr;
  wire [31:0] fwd0_wdata;
  wire [31:0] fwd0_rdata;
  wire        fwd1_cs;
  wire        fwd1_we;
  wire [7:0]  fwd1_addr;
  wire [31:0] fwd1_wdata;
  wire [31:0] fwd1_rdata;
  wire        rev_cs;
  wire        rev_we;
  wire [7:0]  rev_addr;
  wire [31:0] rev_wdata;
  wire [31:0] rev_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] fwd0_port1_unused;
  wire [31:0] fwd1_port1_unused;
  wire [31:0] rev_port1_unused;
  wire [31:0] xchg_port0_unused;
  wire [31:0] up_hi_port0_unused;
  wire [31:0] up_lo_port0_unused;
  wire [31:0] dn_hi_port0_unused;
  wire [31:0] dn_lo_port0_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  tlp_sram_256x32 u_fwd_way0 (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (fwd0_cs),
    .p0_we    (fwd0_we),
    .p0_addr  (fwd0_addr),
    .p0_wdata (fwd0_wdata),
    .p0_rdata (fwd0_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata (fwd0_port1_unused)
  );

  tlp_sram_256x32 u_fwd_way1 (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (fwd1_cs),
    .p0_we    (fwd1_we),
    .p0_addr  (fwd1_addr),
    .p0_wdata (fwd1_wdata),
    .p0_rdata (fwd1_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata (fwd1_port1_unused)
  );

  tlp_sram_256x32 u_rev (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (rev_cs),
    .p0_we    (rev_we),
    .p0_addr  (rev_addr),
    .p0_wdata (rev_wdata),
    .p0_rdata (rev_rdata),
    .p1_cs    (1'b0),
    .p1_addr  (8'd0),
    .p1_rdata (rev_port1_unused)
  );

  // Tracker memory, written on port 0 and read on port 1 by one sequencer
  wire        xchg_p0_cs;
  wire        xchg_p0_we;
  wire [8:0]  xchg_p0_addr;
  wire [31:0] xchg_p0_wdata;
  wire        xchg_p1_cs;
  wire [8:0]  xchg_p1_addr;
  wire [31:0] xchg_p1_rdata;

  tlp_sram_512x32 u_xchg (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (xchg_p0_cs),
    .p0_we    (xchg_p0_we),
    .p0_addr  (xchg_p0_addr),
    .p0_wdata (xchg_p0_wdata),
    .p0_rdata (xchg_port0_unused),
    .p1_cs    (xchg_p1_cs),
    .p1_addr  (xchg_p1_addr),
    .p1_rdata (xchg_p1_rdata)
  );

  // ---------------------------------------------------------------------------
  // Up direction: lrx, up FIFO, up path, up staging, xbo

  wire        upf_wr_valid;
  wire [71:0] upf_wr_data;
  wire        upf_wr_ready;
  wire        upf_rd_valid;
  wire [71:0] upf_rd_data;
  wire        upf_rd_ready;

  tlp_efifo #(
    .DEPTH (LOOP_FIFO_DEPTH),
    .WIDTH (72)
  ) u_up_fifo (
    .wr_clk   (lrx_clk),
    .wr_rst_n (lrx_rst_n),
    .wr_clear (lrx_self_clear | lrx_sees_core_rst),
    .wr_valid (upf_wr_valid),
    .wr_data  (upf_wr_data),
    .wr_ready (upf_wr_ready),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_clear (core_self_clear | core_sees_lrx_rst),
    .rd_keep  (1'b0),
    .rd_valid (upf_rd_valid),
    .rd_data  (upf_rd_data),
    .rd_ready (upf_rd_ready),
    .scan_en  (scan_en)
  );

  wire        up_stg_in_valid;
  wire [63:0] up_stg_in_data;
  wire [7:0]  up_stg_in_ctl;
  wire        up_stg_in_abort;
  wire        up_stg_out_valid;
  wire [63:0] up_stg_out_data;
  wire [7:0]  up_stg_out_ctl;
  wire        up_stg_out_ready;
  wire        up_stg_grant;
  wire        up_stg_frame_decided;
  wire        up_stg_credit_enable;
  wire        up_stg_credit_clear;
  wire        up_stg_p0_cs;
  wire        up_stg_p0_we;
  wire [8:0]  up_stg_p0_addr;
  wire [31:0] up_stg_hi_wdata;
  wire [31:0] up_stg_lo_wdata;
  wire        up_stg_p1_cs;
  wire [8:0]  up_stg_p1_addr;
  wire [31:0] up_stg_hi_rdata;
  wire [31:0] up_stg_lo_rdata;

  /* verilator lint_off UNUSEDSIGNAL */
  wire        up_stg_late_close_unused;
  wire        up_stg_room_unused;
  wire        dn_stg_grant_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  tlp_stage_buf #(
    .UP (1)
  ) u_up_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (up_stg_in_valid),
    .in_data       (up_stg_in_data),
    .in_ctl        (up_stg_in_ctl),
    .in_abort      (up_stg_in_abort),
    .out_valid     (up_stg_out_valid),
    .out_data      (up_stg_out_data),
    .out_ctl       (up_stg_out_ctl),
    .out_ready     (up_stg_out_ready),
    .out_discard   (1'b0),
    .late_close    (up_stg_late_close_unused),
    .room          (up_stg_room_unused),
    .credit_enable (up_stg_credit_enable),
    .credit_clear  (up_stg_credit_clear),
    .frame_decided (up_stg_frame_decided),
    .grant         (up_stg_grant),
    .p0_cs         (up_stg_p0_cs),
    .p0_we         (up_stg_p0_we),
    .p0_addr       (up_stg_p0_addr),
    .hi_wdata      (up_stg_hi_wdata),
    .lo_wdata      (up_stg_lo_wdata),
    .p1_cs         (up_stg_p1_cs),
    .p1_addr       (up_stg_p1_addr),
    .hi_rdata      (up_stg_hi_rdata),
    .lo_rdata      (up_stg_lo_rdata)
  );

  tlp_sram_512x32 u_up_stage_hi (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (up_stg_p0_cs),
    .p0_we    (up_stg_p0_we),
    .p0_addr  (up_stg_p0_addr),
    .p0_wdata (up_stg_hi_wdata),
    .p0_rdata (up_hi_port0_unused),
    .p1_cs    (up_stg_p1_cs),
    .p1_addr  (up_stg_p1_addr),
    .p1_rdata (up_stg_hi_rdata)
  );

  tlp_sram_512x32 u_up_stage_lo (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (up_stg_p0_cs),
    .p0_we    (up_stg_p0_we),
    .p0_addr  (up_stg_p0_addr),
    .p0_wdata (up_stg_lo_wdata),
    .p0_rdata (up_lo_port0_unused),
    .p1_cs    (up_stg_p1_cs),
    .p1_addr  (up_stg_p1_addr),
    .p1_rdata (up_stg_lo_rdata)
  );

  wire        rev_rd_en;
  wire [7:0]  rev_rd_addr;
  wire        rev_wr_valid;
  wire [7:0]  rev_wr_addr;
  wire [31:0] rev_wr_data;
  wire        pm_pend_valid;
  wire [23:0] pm_pend_sid;
  wire [7:0]  pm_pend_proxy;
  wire        pm_rel_valid;
  wire [7:0]  pm_rel_proxy;
  wire        up_decided_valid;
  wire [7:0]  up_decided_proxy;
  wire        up_evt_valid;
  wire [2:0]  up_evt_kind;
  wire [7:0]  up_evt_proxy;
  wire [7:0]  up_evt_alpa;
  wire [15:0] up_evt_oxid;
  wire        up_evt_orig;
  wire        cnt_up_frames;
  wire        cnt_up_drop_miss;
  wire        cnt_up_drop_addr;
  wire        cnt_up_crc_err;
  wire        cnt_lrx_drop;
  wire        cnt_lrx_no_credit;

  tlp_up_path u_up_path (
    .clk_lrx           (lrx_clk),
    .lrx_rst_n         (lrx_rst_n),
    .lrx_sees_core_rst (lrx_sees_core_rst),
    .lrx_valid         (lrx_valid),
    .lrx_data          (lrx_data),
    .lrx_ctl           (lrx_ctl),
    .lrx_credit        (lrx_credit),
    .upf_wr_valid      (upf_wr_valid),
    .upf_wr_data       (upf_wr_data),
    .upf_wr_ready      (upf_wr_ready),
    .clk_core          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_sees_lrx_rst (core_sees_lrx_rst),
    .core_up           (core_up),
    .upf_rd_valid      (upf_rd_valid),
    .upf_rd_data       (upf_rd_data),
    .upf_rd_ready      (upf_rd_ready),
    .local_da          (local_da),
    .rev_rd_en         (rev_rd_en),
    .rev_rd_addr       (rev_rd_addr),
    .rev_rdata         (rev_rdata),
    .rev_wr_valid      (rev_wr_valid),
    .rev_wr_addr       (rev_wr_addr),
    .rev_wr_data       (rev_wr_data),
    .pm_pend_valid     (pm_pend_valid),
    .pm_pend_sid       (pm_pend_sid),
    .pm_pend_proxy     (pm_pend_proxy),
    .pm_rel_valid      (pm_rel_valid),
    .pm_rel_proxy      (pm_rel_proxy),
    .up_decided_valid  (up_decided_valid),
    .up_decided_proxy  (up_decided_proxy),
    .up_evt_valid      (up_evt_valid),
    .up_evt_kind       (up_evt_kind),
    .up_evt_proxy      (up_evt_proxy),
    .up_evt_alpa       (up_evt_alpa),
    .up_evt_oxid       (up_evt_oxid),
    .up_evt_orig       (up_evt_orig),
    .stg_in_valid      (up_stg_in_valid),
    .stg_in_data       (up_stg_in_data),
    .stg_in_ctl        (up_stg_in_ctl),
    .stg_in_abort      (up_stg_in_abort),
    .stg_out_valid     (up_stg_out_valid),
    .stg_out_data      (up_stg_out_data),
    .stg_out_ctl       (up_stg_out_ctl),
    .stg_out_ready     (up_stg_out_ready),
    .stg_grant         (up_stg_grant),
    .stg_frame_decided (up_stg_frame_decided),
    .stg_credit_enable (up_stg_credit_enable),
    .stg_credit_clear  (up_stg_credit_clear),
    .xbo_valid         (xbo_valid),
    .xbo_data          (xbo_data),
    .xbo_ctl           (xbo_ctl),
    .xbo_ready         (xbo_ready),
    .cnt_up_frames     (cnt_up_frames),
    .cnt_up_drop_miss  (cnt_up_drop_miss),
    .cnt_up_drop_addr  (cnt_up_drop_addr),
    .cnt_up_crc_err    (cnt_up_crc_err),
    .cnt_lrx_drop      (cnt_lrx_drop),
    .cnt_lrx_no_credit (cnt_lrx_no_credit)
  );

  // ---------------------------------------------------------------------------
  // Down direction: xbi, down path, down staging, down FIFO, ltx

  wire        dn_stg_in_valid;
  wire [63:0] dn_stg_in_data;
  wire [7:0]  dn_stg_in_ctl;
  wire        dn_stg_in_abort;
  wire        dn_stg_out_valid;
  wire [63:0] dn_stg_out_data;
  wire [7:0]  dn_stg_out_ctl;
  wire        dn_stg_out_ready;
  wire        dn_stg_out_discard;
  wire        dn_stg_late_close;
  wire        dn_stg_room;
  wire        dn_stg_p0_cs;
  wire        dn_stg_p0_we;
  wire [8:0]  dn_stg_p0_addr;
  wire [31:0] dn_stg_hi_wdata;
  wire [31:0] dn_stg_lo_wdata;
  wire        dn_stg_p1_cs;
  wire [8:0]  dn_stg_p1_addr;
  wire [31:0] dn_stg_hi_rdata;
  wire [31:0] dn_stg_lo_rdata;

  tlp_stage_buf #(
    .UP (0)
  ) u_dn_stage (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (dn_stg_in_valid),
    .in_data       (dn_stg_in_data),
    .in_ctl        (dn_stg_in_ctl),
    .in_abort      (dn_stg_in_abort),
    .out_valid     (dn_stg_out_valid),
    .out_data      (dn_stg_out_data),
    .out_ctl       (dn_stg_out_ctl),
    .out_ready     (dn_stg_out_ready),
    .out_discard   (dn_stg_out_discard),
    .late_close    (dn_stg_late_close),
    .room          (dn_stg_room),
    .credit_enable (1'b0),
    .credit_clear  (1'b0),
    .frame_decided (1'b0),
    .grant         (dn_stg_grant_unused),
    .p0_cs         (dn_stg_p0_cs),
    .p0_we         (dn_stg_p0_we),
    .p0_addr       (dn_stg_p0_addr),
    .hi_wdata      (dn_stg_hi_wdata),
    .lo_wdata      (dn_stg_lo_wdata),
    .p1_cs         (dn_stg_p1_cs),
    .p1_addr       (dn_stg_p1_addr),
    .hi_rdata      (dn_stg_hi_rdata),
    .lo_rdata      (dn_stg_lo_rdata)
  );

  tlp_sram_512x32 u_dn_stage_hi (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (dn_stg_p0_cs),
    .p0_we    (dn_stg_p0_we),
    .p0_addr  (dn_stg_p0_addr),
    .p0_wdata (dn_stg_hi_wdata),
    .p0_rdata (dn_hi_port0_unused),
    .p1_cs    (dn_stg_p1_cs),
    .p1_addr  (dn_stg_p1_addr),
    .p1_rdata (dn_stg_hi_rdata)
  );

  tlp_sram_512x32 u_dn_stage_lo (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .p0_cs    (dn_stg_p0_cs),
    .p0_we    (dn_stg_p0_we),
    .p0_addr  (dn_stg_p0_addr),
    .p0_wdata (dn_stg_lo_wdata),
    .p0_rdata (dn_lo_port0_unused),
    .p1_cs    (dn_stg_p1_cs),
    .p1_addr  (dn_stg_p1_addr),
    .p1_rdata (dn_stg_lo_rdata)
  );

  wire        dnf_wr_valid;
  wire [71:0] dnf_wr_data;
  wire        dnf_wr_ready;
  wire        dnf_rd_valid;
  wire [71:0] dnf_rd_data;
  wire        dnf_rd_ready;
  wire        dnf_rd_keep;

  tlp_efifo #(
    .DEPTH (LOOP_FIFO_DEPTH),
    .WIDTH (72)
  ) u_dn_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_clear (core_self_clear | core_sees_ltx_rst),
    .wr_valid (dnf_wr_valid),
    .wr_data  (dnf_wr_data),
    .wr_ready (dnf_wr_ready),
    .rd_clk   (ltx_clk),
    .rd_rst_n (ltx_rst_n),
    .rd_clear (ltx_self_clear | ltx_sees_core_rst),
    .rd_keep  (dnf_rd_keep),
    .rd_valid (dnf_rd_valid),
    .rd_data  (dnf_rd_data),
    .rd_ready (dnf_rd_ready),
    .scan_en  (scan_en)
  );

  wire        fwd_rd_en;
  wire [7:0]  fwd_rd_addr0;
  wire [7:0]  fwd_rd_addr1;
  wire        fwd_wr_valid;
  wire        fwd_wr_way;
  wire [7:0]  fwd_wr_addr;
  wire [31:0] fwd_wr_data;
  wire        pm_free_valid;
  wire [7:0]  pm_free_proxy;
  wire        dn_assign;
  wire [23:0] dn_assign_sid;
  wire [7:0]  dn_assign_proxy;
  wire        dn_assign_way;
  wire [7:0]  dn_assign_addr;
  wire        dn_decided_valid;
  wire [7:0]  dn_decided_proxy;
  wire        dn_evt_valid;
  wire [2:0]  dn_evt_kind;
  wire [7:0]  dn_evt_proxy;
  wire [7:0]  dn_evt_alpa;
  wire [15:0] dn_evt_oxid;
  wire        dn_evt_orig;
  wire        cnt_dn_frames;
  wire        cnt_dn_drop_miss;
  wire        cnt_dn_drop_did;
  wire        cnt_dn_drop_nofree;
  wire        cnt_dn_crc_err;

  tlp_down_path u_dn_path (
    .clk_core           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_sees_ltx_rst  (core_sees_ltx_rst),
    .core_up            (core_up),
    .local_da           (local_da),
    .xbi_valid          (xbi_valid),
    .xbi_data           (xbi_data),
    .xbi_ctl            (xbi_ctl),
    .xbi_ready          (xbi_ready),
    .fwd_rd_en          (fwd_rd_en),
    .fwd_rd_addr0       (fwd_rd_addr0),
    .fwd_rd_addr1       (fwd_rd_addr1),
    .fwd_rdata0         (fwd0_rdata),
    .fwd_rdata1         (fwd1_rdata),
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
    .dn_assign          (dn_assign),
    .dn_assign_sid      (dn_assign_sid),
    .dn_assign_proxy    (dn_assign_proxy),
    .dn_assign_way      (dn_assign_way),
    .dn_assign_addr     (dn_assign_addr),
    .dn_decided_valid   (dn_decided_valid),
    .dn_decided_proxy   (dn_decided_proxy),
    .dn_evt_valid       (dn_evt_valid),
    .dn_evt_kind        (dn_evt_kind),
    .dn_evt_proxy       (dn_evt_proxy),
    .dn_evt_alpa        (dn_evt_alpa),
    .dn_evt_oxid        (dn_evt_oxid),
    .dn_evt_orig        (dn_evt_orig),
    .stg_in_valid       (dn_stg_in_valid),
    .stg_in_data        (dn_stg_in_data),
    .stg_in_ctl         (dn_stg_in_ctl),
    .stg_in_abort       (dn_stg_in_abort),
    .stg_room           (dn_stg_room),
    .stg_out_valid      (dn_stg_out_valid),
    .stg_out_data       (dn_stg_out_data),
    .stg_out_ctl        (dn_stg_out_ctl),
    .stg_out_ready      (dn_stg_out_ready),
    .stg_out_discard    (dn_stg_out_discard),
    .stg_late_close     (dn_stg_late_close),
    .dnf_wr_valid       (dnf_wr_valid),
    .dnf_wr_data        (dnf_wr_data),
    .dnf_wr_ready       (dnf_wr_ready),
    .clk_ltx            (ltx_clk),
    .ltx_rst_n          (ltx_rst_n),
    .ltx_sees_core_rst  (ltx_sees_core_rst),
    .dnf_rd_valid       (dnf_rd_valid),
    .dnf_rd_data        (dnf_rd_data),
    .dnf_rd_ready       (dnf_rd_ready),
    .dnf_rd_keep        (dnf_rd_keep),
    .ltx_valid          (ltx_valid),
    .ltx_data           (ltx_data),
    .ltx_ctl            (ltx_ctl),
    .ltx_ready          (ltx_ready),
    .cnt_dn_frames      (cnt_dn_frames),
    .cnt_dn_drop_miss   (cnt_dn_drop_miss),
    .cnt_dn_drop_did    (cnt_dn_drop_did),
    .cnt_dn_drop_nofree (cnt_dn_drop_nofree),
    .cnt_dn_crc_err     (cnt_dn_crc_err)
  );

  // ---------------------------------------------------------------------------
  // Proxy manager, exchange tracker and AHB slave

  wire        trk_busy_valid;
  wire [7:0]  trk_busy_proxy;
  wire        trk_hold_set_valid;
  wire [7:0]  trk_hold_set_proxy;
  wire        trk_pass_end;
  wire [7:0]  trk_query_proxy;
  wire        pm_query_recent;
  wire        pm_tbl_req;
  wire [2:0]  pm_tbl_sel;
  wire        pm_tbl_we;
  wire [7:0]  pm_tbl_addr;
  wire [31:0] pm_tbl_wdata;
  wire        pm_tbl_gnt;
  wire        cnt_proxy_assigned;
  wire        cnt_proxy_released;

  tlp_proxy_mgr u_proxy_mgr (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .pool               (pool),
    .pm_free_valid      (pm_free_valid),
    .pm_free_proxy      (pm_free_proxy),
    .dn_assign          (dn_assign),
    .dn_assign_sid      (dn_assign_sid),
    .dn_assign_proxy    (dn_assign_proxy),
    .dn_assign_way      (dn_assign_way),
    .dn_assign_addr     (dn_assign_addr),
    .pm_pend_valid      (pm_pend_valid),
    .pm_pend_sid        (pm_pend_sid),
    .pm_pend_proxy      (pm_pend_proxy),
    .pm_rel_valid       (pm_rel_valid),
    .pm_rel_proxy       (pm_rel_proxy),
    .up_decided_valid   (up_decided_valid),
    .up_decided_proxy   (up_decided_proxy),
    .dn_decided_valid   (dn_decided_valid),
    .dn_decided_proxy   (dn_decided_proxy),
    .trk_busy_valid     (trk_busy_valid),
    .trk_busy_proxy     (trk_busy_proxy),
    .trk_hold_set_valid (trk_hold_set_valid),
    .trk_hold_set_proxy (trk_hold_set_proxy),
    .trk_pass_end       (trk_pass_end),
    .trk_query_proxy    (trk_query_proxy),
    .pm_query_recent    (pm_query_recent),
    .age_limit          (age_limit),
    .pm_tbl_req         (pm_tbl_req),
    .pm_tbl_sel         (pm_tbl_sel),
    .pm_tbl_we          (pm_tbl_we),
    .pm_tbl_addr        (pm_tbl_addr),
    .pm_tbl_wdata       (pm_tbl_wdata),
    .pm_tbl_gnt         (pm_tbl_gnt),
    .fwd_rdata0         (fwd0_rdata),
    .fwd_rdata1         (fwd1_rdata),
    .rev_rdata          (rev_rdata),
    .pm_clear_done      (pm_clear_done),
    .assigned           (assigned),
    .hold               (hold),
    .cnt_proxy_assigned (cnt_proxy_assigned),
    .cnt_proxy_released (cnt_proxy_released)
  );

  wire        ahb_xchg_req;
  wire        ahb_xchg_we;
  wire [8:0]  ahb_xchg_addr;
  wire [31:0] ahb_xchg_wdata;
  wire        ahb_xchg_done;
  wire [31:0] ahb_xchg_rdata;
  wire        cnt_xchg_collision;
  wire        cnt_xchg_aged;
  wire        cnt_evt_overflow;

  tlp_xchg_tracker u_xchg_trk (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .up_evt_valid       (up_evt_valid),
    .up_evt_kind        (up_evt_kind),
    .up_evt_proxy       (up_evt_proxy),
    .up_evt_alpa        (up_evt_alpa),
    .up_evt_oxid        (up_evt_oxid),
    .up_evt_orig        (up_evt_orig),
    .dn_evt_valid       (dn_evt_valid),
    .dn_evt_kind        (dn_evt_kind),
    .dn_evt_proxy       (dn_evt_proxy),
    .dn_evt_alpa        (dn_evt_alpa),
    .dn_evt_oxid        (dn_evt_oxid),
    .dn_evt_orig        (dn_evt_orig),
    .age_limit          (age_limit),
    .walk_interval      (walk_interval),
    .ahb_xchg_req       (ahb_xchg_req),
    .ahb_xchg_we        (ahb_xchg_we),
    .ahb_xchg_addr      (ahb_xchg_addr),
    .ahb_xchg_wdata     (ahb_xchg_wdata),
    .ahb_xchg_done      (ahb_xchg_done),
    .ahb_xchg_rdata     (ahb_xchg_rdata),
    .trk_busy_valid     (trk_busy_valid),
    .trk_busy_proxy     (trk_busy_proxy),
    .trk_hold_set_valid (trk_hold_set_valid),
    .trk_hold_set_proxy (trk_hold_set_proxy),
    .trk_pass_end       (trk_pass_end),
    .trk_query_proxy    (trk_query_proxy),
    .pm_query_recent    (pm_query_recent),
    .trk_clear_done     (trk_clear_done),
    .xchg_p0_cs         (xchg_p0_cs),
    .xchg_p0_we         (xchg_p0_we),
    .xchg_p0_addr       (xchg_p0_addr),
    .xchg_p0_wdata      (xchg_p0_wdata),
    .xchg_p1_cs         (xchg_p1_cs),
    .xchg_p1_addr       (xchg_p1_addr),
    .xchg_p1_rdata      (xchg_p1_rdata),
    .cnt_xchg_collision (cnt_xchg_collision),
    .cnt_xchg_aged      (cnt_xchg_aged),
    .cnt_evt_overflow   (cnt_evt_overflow)
  );

  // Counter pulses in the order of the counter map
  assign cnt_inc = {
    cnt_evt_overflow,
    cnt_xchg_aged,
    cnt_xchg_collision,
    cnt_proxy_released,
    cnt_proxy_assigned,
    cnt_lrx_no_credit,
    cnt_lrx_drop,
    cnt_dn_crc_err,
    cnt_up_crc_err,
    cnt_dn_drop_nofree,
    cnt_dn_drop_did,
    cnt_dn_drop_miss,
    cnt_up_drop_addr,
    cnt_up_drop_miss,
    cnt_dn_frames,
    cnt_up_frames
  };

  tlp_ahb_slave u_ahb (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .enable            (enable),
    .local_da          (local_da),
    .age_limit         (age_limit),
    .walk_interval     (walk_interval),
    .pool              (pool),
    .status_clear_done (pm_clear_done & trk_clear_done),
    .status_core_up    (core_up),
    .status_lrx_up     (~core_sees_lrx_rst),
    .status_ltx_up     (~core_sees_ltx_rst),
    .assigned          (assigned),
    .hold              (hold),
    .cnt_inc           (cnt_inc),
    .fwd_rd_en         (fwd_rd_en),
    .fwd_rd_addr0      (fwd_rd_addr0),
    .fwd_rd_addr1      (fwd_rd_addr1),
    .rev_rd_en         (rev_rd_en),
    .rev_rd_addr       (rev_rd_addr),
    .pm_tbl_req        (pm_tbl_req),
    .pm_tbl_sel        (pm_tbl_sel),
    .pm_tbl_we         (pm_tbl_we),
    .pm_tbl_addr       (pm_tbl_addr),
    .pm_tbl_wdata      (pm_tbl_wdata),
    .pm_tbl_gnt        (pm_tbl_gnt),
    .fwd_wr_valid      (fwd_wr_valid),
    .fwd_wr_way        (fwd_wr_way),
    .fwd_wr_addr       (fwd_wr_addr),
    .fwd_wr_data       (fwd_wr_data),
    .rev_wr_valid      (rev_wr_valid),
    .rev_wr_addr       (rev_wr_addr),
    .rev_wr_data       (rev_wr_data),
    .fwd0_cs           (fwd0_cs),
    .fwd0_we           (fwd0_we),
    .fwd0_addr         (fwd0_addr),
    .fwd0_wdata        (fwd0_wdata),
    .fwd0_rdata        (fwd0_rdata),
    .fwd1_cs           (fwd1_cs),
    .fwd1_we           (fwd1_we),
    .fwd1_addr         (fwd1_addr),
    .fwd1_wdata        (fwd1_wdata),
    .fwd1_rdata        (fwd1_rdata),
    .rev_cs            (rev_cs),
    .rev_we            (rev_we),
    .rev_addr          (rev_addr),
    .rev_wdata         (rev_wdata),
    .rev_rdata         (rev_rdata),
    .ahb_xchg_req      (ahb_xchg_req),
    .ahb_xchg_we       (ahb_xchg_we),
    .ahb_xchg_addr     (ahb_xchg_addr),
    .ahb_xchg_wdata    (ahb_xchg_wdata),
    .ahb_xchg_done     (ahb_xchg_done),
    .ahb_xchg_rdata    (ahb_xchg_rdata)
  );

endmodule
