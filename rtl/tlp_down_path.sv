// Down path, from the crossbar to the loop transmit port. Each frame's first
// word looks up its S_ID in both forward ways and then waits at the decision
// register until word 3 or the end of the frame has been parsed, while the
// words behind it collect in a four-word queue. The decision forwards, assigns
// a proxy to a PLOGI that misses, or drops, and forwarded words are rewritten,
// CRC checked and regenerated, staged and written to the down FIFO. The ltx
// side adds the closed flag and ends an open frame with EOFa at a core reset.
module tlp_down_path (
  input  wire         clk_core,
  input  wire         core_rst_n,
  input  wire         core_sees_ltx_rst,
  input  wire         core_up,
  input  wire  [15:0] local_da,

  input  wire         xbi_valid,
  input  wire  [63:0] xbi_data,
  input  wire  [7:0]  xbi_ctl,
  output logic        xbi_ready,

  output logic        fwd_rd_en,
  output logic [7:0]  fwd_rd_addr0,
  output logic [7:0]  fwd_rd_addr1,
  input  wire  [31:0] fwd_rdata0,
  input  wire  [31:0] fwd_rdata1,
  input  wire         fwd_wr_valid,
  input  wire         fwd_wr_way,
  input  wire  [7:0]  fwd_wr_addr,
  input  wire  [31:0] fwd_wr_data,

  input  wire         pm_free_valid,
  input  wire  [7:0]  pm_free_proxy,
  input  wire         pm_pend_valid,
  input  wire  [23:0] pm_pend_sid,
  input  wire  [7:0]  pm_pend_proxy,
  input  wire         pm_rel_valid,
  input  wire  [7:0]  pm_rel_proxy,
  output logic        dn_assign,
  output logic [23:0] dn_assign_sid,
  output logic [7:0]  dn_assign_proxy,
  output logic        dn_assign_way,
  output logic [7:0]  dn_assign_addr,
  output logic        dn_decided_valid,
  output logic [7:0]  dn_decided_proxy,

  output logic        dn_evt_valid,
  output logic [2:0]  dn_evt_kind,
  output logic [7:0]  dn_evt_proxy,
  output logic [7:0]  dn_evt_alpa,
  output logic [15:0] dn_evt_oxid,
  output logic        dn_evt_orig,

  output logic        stg_in_valid,
  output logic [63:0] stg_in_data,
  output logic [7:0]  stg_in_ctl,
  output logic        stg_in_abort,
  input  wire         stg_room,
  input  wire         stg_out_valid,
  input  wire  [63:0] stg_out_data,
  input  wire  [7:0]  stg_out_ctl,
  output logic        stg_out_ready,
  output logic        stg_out_discard,
  input  wire         stg_late_close,
  output logic        dnf_wr_valid,
  output logic [71:0] dnf_wr_data,
  input  wire         dnf_wr_ready,

  input  wire         clk_ltx,
  input  wire         ltx_rst_n,
  input  wire         ltx_sees_core_rst,
  input  wire         dnf_rd_valid,
  input  wire  [71:0] dnf_rd_data,
  output logic        dnf_rd_ready,
  output logic        dnf_rd_keep,
  output logic        ltx_valid,
  output logic [63:0] ltx_data,
  output logic [7:0]  ltx_ctl,
  input  wire         ltx_ready,

  output logic        cnt_dn_frames,
  output logic        cnt_dn_drop_miss,
  output logic        cnt_dn_drop_did,
  output logic        cnt_dn_drop_nofree,
  output logic        cnt_dn_crc_err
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
    input logic       type_els,
    input logic [3:0] f_ctl_bits,
    input logic       has_command,
    input logic [7:0] command
  );
    logic els_request;
    logic els_reply;
    logic opening;
    logic closing;
    els_request = (r_ctl == 8'h22) && type_els && has_command;
    els_reply   = (r_ctl == 8'h23) && type_els && has_command;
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
  // xbi input register

  logic        in_valid_q;
  logic [63:0] in_data_q;
  logic [7:0]  in_ctl_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
      in_ctl_q   <= '0;
    end else begin
      in_valid_q <= xbi_valid & xbi_ready;
      in_ctl_q   <= xbi_ctl;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data_q <= xbi_data;
  end

  // Frame rules, S_ID hash and header capture by word count
  logic       frame_open_q;
  logic [8:0] word_count_q;
  logic       parse_keep;
  logic       parse_sof;
  logic       parse_cut;
  logic       parse_truncate;
  logic       parse_last;
  logic [8:0] parse_index;
  logic [7:0] parse_ctl;
  logic [7:0] hash0;
  logic [7:0] hash1;

  always_comb begin
    parse_keep     = in_valid_q & (in_ctl_q[7] | frame_open_q);
    parse_sof      = in_valid_q & in_ctl_q[7];
    parse_cut      = parse_sof & frame_open_q;
    parse_index    = in_ctl_q[7] ? 9'd0 : word_count_q;
    parse_truncate = ~in_ctl_q[6] & (parse_index == LAST_INDEX);
    parse_last     = in_ctl_q[6] | parse_truncate;
    if (in_ctl_q[7]) begin
      parse_ctl = {1'b1, in_ctl_q[6], in_ctl_q[6] & in_ctl_q[5], in_ctl_q[4], in_ctl_q[3:0]};
    end else if (parse_truncate) begin
      parse_ctl = {3'b010, in_ctl_q[4], EOF_A};
    end else if (in_ctl_q[6]) begin
      parse_ctl = {2'b01, in_ctl_q[5], in_ctl_q[4], in_ctl_q[3:0]};
    end else begin
      parse_ctl = {3'b000, in_ctl_q[4], 4'h0};
    end
    hash0 = in_data_q[7:0] ^ in_data_q[15:8] ^ in_data_q[23:16];
    hash1 = in_data_q[7:0] ^ {in_data_q[12:8], in_data_q[15:13]} ^ {in_data_q[18:16], in_data_q[23:19]};
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open_q <= 1'b0;
      word_count_q <= '0;
    end else if (parse_keep) begin
      frame_open_q <= ~parse_last;
      word_count_q <= parse_index + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame slots, one for each frame between the input register and the
  // decision: lookup result, kept up to date with every table write, and the
  // header fields that the decision and the tracker event need

  logic [1:0]       slot_head_q;
  logic [1:0]       slot_tail_q;
  logic [2:0]       slot_count_q;
  logic [1:0]       slot_current_q;
  logic [3:0]       slot_found_q;
  logic [3:0]       slot_complete_q;
  logic [3:0][31:0] slot_way0_q;
  logic [3:0][31:0] slot_way1_q;
  logic [3:0][7:0]  slot_index0_q;
  logic [3:0][7:0]  slot_index1_q;
  logic [3:0]       slot_els_request_q;
  logic [3:0]       slot_type_els_q;
  logic [3:0][3:0]  slot_f_ctl_q;
  logic [3:0][15:0] slot_oxid_q;
  logic [3:0]       slot_has_command_q;
  logic [3:0][7:0]  slot_command_q;
  logic [3:0]       slot_plogi_q;

  // The lookup address goes out in the cycle after the input register. The raw
  // data is registered a cycle later next to the macros and joins its slot in
  // the cycle after that.
  logic        lookup_address_q;
  logic [1:0]  lookup_slot1_q;
  logic        lookup_read_q;
  logic [1:0]  lookup_slot2_q;
  logic        lookup_arrive_q;
  logic [1:0]  lookup_slot3_q;
  logic [31:0] lookup_raw0_q;
  logic [31:0] lookup_raw1_q;
  logic        write_valid_q;
  logic        write_way_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fwd_rd_en        <= 1'b0;
      fwd_rd_addr0     <= '0;
      fwd_rd_addr1     <= '0;
      lookup_address_q <= 1'b0;
      lookup_slot1_q   <= '0;
      lookup_read_q    <= 1'b0;
      lookup_slot2_q   <= '0;
      lookup_arrive_q  <= 1'b0;
      lookup_slot3_q   <= '0;
      write_valid_q    <= 1'b0;
    end else begin
      fwd_rd_en        <= parse_keep & in_ctl_q[7];
      fwd_rd_addr0     <= hash0;
      fwd_rd_addr1     <= hash1;
      lookup_address_q <= parse_keep & in_ctl_q[7];
      lookup_slot1_q   <= slot_tail_q;
      lookup_read_q    <= lookup_address_q;
      lookup_slot2_q   <= lookup_slot1_q;
      lookup_arrive_q  <= lookup_read_q;
      lookup_slot3_q   <= lookup_slot2_q;
      write_valid_q    <= fwd_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_raw0_q <= fwd_rdata0;
    lookup_raw1_q <= fwd_rdata1;
    write_way_q   <= fwd_wr_way;
    write_addr_q  <= fwd_wr_addr;
    write_data_q  <= fwd_wr_data;
  end

  // The read saw every write before it. The write of the cycle after the read
  // is in the write register when the data arrives, and from then on each
  // write is merged as it happens.
  logic [31:0] arrive_way0;
  logic [31:0] arrive_way1;

  always_comb begin
    arrive_way0 = lookup_raw0_q;
    arrive_way1 = lookup_raw1_q;
    if (write_valid_q && !write_way_q && (write_addr_q == slot_index0_q[lookup_slot3_q])) begin
      arrive_way0 = write_data_q;
    end
    if (write_valid_q && write_way_q && (write_addr_q == slot_index1_q[lookup_slot3_q])) begin
      arrive_way1 = write_data_q;
    end
  end

  // Decision register and queue movement
  logic        decide_valid_q;
  logic [63:0] decide_data_q;
  logic [7:0]  decide_ctl_q;
  logic        decide_leave;
  logic        decide_sof;
  logic        decide_hold;
  logic        sof_forward;
  logic        frame_forward_q;

  assign decide_sof = decide_valid_q & decide_ctl_q[7];

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_head_q        <= '0;
      slot_tail_q        <= '0;
      slot_count_q       <= '0;
      slot_current_q     <= '0;
      slot_found_q       <= '0;
      slot_complete_q    <= '0;
      slot_way0_q        <= '0;
      slot_way1_q        <= '0;
      slot_index0_q      <= '0;
      slot_index1_q      <= '0;
      slot_els_request_q <= '0;
      slot_type_els_q    <= '0;
      slot_f_ctl_q       <= '0;
      slot_oxid_q        <= '0;
      slot_has_command_q <= '0;
      slot_command_q     <= '0;
      slot_plogi_q       <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (fwd_wr_valid && !fwd_wr_way && (fwd_wr_addr == slot_index0_q[s])) begin
          slot_way0_q[s] <= fwd_wr_data;
        end
        if (fwd_wr_valid && fwd_wr_way && (fwd_wr_addr == slot_index1_q[s])) begin
          slot_way1_q[s] <= fwd_wr_data;
        end
      end

      if (lookup_arrive_q) begin
        slot_found_q[lookup_slot3_q] <= 1'b1;
        slot_way0_q[lookup_slot3_q]  <= arrive_way0;
        slot_way1_q[lookup_slot3_q]  <= arrive_way1;
        if (fwd_wr_valid && !fwd_wr_way && (fwd_wr_addr == slot_index0_q[lookup_slot3_q])) begin
          slot_way0_q[lookup_slot3_q] <= fwd_wr_data;
        end
        if (fwd_wr_valid && fwd_wr_way && (fwd_wr_addr == slot_index1_q[lookup_slot3_q])) begin
          slot_way1_q[lookup_slot3_q] <= fwd_wr_data;
        end
      end

      // Header fields of the frame open at the input register
      if (parse_keep && !in_ctl_q[7]) begin
        if (parse_index == 9'd1) begin
          slot_type_els_q[slot_current_q] <= (in_data_q[63:56] == 8'h01);
          slot_f_ctl_q[slot_current_q]    <= {in_data_q[55], in_data_q[53], in_data_q[52], in_data_q[51]};
        end
        if (parse_index == 9'd2) begin
          slot_oxid_q[slot_current_q] <= in_data_q[63:48];
        end
        if (parse_index == 9'd3) begin
          slot_has_command_q[slot_current_q] <= 1'b1;
          slot_command_q[slot_current_q]     <= in_data_q[63:56];
          slot_plogi_q[slot_current_q]       <= slot_els_request_q[slot_current_q] & slot_type_els_q[slot_current_q] & (in_data_q[63:56] == 8'h03);
        end
        if ((parse_index == 9'd3) || parse_last) begin
          slot_complete_q[slot_current_q] <= 1'b1;
        end
      end

      // A sof closes the open frame as cut and takes a new slot
      if (parse_cut) begin
        slot_complete_q[slot_current_q] <= 1'b1;
      end
      if (parse_keep && in_ctl_q[7]) begin
        slot_current_q                  <= slot_tail_q;
        slot_tail_q                     <= slot_tail_q + 2'd1;
        slot_found_q[slot_tail_q]       <= 1'b0;
        slot_complete_q[slot_tail_q]    <= in_ctl_q[6];
        slot_index0_q[slot_tail_q]      <= hash0;
        slot_index1_q[slot_tail_q]      <= hash1;
        slot_els_request_q[slot_tail_q] <= (in_data_q[63:56] == 8'h22);
        slot_type_els_q[slot_tail_q]    <= 1'b0;
        slot_f_ctl_q[slot_tail_q]       <= '0;
        slot_oxid_q[slot_tail_q]        <= '0;
        slot_has_command_q[slot_tail_q] <= 1'b0;
        slot_command_q[slot_tail_q]     <= '0;
        slot_plogi_q[slot_tail_q]       <= 1'b0;
      end

      if (decide_leave && decide_ctl_q[7]) begin
        slot_head_q <= slot_head_q + 2'd1;
      end
      slot_count_q <= slot_count_q + {2'd0, parse_keep & in_ctl_q[7]} - {2'd0, decide_leave & decide_ctl_q[7]};
    end
  end

  // ---------------------------------------------------------------------------
  // Decision

  logic [31:0] entry0;
  logic [31:0] entry1;
  logic [7:0]  head_index0;
  logic [7:0]  head_index1;
  logic        head_type_els;
  logic [3:0]  head_f_ctl;
  logic [15:0] head_oxid;
  logic        head_has_command;
  logic [7:0]  head_command;
  logic        head_plogi;
  logic [23:0] sid;
  logic        did_ok;
  logic        hit0;
  logic        hit1;
  logic        own_hit;
  logic        pend_hit;
  logic        any_hit;
  logic [7:0]  hit_proxy;
  logic        empty0;
  logic        empty1;
  logic        assign_busy;
  logic        can_assign;
  logic        new_assign;
  logic [7:0]  sof_proxy;
  logic        slot_ready;
  logic        own_valid_q;
  logic [23:0] own_sid_q;
  logic [7:0]  own_proxy_q;

  // Head slot
  always_comb begin
    entry0           = slot_way0_q[slot_head_q];
    entry1           = slot_way1_q[slot_head_q];
    head_index0      = slot_index0_q[slot_head_q];
    head_index1      = slot_index1_q[slot_head_q];
    head_type_els    = slot_type_els_q[slot_head_q];
    head_f_ctl       = slot_f_ctl_q[slot_head_q];
    head_oxid        = slot_oxid_q[slot_head_q];
    head_has_command = slot_has_command_q[slot_head_q];
    head_command     = slot_command_q[slot_head_q];
    head_plogi       = slot_plogi_q[slot_head_q];
    slot_ready       = slot_found_q[slot_head_q] & slot_complete_q[slot_head_q];
  end

  // An assignment is on its way into the tables from the cycle after the
  // decision. The own copy covers that cycle, the pending bypass the rest.
  // A PLOGI waits while an assignment is still being written, so that two of
  // them never take the same proxy or the same way.
  always_comb begin
    sid         = decide_data_q[23:0];
    did_ok      = (decide_data_q[55:40] == local_da);
    hit0        = (entry0[31:8] == sid) & (entry0[7:0] != 8'd0) & ~(pm_rel_valid & (pm_rel_proxy == entry0[7:0]));
    hit1        = (entry1[31:8] == sid) & (entry1[7:0] != 8'd0) & ~(pm_rel_valid & (pm_rel_proxy == entry1[7:0]));
    own_hit     = own_valid_q & (own_sid_q == sid);
    pend_hit    = pm_pend_valid & (pm_pend_sid == sid);
    any_hit     = hit0 | hit1 | own_hit | pend_hit;
    if (hit0) begin
      hit_proxy = entry0[7:0];
    end else if (hit1) begin
      hit_proxy = entry1[7:0];
    end else if (own_hit) begin
      hit_proxy = own_proxy_q;
    end else begin
      hit_proxy = pm_pend_proxy;
    end
    empty0      = (entry0[7:0] == 8'd0);
    empty1      = (entry1[7:0] == 8'd0);
    assign_busy = own_valid_q | pm_pend_valid;
    can_assign  = pm_free_valid & ~assign_busy & (empty0 | empty1);
    new_assign  = did_ok & ~any_hit & head_plogi & can_assign;
    sof_forward = did_ok & (any_hit | new_assign);
    sof_proxy   = any_hit ? hit_proxy : pm_free_proxy;
  end

  // The decision moves on registered state only, so the queue and xbi_ready
  // do not wait for the table compare.
  assign decide_hold  = head_plogi & assign_busy;
  assign decide_leave = decide_valid_q & stg_room & (~decide_ctl_q[7] | (slot_ready & ~decide_hold));

  // Queue ahead of the decision
  logic [3:0][63:0] queue_data_q;
  logic [3:0][7:0]  queue_ctl_q;
  logic [1:0]       queue_head_q;
  logic [1:0]       queue_tail_q;
  logic [2:0]       queue_count_q;
  logic             decide_load;
  logic             queue_pop;
  logic             queue_push;
  logic             bypass;

  assign decide_load = ~decide_valid_q | decide_leave;
  assign queue_pop   = decide_load & (queue_count_q != 3'd0);
  assign bypass      = decide_load & (queue_count_q == 3'd0) & parse_keep;
  assign queue_push  = parse_keep & ~bypass;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head_q   <= '0;
      queue_tail_q   <= '0;
      queue_count_q  <= '0;
      queue_ctl_q    <= '0;
      decide_valid_q <= 1'b0;
      decide_ctl_q   <= '0;
    end else begin
      if (queue_push) begin
        queue_ctl_q[queue_tail_q] <= parse_ctl;
        queue_tail_q              <= queue_tail_q + 2'd1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, queue_push} - {2'd0, queue_pop};
      if (decide_load) begin
        decide_valid_q <= queue_pop | bypass;
        decide_ctl_q   <= queue_pop ? queue_ctl_q[queue_head_q] : parse_ctl;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_data_q[queue_tail_q] <= in_data_q;
    end
    if (decide_load) begin
      decide_data_q <= queue_pop ? queue_data_q[queue_head_q] : in_data_q;
    end
  end

  // xbi admission. A word taken now enters the queue a cycle later, so there
  // must be room for it even if the decision does not move by then.
  logic [2:0] occupancy_next;
  logic [2:0] slots_next;

  assign occupancy_next = queue_count_q + {2'd0, decide_valid_q} + {2'd0, parse_keep} - {2'd0, decide_leave};
  assign slots_next     = slot_count_q + {2'd0, parse_keep & in_ctl_q[7]} - {2'd0, decide_leave & decide_ctl_q[7]};
  assign xbi_ready      = core_up & (occupancy_next <= 3'd4) & (slots_next <= 3'd3);

  // Decision results
  logic [3:0] decide_kind;

  assign decide_kind = event_kind(decide_ctl_q[3:0], decide_data_q[63:56], head_type_els, head_f_ctl, head_has_command, head_command);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_forward_q    <= 1'b0;
      own_valid_q        <= 1'b0;
      own_sid_q          <= '0;
      own_proxy_q        <= '0;
      dn_assign          <= 1'b0;
      dn_assign_sid      <= '0;
      dn_assign_proxy    <= '0;
      dn_assign_way      <= 1'b0;
      dn_assign_addr     <= '0;
      dn_decided_valid   <= 1'b0;
      dn_decided_proxy   <= '0;
      dn_evt_valid       <= 1'b0;
      dn_evt_kind        <= '0;
      dn_evt_proxy       <= '0;
      dn_evt_alpa        <= '0;
      dn_evt_oxid        <= '0;
      dn_evt_orig        <= 1'b0;
      cnt_dn_frames      <= 1'b0;
      cnt_dn_drop_did    <= 1'b0;
      cnt_dn_drop_nofree <= 1'b0;
      cnt_dn_drop_miss   <= 1'b0;
    end else begin
      if (decide_leave && decide_ctl_q[7]) begin
        frame_forward_q <= sof_forward;
      end
      own_valid_q        <= decide_leave & decide_sof & new_assign;
      own_sid_q          <= sid;
      own_proxy_q        <= pm_free_proxy;
      dn_assign          <= decide_leave & decide_sof & new_assign;
      dn_assign_sid      <= sid;
      dn_assign_proxy    <= pm_free_proxy;
      dn_assign_way      <= ~empty0;
      dn_assign_addr     <= empty0 ? head_index0 : head_index1;
      dn_decided_valid   <= decide_leave & decide_sof & sof_forward;
      dn_decided_proxy   <= sof_proxy;
      dn_evt_valid       <= decide_leave & decide_sof & sof_forward & decide_kind[3];
      dn_evt_kind        <= decide_kind[2:0];
      dn_evt_proxy       <= sof_proxy;
      dn_evt_alpa        <= decide_data_q[39:32];
      dn_evt_oxid        <= head_oxid;
      dn_evt_orig        <= head_f_ctl[3];
      cnt_dn_frames      <= decide_leave & decide_sof & sof_forward;
      cnt_dn_drop_did    <= decide_leave & decide_sof & ~did_ok;
      cnt_dn_drop_nofree <= decide_leave & decide_sof & did_ok & ~any_hit & head_plogi & ~can_assign;
      cnt_dn_drop_miss   <= decide_leave & decide_sof & did_ok & ~any_hit & ~head_plogi;
    end
  end

  // ---------------------------------------------------------------------------
  // Rewrite stage, with the CRC check on the words as received

  logic        rewrite_valid_q;
  logic [63:0] rewrite_data_q;
  logic [7:0]  rewrite_ctl_q;
  logic [7:0]  rewrite_proxy_q;
  logic        rewrite_dropped_q;
  logic [63:0] rewrite_data;
  logic [1:0]  check_mode;
  logic [31:0] check_crc;
  logic [31:0] check_field;
  logic        check_bad;
  logic        frame_error_q;
  logic        error_seen;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rewrite_valid_q   <= 1'b0;
      rewrite_ctl_q     <= '0;
      rewrite_proxy_q   <= '0;
      rewrite_dropped_q <= 1'b0;
    end else begin
      rewrite_valid_q   <= decide_leave & (decide_ctl_q[7] ? sof_forward : frame_forward_q);
      rewrite_ctl_q     <= decide_ctl_q;
      rewrite_proxy_q   <= sof_proxy;
      rewrite_dropped_q <= decide_leave & decide_sof & ~sof_forward;
    end
  end

  always_ff @(posedge clk_core) begin
    rewrite_data_q <= decide_data_q;
  end

  always_comb begin
    if (rewrite_ctl_q[7]) begin
      rewrite_data = {rewrite_data_q[63:56], 16'd0, rewrite_data_q[39:32], rewrite_data_q[31:24], 16'd0, rewrite_proxy_q};
    end else begin
      rewrite_data = rewrite_data_q;
    end
  end

  assign check_mode  = ~rewrite_ctl_q[6] ? 2'd0 : (rewrite_ctl_q[5] ? 2'd2 : 2'd1);
  assign check_field = rewrite_ctl_q[5] ? rewrite_data_q[63:32] : rewrite_data_q[31:0];
  assign check_bad   = rewrite_ctl_q[6] & (check_crc != check_field);
  assign error_seen  = (frame_error_q & ~rewrite_ctl_q[7]) | rewrite_ctl_q[4];

  tlp_crc32 u_crc_check (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .in_valid (rewrite_valid_q),
    .in_first (rewrite_ctl_q[7]),
    .in_mode  (check_mode),
    .in_data  (rewrite_data_q),
    .crc      (check_crc)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_error_q <= 1'b0;
    end else if (rewrite_valid_q) begin
      frame_error_q <= error_seen;
    end
  end

  // CRC regeneration and EOF update stage
  logic        crc_valid_q;
  logic [63:0] crc_data_q;
  logic        crc_sof_q;
  logic        crc_eof_q;
  logic        crc_half_q;
  logic [3:0]  crc_code_q;
  logic        crc_bad_q;
  logic        crc_error_q;
  logic        crc_dropped_q;
  logic [1:0]  gen_mode;
  logic [31:0] gen_crc;
  logic [63:0] out_data;
  logic [3:0]  out_code;
  logic        out_invalid_eof;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      crc_valid_q <= 1'b0;
      crc_sof_q   <= 1'b0;
      crc_eof_q   <= 1'b0;
      crc_half_q  <= 1'b0;
      crc_code_q  <= '0;
      crc_bad_q     <= 1'b0;
      crc_error_q   <= 1'b0;
      crc_dropped_q <= 1'b0;
    end else begin
      crc_valid_q <= rewrite_valid_q;
      crc_sof_q   <= rewrite_ctl_q[7];
      crc_eof_q   <= rewrite_ctl_q[6];
      crc_half_q  <= rewrite_ctl_q[5];
      crc_code_q  <= rewrite_ctl_q[3:0];
      crc_bad_q     <= check_bad;
      crc_error_q   <= error_seen;
      crc_dropped_q <= rewrite_dropped_q;
    end
  end

  always_ff @(posedge clk_core) begin
    crc_data_q <= rewrite_data;
  end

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

  // A frame cut by a frame that is then dropped would stay open in staging,
  // and its sof would wait at ltx without closed. It is ended with EOFa when
  // the dropped frame's place reaches staging; staging ignores the abort
  // when no frame is open.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stg_in_valid   <= 1'b0;
      stg_in_ctl     <= '0;
      stg_in_abort   <= 1'b0;
      cnt_dn_crc_err <= 1'b0;
    end else begin
      stg_in_valid   <= crc_valid_q;
      stg_in_ctl     <= {crc_sof_q, crc_eof_q, crc_eof_q & crc_half_q, 1'b0, out_code};
      stg_in_abort   <= crc_dropped_q;
      cnt_dn_crc_err <= crc_valid_q & out_invalid_eof;
    end
  end

  always_ff @(posedge clk_core) begin
    stg_in_data <= out_data;
  end

  // ---------------------------------------------------------------------------
  // Staging output to the down FIFO

  // Reads wait three cycles after a loop transmit reset has ended, so that no
  // closed toggle reaches the ltx side while its receiver is still in reset.
  logic [2:0] ltx_up_q;
  logic       ltx_rst_seen_q;
  logic       out_enable;
  logic       out_take;
  logic       read_open_q;
  logic       late_wanted_q;
  logic       close_toggle_q;

  assign out_enable      = (&ltx_up_q) & ~core_sees_ltx_rst;
  assign dnf_wr_valid    = stg_out_valid & out_enable;
  assign dnf_wr_data     = {stg_out_ctl, stg_out_data};
  assign stg_out_ready   = dnf_wr_ready & out_enable;
  assign out_take        = stg_out_valid & stg_out_ready;

  // A loop transmit reset cuts the frame being read. The rest of it is
  // dropped inside staging, and its late close, if any, is not sent on.
  assign stg_out_discard = core_sees_ltx_rst & ~ltx_rst_seen_q & read_open_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ltx_up_q       <= '0;
      ltx_rst_seen_q <= 1'b0;
      read_open_q    <= 1'b0;
      late_wanted_q  <= 1'b0;
      close_toggle_q <= 1'b0;
    end else begin
      ltx_up_q       <= {ltx_up_q[1:0], ~core_sees_ltx_rst};
      ltx_rst_seen_q <= core_sees_ltx_rst;
      if (core_sees_ltx_rst) begin
        read_open_q <= 1'b0;
      end else if (out_take) begin
        read_open_q <= ~stg_out_ctl[6];
      end
      if (core_sees_ltx_rst) begin
        late_wanted_q <= 1'b0;
      end else if (out_take && stg_out_ctl[7]) begin
        late_wanted_q <= ~stg_out_ctl[5];
      end else if (stg_late_close) begin
        late_wanted_q <= 1'b0;
      end
      close_toggle_q <= close_toggle_q ^ (stg_late_close & late_wanted_q & ~core_sees_ltx_rst);
    end
  end

  // ---------------------------------------------------------------------------
  // ltx side, clk_ltx. The FIFO output register serves as the ltx register,
  // and only the closed flag, the EOFa word and the withdrawal are applied on
  // top of it.

  logic       close_sync;
  logic       close_last;
  logic       close_seen_q;
  logic       close_event;
  logic [4:0] close_kept_q;
  logic       close_owed_q;
  logic       ltx_open_q;
  logic       cut_q;
  logic       ltx_cut;
  logic       word_kept;
  logic       word_shown;
  logic       eofa_out;
  logic       ltx_take;
  logic       fifo_sof;
  logic       fifo_closed;
  logic       take_open_sof;

  tlp_sync u_sync_close (
    .clk   (clk_ltx),
    .rst_n (1'b1),
    .d     (close_toggle_q),
    .q     (close_sync)
  );

  always_ff @(posedge clk_ltx) begin
    close_last <= close_sync;
  end

  always_ff @(posedge clk_ltx or negedge ltx_rst_n) begin
    if (!ltx_rst_n) begin
      close_seen_q <= 1'b0;
    end else begin
      close_seen_q <= close_sync ^ close_last;
    end
  end

  assign close_event = close_seen_q & ~ltx_sees_core_rst;
  assign fifo_sof    = dnf_rd_data[71];
  assign fifo_closed = dnf_rd_data[69] | (close_kept_q != 5'd0);

  // Core reset against the ltx side. A word of the open frame that is on
  // offer stays until it is taken, a sof that has not moved is withdrawn, and
  // the frame, if still open, then ends with the EOFa word. The withdrawn sof
  // leaves the FIFO register one cycle before the EOFa word is offered, so
  // ltx_valid falls in between.
  assign ltx_cut     = ltx_open_q & (ltx_sees_core_rst | cut_q);
  assign word_kept   = ltx_open_q & dnf_rd_valid & ~fifo_sof;
  assign dnf_rd_keep = word_kept;
  assign word_shown  = dnf_rd_valid & (word_kept | ~ltx_sees_core_rst);
  assign eofa_out    = ltx_cut & ~word_kept & ~(dnf_rd_valid & ltx_sees_core_rst);
  assign ltx_valid   = eofa_out | word_shown;
  assign dnf_rd_ready  = ltx_ready & ~eofa_out & (word_kept | ~ltx_sees_core_rst);
  assign ltx_take      = ltx_valid & ltx_ready;
  assign take_open_sof = ~eofa_out & ltx_take & fifo_sof & ~dnf_rd_data[69];

  always_comb begin
    if (eofa_out) begin
      ltx_data = 64'd0;
      ltx_ctl  = {3'b011, 1'b0, EOF_A};
    end else begin
      ltx_data = dnf_rd_data[63:0];
      ltx_ctl  = word_shown ? {dnf_rd_data[71:70], fifo_sof ? fifo_closed : dnf_rd_data[69], dnf_rd_data[68:64]} : 8'h00;
    end
  end

  // Close events against sof words that left staging open. Several short
  // frames can wait in the down FIFO with such a sof, so the events that
  // arrive ahead of their sof words are counted. A sof taken before its
  // event, which the loop logic must not do, leaves the next event owed.
  always_ff @(posedge clk_ltx or negedge ltx_rst_n) begin
    if (!ltx_rst_n) begin
      close_kept_q <= '0;
      close_owed_q <= 1'b0;
      ltx_open_q   <= 1'b0;
      cut_q        <= 1'b0;
    end else begin
      if (ltx_sees_core_rst) begin
        close_kept_q <= '0;
        close_owed_q <= 1'b0;
      end else if (close_event && !take_open_sof) begin
        if (close_owed_q) begin
          close_owed_q <= 1'b0;
        end else if (close_kept_q != 5'd31) begin
          close_kept_q <= close_kept_q + 5'd1;
        end
      end else if (take_open_sof && !close_event) begin
        if (close_kept_q != 5'd0) begin
          close_kept_q <= close_kept_q - 5'd1;
        end else begin
          close_owed_q <= 1'b1;
        end
      end
      if (ltx_take) begin
        ltx_open_q <= ~eofa_out & (ltx_ctl[7] | ltx_open_q) & ~ltx_ctl[6];
      end
      cut_q <= ltx_cut & ~(ltx_take & ltx_ctl[6]);
    end
  end

endmodule
