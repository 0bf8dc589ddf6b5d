// Up path from the loop receive port to the crossbar. A loop frame enters the
// up FIFO only if it starts against a credit that the core has backed, and any
// other frame is dropped whole and counted. The core pipeline never stalls.
// Each frame's first word meets its reverse entry three cycles after the FIFO
// output and is decided and rewritten in one cycle, and every forwarded word
// is CRC checked and regenerated on its way into staging and out through xbo.
module tlp_up_path (
  input  wire         clk_lrx,
  input  wire         lrx_rst_n,
  input  wire         lrx_sees_core_rst,
  input  wire         lrx_valid,
  input  wire  [63:0] lrx_data,
  input  wire  [7:0]  lrx_ctl,
  output logic        lrx_credit,
  output logic        upf_wr_valid,
  output logic [71:0] upf_wr_data,
  input  wire         upf_wr_ready,

  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         core_sees_lrx_rst,
  input  wire         core_up,
  input  wire         upf_rd_valid,
  input  wire  [71:0] upf_rd_data,
  output logic        upf_rd_ready,
  input  wire  [15:0] local_da,

  output logic        rev_rd_en,
  output logic [7:0]  rev_rd_addr,
  input  wire  [31:0] rev_rdata,
  input  wire         rev_wr_valid,
  input  wire  [7:0]  rev_wr_addr,
  input  wire  [31:0] rev_wr_data,

  input  wire         pm_pend_valid,
  input  wire  [23:0] pm_pend_sid,
  input  wire  [7:0]  pm_pend_proxy,
  input  wire         pm_rel_valid,
  input  wire  [7:0]  pm_rel_proxy,
  output logic        up_decided_valid,
  output logic [7:0]  up_decided_proxy,

  output logic        up_evt_valid,
  output logic [2:0]  up_evt_kind,
  output logic [7:0]  up_evt_proxy,
  output logic [7:0]  up_evt_alpa,
  output logic [15:0] up_evt_oxid,
  output logic        up_evt_orig,

  output logic        stg_in_valid,
  output logic [63:0] stg_in_data,
  output logic [7:0]  stg_in_ctl,
  output logic        stg_in_abort,
  input  wire         stg_out_valid,
  input  wire  [63:0] stg_out_data,
  input  wire  [7:0]  stg_out_ctl,
  output logic        stg_out_ready,
  input  wire         stg_grant,
  output logic        stg_frame_decided,
  output logic        stg_credit_enable,
  output logic        stg_credit_clear,

  output logic        xbo_valid,
  output logic [63:0] xbo_data,
  output logic [7:0]  xbo_ctl,
  input  wire         xbo_ready,

  output logic        cnt_up_frames,
  output logic        cnt_up_drop_miss,
  output logic        cnt_up_drop_addr,
  output logic        cnt_up_crc_err,
  output logic        cnt_lrx_drop,
  output logic        cnt_lrx_no_credit
);

  localparam logic [3:0] EOF_NI  = 4'h3;
  localparam logic [3:0] EOF_A   = 4'h4;
  localparam logic [3:0] EOF_DT  = 4'h5;
  localparam logic [3:0] EOF_DTI = 4'h6;

  localparam logic [8:0] LAST_INDEX = 9'd267;

  // Invalid EOF for a faulty frame
  function automatic logic [3:0] eof_code(input logic [3:0] code, input logic fault);
    logic reserved;
    reserved = (code == 4'h0) || (code > EOF_DTI);
    if (!fault && !reserved) begin
      return code;
    end
    if (code == EOF_A) begin
      return EOF_A;
    end
    if ((code == EOF_DT) || (code == EOF_DTI)) begin
      return EOF_DTI;
    end
    return EOF_NI;
  endfunction

  // Tracker event kind, bit 3 set when the frame gives an event
  function automatic logic [3:0] event_kind(
    input logic [3:0] sof_code,
    input logic [7:0] r_ctl,
    input logic [7:0] type_code,
    input logic [3:0] f_ctl_bits,
    input logic       has_command,
    input logic [7:0] command
  );
    logic els_request;
    logic els_reply;
    logic opening;
    logic closing;
    els_request = (r_ctl == 8'h22) && (type_code == 8'h01) && has_command;
    els_reply   = (r_ctl == 8'h23) && (type_code == 8'h01) && has_command;
    opening     = ((sof_code == 4'h2) || (sof_code == 4'h4) || (sof_code == 4'h6)) && f_ctl_bits[2] && !f_ctl_bits[3];
    closing     = f_ctl_bits[1] && f_ctl_bits[0];
    if (opening && closing) begin
      return 4'b0000;
    end
    if (opening) begin
      if (els_request && (command == 8'h03)) begin
        return 4'b1010;
      end
      if (els_request && (command == 8'h05)) begin
        return 4'b1011;
      end
      return 4'b1001;
    end
    if (closing) begin
      if (els_reply && (command == 8'h02)) begin
        return 4'b1101;
      end
      return 4'b1100;
    end
    return 4'b1000;
  endfunction

  // ---------------------------------------------------------------------------
  // Loop side, clk_lrx

  // lrx input register
  logic        lrx_valid_q;
  logic [63:0] lrx_data_q;
  logic [7:0]  lrx_ctl_q;

  always_ff @(posedge clk_lrx or negedge lrx_rst_n) begin
    if (!lrx_rst_n) begin
      lrx_valid_q <= 1'b0;
      lrx_ctl_q   <= '0;
    end else begin
      lrx_valid_q <= lrx_valid;
      lrx_ctl_q   <= lrx_ctl;
    end
  end

  always_ff @(posedge clk_lrx) begin
    lrx_data_q <= lrx_data;
  end

  // Core state seen from the loop side
  logic core_up_q;
  logic core_up_lrx;
  logic grant_toggle;
  logic grant_sync;
  logic grant_last;
  logic grant_seen_q;
  logic grant_take;

  tlp_sync u_sync_core_up (
    .clk   (clk_lrx),
    .rst_n (lrx_rst_n),
    .d     (core_up_q),
    .q     (core_up_lrx)
  );

  tlp_sync u_sync_grant (
    .clk   (clk_lrx),
    .rst_n (1'b1),
    .d     (grant_toggle),
    .q     (grant_sync)
  );

  // The last value follows the synchronizer even in reset, so the receiver
  // comes out of reset loaded with the current toggle state.
  always_ff @(posedge clk_lrx) begin
    grant_last <= grant_sync;
  end

  // A grant is taken a cycle after it is seen. A toggle that the core reset
  // sends back is then always covered by the synchronized core reset and ignored.
  always_ff @(posedge clk_lrx or negedge lrx_rst_n) begin
    if (!lrx_rst_n) begin
      grant_seen_q <= 1'b0;
    end else begin
      grant_seen_q <= grant_sync ^ grant_last;
    end
  end

  assign grant_take = grant_seen_q & ~lrx_sees_core_rst;

  // Frame filter and credit balance
  logic balance_q;
  logic backed_q;
  logic forward_open_q;
  logic frame_start;
  logic credit_last_q;
  logic balance_seen;
  logic frame_accept;
  logic frame_refund;
  logic frame_no_credit;
  logic cut_close;
  logic balance_after_start;
  logic backed_after_start;
  logic credit_pulse;
  logic drop_toggle_q;
  logic no_credit_toggle_q;

  // A sof reaches frame_start a cycle after the loop logic drove it, and the
  // loop logic sees a credit pulse only at the end of its cycle. A sof that
  // meets the pulse, or follows it by one cycle, was sent without that credit
  // and is judged as if the balance were still empty.
  assign frame_start         = lrx_valid_q & lrx_ctl_q[7];
  assign balance_seen        = balance_q & ~lrx_credit & ~credit_last_q;
  assign frame_accept        = frame_start & balance_seen & backed_q & core_up_lrx & upf_wr_ready;
  assign frame_refund        = frame_start & balance_seen & ~frame_accept;
  assign frame_no_credit     = frame_start & ~balance_seen;
  assign cut_close           = frame_start & ~frame_accept & forward_open_q & upf_wr_ready;
  assign balance_after_start = balance_q & ~frame_accept;
  assign backed_after_start  = backed_q & ~frame_accept;
  assign credit_pulse        = frame_refund | (grant_take & ~balance_after_start);

  always_ff @(posedge clk_lrx or negedge lrx_rst_n) begin
    if (!lrx_rst_n) begin
      balance_q      <= 1'b0;
      backed_q       <= 1'b0;
      forward_open_q <= 1'b0;
      lrx_credit     <= 1'b0;
      credit_last_q  <= 1'b0;
    end else begin
      balance_q  <= balance_after_start | grant_take;
      backed_q   <= (backed_after_start | grant_take) & ~lrx_sees_core_rst;
      lrx_credit <= credit_pulse;
      credit_last_q <= lrx_credit;
      if (frame_start) begin
        forward_open_q <= frame_accept & ~lrx_ctl_q[6];
      end else if (lrx_valid_q & (lrx_ctl_q[6] | ~upf_wr_ready)) begin
        forward_open_q <= 1'b0;
      end
    end
  end

  // A forwarded frame cut by a frame that is dropped here would never see the
  // cutting sof in the core and would stay open in staging, holding its
  // reservation and so every later credit. It is ended with an EOFa word.
  assign upf_wr_valid = frame_accept | cut_close | (lrx_valid_q & ~lrx_ctl_q[7] & forward_open_q);
  assign upf_wr_data  = cut_close ? {3'b011, 1'b0, EOF_A, 64'd0} : {lrx_ctl_q, lrx_data_q};

  // Drop counts cross to the core as toggles
  always_ff @(posedge clk_lrx or negedge lrx_rst_n) begin
    if (!lrx_rst_n) begin
      drop_toggle_q      <= 1'b0;
      no_credit_toggle_q <= 1'b0;
    end else begin
      drop_toggle_q      <= drop_toggle_q ^ frame_refund;
      no_credit_toggle_q <= no_credit_toggle_q ^ frame_no_credit;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side, clk_core

  // Core up and loop side up
  logic [2:0] lrx_up_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_up_q <= 1'b0;
      lrx_up_q  <= '0;
    end else begin
      core_up_q <= core_up;
      lrx_up_q  <= {lrx_up_q[1:0], ~core_sees_lrx_rst};
    end
  end

  // Grants are held back until the loop side has been out of reset for three
  // cycles, so that no toggle reaches it while its receiver is still in reset.
  assign stg_credit_enable = core_up & (&lrx_up_q) & ~core_sees_lrx_rst;
  assign stg_credit_clear  = core_sees_lrx_rst;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grant_toggle <= 1'b0;
    end else begin
      grant_toggle <= grant_toggle ^ stg_grant;
    end
  end

  // Drop count receivers
  logic [1:0] drop_sync;
  logic [1:0] drop_last;
  logic [1:0] drop_seen_q;

  tlp_sync #(
    .WIDTH (2)
  ) u_sync_drops (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     ({no_credit_toggle_q, drop_toggle_q}),
    .q     (drop_sync)
  );

  always_ff @(posedge clk_core) begin
    drop_last <= drop_sync;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen_q       <= '0;
      cnt_lrx_drop      <= 1'b0;
      cnt_lrx_no_credit <= 1'b0;
    end else begin
      drop_seen_q       <= drop_sync ^ drop_last;
      cnt_lrx_drop      <= drop_seen_q[0] & ~core_sees_lrx_rst;
      cnt_lrx_no_credit <= drop_seen_q[1] & ~core_sees_lrx_rst;
    end
  end

  // A loop receive reset cuts the frame in flight. Every stage is emptied
  // while the reset is seen, and the frame open in staging gets an EOFa.
  logic flush;

  assign flush        = core_sees_lrx_rst;
  assign upf_rd_ready = 1'b1;

  // Frame rules at the FIFO output
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic [7:0]  fifo_ctl;
  logic        frame_open_q;
  logic [8:0]  word_count_q;
  logic        parse_keep;
  logic        parse_truncate;
  logic        parse_last;
  logic [8:0]  parse_index;
  logic [2:0]  parse_position;
  logic [7:0]  parse_ctl;

  assign fifo_valid = upf_rd_valid & ~flush;
  assign fifo_data  = upf_rd_data[63:0];
  assign fifo_ctl   = upf_rd_data[71:64];

  always_comb begin
    parse_keep     = fifo_valid & (fifo_ctl[7] | frame_open_q);
    parse_index    = fifo_ctl[7] ? 9'd0 : word_count_q;
    parse_truncate = ~fifo_ctl[6] & (parse_index == LAST_INDEX);
    parse_last     = fifo_ctl[6] | parse_truncate;
    parse_position = (parse_index > 9'd3) ? 3'd4 : parse_index[2:0];
    if (fifo_ctl[7]) begin
      parse_ctl = {1'b1, fifo_ctl[6], fifo_ctl[6] & fifo_ctl[5], fifo_ctl[4], fifo_ctl[3:0]};
    end else if (parse_truncate) begin
      parse_ctl = {3'b010, fifo_ctl[4], EOF_A};
    end else if (fifo_ctl[6]) begin
      parse_ctl = {2'b01, fifo_ctl[5], fifo_ctl[4], fifo_ctl[3:0]};
    end else begin
      parse_ctl = {3'b000, fifo_ctl[4], 4'h0};
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open_q <= 1'b0;
      word_count_q <= '0;
    end else if (flush) begin
      frame_open_q <= 1'b0;
    end else if (parse_keep) begin
      frame_open_q <= ~parse_last;
      word_count_q <= parse_index + 9'd1;
    end
  end

  // Lookup address stage
  logic        address_valid_q;
  logic [63:0] address_data_q;
  logic [7:0]  address_ctl_q;
  logic [2:0]  address_position_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address_valid_q    <= 1'b0;
      address_ctl_q      <= '0;
      address_position_q <= '0;
      rev_rd_en          <= 1'b0;
      rev_rd_addr        <= '0;
    end else begin
      address_valid_q    <= parse_keep;
      address_ctl_q      <= parse_ctl;
      address_position_q <= parse_position;
      rev_rd_en          <= parse_keep & fifo_ctl[7];
      rev_rd_addr        <= fifo_data[39:32];
    end
  end

  always_ff @(posedge clk_core) begin
    address_data_q <= fifo_data;
  end

  // Lookup wait stage, while the macro reads
  logic        wait_valid_q;
  logic [63:0] wait_data_q;
  logic [7:0]  wait_ctl_q;
  logic [2:0]  wait_position_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wait_valid_q    <= 1'b0;
      wait_ctl_q      <= '0;
      wait_position_q <= '0;
    end else begin
      wait_valid_q    <= address_valid_q & ~flush;
      wait_ctl_q      <= address_ctl_q;
      wait_position_q <= address_position_q;
    end
  end

  always_ff @(posedge clk_core) begin
    wait_data_q <= address_data_q;
  end

  // Decision and rewrite stage
  logic        decide_valid_q;
  logic [63:0] decide_data_q;
  logic [7:0]  decide_ctl_q;
  logic [2:0]  decide_position_q;
  logic [31:0] decide_entry_q;
  logic        decide_write_valid_q;
  logic [7:0]  decide_write_addr_q;
  logic [31:0] decide_write_data_q;

  // The raw read data and the table write of the read-data cycle are
  // registered here, next to the macro
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decide_valid_q       <= 1'b0;
      decide_ctl_q         <= '0;
      decide_position_q    <= '0;
      decide_write_valid_q <= 1'b0;
    end else begin
      decide_valid_q       <= wait_valid_q & ~flush;
      decide_ctl_q         <= wait_ctl_q;
      decide_position_q    <= wait_position_q;
      decide_write_valid_q <= rev_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    decide_data_q       <= wait_data_q;
    decide_entry_q      <= rev_rdata;
    decide_write_addr_q <= rev_wr_addr;
    decide_write_data_q <= rev_wr_data;
  end

  // The read was presented two cycles ago and sees every write before it. A
  // write in the cycle after the read is forwarded here, and an assignment
  // that has not reached the table yet is seen through the pending bypass.
  logic        decide_sof;
  logic [7:0]  proxy;
  logic        address_bad;
  // Bits 30:24 of a reverse entry carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        pend_hit;
  logic        release_hit;
  logic        entry_hit;
  logic [23:0] host_id;
  logic        sof_forward;
  logic        frame_forward_q;
  logic        word_forward;
  logic [63:0] rewrite_data;

  always_comb begin
    decide_sof   = decide_valid_q & decide_ctl_q[7];
    proxy        = decide_data_q[39:32];
    address_bad  = (decide_data_q[55:40] != 16'd0) | (decide_data_q[23:8] != 16'd0);
    entry        = (decide_write_valid_q && (decide_write_addr_q == proxy)) ? decide_write_data_q : decide_entry_q;
    pend_hit     = pm_pend_valid & (pm_pend_proxy == proxy);
    release_hit  = pm_rel_valid & (pm_rel_proxy == proxy);
    entry_hit    = ~release_hit & (pend_hit | entry[31]);
    host_id      = pend_hit ? pm_pend_sid : entry[23:0];
    sof_forward  = ~address_bad & entry_hit;
    word_forward = decide_valid_q & (decide_ctl_q[7] ? sof_forward : frame_forward_q);
    if (decide_ctl_q[7]) begin
      rewrite_data = {decide_data_q[63:56], host_id, decide_data_q[31:24], local_da, decide_data_q[7:0]};
    end else begin
      rewrite_data = decide_data_q;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_forward_q <= 1'b0;
    end else if (flush) begin
      frame_forward_q <= 1'b0;
    end else if (decide_sof) begin
      frame_forward_q <= sof_forward;
    end
  end

  // CRC check on the words as received
  logic [1:0]  check_mode;
  logic [31:0] check_crc;
  logic [31:0] check_field;
  logic        check_bad;
  logic        frame_error_q;
  logic        error_seen;

  assign check_mode  = ~decide_ctl_q[6] ? 2'd0 : (decide_ctl_q[5] ? 2'd2 : 2'd1);
  assign check_field = decide_ctl_q[5] ? decide_data_q[63:32] : decide_data_q[31:0];
  assign check_bad   = decide_ctl_q[6] & (check_crc != check_field);
  assign error_seen  = (frame_error_q & ~decide_ctl_q[7]) | decide_ctl_q[4];

  tlp_crc32 u_crc_check (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (word_forward),
    .in_first (decide_ctl_q[7]),
    .in_mode  (check_mode),
    .in_data  (decide_data_q),
    .crc      (check_crc)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_error_q <= 1'b0;
    end else if (decide_valid_q) begin
      frame_error_q <= error_seen;
    end
  end

  // Decision reports
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_decided_valid <= 1'b0;
      up_decided_proxy <= '0;
      cnt_up_frames    <= 1'b0;
      cnt_up_drop_addr <= 1'b0;
      cnt_up_drop_miss <= 1'b0;
    end else begin
      up_decided_valid <= decide_sof & sof_forward;
      up_decided_proxy <= proxy;
      cnt_up_frames    <= decide_sof & sof_forward;
      cnt_up_drop_addr <= decide_sof & address_bad;
      cnt_up_drop_miss <= decide_sof & ~address_bad & ~entry_hit;
    end
  end

  // Tracker events. Header fields are gathered as the words pass this stage,
  // and the event goes out at word 3 or at the eof. A frame cut before either
  // gives its event when the next sof arrives.
  logic        event_open_q;
  logic [3:0]  info_sof_code_q;
  logic [7:0]  info_r_ctl_q;
  logic [7:0]  info_proxy_q;
  logic [7:0]  info_alpa_q;
  logic [7:0]  info_type_q;
  logic [3:0]  info_f_ctl_q;
  logic [15:0] info_oxid_q;
  logic [3:0]  now_sof_code;
  logic [7:0]  now_r_ctl;
  logic [7:0]  now_proxy;
  logic [7:0]  now_alpa;
  logic [7:0]  now_type;
  logic [3:0]  now_f_ctl;
  logic [15:0] now_oxid;
  logic        now_complete;
  logic        now_open;
  logic [3:0]  now_kind;
  logic [3:0]  cut_kind;
  logic        cut_event;
  logic        frame_event;
  logic [35:0] cut_record;
  logic [35:0] frame_record;

  always_comb begin
    now_sof_code = decide_ctl_q[7] ? decide_ctl_q[3:0] : info_sof_code_q;
    now_r_ctl    = decide_ctl_q[7] ? decide_data_q[63:56] : info_r_ctl_q;
    now_proxy    = decide_ctl_q[7] ? decide_data_q[39:32] : info_proxy_q;
    now_alpa     = decide_ctl_q[7] ? decide_data_q[7:0] : info_alpa_q;
    now_type     = decide_ctl_q[7] ? 8'd0 : info_type_q;
    now_f_ctl    = decide_ctl_q[7] ? 4'd0 : info_f_ctl_q;
    now_oxid     = decide_ctl_q[7] ? 16'd0 : info_oxid_q;
    if (decide_position_q == 3'd1) begin
      now_type  = decide_data_q[63:56];
      now_f_ctl = {decide_data_q[55], decide_data_q[53], decide_data_q[52], decide_data_q[51]};
    end
    if (decide_position_q == 3'd2) begin
      now_oxid = decide_data_q[63:48];
    end
    now_complete = (decide_position_q == 3'd3) | (decide_ctl_q[6] & (decide_position_q < 3'd3));
    now_open     = decide_ctl_q[7] ? sof_forward : event_open_q;
    now_kind     = event_kind(now_sof_code, now_r_ctl, now_type, now_f_ctl, decide_position_q == 3'd3, decide_data_q[63:56]);
    cut_kind     = event_kind(info_sof_code_q, info_r_ctl_q, info_type_q, info_f_ctl_q, 1'b0, 8'd0);
    cut_event    = decide_sof & event_open_q & cut_kind[3];
    frame_event  = decide_valid_q & now_open & now_complete & now_kind[3];
    cut_record   = {cut_kind[2:0], info_proxy_q, info_alpa_q, info_oxid_q, ~info_f_ctl_q[3]};
    frame_record = {now_kind[2:0], now_proxy, now_alpa, now_oxid, ~now_f_ctl[3]};
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_open_q    <= 1'b0;
      info_sof_code_q <= '0;
      info_r_ctl_q    <= '0;
      info_proxy_q    <= '0;
      info_alpa_q     <= '0;
      info_type_q     <= '0;
      info_f_ctl_q    <= '0;
      info_oxid_q     <= '0;
    end else if (flush) begin
      event_open_q <= 1'b0;
    end else if (decide_valid_q) begin
      event_open_q    <= now_open & ~now_complete;
      info_sof_code_q <= now_sof_code;
      info_r_ctl_q    <= now_r_ctl;
      info_proxy_q    <= now_proxy;
      info_alpa_q     <= now_alpa;
      info_type_q     <= now_type;
      info_f_ctl_q    <= now_f_ctl;
      info_oxid_q     <= now_oxid;
    end
  end

  // Event output. A one-word frame that cuts an open frame gives two events
  // in one cycle, so the second waits in a spare register.
  logic        event_spare_valid_q;
  logic [35:0] event_spare_q;
  logic [35:0] event_out_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_evt_valid        <= 1'b0;
      event_out_q         <= '0;
      event_spare_valid_q <= 1'b0;
      event_spare_q       <= '0;
    end else if (event_spare_valid_q) begin
      up_evt_valid        <= 1'b1;
      event_out_q         <= event_spare_q;
      event_spare_valid_q <= cut_event | frame_event;
      event_spare_q       <= cut_event ? cut_record : frame_record;
    end else begin
      up_evt_valid        <= cut_event | frame_event;
      event_out_q         <= cut_event ? cut_record : frame_record;
      event_spare_valid_q <= cut_event & frame_event;
      event_spare_q       <= frame_record;
    end
  end

  assign up_evt_kind  = event_out_q[35:33];
  assign up_evt_proxy = event_out_q[32:25];
  assign up_evt_alpa  = event_out_q[24:17];
  assign up_evt_oxid  = event_out_q[16:1];
  assign up_evt_orig  = event_out_q[0];

  // CRC regeneration and EOF update stage
  logic        crc_valid_q;
  logic [63:0] crc_data_q;
  logic        crc_sof_q;
  logic        crc_eof_q;
  logic        crc_half_q;
  logic [3:0]  crc_code_q;
  logic        crc_bad_q;
  logic        crc_error_q;
  logic        crc_decided_q;
  logic        crc_dropped_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_valid_q   <= 1'b0;
      crc_sof_q     <= 1'b0;
      crc_eof_q     <= 1'b0;
      crc_half_q    <= 1'b0;
      crc_code_q    <= '0;
      crc_bad_q     <= 1'b0;
      crc_error_q   <= 1'b0;
      crc_decided_q <= 1'b0;
      crc_dropped_q <= 1'b0;
    end else begin
      crc_valid_q   <= word_forward & ~flush;
      crc_sof_q     <= decide_ctl_q[7];
      crc_eof_q     <= decide_ctl_q[6];
      crc_half_q    <= decide_ctl_q[5];
      crc_code_q    <= decide_ctl_q[3:0];
      crc_bad_q     <= check_bad;
      crc_error_q   <= error_seen;
      crc_decided_q <= decide_sof & ~flush;
      crc_dropped_q <= decide_sof & ~sof_forward & ~flush;
    end
  end

  always_ff @(posedge clk_core) begin
    crc_data_q <= rewrite_data;
  end

  logic [1:0]  gen_mode;
  logic [31:0] gen_crc;
  logic [63:0] out_data;
  logic [3:0]  out_code;
  logic        out_invalid_eof;

  assign gen_mode = ~crc_eof_q ? 2'd0 : (crc_half_q ? 2'd2 : 2'd1);

  tlp_crc32 u_crc_gen (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (crc_valid_q),
    .in_first (crc_sof_q),
    .in_mode  (gen_mode),
    .in_data  (crc_data_q),
    .crc      (gen_crc)
  );

  // A one-word frame carries its SOF code, so only a true eof word gets the
  // EOF update.
  always_comb begin
    out_data = crc_data_q;
    if (crc_eof_q && crc_half_q) begin
      out_data[63:32] = gen_crc;
    end else if (crc_eof_q) begin
      out_data[31:0] = gen_crc;
    end
    out_code = crc_code_q;
    if (crc_eof_q && !crc_sof_q) begin
      out_code = eof_code(crc_code_q, crc_bad_q | crc_error_q);
    end
    out_invalid_eof = crc_eof_q & ~crc_sof_q & ((out_code == EOF_NI) | (out_code == EOF_A) | (out_code == EOF_DTI));
  end

  // Staging input register. A frame open in staging is ended with EOFa when
  // the loop receive reset cuts it, and when the frame that cut it is dropped
  // at the decision, because nothing else would close it.
  logic stage_open_q;
  logic stage_open_next;
  logic flush_q;

  always_comb begin
    stage_open_next = stage_open_q;
    if (stg_in_abort || (stg_in_valid && stg_in_ctl[6])) begin
      stage_open_next = 1'b0;
    end else if (stg_in_valid && stg_in_ctl[7]) begin
      stage_open_next = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stg_in_valid      <= 1'b0;
      stg_in_ctl        <= '0;
      stg_frame_decided <= 1'b0;
      stg_in_abort      <= 1'b0;
      stage_open_q      <= 1'b0;
      flush_q           <= 1'b0;
      cnt_up_crc_err    <= 1'b0;
    end else begin
      stg_in_valid      <= crc_valid_q & ~flush;
      stg_in_ctl        <= {crc_sof_q, crc_eof_q, crc_eof_q & crc_half_q, 1'b0, out_code};
      stg_frame_decided <= crc_decided_q & ~flush;
      stg_in_abort      <= ((flush & ~flush_q) | (crc_dropped_q & ~flush)) & stage_open_next;
      stage_open_q      <= stage_open_next & ~flush;
      flush_q           <= flush;
      cnt_up_crc_err    <= crc_valid_q & out_invalid_eof & ~flush;
    end
  end

  always_ff @(posedge clk_core) begin
    stg_in_data <= out_data;
  end

  // ---------------------------------------------------------------------------
  // Transport register and xbo register, each with a skid register so that
  // every ready is a flop output

  logic        carry_valid_q;
  logic [71:0] carry_word_q;
  logic        carry_skid_valid_q;
  logic [71:0] carry_skid_q;
  logic        carry_take;
  logic        carry_drain;
  logic        xbo_skid_valid_q;
  logic [71:0] xbo_skid_q;
  logic [71:0] xbo_word_q;
  logic        xbo_take;
  logic        xbo_drain;

  assign stg_out_ready = ~carry_skid_valid_q;
  assign carry_take    = stg_out_valid & ~carry_skid_valid_q;
  assign carry_drain   = ~carry_valid_q | ~xbo_skid_valid_q;
  assign xbo_take      = carry_valid_q & ~xbo_skid_valid_q;
  assign xbo_drain     = ~xbo_valid | xbo_ready;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      carry_valid_q      <= 1'b0;
      carry_skid_valid_q <= 1'b0;
    end else if (carry_drain) begin
      if (carry_skid_valid_q) begin
        carry_valid_q      <= 1'b1;
        carry_skid_valid_q <= 1'b0;
      end else begin
        carry_valid_q <= carry_take;
      end
    end else if (carry_take) begin
      carry_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (carry_drain) begin
      if (carry_skid_valid_q) begin
        carry_word_q <= carry_skid_q;
      end else if (carry_take) begin
        carry_word_q <= {stg_out_ctl, stg_out_data};
      end
    end else if (carry_take) begin
      carry_skid_q <= {stg_out_ctl, stg_out_data};
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xbo_valid        <= 1'b0;
      xbo_skid_valid_q <= 1'b0;
    end else if (xbo_drain) begin
      if (xbo_skid_valid_q) begin
        xbo_valid        <= 1'b1;
        xbo_skid_valid_q <= 1'b0;
      end else begin
        xbo_valid <= xbo_take;
      end
    end else if (xbo_take) begin
      xbo_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (xbo_drain) begin
      if (xbo_skid_valid_q) begin
        xbo_word_q <= xbo_skid_q;
      end else if (xbo_take) begin
        xbo_word_q <= carry_word_q;
      end
    end else if (xbo_take) begin
      xbo_skid_q <= carry_word_q;
    end
  end

  assign xbo_ctl  = xbo_valid ? xbo_word_q[71:64] : 8'h00;
  assign xbo_data = xbo_word_q[63:0];

endmodule
