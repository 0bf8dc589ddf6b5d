// Word format, CRC, frame builders and common bench state
`timescale 1ns/1ps

package tlp_tb_pkg;

  // Control flags
  localparam int CTL_SOF = 7;
  localparam int CTL_EOF = 6;
  localparam int CTL_HALF = 5;
  localparam int CTL_ERROR = 4;

  // SOF codes
  localparam bit [3:0] SOF_F = 4'h1;
  localparam bit [3:0] SOF_I1 = 4'h2;
  localparam bit [3:0] SOF_N1 = 4'h3;
  localparam bit [3:0] SOF_I2 = 4'h4;
  localparam bit [3:0] SOF_N2 = 4'h5;
  localparam bit [3:0] SOF_I3 = 4'h6;
  localparam bit [3:0] SOF_N3 = 4'h7;
  localparam bit [3:0] SOF_C1 = 4'h8;

  // EOF codes
  localparam bit [3:0] EOF_N = 4'h1;
  localparam bit [3:0] EOF_T = 4'h2;
  localparam bit [3:0] EOF_NI = 4'h3;
  localparam bit [3:0] EOF_A = 4'h4;
  localparam bit [3:0] EOF_DT = 4'h5;
  localparam bit [3:0] EOF_DTI = 4'h6;

  localparam int MAX_WORDS = 268;
  localparam int STAGE_WORDS = 512;

  // Header values
  localparam bit [7:0] R_CTL_DATA = 8'h01;
  localparam bit [7:0] R_CTL_ELS_REQ = 8'h22;
  localparam bit [7:0] R_CTL_ELS_REP = 8'h23;
  localparam bit [7:0] TYPE_ELS = 8'h01;
  localparam bit [7:0] TYPE_FCP = 8'h08;
  localparam bit [7:0] ELS_LS_RJT = 8'h01;
  localparam bit [7:0] ELS_LS_ACC = 8'h02;
  localparam bit [7:0] ELS_PLOGI = 8'h03;
  localparam bit [7:0] ELS_LOGO = 8'h05;
  localparam bit [7:0] ELS_PRLI = 8'h20;

  // F_CTL bits
  localparam int FC_RESPONDER = 23;
  localparam int FC_RECIPIENT = 22;
  localparam int FC_FIRST_SEQ = 21;
  localparam int FC_LAST_SEQ = 20;
  localparam int FC_END_SEQ = 19;
  localparam int FC_SEQ_INIT = 16;

  // Register map
  localparam bit [13:0] A_ID = 14'h0000;
  localparam bit [13:0] A_CONTROL = 14'h0004;
  localparam bit [13:0] A_LOCAL_DA = 14'h0008;
  localparam bit [13:0] A_AGE_LIMIT = 14'h000C;
  localparam bit [13:0] A_WALK_INTERVAL = 14'h0010;
  localparam bit [13:0] A_STATUS = 14'h0014;
  localparam bit [13:0] A_COUNTER_CLEAR = 14'h0018;
  localparam bit [13:0] A_POOL = 14'h0020;
  localparam bit [13:0] A_COUNTERS = 14'h0040;
  localparam bit [13:0] A_ASSIGNED = 14'h0080;
  localparam bit [13:0] A_HOLD = 14'h00A0;
  localparam bit [13:0] A_FWD0 = 14'h1000;
  localparam bit [13:0] A_FWD1 = 14'h1400;
  localparam bit [13:0] A_REV = 14'h1800;
  localparam bit [13:0] A_XCHG = 14'h2000;
  localparam bit [31:0] ID_VALUE = 32'h544C5001;

  // Counters, by their position in the counter block
  localparam int C_UP_FRAMES = 0;
  localparam int C_DN_FRAMES = 1;
  localparam int C_UP_DROP_MISS = 2;
  localparam int C_UP_DROP_ADDR = 3;
  localparam int C_DN_DROP_MISS = 4;
  localparam int C_DN_DROP_DID = 5;
  localparam int C_DN_DROP_NOFREE = 6;
  localparam int C_UP_CRC_ERR = 7;
  localparam int C_DN_CRC_ERR = 8;
  localparam int C_LRX_DROP = 9;
  localparam int C_LRX_NO_CREDIT = 10;
  localparam int C_PROXY_ASSIGNED = 11;
  localparam int C_PROXY_RELEASED = 12;
  localparam int C_XCHG_COLLISION = 13;
  localparam int C_XCHG_AGED = 14;
  localparam int C_EVT_OVERFLOW = 15;
  localparam int NUM_COUNTERS = 16;

  function automatic string counter_name(int index);
    case (index)
      C_UP_FRAMES: return "UP_FRAMES";
      C_DN_FRAMES: return "DN_FRAMES";
      C_UP_DROP_MISS: return "UP_DROP_MISS";
      C_UP_DROP_ADDR: return "UP_DROP_ADDR";
      C_DN_DROP_MISS: return "DN_DROP_MISS";
      C_DN_DROP_DID: return "DN_DROP_DID";
      C_DN_DROP_NOFREE: return "DN_DROP_NOFREE";
      C_UP_CRC_ERR: return "UP_CRC_ERR";
      C_DN_CRC_ERR: return "DN_CRC_ERR";
      C_LRX_DROP: return "LRX_DROP";
      C_LRX_NO_CREDIT: return "LRX_NO_CREDIT";
      C_PROXY_ASSIGNED: return "PROXY_ASSIGNED";
      C_PROXY_RELEASED: return "PROXY_RELEASED";
      C_XCHG_COLLISION: return "XCHG_COLLISION";
      C_XCHG_AGED: return "XCHG_AGED";
      default: return "EVT_OVERFLOW";
    endcase
  endfunction

  // Failures and progress
  int unsigned error_count = 0;
  int unsigned check_count = 0;
  bit verbose = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("[%0.1f ns] %s", $realtime, message);
    end
  endfunction

  // Random numbers from the run's seed, independent of the simulator
  bit [31:0] random_state = 32'h1234_5679;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0) begin
      random_state = 32'h1234_5679;
    end
  endfunction

  function automatic bit [31:0] rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit rnd_chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic bit [63:0] rnd64();
    return {rnd(), rnd()};
  endfunction

  // CRC-32, polynomial 0x04C11DB7, most significant bit first, no reflection
  function automatic bit [31:0] crc_fold(bit [31:0] crc, bit [63:0] data, int bits);
    bit feedback;
    for (int i = 63; i > 63 - bits; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc ^= 32'h04C1_1DB7;
      end
    end
    return crc;
  endfunction

  // Frame header, three words
  typedef struct packed {
    bit [7:0] r_ctl;
    bit [23:0] d_id;
    bit [7:0] cs_ctl;
    bit [23:0] s_id;
    bit [7:0] type_code;
    bit [23:0] f_ctl;
    bit [7:0] seq_id;
    bit [7:0] df_ctl;
    bit [15:0] seq_cnt;
    bit [15:0] ox_id;
    bit [15:0] rx_id;
    bit [31:0] param;
  } fc_header_t;

  typedef class tb_lrx_item;

  // A frame as words, with what the scoreboard may accept for it
  class tb_frame;
    bit [63:0] data[$];
    bit [7:0] ctl[$];
    int id;
    string label;

    // expectation
    bit optional;
    bit may_abort;
    bit may_cut;
    bit loose_last;
    bit ends_cut;
    bit abort_end;
    realtime closed_at;
    bit closed_known;

    // observation
    bit closed_seen;
    realtime closed_seen_at;
    tb_lrx_item source;

    function new();
      closed_at = 0.0;
    endfunction

    function int size();
      return data.size();
    endfunction

    function tb_frame copy();
      tb_frame other = new();
      other.data = data;
      other.ctl = ctl;
      other.id = id;
      other.label = label;
      return other;
    endfunction

    function bit has_eof();
      return ctl.size() > 0 && ctl[ctl.size() - 1][CTL_EOF];
    endfunction

    function bit [23:0] d_id();
      return data[0][55:32];
    endfunction

    function bit [23:0] s_id();
      return data[0][23:0];
    endfunction

    function string describe();
      string text;
      text = $sformatf("frame %0d '%s' %0d words", id, label, data.size());
      if (data.size() > 0) begin
        text = {text, $sformatf(" w0 %016h ctl %02h", data[0], ctl[0])};
      end
      if (data.size() > 1) begin
        text = {text, $sformatf(" last %016h ctl %02h", data[data.size() - 1], ctl[ctl.size() - 1])};
      end
      return text;
    endfunction
  endclass

  int frame_serial = 0;

  // CRC field of a frame as its words stand
  function automatic bit [31:0] frame_crc(tb_frame f);
    bit [31:0] crc = 32'hFFFF_FFFF;
    int last = f.data.size() - 1;
    for (int i = 0; i < last; i++) begin
      crc = crc_fold(crc, f.data[i], 64);
    end
    if (!f.ctl[last][CTL_HALF]) begin
      crc = crc_fold(crc, f.data[last], 32);
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] frame_crc_field(tb_frame f);
    int last = f.data.size() - 1;
    if (f.ctl[last][CTL_HALF]) begin
      return f.data[last][63:32];
    end
    return f.data[last][31:0];
  endfunction

  function automatic void set_crc_field(tb_frame f, bit [31:0] crc);
    int last = f.data.size() - 1;
    if (f.ctl[last][CTL_HALF]) begin
      f.data[last][63:32] = crc;
    end else begin
      f.data[last][31:0] = crc;
    end
  endfunction

  // Header words to transmission words, then pairs of them to 64-bit words.
  // The unused half of a half eof word is filled at random, because no
  // output may depend on it.
  function automatic tb_frame build_frame(fc_header_t header, bit [31:0] payload[$], bit [3:0] sof_code, bit [3:0] eof_code, string label = "");
    bit [31:0] words32[$];
    bit [191:0] flat = header;
    tb_frame f = new();
    int count;
    bit half;
    for (int i = 0; i < 6; i++) begin
      words32.push_back(flat[191 - 32 * i -: 32]);
    end
    foreach (payload[i]) begin
      words32.push_back(payload[i]);
    end
    words32.push_back(32'h0);
    count = (words32.size() + 1) / 2;
    half = words32.size() % 2;
    for (int i = 0; i < count; i++) begin
      bit [31:0] low = (2 * i + 1 < words32.size()) ? words32[2 * i + 1] : rnd();
      f.data.push_back({words32[2 * i], low});
      f.ctl.push_back(8'h00);
    end
    f.ctl[0] = {1'b1, 3'b000, sof_code};
    f.ctl[count - 1] = {1'b0, 1'b1, half, 1'b0, eof_code};
    set_crc_field(f, frame_crc(f));
    frame_serial++;
    f.id = frame_serial;
    f.label = label;
    return f;
  endfunction

  function automatic fc_header_t make_header(bit [7:0] r_ctl, bit [23:0] d_id, bit [23:0] s_id, bit [7:0] type_code, bit [23:0] f_ctl, bit [15:0] ox_id, bit [15:0] rx_id);
    fc_header_t header;
    header.r_ctl = r_ctl;
    header.d_id = d_id;
    header.cs_ctl = 8'h00;
    header.s_id = s_id;
    header.type_code = type_code;
    header.f_ctl = f_ctl;
    header.seq_id = rnd();
    header.df_ctl = 8'h00;
    header.seq_cnt = rnd();
    header.ox_id = ox_id;
    header.rx_id = rx_id;
    header.param = rnd();
    return header;
  endfunction

  // ELS request from the exchange originator: PLOGI, LOGO, PRLI
  function automatic tb_frame els_request(bit [7:0] command, bit [23:0] d_id, bit [23:0] s_id, bit [15:0] ox_id, int payload_words = 0);
    bit [31:0] payload[$];
    bit [23:0] f_ctl = 24'h0;
    f_ctl[FC_FIRST_SEQ] = 1'b1;
    f_ctl[FC_END_SEQ] = 1'b1;
    f_ctl[FC_SEQ_INIT] = 1'b1;
    payload.push_back({command, 24'h000000});
    if (payload_words == 0) begin
      payload_words = (command == ELS_PLOGI) ? 28 : (command == ELS_LOGO) ? 3 : 4;
    end
    for (int i = 0; i < payload_words; i++) begin
      payload.push_back(rnd());
    end
    return build_frame(make_header(R_CTL_ELS_REQ, d_id, s_id, TYPE_ELS, f_ctl, ox_id, 16'hFFFF), payload, SOF_I3, EOF_T,
                       (command == ELS_PLOGI) ? "PLOGI" : (command == ELS_LOGO) ? "LOGO" : "ELS");
  endfunction

  // ELS reply from the responder, closing the exchange
  function automatic tb_frame els_reply(bit [7:0] command, bit [23:0] d_id, bit [23:0] s_id, bit [15:0] ox_id, bit [15:0] rx_id);
    bit [31:0] payload[$];
    bit [23:0] f_ctl = 24'h0;
    f_ctl[FC_RESPONDER] = 1'b1;
    f_ctl[FC_LAST_SEQ] = 1'b1;
    f_ctl[FC_END_SEQ] = 1'b1;
    payload.push_back({command, 24'h000000});
    for (int i = 0; i < ((command == ELS_LS_ACC) ? 3 : 1); i++) begin
      payload.push_back(rnd());
    end
    return build_frame(make_header(R_CTL_ELS_REP, d_id, s_id, TYPE_ELS, f_ctl, ox_id, rx_id), payload, SOF_N3, EOF_T,
                       (command == ELS_LS_ACC) ? "LS_ACC" : "LS_RJT");
  endfunction

  // Data frame of an exchange. Position: 0 first frame (opens), 1 middle,
  // 2 last (closes), 3 single frame that both opens and closes.
  function automatic tb_frame data_frame(bit [23:0] d_id, bit [23:0] s_id, bit [15:0] ox_id, bit responder, int position, int payload_words);
    bit [31:0] payload[$];
    bit [23:0] f_ctl = 24'h0;
    bit [3:0] sof_code = SOF_N3;
    bit [3:0] eof_code = EOF_N;
    f_ctl[FC_RESPONDER] = responder;
    if (position == 0 || position == 3) begin
      f_ctl[FC_FIRST_SEQ] = 1'b1;
      sof_code = SOF_I3;
    end
    if (position == 2 || position == 3) begin
      f_ctl[FC_LAST_SEQ] = 1'b1;
      f_ctl[FC_END_SEQ] = 1'b1;
      eof_code = EOF_T;
    end
    for (int i = 0; i < payload_words; i++) begin
      payload.push_back(rnd());
    end
    return build_frame(make_header(R_CTL_DATA, d_id, s_id, TYPE_FCP, f_ctl, ox_id, 16'hFFFF), payload, sof_code, eof_code, "data");
  endfunction

  // Payload of a maximum-size frame: 2140 bytes, 268 words ending on a half word
  localparam int MAX_PAYLOAD = 528;

  // Words of the three kinds of stream item
  class tb_word;
    bit [63:0] data;
    bit [7:0] ctl;
    int gap;
    int id;
    string label;
    tb_frame closes;
    function new(bit [63:0] d, bit [7:0] c, int g);
      data = d;
      ctl = c;
      gap = g;
    endfunction
  endclass

  class tb_lrx_item;
    bit [63:0] data[$];
    bit [7:0] ctl[$];
    bit needs_credit;
    // sent right after a cut frame, against a credit only if the loop holds one
    bit forced;
    bit optional;
    int fate_override;
    int gap_after;
    int gap;
    int id;
    string label;
    int sent_words;
    int credit_word;
    int start_cycle;
    bit done;
    bit aborted;
    realtime end_time;
    function new();
      fate_override = -1;
      gap_after = -1;
      credit_word = -1;
    endfunction
  endclass

  // An open exchange of the traffic generators
  class tb_exchange;
    bit up;
    bit [23:0] host;
    bit [7:0] device;
    bit [7:0] proxy;
    bit [15:0] ox_id;
    int slot;
    int total;
    int sent;
    function new();
    endfunction
  endclass

  // One AHB-Lite transfer and its response
  class tb_ahb_transfer;
    bit write;
    bit [13:0] address;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    int idle;
    bit done;
    bit [31:0] rdata;
    bit resp;
    int waits;
    function new(bit w, bit [13:0] a, bit [31:0] d, bit [2:0] s, bit [1:0] t, int i);
      write = w;
      address = a;
      wdata = d;
      size = s;
      trans = t;
      idle = i;
    endfunction
  endclass

  function automatic tb_ahb_transfer make_transfer(bit write, bit [13:0] address, bit [31:0] wdata);
    tb_ahb_transfer t = new(write, address, wdata, 3'd2, 2'b10, 0);
    return t;
  endfunction

  // Bench state of the runs, the port models and the monitors

  // Rising edges, raised by the top, for the runs to wait on
  event core_edge;
  event core_fall;
  event lrx_edge;
  event ltx_edge;
  event scan_edge;

  // Clock periods and the levels that the runs drive
  realtime core_period = 12.5;
  realtime lrx_period = 18.821;
  realtime ltx_period = 18.821;
  bit checks_on = 0;
  bit drive_rst_core_n = 0;
  bit drive_rst_lrx_n = 0;
  bit drive_rst_ltx_n = 0;
  bit [7:0] drive_scan_in = 0;

  // Crossbar model
  tb_word xbi_queue[$];
  tb_word xbi_offered;
  bit xbi_has_word = 0;
  bit xbi_showing = 0;
  int xbi_pause_percent = 0;
  int xbi_pause_max = 3;
  bit xbi_must_wait = 0;
  int unsigned xbi_words = 0;
  int unsigned xbi_frames = 0;
  bit xbi_ready_level = 0;
  int xbo_ready_percent = 100;
  bit xbo_hold = 0;
  int unsigned xbo_words = 0;
  longint xbo_bytes = 0;
  realtime xbo_first_time = 0.0;
  realtime xbo_last_time = 0.0;
  bit xbo_window = 0;

  // Loop model
  tb_lrx_item lrx_queue[$];
  tb_lrx_item lrx_sent[$];
  tb_lrx_item lrx_sending;
  bit lrx_is_sending = 0;
  int lrx_credits = 0;
  int unsigned lrx_credits_received = 0;
  int lrx_cycle = 0;
  int lrx_credit_cycles[$];
  int unsigned lrx_frames = 0;
  int unsigned lrx_words = 0;
  bit lrx_hold = 0;
  int lrx_gap_max = 0;
  int ltx_mode = 0;
  // ltx_ready stays low once ltx_words reaches this count
  int ltx_stop_at = -1;
  int ltx_delay_max = 3;
  int unsigned ltx_words = 0;
  longint ltx_bytes = 0;
  realtime ltx_first_time = 0.0;
  realtime ltx_last_time = 0.0;
  bit ltx_window = 0;
  bit ltx_frame_open = 0;
  tb_frame ltx_current;
  bit ltx_valid_level = 0;
  bit [7:0] ltx_ctl_level = 0;

  // AHB master
  tb_ahb_transfer ahb_pending[$];
  bit ahb_other_wait = 0;
  bit ahb_noise = 1'b1;
  bit ahb_address_active = 0;
  bit ahb_data_active = 0;

  // Time of the last sof taken at each input, for the latency figures
  realtime xbi_sof_time = 0.0;
  realtime lrx_sof_time = 0.0;
  real up_latency_worst = 0.0;
  real down_latency_worst = 0.0;
  bit measure_latency = 0;

  function automatic bit xbi_idle();
    return !xbi_has_word && xbi_queue.size() == 0;
  endfunction

  function automatic bit lrx_idle();
    return !lrx_is_sending && lrx_queue.size() == 0;
  endfunction

  function automatic bit ahb_busy();
    return ahb_pending.size() > 0 || ahb_address_active || ahb_data_active;
  endfunction

endpackage
