// Staging buffer: a 512-word ring over two 512x32 SRAMs, written on port 0 and
// read on port 1, with one descriptor per frame (16 in all) for its delimiters,
// last address and closed state. The read side follows the write side one
// cycle behind, rebuilds ctl from the descriptors and feeds a three-word skid
// queue, so the output runs at one word per cycle despite the two-cycle read.
// The up instance (UP = 1) grants loop credits, the down instance reports room.
module tlp_stage_buf #(
  parameter bit UP = 1'b1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  input  wire [7:0]  in_ctl,
  input  wire        in_abort,
  output wire        out_valid,
  output wire [63:0] out_data,
  output wire [7:0]  out_ctl,
  input  wire        out_ready,
  input  wire        out_discard,
  output wire        late_close,
  output wire        room,
  input  wire        credit_enable,
  input  wire        credit_clear,
  input  wire        frame_decided,
  output wire        grant,
  output wire        p0_cs,
  output wire        p0_we,
  output wire [8:0]  p0_addr,
  output wire [31:0] hi_wdata,
  output wire [31:0] lo_wdata,
  output wire        p1_cs,
  output wire [8:0]  p1_addr,
  input  wire [31:0] hi_rdata,
  input  wire [31:0] lo_rdata
);

  localparam int MAX_FRAME = 268;
  localparam logic [3:0] EOF_ABORT = 4'h4;

  // Flags of a word on its way out
  typedef struct packed {
    logic       sof;
    logic       eof;
    logic       half;
    logic       closed;
    logic [3:0] delim;
  } flags_t;

  // Input word
  logic       in_sof;
  logic       in_eof;
  logic       in_half;
  logic [3:0] in_delim;

  assign in_sof = in_ctl[7];
  assign in_eof = in_ctl[6];
  assign in_half = in_ctl[5];
  assign in_delim = in_ctl[3:0];

  // The error flag is already folded into the EOF code
  logic unused_error;
  assign unused_error = in_ctl[4];

  // Frame descriptors
  logic [3:0] frame_sof_code [16];
  logic [3:0] frame_eof_code [16];
  logic       frame_half [16];
  logic       frame_closed [16];
  logic       frame_has_eof [16];
  logic [8:0] frame_last [16];

  // Write side
  logic       frame_open;
  logic [3:0] open_frame;
  logic [8:0] open_rest;
  logic [3:0] new_frame;
  logic [4:0] frames_used;
  logic [8:0] wr_addr;
  logic [9:0] words_used;
  logic       abort_now;
  logic       take;
  logic       write;
  logic       open_new;
  logic       close_cut;
  logic       close_eof;
  logic       close_event;

  // Read side
  logic       rd_in_frame;
  logic [3:0] rd_frame;
  logic [8:0] rd_addr;
  logic       cur_closed;
  logic [8:0] cur_last;
  logic       is_last;
  logic       frame_done;
  logic       frame_advance;
  logic       issue;
  logic [2:0] skid_words;
  flags_t     issue_flags;

  // Skid
  logic       issued_valid;
  flags_t     issued_flags;
  logic       capture_valid;
  flags_t     capture_flags;
  logic [63:0] capture_data;
  logic [1:0] queue_count;
  logic [63:0] queue_data [3];
  flags_t     queue_flags [3];
  logic       head_valid;
  flags_t     head_flags;
  logic       discard_seen;
  logic       discard_start;
  logic       discarding;
  logic       drop;
  logic       pop;
  logic       queue_shift;
  logic       push;
  logic [1:0] push_slot;

  // A word outside a frame is never written. An abort writes the EOFa word
  // in place of any word offered in the same cycle.
  assign abort_now = in_abort & frame_open;
  assign take = in_valid & ~abort_now & (in_sof | frame_open);
  assign write = take | abort_now;
  assign open_new = take & in_sof;
  assign close_cut = open_new & frame_open;
  assign close_eof = take & ~in_sof & in_eof;
  assign close_event = close_cut | close_eof | abort_now;

  assign p0_cs = write;
  assign p0_we = write;
  assign p0_addr = wr_addr;
  assign hi_wdata = abort_now ? 32'h0 : in_data[63:32];
  assign lo_wdata = abort_now ? 32'h0 : in_data[31:0];

  // Descriptor updates
  // The open frame is always the one allocated last, so a cut and a new sof
  // in one cycle write two different descriptors.
  always_ff @(posedge clk) begin
    if (close_cut) begin
      frame_closed[open_frame] <= 1'b1;
      frame_has_eof[open_frame] <= 1'b0;
      frame_last[open_frame] <= wr_addr - 1'b1;
    end
    if (close_eof | abort_now) begin
      frame_closed[open_frame] <= 1'b1;
      frame_has_eof[open_frame] <= 1'b1;
      frame_eof_code[open_frame] <= abort_now ? EOF_ABORT : in_delim;
      frame_half[open_frame] <= abort_now | in_half;
      frame_last[open_frame] <= wr_addr;
    end
    if (open_new) begin
      frame_sof_code[new_frame] <= in_delim;
      frame_half[new_frame] <= in_half;
      frame_closed[new_frame] <= in_eof;
      frame_has_eof[new_frame] <= in_eof;
      frame_last[new_frame] <= wr_addr;
    end
  end

  // Open frame and its reservation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      open_frame <= '0;
      open_rest <= '0;
      new_frame <= '0;
      wr_addr <= '0;
    end else begin
      if (write) begin
        wr_addr <= wr_addr + 1'b1;
      end
      if (open_new) begin
        frame_open <= ~in_eof;
        open_frame <= new_frame;
        new_frame <= new_frame + 1'b1;
        open_rest <= in_eof ? 9'd0 : 9'(MAX_FRAME - 1);
      end else if (close_eof | abort_now) begin
        frame_open <= 1'b0;
        open_rest <= '0;
      end else if (take && open_rest != '0) begin
        open_rest <= open_rest - 1'b1;
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_used <= '0;
      frames_used <= '0;
    end else begin
      words_used <= words_used + 10'(write) - 10'(issue);
      frames_used <= frames_used + 5'(open_new) - 5'(frame_advance);
    end
  end

  // Read issue
  // A word counts as stored from the cycle after its write, so port 1 never
  // reads the address that port 0 writes in the same cycle. The last word of
  // a frame cut by the next sof can be read before the cut is known, and the
  // read side then moves to the next descriptor in a cycle of its own.
  assign cur_closed = frame_closed[rd_frame];
  assign cur_last = frame_last[rd_frame];
  assign is_last = cur_closed & (rd_addr == cur_last);
  assign frame_done = rd_in_frame & cur_closed & (rd_addr == cur_last + 1'b1);
  assign skid_words = 3'(issued_valid) + 3'(capture_valid) + 3'(queue_count);
  assign issue = (words_used != '0) & (skid_words < 3'd3) & ~frame_done;
  assign frame_advance = (issue & is_last) | frame_done;

  assign issue_flags.sof = ~rd_in_frame;
  assign issue_flags.eof = is_last & frame_has_eof[rd_frame];
  assign issue_flags.half = is_last & frame_has_eof[rd_frame] & frame_half[rd_frame];
  assign issue_flags.closed = cur_closed;
  assign issue_flags.delim = ~rd_in_frame ? frame_sof_code[rd_frame] : (issue_flags.eof ? frame_eof_code[rd_frame] : 4'h0);

  assign p1_cs = issue;
  assign p1_addr = rd_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_in_frame <= 1'b0;
      rd_frame <= '0;
      rd_addr <= '0;
    end else begin
      if (issue) begin
        rd_addr <= rd_addr + 1'b1;
        rd_in_frame <= ~is_last;
      end else if (frame_done) begin
        rd_in_frame <= 1'b0;
      end
      if (frame_advance) begin
        rd_frame <= rd_frame + 1'b1;
      end
    end
  end

  // Read pipeline
  // Read data is captured straight from the macro pins every cycle. The
  // closed flag of a waiting sof word follows the descriptor, because only the
  // open frame can still close and every close event belongs to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_flags <= '0;
      capture_valid <= 1'b0;
      capture_flags <= '0;
    end else begin
      issued_valid <= issue;
      capture_valid <= issued_valid;
      if (issue) begin
        issued_flags <= issue_flags;
        issued_flags.closed <= issue_flags.closed | close_event;
      end else begin
        issued_flags.closed <= issued_flags.closed | close_event;
      end
      if (issued_valid) begin
        capture_flags <= issued_flags;
        capture_flags.closed <= issued_flags.closed | close_event;
      end else begin
        capture_flags.closed <= capture_flags.closed | close_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= {hi_rdata, lo_rdata};
  end

  // Output head and discard
  assign head_valid = (queue_count != '0) | capture_valid;
  assign head_flags = (queue_count != '0) ? queue_flags[0] : capture_flags;
  assign drop = discarding & head_valid & ~head_flags.sof;
  assign pop = (out_valid & out_ready) | drop;

  // A discard held high for several cycles acts once, so a frame whose sof
  // leaves meanwhile is kept
  assign discard_start = out_discard & ~discard_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_seen <= 1'b0;
      discarding <= 1'b0;
    end else begin
      discard_seen <= out_discard;
      if (discard_start) begin
        discarding <= 1'b1;
      end else if (head_valid & head_flags.sof) begin
        discarding <= 1'b0;
      end
    end
  end

  assign out_valid = head_valid & ~drop;
  assign out_data = (queue_count != '0) ? queue_data[0] : capture_data;
  assign out_ctl[7] = head_flags.sof;
  assign out_ctl[6] = head_flags.eof;
  assign out_ctl[5] = (!UP && head_flags.sof) ? head_flags.closed : head_flags.half;
  assign out_ctl[4] = 1'b0;
  assign out_ctl[3:0] = head_flags.delim;

  // Skid queue
  // Reads are issued only while the queue, the captured word and the word in
  // flight fit in three slots, so a captured word always finds a place.
  assign queue_shift = pop & (queue_count != '0);
  assign push = capture_valid & ~(pop & (queue_count == '0));
  assign push_slot = queue_count - 2'(queue_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - 2'(queue_shift) + 2'(push);
    end
  end

  // Bit 4 of a flags word is its closed member, written by index because
  // Icarus cannot assign a struct member inside an array
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (push && push_slot == 2'(i)) begin
        queue_data[i] <= capture_data;
        queue_flags[i] <= capture_flags;
        queue_flags[i][4] <= capture_flags.closed | close_event;
      end else if (queue_shift && i < 2) begin
        queue_data[i] <= queue_data[i+1];
        queue_flags[i] <= queue_flags[i+1];
        queue_flags[i][4] <= queue_flags[i+1][4] | close_event;
      end else begin
        queue_flags[i][4] <= queue_flags[i][4] | close_event;
      end
    end
  end

  // Up credits
  // Reserved words are those stored, the rest of the arriving frame up to 268,
  // and 268 for a credit whose frame has not reached the decision. A grant
  // needs 268 unreserved words, so at most one credit is outstanding.
  if (UP) begin : g_credit
    logic        outstanding;
    logic        grant_pulse;
    logic [10:0] reserved;
    logic [4:0]  free_frames;
    logic        grant_now;

    assign reserved = 11'(words_used) + 11'(open_rest) + (outstanding ? 11'(MAX_FRAME) : 11'd0);
    assign free_frames = 5'd16 - frames_used;
    assign grant_now = credit_enable & ~credit_clear & (reserved <= 11'(512 - MAX_FRAME)) & (free_frames > 5'(outstanding));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        outstanding <= 1'b0;
        grant_pulse <= 1'b0;
      end else begin
        grant_pulse <= grant_now;
        if (credit_clear) begin
          outstanding <= 1'b0;
        end else if (grant_now) begin
          outstanding <= 1'b1;
        end else if (frame_decided) begin
          outstanding <= 1'b0;
        end
      end
    end

    assign grant = grant_pulse;
    assign late_close = 1'b0;
  end else begin : g_late_close
    logic late_watch;
    logic late_pending;
    logic late_pulse;

    // A sof word that leaves open waits for the close of its frame
    assign late_watch = late_pending | (out_valid & out_ready & head_flags.sof & ~head_flags.closed);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        late_pending <= 1'b0;
        late_pulse <= 1'b0;
      end else begin
        late_pending <= late_watch & ~close_event & ~discard_start;
        late_pulse <= late_watch & close_event & ~discard_start;
      end
    end

    logic unused_credit;
    assign unused_credit = credit_enable ^ credit_clear ^ frame_decided;

    assign grant = 1'b0;
    assign late_close = late_pulse;
  end

  // Down room, kept for the words and frames still in the down pipeline
  assign room = (words_used <= 10'd496) & (frames_used <= 5'd12);

endmodule
