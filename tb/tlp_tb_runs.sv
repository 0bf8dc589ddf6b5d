// The runs of the bench, as class methods so that the simulator compiles
// each task once instead of at every call
`timescale 1ns/1ps

package tlp_tb_runs_pkg;
  import tlp_tb_pkg::*;
  import tlp_tb_model_pkg::*;

  string test_name;

  // Port identity used by every run
  localparam bit [15:0] LOCAL_DA = 16'h2A3C;

  // Loop devices
  localparam bit [7:0] DEV_A = 8'hE8;
  localparam bit [7:0] DEV_B = 8'hE4;
  localparam bit [7:0] DEV_C = 8'hE2;
  localparam bit [7:0] DEV_D = 8'hE1;
  localparam bit [7:0] DEV_E = 8'hDC;
  localparam bit [7:0] DEV_F = 8'hDA;

  // Public hosts
  localparam bit [23:0] HOST_H = 24'h0B1001;
  localparam bit [23:0] HOST_G = 24'h0B1702;
  localparam bit [23:0] HOST_K = 24'h150304;
  localparam bit [23:0] HOST_M = 24'h3E0A11;

  // Each reset must stay asserted at least 240 ns
  realtime reset_length = 240.0;

  // Traffic generators. Exchanges of the two directions use the two halves
  // of the tracker, so the order in which the block takes events of the two
  // directions cannot change the outcome.
  bit slot_reserved[512] = '{default: 1'b0};
  int max_percent = 30;
  int payload_max = 200;

  // Logged-in pairs that the generators use
  bit [23:0] pair_host[$];
  bit [7:0] pair_device[$];
  bit [7:0] pair_proxy[$];

  // The generators stop early when this is set
  bit traffic_stop = 1'b0;

  // Static proxies outside the pool
  localparam bit [7:0] STATIC_H = 8'h30;
  localparam bit [7:0] STATIC_G = 8'h31;

  // Time of the last rst_core_n release. The table clear after it writes
  // the 512 tracker slots one a cycle.
  realtime core_release_time = 0.0;
  localparam real CLEAR_CYCLES = 480.0;

  // Pool of the reset run, restored after each rst_core_n
  bit [255:0] reset_pool = 256'h0;

  // One walk pass at WALK_INTERVAL 0: 512 reads, one a cycle
  localparam real PASS_CYCLES = 512.0;

  class tlp_tb_runs;

    // AHB-Lite transfers through the master model
    static task ahb_access(input bit write, input bit [13:0] address, input bit [31:0] wdata, input bit [2:0] size,
                           input bit [1:0] trans, input int idle, output bit [31:0] rdata, output bit resp, output int waits);
      tb_ahb_transfer t = new(write, address, wdata, size, trans, idle);
      ahb_pending.push_back(t);
      do begin
        @(core_edge);
      end while (!t.done);
      rdata = t.rdata;
      resp = t.resp;
      waits = t.waits;
    endtask

    // Table accesses wait for the table port and, after rst_core_n, for the clear
    static function bit is_table(bit [13:0] address);
      return address >= A_FWD0 && address < A_XCHG + 14'h800;
    endfunction

    static task ahb_write(input bit [13:0] address, input bit [31:0] value);
      bit [31:0] rdata;
      bit resp;
      int waits;
      ahb_access(1'b1, address, value, 3'd2, 2'b10, rnd_range(0, 1), rdata, resp, waits);
      check(!resp, $sformatf("AHB write %04h: ERROR response", address));
      check(is_table(address) || waits == 0, $sformatf("AHB write %04h: %0d wait states on a register", address, waits));
      model.ahb_write(address, value);
    endtask

    static task ahb_read(input bit [13:0] address, output bit [31:0] value);
      bit resp;
      int waits;
      ahb_access(1'b0, address, 32'h0, 3'd2, 2'b10, rnd_range(0, 1), value, resp, waits);
      check(!resp, $sformatf("AHB read %04h: ERROR response", address));
      check(is_table(address) || waits == 0, $sformatf("AHB read %04h: %0d wait states on a register", address, waits));
    endtask

    // Read and compare with the model
    static task expect_read(input bit [13:0] address);
      bit [31:0] value;
      bit [31:0] expected;
      bit [31:0] mask;
      ahb_read(address, value);
      if (model.read_expect(address, expected, mask)) begin
        check((value & mask) == (expected & mask),
              $sformatf("AHB read %04h: %08h, expected %08h (mask %08h)", address, value, expected, mask));
      end
    endtask

    // Back-to-back reads, each address phase in the previous data phase
    static task burst_read(input bit [13:0] addresses[$], output bit [31:0] values[$]);
      tb_ahb_transfer list[$];
      foreach (addresses[i]) begin
        tb_ahb_transfer t = new(1'b0, addresses[i], 32'h0, 3'd2, (i == 0) ? 2'b10 : 2'b11, 0);
        list.push_back(t);
        ahb_pending.push_back(t);
      end
      do begin
        @(core_edge);
      end while (!list[list.size() - 1].done);
      values.delete();
      foreach (list[i]) begin
        check(!list[i].resp, $sformatf("AHB burst read %04h: ERROR response", list[i].address));
        values.push_back(list[i].rdata);
      end
    endtask

    static function bit [23:0] device_address(bit [7:0] alpa);
      return {LOCAL_DA, alpa};
    endfunction

    static function bit [23:0] private_address(bit [7:0] alpa);
      return {16'h0, alpa};
    endfunction

    static task cycles(int count);
      repeat (count) @(core_edge);
    endtask

    static task lrx_cycles(int count);
      repeat (count) @(lrx_edge);
    endtask

    static task ltx_cycles(int count);
      repeat (count) @(ltx_edge);
    endtask

    // Resets: 0 core, 1 lrx, 2 ltx
    static task assert_reset(int which);
      note($sformatf("reset %0d asserted", which));
      case (which)
        0: drive_rst_core_n = 1'b0;
        1: drive_rst_lrx_n = 1'b0;
        default: drive_rst_ltx_n = 1'b0;
      endcase
    endtask

    static task release_reset(int which);
      note($sformatf("reset %0d released", which));
      case (which)
        0: begin
          drive_rst_core_n = 1'b1;
          core_release_time = $realtime;
        end
        1: drive_rst_lrx_n = 1'b1;
        default: drive_rst_ltx_n = 1'b1;
      endcase
    endtask

    static task pulse_reset(int which, realtime length);
      assert_reset(which);
      #(length);
      release_reset(which);
    endtask

    static task power_on_reset();
      xbi_must_wait = 1'b1;
      drive_rst_core_n = 1'b0;
      drive_rst_lrx_n = 1'b0;
      drive_rst_ltx_n = 1'b0;
      #(reset_length + (rnd() % 40));
      checks_on = 1'b1;
      drive_rst_ltx_n = 1'b1;
      #(rnd() % 7);
      drive_rst_core_n = 1'b1;
      core_release_time = $realtime;
      #(rnd() % 7);
      drive_rst_lrx_n = 1'b1;
      cycles(4);
    endtask

    static task wait_status(bit [31:0] mask, bit [31:0] value, int timeout_cycles, string what);
      bit [31:0] status;
      int waited = 0;
      forever begin
        ahb_read(A_STATUS, status);
        if ((status & mask) == value) begin
          break;
        end
        if (waited > timeout_cycles) begin
          fail($sformatf("STATUS %08h: %s not reached within %0d cycles", status, what, timeout_cycles));
          break;
        end
        cycles(8);
        waited += 10;
      end
    endtask

    // Tables clear, configuration, ENABLE, core up
    static task bring_up(bit [255:0] pool, bit [4:0] age_limit = 5'd8, bit [15:0] walk_interval = 16'd0);
      wait_status(32'h1, 32'h1, 3000, "tables clear");
      check(($realtime - core_release_time) / core_period >= CLEAR_CYCLES,
            $sformatf("STATUS showed the tables clear %0.0f cycles after rst_core_n, before every tracker slot could be written",
                      ($realtime - core_release_time) / core_period));
      ahb_write(A_LOCAL_DA, {16'h0, LOCAL_DA});
      ahb_write(A_AGE_LIMIT, {27'h0, age_limit});
      ahb_write(A_WALK_INTERVAL, {16'h0, walk_interval});
      for (int k = 0; k < 8; k++) begin
        ahb_write(A_POOL + 14'(4 * k), pool[32 * k +: 32]);
      end
      ahb_write(A_CONTROL, 32'h1);
      xbi_must_wait = 1'b0;
      wait_status(32'hF, 32'hF, 200, "core up with both loop sides out of reset");
    endtask

    // Down traffic: each word through the model, then to the crossbar source.
    // A pause of gap cycles goes ahead of word gap_word + 1, and one of lead
    // cycles ahead of word 0.
    static task send_down(tb_frame f, int gap_word = -1, int gap = 0, int lead = 0);
      for (int i = 0; i < f.size(); i++) begin
        tb_word w = new(f.data[i], f.ctl[i], (i == gap_word + 1) ? gap : (i == 0) ? lead : 0);
        w.id = f.id;
        w.label = f.label;
        model.down_word(w);
        xbi_queue.push_back(w);
      end
    endtask

    // Words that are not a whole frame, on xbi
    static task send_down_words(bit [63:0] data[$], bit [7:0] ctl[$], string label);
      foreach (data[i]) begin
        tb_word w = new(data[i], ctl[i], 0);
        w.label = label;
        model.down_word(w);
        xbi_queue.push_back(w);
      end
    endtask

    // Up traffic: the loop model sends it against a credit and runs the model
    // when the frame starts
    static function tb_lrx_item up_item(tb_frame f, bit needs_credit = 1'b1, bit optional = 1'b0, int gap_after = -1);
      tb_lrx_item item = new();
      item.data = f.data;
      item.ctl = f.ctl;
      item.needs_credit = needs_credit;
      item.optional = optional;
      item.gap_after = gap_after;
      item.id = f.id;
      item.label = f.label;
      return item;
    endfunction

    static task send_up(tb_frame f, bit needs_credit = 1'b1, bit optional = 1'b0, int gap_after = -1);
      lrx_queue.push_back(up_item(f, needs_credit, optional, gap_after));
    endtask

    // Wait until every input is sent and every expected frame has left
    static task wait_quiet(int timeout_cycles = 20000, int tail_cycles = 40);
      int waited = 0;
      while (!(xbi_idle() && lrx_idle() && model.sb_up.mandatory() == 0 && model.sb_dn.mandatory() == 0)) begin
        cycles(1);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("traffic did not drain within %0d cycles: xbi %0d words queued, lrx %0d items queued, %0d up and %0d down frames expected, first up %s, first down %s",
                         timeout_cycles, xbi_queue.size(), lrx_queue.size(),
                         model.sb_up.mandatory(), model.sb_dn.mandatory(),
                         model.sb_up.first_mandatory() == null ? "-" : model.sb_up.first_mandatory().describe(),
                         model.sb_dn.first_mandatory() == null ? "-" : model.sb_dn.first_mandatory().describe()));
          return;
        end
      end
      cycles(tail_cycles);
    endtask

    // Wait for outputs to stop, then forget frames that were allowed to vanish
    static task settle(int quiet_cycles = 200);
      int unsigned up_words;
      int unsigned dn_words;
      int still = 0;
      wait_quiet();
      while (still < quiet_cycles) begin
        up_words = xbo_words;
        dn_words = ltx_words;
        cycles(1);
        if (up_words == xbo_words && dn_words == ltx_words) begin
          still++;
        end else begin
          still = 0;
        end
      end
      model.sb_up.settle();
      model.sb_dn.settle();
    endtask

    // Every counter against the model's range
    static task check_counters(string where);
      bit [31:0] values[$];
      bit [13:0] addresses[$];
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        addresses.push_back(A_COUNTERS + 14'(4 * i));
      end
      burst_read(addresses, values);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        check(values[i] >= model.low[i] && values[i] <= model.high[i],
              $sformatf("%s: counter %s is %0d, expected %0d to %0d", where, counter_name(i), values[i], model.low[i], model.high[i]));
      end
    endtask

    // A counter as the block holds it now
    static task read_counter(int index, output bit [31:0] value);
      ahb_read(A_COUNTERS + 14'(4 * index), value);
    endtask

    // Table entries against the model
    static task check_fwd(bit [23:0] s_id);
      expect_read(A_FWD0 + 14'(4 * hash0(s_id)));
      expect_read(A_FWD1 + 14'(4 * hash1(s_id)));
    endtask

    static task check_rev(bit [7:0] proxy);
      expect_read(A_REV + 14'(4 * proxy));
    endtask

    static task check_xchg_slot(int slot);
      expect_read(A_XCHG + 14'(4 * slot));
    endtask

    static task check_proxy_registers();
      for (int k = 0; k < 8; k++) begin
        expect_read(A_ASSIGNED + 14'(4 * k));
      end
    endtask

    static task check_hold_registers();
      for (int k = 0; k < 8; k++) begin
        expect_read(A_HOLD + 14'(4 * k));
      end
    endtask

    // Tracker entries that differ from the model, printed for diagnosis
    static task print_tracker_differences();
      bit [31:0] values[$];
      bit [13:0] addresses[$];
      for (int base = 0; base < 512; base += 64) begin
        addresses.delete();
        for (int i = base; i < base + 64; i++) begin
          addresses.push_back(A_XCHG + 14'(4 * i));
        end
        burst_read(addresses, values);
        for (int i = 0; i < 64; i++) begin
          if ((values[i] & 32'hFFFF_FFE0) != (model.xchg[base + i] & 32'hFFFF_FFE0)) begin
            $display("XCHG[%0d] is %08h, model %08h", base + i, values[i], model.xchg[base + i]);
          end
        end
      end
    endtask

    // Whole tracker against the model
    static task check_tracker();
      bit [31:0] values[$];
      bit [13:0] addresses[$];
      if (!model.tracker_known) begin
        note("tracker contents not predictable after frames of fewer than three words or around a reset");
        return;
      end
      for (int base = 0; base < 512; base += 64) begin
        addresses.delete();
        for (int i = base; i < base + 64; i++) begin
          addresses.push_back(A_XCHG + 14'(4 * i));
        end
        burst_read(addresses, values);
        for (int i = 0; i < 64; i++) begin
          bit [31:0] expected = model.xchg[base + i];
          check((values[i] & 32'hFFFF_FFE0) == (expected & 32'hFFFF_FFE0),
                $sformatf("XCHG[%0d] is %08h, expected %08h apart from the age", base + i, values[i], expected));
        end
      end
    endtask

    // The tracker slots that events reached since the last check, and every
    // live entry, against the model. A whole check reads all 512 slots.
    static task check_tracker_recent();
      bit seen[int];
      if (!model.tracker_known) begin
        return;
      end
      foreach (model.touched[i]) begin
        seen[model.touched[i]] = 1'b1;
      end
      foreach (model.xchg[slot]) begin
        if (model.xchg[slot][7:6] != K_EMPTY) begin
          seen[slot] = 1'b1;
        end
      end
      model.touched.delete();
      foreach (seen[slot]) begin
        check_xchg_slot(slot);
      end
    endtask

    // A proxy login: PLOGI down from the host, LS_ACC up from the device
    static task login(bit [23:0] host, bit [7:0] device, bit [15:0] ox_id, output bit [7:0] proxy);
      tb_frame plogi = els_request(ELS_PLOGI, device_address(device), host, ox_id);
      send_down(plogi);
      proxy = model.last_proxy;
      check(model.last_reason == FWD, $sformatf("login of %06h: the model drops the PLOGI", host));
      wait_quiet();
      send_up(els_reply(ELS_LS_ACC, private_address(proxy), private_address(device), ox_id, 16'h0100));
      wait_quiet();
    endtask

    // A LOGO down from the host, answered by LS_ACC from the device
    static task logout(bit [23:0] host, bit [7:0] device, bit [7:0] proxy, bit [15:0] ox_id);
      send_down(els_request(ELS_LOGO, device_address(device), host, ox_id));
      wait_quiet();
      send_up(els_reply(ELS_LS_ACC, private_address(proxy), private_address(device), ox_id, 16'h0200));
      wait_quiet();
    endtask

    // Static entries written by firmware for an AL_PA outside the pool
    static task static_proxy(bit [23:0] host, bit [7:0] proxy, int way = 0);
      if (way == 0) begin
        ahb_write(A_FWD0 + 14'(4 * hash0(host)), {host, proxy});
      end else begin
        ahb_write(A_FWD1 + 14'(4 * hash1(host)), {host, proxy});
      end
      ahb_write(A_REV + 14'(4 * proxy), {1'b1, 7'h0, host});
    endtask

    // OX_ID that puts an exchange of (proxy, device) into a given tracker slot
    static function bit [15:0] ox_for_slot(bit [7:0] proxy, bit [7:0] device, int slot, bit [6:0] high_bits, bit originator = 1'b0);
      bit [8:0] index = 9'(slot) ^ xchg_index(proxy, device, 16'h0, originator);
      return {high_bits, index};
    endfunction

    // Up credits: wait until the loop holds one
    static task wait_credit(int timeout_cycles = 2000);
      int waited = 0;
      while (lrx_credits == 0) begin
        lrx_cycles(1);
        waited++;
        if (waited > timeout_cycles) begin
          fail("no credit came to the loop");
          return;
        end
      end
    endtask

    // Poll a bit of a register until it has a value
    static task wait_register_bit(bit [13:0] address, int bit_index, bit value, int timeout_cycles, string what, output int waited);
      bit [31:0] data;
      waited = 0;
      forever begin
        ahb_read(address, data);
        if (data[bit_index] == value) begin
          return;
        end
        if (waited > timeout_cycles) begin
          fail($sformatf("%s not seen within %0d cycles", what, timeout_cycles));
          return;
        end
        cycles(14);
        waited += 16;
      end
    endtask

    // End of run
    static task finish_run();
      settle();
      check_counters({test_name, " end"});
      $display("run %s: %0d checks, xbi %0d frames, xbo %0d frames, lrx %0d frames, ltx %0d frames, %0d credits",
               test_name, check_count, xbi_frames, model.sb_up.frames_out, lrx_frames,
               model.sb_dn.frames_out, lrx_credits_received);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    static function int pick_slot(int low, int high);
      for (int tries = 0; tries < 4000; tries++) begin
        int slot = rnd_range(low, high);
        if (!slot_reserved[slot] && model.xchg[slot][7:6] == K_EMPTY) begin
          return slot;
        end
      end
      return -1;
    endfunction

    static function tb_exchange new_exchange(bit up, bit [23:0] host, bit [7:0] device, bit [7:0] proxy, int frames);
      tb_exchange x = new();
      int slot = up ? pick_slot(256, 511) : pick_slot(0, 255);
      if (slot < 0) begin
        return null;
      end
      x.up = up;
      x.host = host;
      x.device = device;
      x.proxy = proxy;
      x.slot = slot;
      x.ox_id = ox_for_slot(proxy, device, slot, 7'(rnd()), up);
      x.total = frames;
      x.sent = 0;
      slot_reserved[slot] = 1'b1;
      return x;
    endfunction

    static function int random_payload();
      if (rnd_chance(max_percent)) begin
        return MAX_PAYLOAD;
      end
      return rnd_range(0, payload_max);
    endfunction

    static function tb_frame exchange_frame(tb_exchange x, int payload);
      int position;
      tb_frame f;
      if (x.total == 1) begin
        position = 3;
      end else if (x.sent == 0) begin
        position = 0;
      end else if (x.sent == x.total - 1) begin
        position = 2;
      end else begin
        position = 1;
      end
      if (x.up) begin
        f = data_frame(private_address(x.proxy), private_address(x.device), x.ox_id, 1'b0, position, payload);
      end else begin
        f = data_frame(device_address(x.device), x.host, x.ox_id, 1'b0, position, payload);
      end
      x.sent++;
      if (x.sent == x.total) begin
        slot_reserved[x.slot] = 1'b0;
      end
      return f;
    endfunction

    static task add_pair(bit [23:0] host, bit [7:0] device, bit [7:0] proxy);
      pair_host.push_back(host);
      pair_device.push_back(device);
      pair_proxy.push_back(proxy);
    endtask

    static task traffic(realtime end_time, bit down_on, bit up_on, int open_count = 3, int frames_max = 6);
      tb_exchange down_open[$];
      tb_exchange up_open[$];
      fork
        begin
          while (down_on && $realtime < end_time && !traffic_stop) begin
            if (xbi_queue.size() < 400) begin
              int k;
              if (down_open.size() < open_count) begin
                int pair = rnd_range(0, pair_host.size() - 1);
                tb_exchange x = new_exchange(1'b0, pair_host[pair], pair_device[pair], pair_proxy[pair], rnd_range(1, frames_max));
                if (x != null) begin
                  down_open.push_back(x);
                end
              end
              if (down_open.size() > 0) begin
                k = rnd_range(0, down_open.size() - 1);
                send_down(exchange_frame(down_open[k], random_payload()));
                if (down_open[k].sent == down_open[k].total) begin
                  down_open.delete(k);
                end
              end
            end else begin
              cycles(16);
            end
          end
          foreach (down_open[k]) begin
            while (down_open[k].sent < down_open[k].total && !traffic_stop) begin
              send_down(exchange_frame(down_open[k], rnd_range(0, 20)));
            end
          end
        end
        begin
          while (up_on && $realtime < end_time && !traffic_stop) begin
            if (lrx_queue.size() < 2) begin
              int k;
              if (up_open.size() < open_count) begin
                int pair = rnd_range(0, pair_host.size() - 1);
                tb_exchange x = new_exchange(1'b1, pair_host[pair], pair_device[pair], pair_proxy[pair], rnd_range(1, frames_max));
                if (x != null) begin
                  up_open.push_back(x);
                end
              end
              if (up_open.size() > 0) begin
                k = rnd_range(0, up_open.size() - 1);
                send_up(exchange_frame(up_open[k], random_payload()));
                if (up_open[k].sent == up_open[k].total) begin
                  up_open.delete(k);
                end
              end
            end else begin
              lrx_cycles(4);
            end
          end
          foreach (up_open[k]) begin
            while (up_open[k].sent < up_open[k].total && !traffic_stop) begin
              send_up(exchange_frame(up_open[k], rnd_range(0, 20)));
            end
          end
        end
      join
    endtask

    // Counters read while traffic runs: the model counts at the input, so the
    // block can only be behind it
    static task poll_counters(realtime end_time, int period_cycles);
      bit [31:0] values[$];
      bit [13:0] addresses[$];
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        addresses.push_back(A_COUNTERS + 14'(4 * i));
      end
      while ($realtime < end_time) begin
        cycles(period_cycles);
        burst_read(addresses, values);
        if (values[C_XCHG_COLLISION] > model.high[C_XCHG_COLLISION]) begin
          print_tracker_differences();
        end
        for (int i = 0; i < NUM_COUNTERS; i++) begin
          check(values[i] <= model.high[i], $sformatf("counter %s is %0d while traffic runs, above the model's %0d", counter_name(i), values[i], model.high[i]));
        end
      end
    endtask

    // Frames around a reset may be lost, cut or ended with EOFa
    static function void make_optional(tb_frame f);
      f.optional = 1'b1;
      f.may_abort = 1'b1;
      f.may_cut = 1'b1;
    endfunction

    static function void all_optional(tb_scoreboard sb);
      foreach (sb.expected[i]) begin
        make_optional(sb.expected[i]);
      end
    endfunction

    // At rst_lrx_n: an up frame whose last word left the loop well before the
    // reset is complete in staging and must leave intact
    static function void up_optional_after(realtime reset_time, realtime margin);
      foreach (model.sb_up.expected[i]) begin
        tb_frame e = model.sb_up.expected[i];
        if (e.source == null || !e.source.done || e.source.aborted || e.source.end_time > reset_time - margin) begin
          make_optional(e);
        end
      end
    endfunction

    // At rst_ltx_n: the frame open on ltx and every frame whose sof may have
    // left staging into the down FIFO may be lost
    static function void down_optional_near_ltx(int words_ahead);
      int offset = 0;
      foreach (model.sb_dn.expected[i]) begin
        tb_frame e = model.sb_dn.expected[i];
        if (offset < words_ahead) begin
          make_optional(e);
        end
        offset += e.size() - ((i == 0 && ltx_frame_open) ? ltx_current.size() : 0);
      end
    endfunction

    // Inputs that have not started are withdrawn
    static task flush_down_input();
      xbi_queue.delete();
      xbi_has_word = 1'b0;
      xbi_showing = 1'b0;
    endtask

    static task flush_up_input();
      lrx_queue.delete();
    endtask

    // After a reset whose effect on the counters is a range, take the block's
    // values once they lie in the model's range
    static task resync_counters(string where, int slack = 0);
      bit [31:0] values[$];
      bit [13:0] addresses[$];
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        addresses.push_back(A_COUNTERS + 14'(4 * i));
      end
      burst_read(addresses, values);
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        check(longint'(values[i]) >= model.low[i] - slack && longint'(values[i]) <= model.high[i] + slack,
              $sformatf("%s: counter %s is %0d, expected %0d to %0d", where, counter_name(i), values[i], model.low[i] - slack, model.high[i] + slack));
        model.low[i] = values[i];
        model.high[i] = values[i];
      end
    endtask

    // Counters that frames cut by a reset may or may not have moved
    static function void widen_for_reset(int frames);
      model.widen(C_UP_FRAMES, frames);
      model.widen(C_DN_FRAMES, frames);
      model.widen(C_UP_CRC_ERR, frames);
      model.widen(C_DN_CRC_ERR, frames);
      model.widen(C_UP_DROP_MISS, frames);
      model.widen(C_DN_DROP_MISS, frames);
      model.widen(C_UP_DROP_ADDR, frames);
      model.widen(C_DN_DROP_DID, frames);
      model.widen(C_LRX_DROP, frames);
      model.widen(C_LRX_NO_CREDIT, frames);
    endfunction

    static function void choose_clocks(string name);
      lrx_period = 18.821;
      ltx_period = 18.821;
      if (name == "capacity") begin
        lrx_period = 12.6;
        ltx_period = 12.6;
      end
    endfunction

    static function bit [255:0] pool_of(bit [7:0] alpas[$]);
      bit [255:0] pool = '0;
      foreach (alpas[i]) begin
        pool[alpas[i]] = 1'b1;
      end
      return pool;
    endfunction

    // Hosts logged in to loop devices, for the traffic generators
    static task standard_logins();
      bit [7:0] proxy;
      pair_host.delete();
      pair_device.delete();
      pair_proxy.delete();
      login(HOST_H, DEV_A, 16'h7001, proxy);
      add_pair(HOST_H, DEV_A, proxy);
      login(HOST_H, DEV_B, 16'h7002, proxy);
      add_pair(HOST_H, DEV_B, proxy);
      login(HOST_G, DEV_C, 16'h7003, proxy);
      add_pair(HOST_G, DEV_C, proxy);
      login(HOST_K, DEV_F, 16'h7004, proxy);
      add_pair(HOST_K, DEV_F, proxy);
      login(HOST_M, DEV_E, 16'h7005, proxy);
      add_pair(HOST_M, DEV_E, proxy);
    endtask

    // The first down frame after a bring-up is a long one that pauses on xbi,
    // so that its sof leaves staging before the frame is closed
    static task first_frame_streams();
      static_proxy(24'h5F0001, 8'h60);
      send_down(data_frame(device_address(DEV_A), 24'h5F0001, 16'h0001, 1'b0, 1, 300), 60, 120);
      wait_quiet();
    endtask

    // Hosts with static entries outside the pool
    static task static_setup();
      pair_host.delete();
      pair_device.delete();
      pair_proxy.delete();
      static_proxy(HOST_H, STATIC_H);
      static_proxy(HOST_G, STATIC_G);
      add_pair(HOST_H, DEV_A, STATIC_H);
      add_pair(HOST_H, DEV_B, STATIC_H);
      add_pair(HOST_G, DEV_C, STATIC_G);
    endtask

    static function void clear_reservations();
      foreach (slot_reserved[i]) begin
        slot_reserved[i] = 1'b0;
      end
    endfunction

    // A frame of one pair that touches no tracker entry
    static function tb_frame pair_down(int pair, int payload);
      return data_frame(device_address(pair_device[pair]), pair_host[pair], 16'(rnd()), 1'b0, 1, payload);
    endfunction

    static function tb_frame pair_up(int pair, int payload);
      return data_frame(private_address(pair_proxy[pair]), private_address(pair_device[pair]), 16'(rnd()), 1'b0, 1, payload);
    endfunction

    // Sustained traffic both ways at the SDC clocks, the activity for power.
    // Every word must arrive, ltx must stay contiguous once the loop accepts,
    // and a maximum-size up frame must bring the next credit while it streams.
    static task test_workload();
      realtime end_time;
      int big = 0;
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08, 8'h0F, 8'h10}), 5'd31, 16'd0);
      ltx_delay_max = 2;
      standard_logins();
      end_time = $realtime + 150000.0;
      fork
        traffic(end_time, 1'b1, 1'b1);
        poll_counters(end_time, 700);
      join
      wait_quiet(40000);
      foreach (lrx_sent[i]) begin
        tb_lrx_item item = lrx_sent[i];
        if (item.data.size() == MAX_WORDS && i + 1 < lrx_sent.size()) begin
          big++;
          check(item.credit_word >= 24, $sformatf("workload: the credit after up frame %0d came at word %0d, not while it streamed",
                                                item.id, item.credit_word));
        end
      end
      check(big >= 8, $sformatf("workload: only %0d maximum-size up frames", big));
      check(model.sb_dn.matched >= 40, "workload: fewer than 40 down frames");
      check_tracker();
    endtask

    // Both loop clocks at 12.6 ns, a word offered every cycle on lrx and xbi,
    // xbo_ready and ltx_ready high, ten maximum-size frames each way
    static task test_capacity();
      real up_mbps;
      real down_mbps;
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08}), 5'd31, 16'd0);
      standard_logins();
      ltx_mode = 1;
      xbo_window = 1'b1;
      ltx_window = 1'b1;
      for (int i = 0; i < 10; i++) begin
        int pair = i % pair_host.size();
        send_down(pair_down(pair, MAX_PAYLOAD));
        send_up(pair_up(pair, MAX_PAYLOAD), 1'b1, 1'b0, 0);
      end
      wait_quiet(20000);
      xbo_window = 1'b0;
      ltx_window = 1'b0;
      check(xbo_bytes == 10 * 2140 && ltx_bytes == 10 * 2140,
            $sformatf("capacity: %0d bytes at xbo and %0d at ltx, expected %0d each", xbo_bytes, ltx_bytes, 10 * 2140));
      up_mbps = real'(xbo_bytes) * 1000.0 / (xbo_last_time - xbo_first_time + core_period);
      down_mbps = real'(ltx_bytes) * 1000.0 / (ltx_last_time - ltx_first_time + ltx_period);
      $display("FIGURE up_mbps %0.1f", up_mbps);
      $display("FIGURE down_mbps %0.1f", down_mbps);
      check(up_mbps >= 425.0, $sformatf("capacity: up %0.1f MB/s is below 425", up_mbps));
      check(down_mbps >= 425.0, $sformatf("capacity: down %0.1f MB/s is below 425", down_mbps));
    endtask

    // Single frames into empty buffers with no backpressure
    static task test_latency();
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08}), 5'd31, 16'd0);
      standard_logins();
      ltx_mode = 1;
      up_latency_worst = 0.0;
      down_latency_worst = 0.0;
      measure_latency = 1'b1;
      for (int i = 0; i < 24; i++) begin
        int pair = rnd_range(0, pair_host.size() - 1);
        int payload = (i % 4 == 0) ? MAX_PAYLOAD : rnd_range(0, 60);
        send_down(pair_down(pair, payload));
        wait_quiet(20000, 4);
        cycles(rnd_range(1, 6));
        wait_credit();
        lrx_cycles(rnd_range(1, 4));
        send_up(pair_up(pair, payload));
        wait_quiet(20000, 4);
        cycles(rnd_range(1, 6));
      end
      measure_latency = 1'b0;
      $display("FIGURE up_latency_cycles %0.1f", up_latency_worst);
      $display("FIGURE down_latency_cycles %0.1f", down_latency_worst);
      check(up_latency_worst > 0.0 && up_latency_worst <= 16.0, $sformatf("latency: up %0.1f cycles is above 16", up_latency_worst));
      check(down_latency_worst > 0.0 && down_latency_worst <= 16.0, $sformatf("latency: down %0.1f cycles is above 16", down_latency_worst));
    endtask

    // Bring-up after rst_core_n: clear, configuration, static entries
    static task core_recover();
      model.core_reset();
      clear_reservations();
      bring_up(reset_pool, 5'd31, 16'd0);
      first_frame_streams();
      static_setup();
    endtask

    // Accesses presented in the first cycle after rst_core_n ends. A transfer
    // taken at the first two edges after release has no effect and reads zero,
    // one from the fourth edge on acts, and the third may do either.
    static task core_release_with_access();
      tb_ahb_transfer list[$];
      bit [31:0] value;
      list.push_back(make_transfer(1'b1, A_WALK_INTERVAL, 32'h101));
      list.push_back(make_transfer(1'b1, A_AGE_LIMIT, 32'h11));
      list.push_back(make_transfer(1'b0, A_ID, 32'h0));
      list.push_back(make_transfer(1'b0, A_ID, 32'h0));
      list.push_back(make_transfer(1'b0, A_ID, 32'h0));
      list.push_back(make_transfer(1'b1, A_LOCAL_DA, 32'h1234));
      @(core_fall);
      foreach (list[i]) begin
        ahb_pending.push_back(list[i]);
      end
      @(core_edge);
      #(core_period / 4.0);
      release_reset(0);
      model.optional_mode = 1'b1;
      send_down(pair_down(0, 8));
      model.optional_mode = 1'b0;
      while (ahb_busy()) begin
        cycles(1);
      end
      foreach (list[i]) begin
        check(!list[i].resp, "first cycles after rst_core_n: ERROR response");
      end
      check(list[2].rdata == 0 || list[2].rdata == ID_VALUE, $sformatf("third edge after rst_core_n: ID read %08h", list[2].rdata));
      check(list[3].rdata == ID_VALUE && list[4].rdata == ID_VALUE, "fourth and fifth edges after rst_core_n: ID read wrong");
      ahb_read(A_WALK_INTERVAL, value);
      check(value == 0, $sformatf("a write in the first cycle after rst_core_n took effect: WALK_INTERVAL %08h", value));
      ahb_read(A_AGE_LIMIT, value);
      check(value == 8, $sformatf("a write in the second cycle after rst_core_n took effect: AGE_LIMIT %08h", value));
      ahb_read(A_LOCAL_DA, value);
      check(value == 32'h1234, $sformatf("a write at the sixth edge after rst_core_n had no effect: LOCAL_DA %08h", value));
    endtask

    // One reset of one domain while traffic runs both ways
    static task reset_in_traffic(int which, realtime delay);
      realtime reset_time;
      int optional_frames;
      traffic_stop = 1'b0;
      fork
        traffic($realtime + 30000.0, 1'b1, 1'b1, 2, 1);
        begin
          #(delay);
          @(core_edge);
          #(rnd_range(0, 124) / 10.0);
          reset_time = $realtime;
          traffic_stop = 1'b1;
          case (which)
            0: begin
              all_optional(model.sb_up);
              all_optional(model.sb_dn);
              flush_down_input();
              flush_up_input();
            end
            1: begin
              up_optional_after(reset_time, 40.0 * lrx_period);
              flush_up_input();
            end
            default: begin
              down_optional_near_ltx(28);
            end
          endcase
          optional_frames = model.sb_up.expected.size() + model.sb_dn.expected.size();
          assert_reset(which);
          if (which == 0) begin
            xbi_must_wait = 1'b1;
          end
          #(reset_length);
          if (which == 0) begin
            core_release_with_access();
          end else begin
            release_reset(which);
          end
        end
      join
      if (which == 0) begin
        core_recover();
        widen_for_reset(2);
      end
      settle(300);
      resync_counters($sformatf("after reset %0d in traffic", which), optional_frames + 2);
    endtask

    // Mandatory traffic after a reset, with exact counters
    static task traffic_check(string where, realtime length = 8000.0);
      traffic_stop = 1'b0;
      traffic($realtime + length, 1'b1, 1'b1, 2, 1);
      settle(100);
      check_counters(where);
    endtask

    // Each reset alone, in every word position of a frame on its port
    static task sweep_ltx_reset();
      for (int k = 0; k < 12; k++) begin
        int base;
        for (int i = 0; i < 3; i++) begin
          send_down(pair_down(i % pair_host.size(), 14));
        end
        base = ltx_words;
        while (ltx_words < base + k || (k == 0 && !ltx_valid_level)) begin
          @(ltx_edge);
        end
        #(rnd_range(0, 188) / 10.0);
        down_optional_near_ltx(28);
        pulse_reset(2, reset_length);
        settle(100);
        resync_counters($sformatf("ltx reset at word %0d", k), 8);
      end
    endtask

    // rst_ltx_n while a frame whose sof waits at ltx is still arriving on xbi.
    // The close of the cut frame comes after the reset and must not reach the
    // ltx side, or the next waiting frame would show closed too early.
    static task ltx_reset_before_close();
      send_down(pair_down(0, 300), 40, 300);
      while (!ltx_valid_level) begin
        @(ltx_edge);
      end
      ltx_cycles(4);
      down_optional_near_ltx(28);
      pulse_reset(2, reset_length);
      send_down(pair_down(1, 300), 40, 200);
      settle(100);
      resync_counters("ltx reset before the close", 4);
    endtask

    static task sweep_lrx_reset();
      for (int k = 0; k < 12; k++) begin
        int base = lrx_words;
        wait_credit();
        for (int i = 0; i < 3; i++) begin
          send_up(pair_up(i % pair_host.size(), 14), 1'b1, 1'b0, 0);
        end
        while (lrx_words < base + 8 + k) begin
          @(lrx_edge);
        end
        #(rnd_range(0, 188) / 10.0);
        up_optional_after($realtime, 40.0 * lrx_period);
        flush_up_input();
        pulse_reset(1, reset_length);
        settle(100);
        resync_counters($sformatf("lrx reset at word %0d", k), 8);
      end
    endtask

    static task sweep_core_reset();
      for (int k = 0; k < 12; k += 2) begin
        int base;
        wait_credit();
        for (int i = 0; i < 3; i++) begin
          send_down(pair_down(i % pair_host.size(), 14));
          send_up(pair_up(i % pair_host.size(), 14), 1'b1, 1'b0, 0);
        end
        base = ltx_words;
        while (ltx_words < base + k || (k == 0 && !ltx_valid_level)) begin
          @(ltx_edge);
        end
        #(rnd_range(0, 188) / 10.0);
        all_optional(model.sb_up);
        all_optional(model.sb_dn);
        flush_down_input();
        flush_up_input();
        assert_reset(0);
        xbi_must_wait = 1'b1;
        #(reset_length);
        release_reset(0);
        core_recover();
        widen_for_reset(2);
        settle(100);
        resync_counters($sformatf("core reset at word %0d", k), 8);
      end
    endtask

    // rst_core_n alone with the ltx side in a given state, and the
    // bring-up after it
    static task core_reset_start(output realtime reset_time);
      all_optional(model.sb_up);
      all_optional(model.sb_dn);
      flush_down_input();
      flush_up_input();
      reset_time = $realtime;
      assert_reset(0);
      xbi_must_wait = 1'b1;
    endtask

    static task core_reset_release(realtime reset_time);
      if ($realtime < reset_time + reset_length) begin
        #(reset_time + reset_length - $realtime);
      end
      release_reset(0);
    endtask

    static task core_reset_finish(realtime reset_time, string where);
      if (!drive_rst_core_n) begin
        core_reset_release(reset_time);
      end
      core_recover();
      widen_for_reset(2);
      settle(100);
      resync_counters(where, 8);
    endtask

    static task wait_ltx_frame_end(string where);
      for (int i = 0; i < 40 && ltx_frame_open; i++) begin
        @(ltx_edge);
      end
      check(!ltx_frame_open, $sformatf("%s: the frame open on ltx did not end", where));
    endtask

    // The loop holds ltx_ready low with a word of a closed frame on offer
    // when rst_core_n comes, and keeps it low for a while, past the end of
    // the reset if asked. That word must stay until it is taken, and the EOFa
    // word follows it.
    static task core_reset_held_word(int taken, int delay, bit past_release);
      int held = 1 + taken;
      string where = $sformatf("rst_core_n with word %0d held on ltx", held);
      tb_frame sent;
      tb_frame seen;
      realtime reset_time;
      wait_quiet();
      ltx_stop_at = ltx_words + held;
      send_down(sized_down(0, 30));
      sent = model.sb_dn.expected[model.sb_dn.expected.size() - 1];
      while (ltx_words < ltx_stop_at) begin
        @(ltx_edge);
      end
      ltx_cycles(delay);
      #(ltx_period / 4.0);
      check(ltx_valid_level && !ltx_ctl_level[CTL_SOF], $sformatf("%s: no word on offer", where));
      core_reset_start(reset_time);
      ltx_cycles(6);
      if (past_release) begin
        core_reset_release(reset_time);
        ltx_cycles(6);
      end
      ltx_stop_at = -1;
      wait_ltx_frame_end(where);
      seen = ltx_current;
      core_reset_finish(reset_time, where);
      check(seen.size() == held + 2 && seen.data[held] == sent.data[held] && seen.ctl[held] == sent.ctl[held] &&
            model.sb_dn.abort_word(seen, seen.size() - 1),
            $sformatf("%s: the frame left as %0d words ending %016h ctl %02h, expected the held word %016h and then EOFa",
                      where, seen.size(), seen.data[seen.size() - 1], seen.ctl[seen.size() - 1], sent.data[held]));
    endtask

    // A down frame cut by the sof of the next, whose middle is held back on
    // xbi. The loop takes every word of the cut frame, and the cutting sof
    // waits without closed. At rst_core_n that sof is withdrawn (ltx_valid
    // falls) and the EOFa word that ends the cut frame follows.
    static task core_reset_after_cut(int length);
      string where = $sformatf("rst_core_n after a frame cut after %0d words", length);
      tb_frame cut_frame = sized_down(0, 30);
      tb_frame seen;
      realtime reset_time;
      bit fell = 1'b0;
      wait_quiet();
      cut_frame.data = cut_frame.data[0:length - 1];
      cut_frame.ctl = cut_frame.ctl[0:length - 1];
      ltx_stop_at = ltx_words + length;
      send_down(cut_frame);
      send_down(sized_down(1, 30), 19, 100000);
      for (int i = 0; i < 400 && !(ltx_words >= ltx_stop_at && ltx_valid_level && ltx_ctl_level[CTL_SOF]); i++) begin
        @(ltx_edge);
        #(ltx_period / 4.0);
      end
      check(ltx_words == ltx_stop_at && ltx_valid_level && ltx_ctl_level[CTL_SOF] && !ltx_ctl_level[CTL_HALF],
            $sformatf("%s: no sof waiting without closed", where));
      core_reset_start(reset_time);
      for (int i = 0; i < 6; i++) begin
        @(ltx_edge);
        #(ltx_period / 4.0);
        fell |= !ltx_valid_level;
      end
      ltx_stop_at = -1;
      wait_ltx_frame_end(where);
      seen = ltx_current;
      core_reset_finish(reset_time, where);
      check(fell, $sformatf("%s: the waiting sof was not withdrawn, ltx_valid stayed high", where));
      check(seen.size() == length + 1 && model.sb_dn.abort_word(seen, length),
            $sformatf("%s: the cut frame left as %0d words ending ctl %02h, expected %0d words and then EOFa",
                      where, seen.size(), seen.ctl[seen.size() - 1], length));
    endtask

    // A sof waiting without closed, with no frame open on ltx, when
    // rst_core_n comes. It is withdrawn, and ltx_ctl is zero from that cycle.
    static task core_reset_waiting_sof();
      string where = "rst_core_n with a sof waiting alone";
      realtime reset_time;
      int words_before;
      wait_quiet();
      words_before = ltx_words;
      send_down(sized_down(1, 30), 9, 100000);
      for (int i = 0; i < 400 && !(ltx_valid_level && ltx_ctl_level[CTL_SOF]); i++) begin
        @(ltx_edge);
        #(ltx_period / 4.0);
      end
      check(ltx_valid_level && ltx_ctl_level[CTL_SOF] && !ltx_ctl_level[CTL_HALF], $sformatf("%s: no sof waiting without closed", where));
      core_reset_start(reset_time);
      for (int i = 0; i < 8; i++) begin
        @(ltx_edge);
        #(ltx_period / 4.0);
        check(ltx_valid_level || ltx_ctl_level == 8'h00, $sformatf("%s: ltx_ctl %02h with ltx_valid low", where, ltx_ctl_level));
      end
      check(!ltx_valid_level && ltx_words == words_before, $sformatf("%s: the sof was not withdrawn", where));
      core_reset_finish(reset_time, where);
    endtask

    // S3: rst_core_n alone while the loop holds a credit, then two
    // maximum-size frames against a stalled crossbar
    static task reset_core_with_credit();
      tb_lrx_item held;
      int credits_before;
      lrx_hold = 1'b1;
      wait_credit();
      all_optional(model.sb_up);
      all_optional(model.sb_dn);
      assert_reset(0);
      xbi_must_wait = 1'b1;
      held = up_item(pair_up(0, 20), 1'b1, 1'b1, 0);
      held.fate_override = 2;
      lrx_queue.push_back(held);
      lrx_hold = 1'b0;
      #(reset_length);
      release_reset(0);
      core_recover();
      widen_for_reset(2);
      settle(100);
      resync_counters("rst_core_n with a credit held", 4);
      lrx_cycles(20);
      check(lrx_credits == 1, $sformatf("rst_core_n with a credit held: the loop holds %0d credits afterwards", lrx_credits));
      credits_before = lrx_credits_received;
      xbo_hold = 1'b1;
      send_up(pair_up(0, MAX_PAYLOAD), 1'b1, 1'b0, 0);
      send_up(pair_up(1, MAX_PAYLOAD), 1'b1, 1'b0, 0);
      lrx_cycles(700);
      check(lrx_queue.size() == 1, "stalled crossbar: the second maximum-size frame got a credit");
      check(lrx_credits_received == credits_before, "stalled crossbar: a credit came while one maximum-size frame was staged");
      xbo_hold = 1'b0;
      settle(100);
      check_counters("two maximum-size frames after the stall");
    endtask

    // S4: rst_lrx_n and rst_ltx_n near a clk_core edge while frames stream.
    // Complete frames already staged leave intact, the cut up frame ends with
    // EOFa on xbo and the cut down frame is left without eof.
    static task reset_near_core_edge(realtime offset);
      int aborted_before;
      int cut_before;
      realtime reset_time;

      // up: complete frames staged behind a stalled crossbar, one long frame streaming
      xbo_hold = 1'b1;
      wait_credit();
      send_up(pair_up(0, 20), 1'b1, 1'b0, 0);
      wait_credit();
      send_up(pair_up(1, 20), 1'b1, 1'b0, 0);
      wait_credit();
      send_up(pair_up(2, 300), 1'b1, 1'b0, 0);
      while (!(lrx_is_sending && lrx_sending.sent_words > 100)) begin
        @(lrx_edge);
      end
      @(core_edge);
      #(core_period + offset);
      reset_time = $realtime;
      aborted_before = model.sb_up.aborted;
      up_optional_after(reset_time, 40.0 * lrx_period);
      flush_up_input();
      pulse_reset(1, reset_length);
      xbo_hold = 1'b0;
      settle(100);
      check(model.sb_up.aborted == aborted_before + 1, "rst_lrx_n: the up frame cut in the FIFO did not end with EOFa on xbo");
      resync_counters("rst_lrx_n near a clk_core edge", 4);

      // down: frames staged behind the loop, the first streaming on ltx
      ltx_mode = 2;
      for (int i = 0; i < 4; i++) begin
        send_down(pair_down(i % pair_host.size(), 60));
      end
      cycles(300);
      ltx_mode = 0;
      cut_before = model.sb_dn.cut;
      while (!(ltx_frame_open && ltx_current.size() > 20)) begin
        @(ltx_edge);
      end
      @(core_edge);
      #(core_period + offset);
      down_optional_near_ltx(28);
      pulse_reset(2, reset_length);
      settle(100);
      check(model.sb_dn.cut == cut_before + 1, "rst_ltx_n: the frame open on ltx was not left cut");
      resync_counters("rst_ltx_n near a clk_core edge", 4);
    endtask

    // Every port in the first cycle after its reset ends
    static task first_cycle_after_loop_resets();
      tb_lrx_item early;
      // lrx: a frame in the first cycle, before any credit, is not taken
      lrx_hold = 1'b1;
      assert_reset(1);
      #(reset_length);
      early = up_item(pair_up(0, 6), 1'b0, 1'b1, 0);
      lrx_queue.push_back(early);
      @(lrx_edge);
      #(lrx_period / 3.0);
      release_reset(1);
      lrx_hold = 1'b0;
      wait_credit(300);
      settle(100);
      resync_counters("lrx first cycle", 2);

      // ltx: ready high in the first cycle, staged frames then leave
      ltx_mode = 2;
      for (int i = 0; i < 5; i++) begin
        send_down(pair_down(i % pair_host.size(), 10));
      end
      cycles(150);
      down_optional_near_ltx(28);
      assert_reset(2);
      #(reset_length);
      @(ltx_edge);
      #(ltx_period / 3.0);
      release_reset(2);
      ltx_mode = 1;
      settle(100);
      ltx_mode = 0;
      resync_counters("ltx first cycle", 2);
    endtask

    // All three resets together from a random state, then the reset values
    static task reset_all_from_random_state();
      bit [31:0] value;
      realtime end_time = $realtime + 6000.0;
      fill_tables();
      traffic_stop = 1'b0;
      fork
        traffic(end_time, 1'b1, 1'b1, 2, 1);
        while ($realtime < end_time) begin
          bit [63:0] junk[$];
          bit [7:0] junk_ctl[$];
          junk.push_back(rnd64());
          junk_ctl.push_back(8'(rnd()) & 8'h7F);
          send_down_words(junk, junk_ctl, "junk");
          ahb_write(A_AGE_LIMIT, rnd());
          ahb_write(A_POOL + 14'(4 * rnd_range(0, 7)), rnd());
          cycles(rnd_range(10, 100));
        end
      join
      traffic_stop = 1'b1;
      all_optional(model.sb_up);
      all_optional(model.sb_dn);
      flush_down_input();
      flush_up_input();
      drive_rst_core_n = 1'b0;
      drive_rst_lrx_n = 1'b0;
      drive_rst_ltx_n = 1'b0;
      xbi_must_wait = 1'b1;
      #(reset_length);
      drive_rst_core_n = 1'b1;
      drive_rst_lrx_n = 1'b1;
      drive_rst_ltx_n = 1'b1;
      core_release_time = $realtime;
      model.core_reset();
      clear_reservations();
      wait_status(32'hF, 32'hD, 3000, "tables clear, core down, both loop sides out of reset");
      expect_read(A_ID);
      expect_read(A_CONTROL);
      expect_read(A_LOCAL_DA);
      expect_read(A_AGE_LIMIT);
      expect_read(A_WALK_INTERVAL);
      for (int k = 0; k < 8; k++) begin
        expect_read(A_POOL + 14'(4 * k));
      end
      check_proxy_registers();
      check_hold_registers();
      check_counters("reset values");
      check_filled_tables();
      check(lrx_credits == 0, "all resets: the loop still holds a credit");
      bring_up(reset_pool, 5'd31, 16'd0);
      static_setup();
      settle(300);
      resync_counters("all resets", 4);
    endtask

    static task test_resets();
      reset_pool = pool_of('{8'h01, 8'h02});
      power_on_reset();
      bring_up(reset_pool, 5'd31, 16'd0);
      static_setup();
      xbo_ready_percent = 80;
      traffic_check("before resets", 4000.0);

      for (int which = 0; which < 3; which++) begin
        reset_in_traffic(which, rnd_range(1000, 3000));
        traffic_check($sformatf("after reset %0d", which), 3000.0);
      end

      reset_core_with_credit();
      for (int i = 0; i < 3; i++) begin
        reset_near_core_edge(-0.6 + 0.6 * i);
      end
      traffic_check("after resets near a clk_core edge", 2000.0);

      xbo_ready_percent = 100;
      sweep_ltx_reset();
      ltx_reset_before_close();
      sweep_lrx_reset();
      sweep_core_reset();
      for (int i = 0; i < 4; i++) begin
        core_reset_held_word(1 + 11 * i / 3, 1 + i, i % 2);
      end
      core_reset_after_cut(4);
      core_reset_after_cut(10);
      core_reset_waiting_sof();
      traffic_check("after the sweeps", 2000.0);

      first_cycle_after_loop_resets();
      reset_all_from_random_state();
      traffic_check("after all resets", 3000.0);
    endtask

    // Frame of exactly the given number of words, with a full eof word
    static function tb_frame sized_up(int pair, int words);
      return pair_up(pair, 2 * words - 7);
    endfunction

    static function tb_frame sized_down(int pair, int words);
      return pair_down(pair, 2 * words - 7);
    endfunction

    static task wait_item_done(tb_lrx_item item, int timeout_cycles = 3000);
      int waited = 0;
      while (!item.done) begin
        lrx_cycles(1);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("loop item %0d was never sent", item.id));
          return;
        end
      end
    endtask

    // S1 and S5: pauses on xbi inside a frame only delay it
    static task xbi_pauses();
      for (int i = 0; i < 6; i++) begin
        send_down(pair_down(i % pair_host.size(), rnd_range(1, 80)), 0, 5);
      end
      wait_quiet();
      for (int k = 0; k < 4; k++) begin
        send_down(pair_down(k % pair_host.size(), 40), k, rnd_range(1, 5));
      end
      wait_quiet();
      send_down(pair_down(0, MAX_PAYLOAD), 39, 100);
      send_down(pair_down(1, 100), 39, 100);
      send_down(pair_down(2, MAX_PAYLOAD), 200, 60);
      wait_quiet();
    endtask

    // S2: with staging empty the next credit comes about 30 words into a
    // streaming maximum-size frame
    static task credit_in_frame();
      int first;
      wait_quiet();
      wait_credit();
      first = lrx_sent.size();
      for (int i = 0; i < 4; i++) begin
        send_up(pair_up(i % pair_host.size(), MAX_PAYLOAD), 1'b1, 1'b0, 0);
      end
      wait_quiet();
      for (int i = first; i < first + 3; i++) begin
        int at = lrx_sent[i].credit_word;
        check(at >= 24 && at <= 64, $sformatf("credit during a streaming maximum-size frame came at word %0d, expected 24 to 64", at));
      end
    endtask

    // R6: back-to-back maximum-size frames against a stalled crossbar
    static task stalled_crossbar();
      int credits_before;
      wait_quiet();
      wait_credit();
      credits_before = lrx_credits_received;
      xbo_hold = 1'b1;
      for (int i = 0; i < 3; i++) begin
        send_up(pair_up(i % pair_host.size(), MAX_PAYLOAD), 1'b1, 1'b0, 0);
      end
      lrx_cycles(900);
      check(lrx_queue.size() == 2, $sformatf("stalled crossbar: %0d maximum-size frames got a credit, expected 1", 3 - lrx_queue.size()));
      check(lrx_credits_received == credits_before, "stalled crossbar: a credit came with a maximum-size frame staged");
      xbo_hold = 1'b0;
      wait_quiet();
    endtask

    // Staging words: a credit needs 268 free words. Behind a stalled crossbar
    // 244 stored words leave room for one. A few words may already sit in the
    // output registers, so the frames that must not bring a credit are longer
    // by eight words.
    static task staging_boundary();
      tb_lrx_item item;
      wait_quiet();
      wait_credit();
      xbo_hold = 1'b1;
      item = up_item(sized_up(0, 244), 1'b1, 1'b0, 0);
      lrx_queue.push_back(item);
      wait_item_done(item);
      lrx_cycles(120);
      check(lrx_credits == 1, "with 244 words staged behind a stalled crossbar no credit came");
      item = up_item(sized_up(1, 12), 1'b1, 1'b0, 0);
      lrx_queue.push_back(item);
      wait_item_done(item);
      lrx_cycles(120);
      check(lrx_credits == 0, "with 256 words staged a credit came");
      xbo_hold = 1'b0;
      wait_quiet();
      wait_credit();
      xbo_hold = 1'b1;
      item = up_item(sized_up(2, 252), 1'b1, 1'b0, 0);
      lrx_queue.push_back(item);
      wait_item_done(item);
      lrx_cycles(150);
      check(lrx_credits == 0, "with 252 words staged a credit came");
      xbo_hold = 1'b0;
      wait_quiet();
      wait_credit(200);
    endtask

    // Sixteen descriptors: sixteen short frames behind a stalled crossbar
    static task descriptor_limit();
      wait_quiet();
      wait_credit();
      xbo_hold = 1'b1;
      for (int i = 0; i < 19; i++) begin
        send_up(sized_up(i % pair_host.size(), 4), 1'b1, 1'b0, 0);
      end
      lrx_cycles(800);
      // The frame at the head may have left the ring for the output registers
      check(lrx_queue.size() == 2 || lrx_queue.size() == 3,
            $sformatf("stalled crossbar: %0d four-word frames got credits, expected 16 or 17", 19 - lrx_queue.size()));
      xbo_hold = 1'b0;
      wait_quiet();
    endtask

    // A frame that starts with a zero balance is dropped, and a frame that it
    // cuts ends with EOFa
    static task frames_without_credit();
      tb_frame open_frame;
      wait_quiet();
      wait_credit();
      xbo_hold = 1'b1;
      send_up(pair_up(0, MAX_PAYLOAD), 1'b1, 1'b0, 0);
      send_up(pair_up(1, 10), 1'b0, 1'b0, 3);
      lrx_cycles(400);
      xbo_hold = 1'b0;
      wait_quiet();
      wait_credit();
      open_frame = pair_up(2, 40);
      open_frame.data.pop_back();
      open_frame.ctl.pop_back();
      send_up(open_frame, 1'b1, 1'b0, 0);
      send_up(pair_up(0, 10), 1'b0, 1'b0, 0);
      wait_quiet();
      check_counters("frames without credit");
    endtask

    // A frame cut about 36 words in, when the next credit's pulse is due, and
    // the sof that the cut forces. A pulse in the cycle of that sof or the
    // cycle after it came too late for it, so the sof is dropped and counted
    // (LRX_NO_CREDIT) and the pulse stays a credit for the next frame. The
    // cut length follows the pulse measured in the previous attempt, because
    // the crossing moves it by a cycle.
    static task pulse_near_forced_sof();
      int length = 35;
      bit reached[2] = '{1'b0, 1'b0};
      for (int attempt = 0; attempt < 8 && !(reached[0] && reached[1]); attempt++) begin
        tb_frame open_frame = pair_up(0, 80);
        tb_lrx_item cut_item;
        tb_lrx_item forced;
        int first_pulse;
        int offset;
        wait_quiet();
        wait_credit();
        open_frame.data = open_frame.data[0:length - 1];
        open_frame.ctl = open_frame.ctl[0:length - 1];
        cut_item = up_item(open_frame, 1'b1, 1'b0, 0);
        forced = up_item(pair_up(1, 10), 1'b0, 1'b0, 0);
        forced.forced = 1'b1;
        first_pulse = lrx_credit_cycles.size();
        lrx_queue.push_back(cut_item);
        lrx_queue.push_back(forced);
        send_up(pair_up(2, 10), 1'b1, 1'b0, 0);
        wait_quiet();
        if (lrx_credit_cycles.size() <= first_pulse) begin
          fail("no credit came while the cut frame streamed");
          return;
        end
        offset = lrx_credit_cycles[first_pulse] - forced.start_cycle;
        note($sformatf("frame cut after %0d words, credit pulse %0d cycles after the forced sof", length, offset));
        if (offset == 0 || offset == 1) begin
          reached[offset] = 1'b1;
        end
        length = lrx_credit_cycles[first_pulse] - cut_item.start_cycle - (reached[0] ? 1 : 0);
        if (length < 8 || length > 40) begin
          length = 35;
        end
      end
      check(reached[0] && reached[1], "the credit pulse was not placed in the cycle of the forced sof and in the cycle after it");
      check_counters("credit pulse next to a forced sof");
    endtask

    // ENABLE clear: the loop side drops frames and returns their credits, and
    // xbi_ready stays low
    static task enable_clear();
      tb_lrx_item item;
      tb_lrx_item forced;
      int credits_before;
      int words_before;
      bit [31:0] status;
      wait_quiet();
      wait_credit();
      ahb_write(A_CONTROL, 32'h0);
      cycles(4);
      xbi_must_wait = 1'b1;
      ahb_read(A_STATUS, status);
      check(status[1] == 1'b0, "STATUS core up still set with ENABLE clear");
      cycles(12);
      credits_before = lrx_credits_received;
      words_before = xbi_words;
      item = up_item(pair_up(0, 12), 1'b1, 1'b0, 0);
      item.fate_override = 2;
      lrx_queue.push_back(item);
      send_down(pair_down(1, 12));
      wait_item_done(item);
      lrx_cycles(40);
      check(lrx_credits_received == credits_before + 1 && lrx_credits == 1,
            "ENABLE clear: the credit of a dropped loop frame was not returned");

      // A dropped frame cut after its sof word, and the sof that the cut
      // forces in the next cycle. The returned credit's pulse comes a cycle
      // later, so the forced sof was sent without it and counts as
      // LRX_NO_CREDIT with no pulse.
      credits_before = lrx_credits_received;
      item = up_item(pair_up(1, 12), 1'b1, 1'b0, 0);
      item.data = item.data[0:0];
      item.ctl = item.ctl[0:0];
      item.fate_override = 2;
      lrx_queue.push_back(item);
      forced = up_item(pair_up(2, 12), 1'b0, 1'b0, 0);
      forced.forced = 1'b1;
      lrx_queue.push_back(forced);
      wait_item_done(forced);
      lrx_cycles(40);
      check(forced.start_cycle == item.start_cycle + 1, "ENABLE clear: the forced sof did not follow the cut frame's sof");
      check(lrx_credits_received == credits_before + 1 && lrx_credits == 1,
            $sformatf("ENABLE clear: a sof forced before the returned credit's pulse got %0d pulses for the two frames, and the loop holds %0d credits",
                      lrx_credits_received - credits_before, lrx_credits));
      cycles(200);
      check(xbi_words == words_before, "ENABLE clear: xbi took a word");
      ahb_write(A_CONTROL, 32'h1);
      xbi_must_wait = 1'b0;
      wait_quiet();
      check_counters("ENABLE clear");
    endtask

    // Down staging with the loop not taking words: at least one maximum frame
    // is absorbed, and xbi_ready falls before staging overflows
    static task down_staging_fill();
      int words_before;
      int taken;
      wait_quiet();
      ltx_mode = 2;
      words_before = xbi_words;
      for (int i = 0; i < 4; i++) begin
        send_down(pair_down(i % pair_host.size(), MAX_PAYLOAD));
      end
      cycles(1500);
      taken = xbi_words - words_before;
      check(taken >= 268 && taken <= 512 + 48, $sformatf("down staging took %0d words with the loop stalled", taken));
      check(!xbi_ready_level, "xbi_ready high with down staging full");
      ltx_mode = 0;
      wait_quiet();
      ltx_mode = 2;
      words_before = xbi_words;
      for (int i = 0; i < 40; i++) begin
        send_down(sized_down(i % pair_host.size(), 4));
      end
      cycles(1000);
      taken = xbi_words - words_before;
      check(taken >= 16 * 4 && taken <= 16 * 4 + 48, $sformatf("down staging took %0d words of four-word frames with the loop stalled", taken));
      ltx_mode = 0;
      wait_quiet();
    endtask

    // Assignments while frames of other hosts stream both ways: the frames
    // right after a PLOGI, and up frames decided while the new entries are
    // still being written, keep their own proxies
    static task assign_in_traffic();
      for (int i = 0; i < 6; i++) begin
        bit [23:0] host = {8'h44, 8'(i), 8'h11};
        send_down(els_request(ELS_PLOGI, device_address(DEV_B), host, 16'h6000 + 16'(i)));
        send_down(pair_down(i % pair_host.size(), 1));
        send_down(pair_down((i + 1) % pair_host.size(), 1));
        for (int k = 0; k < 6; k++) begin
          send_up(pair_up((i + k) % pair_host.size(), 1), 1'b1, 1'b0, 0);
        end
        wait_quiet();
      end
      check_proxy_registers();
      check_counters("assignments in traffic");
    endtask

    static task test_credits();
      power_on_reset();
      // The walk is slowed down so that no entry ages out in this run
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08, 8'h0F, 8'h10, 8'h17, 8'h18, 8'h1B, 8'h1D, 8'h1E, 8'h1F}), 5'd31, 16'hFFFF);
      first_frame_streams();
      standard_logins();
      assign_in_traffic();
      xbi_pauses();
      credit_in_frame();
      stalled_crossbar();
      staging_boundary();
      descriptor_limit();
      frames_without_credit();
      pulse_near_forced_sof();
      enable_clear();
      down_staging_fill();
      xbo_ready_percent = 60;
      xbi_pause_percent = 20;
      ltx_delay_max = 8;
      lrx_gap_max = 5;
      traffic($realtime + 20000.0, 1'b1, 1'b1);
      wait_quiet(40000);
      check_tracker();
    endtask

    // A frame with its CRC, error flag or EOF code spoiled
    static function tb_frame spoiled(tb_frame f, bit bad_crc, int error_word, bit [3:0] eof_code);
      int last = f.size() - 1;
      if (error_word >= 0) begin
        f.ctl[error_word][CTL_ERROR] = 1'b1;
      end
      f.ctl[last][3:0] = eof_code;
      if (bad_crc) begin
        set_crc_field(f, frame_crc(f) ^ (32'h1 << rnd_range(0, 31)));
      end
      return f;
    endfunction

    static function tb_frame one_word(bit up, int pair);
      tb_frame f = up ? pair_up(pair, 0) : pair_down(pair, 0);
      f.data = '{f.data[0]};
      f.ctl = '{f.ctl[0] | 8'h40};
      set_crc_field(f, frame_crc(f));
      return f;
    endfunction

    static task send_both(tb_frame down_frame, tb_frame up_frame);
      send_down(down_frame);
      send_up(up_frame);
    endtask

    static task test_crc();
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08}), 5'd31, 16'd0);
      standard_logins();
      ltx_mode = 1;

      // every EOF code, with and without a bad CRC
      for (int code = 1; code <= 8; code++) begin
        for (int bad = 0; bad < 2; bad++) begin
          int payload = rnd_range(0, 40);
          send_both(spoiled(pair_down(code % 3, payload), bad, -1, 4'(code)), spoiled(pair_up(code % 3, payload), bad, -1, 4'(code)));
        end
      end
      wait_quiet();
      check_counters("EOF codes");

      // codes outside the table are reserved too
      for (int code = 9; code <= 16; code++) begin
        send_both(spoiled(pair_down(code % 3, 4), 1'b0, -1, 4'(code)), spoiled(pair_up(code % 3, 4), 1'b0, -1, 4'(code)));
      end
      wait_quiet();
      check_counters("codes outside the table");

      // error flag on one word
      for (int i = 0; i < 6; i++) begin
        int payload = rnd_range(0, 30);
        tb_frame d = pair_down(i % 3, payload);
        tb_frame u = pair_up(i % 3, payload);
        send_both(spoiled(d, 1'b0, rnd_range(0, d.size() - 1), EOF_N), spoiled(u, 1'b0, rnd_range(0, u.size() - 1), (i % 2) ? EOF_DT : EOF_A));
      end
      wait_quiet();
      check_counters("error flags");

      // every SOF code and every length class
      for (int code = 1; code <= 8; code++) begin
        tb_frame d = pair_down(code % 3, code * 3);
        tb_frame u = pair_up(code % 3, code * 5);
        d.ctl[0][3:0] = 4'(code);
        u.ctl[0][3:0] = 4'(code);
        send_both(d, u);
      end
      for (int words = 2; words <= 5; words++) begin
        send_both(sized_down(0, words), sized_up(1, words));
        send_both(pair_down(1, 2 * words - 6), pair_up(2, 2 * words - 6));
      end
      send_both(pair_down(2, MAX_PAYLOAD), pair_up(0, MAX_PAYLOAD));
      wait_quiet();
      check_counters("SOF codes and lengths");

      // one-word frames
      send_both(one_word(1'b0, 0), one_word(1'b1, 1));
      wait_quiet();
      check_counters("one-word frames");

      // cut frames: the cutting frame forwarded, then dropped
      // A cut frame on lrx keeps its 268-word reservation until the next sof,
      // so it must be long enough for the credit of the cutting frame to come
      // while it streams.
      begin
        tb_frame d = pair_down(0, 30);
        tb_frame u = pair_up(1, 100);
        d.data.pop_back();
        d.ctl.pop_back();
        u.data.pop_back();
        u.ctl.pop_back();
        send_both(d, u);
        send_both(pair_down(1, 8), pair_up(2, 8));
        d = pair_down(2, 20);
        u = pair_up(0, 100);
        d.data = d.data[0:5];
        d.ctl = d.ctl[0:5];
        u.data = u.data[0:44];
        u.ctl = u.ctl[0:44];
        send_both(d, u);
        send_both(data_frame(device_address(DEV_A), 24'h777777, 16'h1, 1'b0, 1, 4),
                  data_frame(private_address(8'h66), private_address(DEV_A), 16'h1, 1'b0, 1, 4));
        send_both(pair_down(0, 6), pair_up(1, 6));
      end
      wait_quiet();
      check_counters("cut frames");

      // truncation at 268 words, then words outside a frame
      begin
        tb_frame d = pair_down(1, MAX_PAYLOAD + 70);
        tb_frame u = pair_up(2, MAX_PAYLOAD + 70);
        bit [63:0] junk[$];
        bit [7:0] junk_ctl[$];
        tb_lrx_item item;
        d.ctl[d.size() - 1] = 8'h00;
        u.ctl[u.size() - 1] = 8'h00;
        send_both(d, u);
        send_both(pair_down(2, 10), pair_up(0, 10));
        for (int i = 0; i < 5; i++) begin
          junk.push_back(rnd64());
          junk_ctl.push_back(8'(rnd()) & 8'h7F);
        end
        send_down_words(junk, junk_ctl, "junk");
        item = new();
        item.data = junk;
        item.ctl = junk_ctl;
        item.needs_credit = 1'b0;
        item.label = "junk";
        lrx_queue.push_back(item);
        send_both(pair_down(0, 10), pair_up(1, 10));
      end
      wait_quiet();
      check_counters("crc");
    endtask

    // A host whose way 0 index equals another's
    static function bit [23:0] same_index0(bit [23:0] host, bit [7:0] flip);
      return {host[23:16], host[15:8] ^ flip, host[7:0] ^ flip};
    endfunction

    static task answer_plogi(bit [7:0] proxy, bit [7:0] device, bit [15:0] ox_id);
      send_up(els_reply(ELS_LS_ACC, private_address(proxy), private_address(device), ox_id, 16'h0300));
      wait_quiet();
    endtask

    // First or last frame of a host's exchange with a device
    static task host_exchange(bit [23:0] host, bit [7:0] device, bit [15:0] ox_id, bit close);
      send_down(data_frame(device_address(device), host, ox_id, 1'b0, close ? 2 : 0, 4));
    endtask

    static task test_tables();
      bit [7:0] p_h;
      bit [7:0] p_g;
      bit [7:0] p_k;
      bit [7:0] p_x;
      bit [23:0] host_x;
      bit [23:0] host_y;
      bit [23:0] host_w;
      bit [23:0] host_v;
      bit [31:0] value;
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08, 8'h0F}), 5'd31, 16'hFFFF);

      // assignment on a PLOGI that misses, login on its LS_ACC
      send_down(els_request(ELS_PLOGI, device_address(DEV_A), HOST_H, 16'h1001));
      p_h = model.last_proxy;
      wait_quiet();
      check(p_h == 8'h01, "the first PLOGI did not take the lowest pool AL_PA");
      check_fwd(HOST_H);
      check_rev(p_h);
      check_proxy_registers();
      check_tracker_recent();
      answer_plogi(p_h, DEV_A, 16'h1001);
      check_tracker_recent();

      // an assignment is visible to the very next frame
      send_down(els_request(ELS_PLOGI, device_address(DEV_C), HOST_G, 16'h1002));
      p_g = model.last_proxy;
      send_down(data_frame(device_address(DEV_C), HOST_G, 16'h0777, 1'b0, 1, 2));
      send_down(els_request(ELS_PLOGI, device_address(DEV_D), HOST_K, 16'h1003));
      p_k = model.last_proxy;
      send_down(els_request(ELS_PLOGI, device_address(DEV_C), HOST_G, 16'h1004));
      wait_quiet();
      check(p_g == 8'h02 && p_k == 8'h04, "back-to-back PLOGIs did not take successive pool AL_PAs");
      answer_plogi(p_g, DEV_C, 16'h1002);
      answer_plogi(p_g, DEV_C, 16'h1004);
      check_proxy_registers();

      // way 1 when way 0 is taken, NOFREE when both are
      host_x = same_index0(HOST_H, 8'h01);
      send_down(els_request(ELS_PLOGI, device_address(DEV_A), host_x, 16'h1005));
      p_x = model.last_proxy;
      wait_quiet();
      check(model.last_way == 1, "bench: the way 1 host does not meet way 0");
      check_fwd(host_x);
      host_y = same_index0(HOST_H, 8'h02);
      ahb_write(A_FWD1 + 14'(4 * hash1(host_y)), {24'h123456, 8'h40});
      send_down(els_request(ELS_PLOGI, device_address(DEV_A), host_y, 16'h1006));
      wait_quiet();
      check(model.last_reason == DROP_NOFREE, "bench: both ways of the NOFREE host are not taken");

      // the pool runs out; AL_PA 0x00 is never assigned
      send_down(els_request(ELS_PLOGI, device_address(DEV_E), HOST_M, 16'h1007));
      send_down(els_request(ELS_PLOGI, device_address(DEV_E), 24'h5A5A01, 16'h1008));
      wait_quiet();
      ahb_write(A_POOL, model.pool[31:0] | 32'h1);
      send_down(els_request(ELS_PLOGI, device_address(DEV_E), 24'h5A5A01, 16'h1009));
      wait_quiet();
      ahb_write(A_POOL + 14'h4, 32'h1);
      send_down(els_request(ELS_PLOGI, device_address(DEV_E), 24'h5A5A01, 16'h100A));
      wait_quiet();
      check(model.last_proxy == 8'h20, "bench: the PLOGI after the pool grew does not take 0x20");
      check_proxy_registers();

      // way 0 wins when both ways hit
      host_w = 24'h6B0102;
      ahb_write(A_FWD0 + 14'(4 * hash0(host_w)), {host_w, 8'h41});
      ahb_write(A_FWD1 + 14'(4 * hash1(host_w)), {host_w, 8'h42});
      ahb_write(A_REV + 14'(4 * 8'h41), {1'b1, 7'h0, host_w});
      ahb_write(A_REV + 14'(4 * 8'h42), {1'b1, 7'h0, host_w});
      send_down(data_frame(device_address(DEV_B), host_w, 16'h0999, 1'b0, 1, 3));
      send_up(data_frame(private_address(8'h42), private_address(DEV_B), 16'h0999, 1'b1, 1, 3));

      // drops and their order
      send_down(data_frame(device_address(DEV_A), 24'h0C0C0C, 16'h0100, 1'b0, 1, 3));
      send_down(data_frame({16'h2A3D, DEV_A}, HOST_H, 16'h0101, 1'b0, 1, 3));
      send_down(els_request(ELS_PLOGI, {16'h1A3C, DEV_A}, 24'h0D0D0D, 16'h0102));
      send_up(data_frame(private_address(8'h55), private_address(DEV_A), 16'h0103, 1'b1, 1, 3));
      send_up(data_frame({16'h0100, p_h}, private_address(DEV_A), 16'h0104, 1'b1, 1, 3));
      send_up(data_frame(private_address(p_h), {16'h0001, DEV_A}, 16'h0105, 1'b1, 1, 3));
      wait_quiet();
      check_counters("assignment and drops");

      // R1: equal OX_IDs to two devices, and from two devices
      send_down(els_request(ELS_PLOGI, device_address(DEV_B), HOST_H, 16'h1011));
      wait_quiet();
      answer_plogi(p_h, DEV_B, 16'h1011);
      host_exchange(HOST_H, DEV_A, 16'h0005, 1'b0);
      host_exchange(HOST_H, DEV_B, 16'h0005, 1'b0);
      send_up(data_frame(private_address(p_h), private_address(DEV_A), 16'h0005, 1'b0, 0, 2));
      send_up(data_frame(private_address(p_h), private_address(DEV_B), 16'h0005, 1'b0, 0, 2));
      wait_quiet();
      check_tracker_recent();
      host_exchange(HOST_H, DEV_A, 16'h0005, 1'b1);
      send_up(data_frame(private_address(p_h), private_address(DEV_A), 16'h0005, 1'b0, 2, 2));
      wait_quiet();
      check_tracker_recent();

      // R3: more than 64 open exchanges on one proxy
      for (int i = 0; i < 70; i++) begin
        int slot = pick_slot(0, 511);
        slot_reserved[slot] = 1'b1;
        host_exchange(HOST_H, DEV_B, ox_for_slot(p_h, DEV_B, slot, 7'(i)), 1'b0);
      end
      wait_quiet();
      check_tracker_recent();
      check_rev(p_h);
      check_proxy_registers();
      foreach (model.xchg[slot]) begin
        if (model.xchg[slot][7:6] == K_XCHG && model.xchg[slot][31:24] == p_h && model.xchg[slot][23:16] == DEV_B) begin
          host_exchange(HOST_H, DEV_B, ox_for_slot(p_h, DEV_B, slot, model.xchg[slot][15:9]), 1'b1);
        end
      end
      clear_reservations();
      wait_quiet();
      check_tracker_recent();

      // a login entry that meets another login's slot is a collision
      send_down(els_request(ELS_PLOGI, device_address(DEV_D), HOST_K, 16'h1012));
      wait_quiet();
      answer_plogi(p_k, DEV_D, 16'h1012);
      check_hold_registers();

      // table writes from the AHB while traffic runs
      host_v = 24'h4C0203;
      fork
        for (int i = 0; i < 12; i++) begin
          send_down(data_frame(device_address(DEV_A), HOST_H, 16'h0400 + 16'(i), 1'b0, 1, 30));
        end
        begin
          cycles(20);
          ahb_write(A_FWD0 + 14'(4 * hash0(host_v)), {host_v, 8'h50});
          ahb_write(A_REV + 14'(4 * 8'h50), {1'b1, 7'h0, host_v});
          check_fwd(host_v);
          check_rev(8'h50);
        end
      join
      send_down(data_frame(device_address(DEV_C), host_v, 16'h0500, 1'b0, 1, 8));
      send_up(data_frame(private_address(8'h50), private_address(DEV_C), 16'h0500, 1'b1, 1, 8));
      wait_quiet();

      // an entry written through the AHB meets an exchange
      begin
        int slot = 9'(16'h0600) ^ ({1'b0, p_g} ^ {DEV_C, 1'b0});
        ahb_write(A_XCHG + 14'(4 * slot), {8'h99, 8'h11, 8'h00, K_XCHG, 6'h0});
        send_down(data_frame(device_address(DEV_C), HOST_G, 16'h0600, 1'b0, 0, 4));
        wait_quiet();
        check_xchg_slot(slot);
        ahb_write(A_XCHG + 14'(4 * slot), 32'h0);
      end
      // PLOGI and LOGO from a loop device, answered by the host
      send_up(els_request(ELS_PLOGI, private_address(p_g), private_address(DEV_E), 16'h1021));
      wait_quiet();
      send_down(els_reply(ELS_LS_ACC, device_address(DEV_E), HOST_G, 16'h1021, 16'h0400));
      wait_quiet();
      check_tracker_recent();
      send_up(els_request(ELS_LOGO, private_address(p_g), private_address(DEV_E), 16'h1022));
      wait_quiet();
      send_down(els_reply(ELS_LS_ACC, device_address(DEV_E), HOST_G, 16'h1022, 16'h0401));
      wait_quiet();
      check_tracker_recent();

      // a PLOGI refused with LS_RJT leaves no login
      send_down(els_request(ELS_PLOGI, device_address(DEV_F), HOST_H, 16'h1023));
      wait_quiet();
      send_up(els_reply(ELS_LS_RJT, private_address(p_h), private_address(DEV_F), 16'h1023, 16'h0402));
      wait_quiet();
      check_tracker_recent();

      // only R_CTL 0x22 with TYPE 0x01 is an ELS request, and only R_CTL 0x23
      // with TYPE 0x01 an ELS reply
      begin
        tb_frame f = els_request(ELS_PLOGI, device_address(DEV_A), 24'h0E0E01, 16'h1031);
        f.data[1][63:56] = TYPE_FCP;
        set_crc_field(f, frame_crc(f));
        send_down(f);
        f = els_request(ELS_PLOGI, device_address(DEV_A), 24'h0E0E02, 16'h1032);
        f.data[0][63:56] = 8'h32;
        set_crc_field(f, frame_crc(f));
        send_down(f);
        f = els_request(ELS_PLOGI, device_address(DEV_A), 24'h0E0E03, 16'h1033);
        f.data[3][63:56] = ELS_LOGO;
        set_crc_field(f, frame_crc(f));
        send_down(f);
        send_up(els_request(ELS_PLOGI, private_address(p_g), private_address(DEV_F), 16'h1034));
        wait_quiet();
        f = els_reply(ELS_LS_ACC, device_address(DEV_F), HOST_G, 16'h1034, 16'h0410);
        f.data[1][63:56] = TYPE_FCP;
        set_crc_field(f, frame_crc(f));
        send_down(f);
        send_up(els_request(ELS_PLOGI, private_address(p_g), private_address(DEV_D), 16'h1035));
        wait_quiet();
        f = els_reply(ELS_LS_ACC, device_address(DEV_D), HOST_G, 16'h1035, 16'h0411);
        f.data[0][63:56] = 8'h33;
        set_crc_field(f, frame_crc(f));
        send_down(f);
        wait_quiet();
        check_tracker_recent();
        check_proxy_registers();
      end

      // open needs an initiating SOF, the first sequence and the originator;
      // close needs both last sequence and end sequence
      for (int i = 0; i < 4; i++) begin
        tb_frame f = data_frame(device_address(DEV_B), HOST_H, 16'h0C00 + 16'(i), 1'b0, 0, 3);
        tb_frame u = data_frame(private_address(p_h), private_address(DEV_A), 16'h0D00 + 16'(i), 1'b0, 0, 3);
        case (i)
          0: begin
            f.ctl[0][3:0] = SOF_N3;
            u.ctl[0][3:0] = SOF_N2;
          end
          1: begin
            f.data[1][32 + FC_FIRST_SEQ] = 1'b0;
            u.data[1][32 + FC_FIRST_SEQ] = 1'b0;
          end
          2: begin
            f.data[1][32 + FC_LAST_SEQ] = 1'b1;
            u.data[1][32 + FC_END_SEQ] = 1'b1;
          end
          default: begin
            f.data[1][32 + FC_LAST_SEQ] = 1'b1;
            f.data[1][32 + FC_END_SEQ] = 1'b1;
            u.data[1][32 + FC_LAST_SEQ] = 1'b1;
            u.data[1][32 + FC_END_SEQ] = 1'b1;
          end
        endcase
        set_crc_field(f, frame_crc(f));
        set_crc_field(u, frame_crc(u));
        send_down(f);
        send_up(u);
      end
      wait_quiet();
      check_tracker_recent();
      for (int i = 0; i < 4; i++) begin
        tb_frame f = data_frame(device_address(DEV_B), HOST_H, 16'h0C00 + 16'(i), 1'b0, 1, 3);
        tb_frame u = data_frame(private_address(p_h), private_address(DEV_A), 16'h0D00 + 16'(i), 1'b0, 1, 3);
        f.data[1][32 + FC_LAST_SEQ] = i[0];
        f.data[1][32 + FC_END_SEQ] = i[1];
        u.data[1][32 + FC_LAST_SEQ] = i[1];
        u.data[1][32 + FC_END_SEQ] = i[0];
        set_crc_field(f, frame_crc(f));
        set_crc_field(u, frame_crc(u));
        send_down(f);
        send_up(u);
      end
      wait_quiet();
      check_tracker_recent();

      // every initiating SOF opens, a first frame from the responder does not
      for (int i = 0; i < 3; i++) begin
        tb_frame f = data_frame(device_address(DEV_A), HOST_H, 16'h0A00 + 16'(i), 1'b0, 0, 3);
        tb_frame u = data_frame(private_address(p_h), private_address(DEV_B), 16'h0B00 + 16'(i), 1'b0, 0, 3);
        f.ctl[0][3:0] = (i == 0) ? SOF_I1 : (i == 1) ? SOF_I2 : SOF_I3;
        u.ctl[0][3:0] = f.ctl[0][3:0];
        send_down(f);
        send_up(u);
      end
      send_down(data_frame(device_address(DEV_A), HOST_H, 16'h0A10, 1'b1, 0, 3));
      send_up(data_frame(private_address(p_h), private_address(DEV_B), 16'h0B10, 1'b1, 0, 3));
      wait_quiet();
      check_tracker_recent();
      for (int i = 0; i < 3; i++) begin
        send_down(data_frame(device_address(DEV_A), HOST_H, 16'h0A00 + 16'(i), 1'b0, 2, 3));
        send_up(data_frame(private_address(p_h), private_address(DEV_B), 16'h0B00 + 16'(i), 1'b0, 2, 3));
      end
      wait_quiet();

      empty_slot_events(p_h);
      write_after_lookup();

      check_counters("tables");
      check_tracker();
      check_hold_registers();
    endtask

    // Events that find their slot empty leave the stored word alone, also when
    // firmware has left tag bits in an empty entry
    static task empty_slot_events(bit [7:0] proxy);
      int slot_down = pick_slot(0, 255);
      int slot_up = pick_slot(256, 511);
      bit [15:0] ox_down = ox_for_slot(proxy, DEV_B, slot_down, 7'h33);
      bit [15:0] ox_up = ox_for_slot(proxy, DEV_D, slot_up, 7'h34, 1'b1);
      ahb_write(A_XCHG + 14'(4 * slot_down), {24'hA5C396, K_EMPTY, 1'b1, 5'h15});
      ahb_write(A_XCHG + 14'(4 * slot_up), {24'h5A3C69, K_EMPTY, 1'b1, 5'h0A});
      send_down(data_frame(device_address(DEV_B), HOST_H, ox_down, 1'b0, 1, 3));
      send_down(data_frame(device_address(DEV_B), HOST_H, ox_down, 1'b0, 2, 3));
      send_up(data_frame(private_address(proxy), private_address(DEV_D), ox_up, 1'b0, 1, 3));
      send_up(data_frame(private_address(proxy), private_address(DEV_D), ox_up, 1'b0, 2, 3));
      wait_quiet();
      check_xchg_slot(slot_down);
      check_xchg_slot(slot_up);
      ahb_write(A_XCHG + 14'(4 * slot_down), 32'h0);
      ahb_write(A_XCHG + 14'(4 * slot_up), 32'h0);
    endtask

    // A forward entry written in the cycle after a frame's lookup must reach
    // that frame's decision. Each PLOGI is followed by a frame of the same host
    // that pauses after word 0, so that it is decided once the assignment has
    // left the pending bypass. The spacing between the two frames is swept
    // across the cycles in which the assignment's write can land.
    static task write_after_lookup();
      ahb_write(A_POOL + 14'h8, 32'h0000_FFF8);
      for (int k = 0; k < 12; k++) begin
        bit [23:0] host = {8'h33, 8'(k), 8'h5A};
        while (model.fwd0[hash0(host)][7:0] != 0) begin
          host[7:0]++;
        end
        send_down(els_request(ELS_PLOGI, device_address(DEV_B), host, 16'h7100 + 16'(k), 1));
        check(model.last_reason == FWD && model.last_way == 0, "bench: the PLOGI of the write race does not take way 0");
        send_down(data_frame(device_address(DEV_B), host, 16'h7180 + 16'(k), 1'b0, 1, 4), 0, 12, k);
        wait_quiet();
      end
      check_proxy_registers();
    endtask

    // Cycles until a register bit reaches a value, polled every few cycles
    static task time_bit(bit [13:0] address, int bit_index, bit value, int timeout_cycles, string what, output real elapsed);
      realtime start = $realtime;
      int waited;
      wait_register_bit(address, bit_index, value, timeout_cycles, what, waited);
      elapsed = ($realtime - start) / core_period;
    endtask

    static task time_counter(int index, bit [31:0] target, int timeout_cycles, string what, output real elapsed);
      realtime start = $realtime;
      bit [31:0] value;
      forever begin
        read_counter(index, value);
        if (value >= target) begin
          break;
        end
        if (($realtime - start) / core_period > timeout_cycles) begin
          fail($sformatf("%s not seen within %0d cycles", what, timeout_cycles));
          break;
        end
        cycles(6);
      end
      elapsed = ($realtime - start) / core_period;
    endtask

    static function bit [13:0] bit_register(bit [13:0] base, bit [7:0] alpa);
      return base + 14'(4 * (alpa >> 5));
    endfunction

    // Everything that can age out has aged out and every idle proxy is free
    static task wait_all_released(int timeout_cycles, bit whole_tracker = 1'b0);
      realtime start = $realtime;
      bit [31:0] value;
      forever begin
        bit busy = 1'b0;
        for (int k = 0; k < 8; k++) begin
          ahb_read(A_ASSIGNED + 14'(4 * k), value);
          if (value != 0) begin
            busy = 1'b1;
          end
        end
        if (!busy) begin
          break;
        end
        if (($realtime - start) / core_period > timeout_cycles) begin
          fail($sformatf("proxies still assigned after %0d cycles without traffic", timeout_cycles));
          break;
        end
        cycles(50);
      end
      for (int p = 1; p < 256; p++) begin
        if (model.state[p] != P_FREE) begin
          model.release_proxy(8'(p));
        end
      end
      foreach (model.xchg[slot]) begin
        model.age_out(slot);
      end
      if (whole_tracker) begin
        check_tracker();
      end else begin
        check_tracker_recent();
      end
      check_proxy_registers();
      check_hold_registers();
      check_counters("all aged out");
    endtask

    // S6: after a tracker collision, a host that vanishes without LOGO loses
    // its proxy after one to two epochs, and a new host then gets it
    static task collision_then_vanish();
      bit [7:0] proxy;
      int slot;
      bit [15:0] ox_x;
      bit [15:0] ox_y;
      real hold_cycles;
      real release_cycles;
      bit [31:0] value;
      login(HOST_H, DEV_A, 16'h2001, proxy);
      slot = 100;
      ox_x = ox_for_slot(proxy, DEV_A, slot, 7'h01);
      ox_y = ox_for_slot(proxy, DEV_B, slot, 7'h02);
      send_down(data_frame(device_address(DEV_A), HOST_H, ox_x, 1'b0, 0, 4));
      send_down(data_frame(device_address(DEV_B), HOST_H, ox_y, 1'b0, 0, 4));
      send_down(data_frame(device_address(DEV_B), HOST_H, ox_y, 1'b0, 1, 4));
      wait_quiet(2000, 0);
      ahb_read(bit_register(A_HOLD, proxy), value);
      check(value[proxy[4:0]], "collision: no hold on the proxy");
      time_bit(bit_register(A_HOLD, proxy), proxy[4:0], 1'b0, 8 * 512, "hold clear after the host vanished", hold_cycles);
      time_bit(bit_register(A_ASSIGNED, proxy), proxy[4:0], 1'b0, 8 * 512, "release after the host vanished", release_cycles);
      release_cycles += hold_cycles;
      $display("aging: hold cleared %0.0f cycles and proxy released %0.0f cycles after the host vanished (pass %0.0f cycles)",
               hold_cycles, release_cycles, PASS_CYCLES);
      check(hold_cycles >= 0.9 * PASS_CYCLES && hold_cycles <= 2.2 * PASS_CYCLES,
            $sformatf("collision hold cleared after %0.0f cycles, expected one to two epochs", hold_cycles));
      check(release_cycles >= 0.9 * PASS_CYCLES && release_cycles <= 4.5 * PASS_CYCLES,
            $sformatf("vanished host's proxy released after %0.0f cycles", release_cycles));
      model.release_proxy(proxy);
      foreach (model.xchg[i]) begin
        model.age_out(i);
      end
      check_fwd(HOST_H);
      check_rev(proxy);
      check_tracker();
      check_counters("collision then vanish");
      send_down(els_request(ELS_PLOGI, device_address(DEV_C), HOST_G, 16'h2002));
      wait_quiet();
      check(model.last_proxy == proxy, "the new host did not get the released proxy");
      check_proxy_registers();
    endtask

    // Age of an idle exchange of a static proxy for one AGE_LIMIT and
    // WALK_INTERVAL, with no other live entry in the tracker
    static task age_one(bit [4:0] age_limit, bit [15:0] interval, real low_passes, real high_passes);
      bit [31:0] aged;
      real elapsed;
      real pass = PASS_CYCLES * (interval + 1);
      int slot;
      ahb_write(A_AGE_LIMIT, {27'h0, age_limit});
      ahb_write(A_WALK_INTERVAL, {16'h0, interval});
      read_counter(C_XCHG_AGED, aged);
      slot = pick_slot(0, 511);
      send_down(data_frame(device_address(DEV_C), HOST_H, ox_for_slot(STATIC_H, DEV_C, slot, 7'h11), 1'b0, 0, 2));
      wait_quiet(2000, 0);
      time_counter(C_XCHG_AGED, aged + 1, int'((high_passes + 1.0) * pass), "age-out of an idle exchange", elapsed);
      check(elapsed >= low_passes * pass * 0.97 && elapsed <= high_passes * pass * 1.1,
            $sformatf("AGE_LIMIT %0d, WALK_INTERVAL %0d: idle exchange aged out after %0.0f cycles, expected %0.1f to %0.1f passes of %0.0f",
                      age_limit, interval, elapsed, low_passes, high_passes, pass));
      model.age_out(slot);
    endtask

    // R2: two logins of one host, LOGO of one, traffic on the other keeps the
    // proxy, and a new host gets another proxy
    static task two_logins_one_logout();
      bit [7:0] proxy;
      bit [7:0] other;
      realtime end_time;
      real elapsed;
      login(HOST_K, DEV_A, 16'h3001, proxy);
      login(HOST_K, DEV_B, 16'h3002, proxy);
      logout(HOST_K, DEV_A, proxy, 16'h3003);

      // With AGE_LIMIT 1 an entry ages out after one pass without a frame of
      // its proxy, so the traffic starts at once and the checks are short
      end_time = $realtime + 6.0 * PASS_CYCLES * core_period;
      while ($realtime < end_time) begin
        send_down(data_frame(device_address(DEV_B), HOST_K, 16'h0123, 1'b0, 1, 2));
        send_up(data_frame(private_address(proxy), private_address(DEV_B), 16'h0123, 1'b1, 1, 2));
        wait_quiet(2000, 0);
        check_xchg_slot(xchg_index(proxy, DEV_A, 16'hFFFF, 1'b0));
        check_xchg_slot(xchg_index(proxy, DEV_B, 16'hFFFF, 1'b0));
        expect_read(bit_register(A_ASSIGNED, proxy));
        cycles(100);
      end
      send_down(els_request(ELS_PLOGI, device_address(DEV_C), HOST_M, 16'h3004));
      other = model.last_proxy;
      wait_quiet();
      check(other != proxy && model.last_reason == FWD, "R2: the new host did not get another proxy");
      time_bit(bit_register(A_ASSIGNED, proxy), proxy[4:0], 1'b0, 8 * 512, "release after the last frame", elapsed);
    endtask

    // An up frame cut after word 2 gives its tracker event only at the next
    // sof. Here it is decided in one pass and opens its exchange in the next,
    // after the walk has passed the slot. The opening alone must then keep the
    // proxy through that pass and the following one, in which the walk sees
    // the entry.
    static task open_behind_walk();
      bit [23:0] idle_host = 24'h0C2001;
      bit [23:0] host = 24'h0C2002;
      bit [7:0] idle;
      bit [7:0] proxy;
      bit [15:0] ox_id;
      bit [31:0] value;
      bit known;
      tb_frame opening;
      realtime start;
      realtime next_frame;
      real elapsed;
      ahb_write(A_AGE_LIMIT, 32'h1);
      ahb_write(A_WALK_INTERVAL, 32'h0);

      // two proxies without tracker entries
      send_down(els_request(ELS_PLOGI, device_address(DEV_E), idle_host, 16'h7A01));
      idle = model.last_proxy;
      send_down(els_request(ELS_PLOGI, device_address(DEV_E), host, 16'h7A40));
      proxy = model.last_proxy;
      check(idle != proxy && model.last_reason == FWD, "open behind walk: the two PLOGIs did not get two proxies");
      wait_quiet();
      send_up(els_reply(ELS_LS_RJT, private_address(idle), private_address(DEV_E), 16'h7A01, 16'h0500));
      send_up(els_reply(ELS_LS_RJT, private_address(proxy), private_address(DEV_E), 16'h7A40, 16'h0500));
      wait_quiet();
      check(!model.hold[proxy], "bench: open behind walk: the PLOGIs collide in the tracker");
      check_hold_registers();

      // The idle proxy's release marks a pass end. The other proxy carries a
      // frame every 150 cycles until then.
      start = $realtime;
      next_frame = $realtime;
      forever begin
        if ($realtime >= next_frame) begin
          send_down(data_frame(device_address(DEV_E), host, 16'h7B00, 1'b0, 1, 2));
          next_frame = $realtime + 150.0 * core_period;
        end
        ahb_read(bit_register(A_ASSIGNED, idle), value);
        if (!value[idle[4:0]]) begin
          break;
        end
        if (($realtime - start) / core_period > 4.0 * PASS_CYCLES) begin
          fail("open behind walk: the idle proxy was not released");
          break;
        end
        cycles(2);
      end
      model.release_proxy(idle);

      // Decided about half a pass after that pass end, opened about half a
      // pass into the next one. The walk reaches slot 96 about 100 cycles
      // into a pass, so after any release made at the pass end. A lone short
      // frame cannot outrun the event queues, so the model's tracker stays
      // exact.
      known = model.tracker_known;
      ox_id = ox_for_slot(proxy, DEV_E, 96, 7'h3D, 1'b1);
      opening = data_frame(private_address(proxy), private_address(DEV_E), ox_id, 1'b0, 0, 4);
      opening.data = opening.data[0:2];
      opening.ctl = opening.ctl[0:2];
      cycles(250);
      wait_credit();
      send_up(opening, 1'b1, 1'b0, 0);
      cycles(510);
      send_up(data_frame(private_address(proxy), private_address(DEV_E), ox_id, 1'b0, 1, 2), 1'b0, 1'b0, 0);
      time_bit(bit_register(A_ASSIGNED, proxy), proxy[4:0], 1'b0, 6 * 512, "release after an exchange opened behind the walk", elapsed);
      $display("aging: proxy released %0.0f cycles after an exchange opened behind the walk (pass %0.0f cycles)",
               elapsed, PASS_CYCLES);
      check(elapsed >= PASS_CYCLES && elapsed <= 4.0 * PASS_CYCLES,
            $sformatf("proxy released %0.0f cycles after an exchange of it opened behind the walk, expected one to four passes", elapsed));
      wait_quiet();
      model.tracker_known = known;
      model.release_proxy(proxy);
      model.age_out(96);
      check_tracker();
      check_proxy_registers();
      check_counters("open behind walk");
    endtask

    // Frames of a host whose proxy is about to be released either hit, or
    // miss once the proxy is releasing. Either way the proxy is released once
    // the host is idle again.
    static task release_races();
      for (int i = 0; i < 6; i++) begin
        bit [23:0] host = {8'h70, 8'(i), 8'h05};
        bit [7:0] proxy;
        bit [31:0] value;
        send_down(els_request(ELS_PLOGI, device_address(DEV_D), host, 16'h4000 + 16'(i)));
        proxy = model.last_proxy;
        wait_quiet();
        cycles(int'((2.0 + 0.45 * i) * PASS_CYCLES));
        model.optional_mode = 1'b1;
        send_down(data_frame(device_address(DEV_D), host, 16'h4100, 1'b0, 1, 2));
        model.optional_mode = 1'b0;
        send_up(data_frame(private_address(proxy), private_address(DEV_D), 16'h4100, 1'b1, 1, 2), 1'b1, 1'b1);
        model.widen(C_DN_DROP_MISS, 1);
        model.widen(C_UP_DROP_MISS, 1);
        settle(50);
        wait_all_released(10 * 512);
        resync_counters("release race");
      end
    endtask

    // Middle frames of an open exchange reset its age, so an exchange with a
    // frame in every pass never ages out, in either direction
    static task touch_keeps_exchange();
      int slot_down = pick_slot(0, 255);
      int slot_up = pick_slot(256, 511);
      bit [15:0] ox_down = ox_for_slot(STATIC_H, DEV_C, slot_down, 7'h21);
      bit [15:0] ox_up = ox_for_slot(STATIC_H, DEV_D, slot_up, 7'h22, 1'b1);
      ahb_write(A_AGE_LIMIT, 32'h1);
      ahb_write(A_WALK_INTERVAL, 32'h0);
      for (int i = 0; i < 16; i++) begin
        int position = (i == 0) ? 0 : (i == 15) ? 2 : 1;
        send_down(data_frame(device_address(DEV_C), HOST_H, ox_down, 1'b0, position, 2));
        send_up(data_frame(private_address(STATIC_H), private_address(DEV_D), ox_up, 1'b0, position, 2));
        wait_quiet(2000, 0);
        if (i == 14) begin
          check_xchg_slot(slot_down);
          check_xchg_slot(slot_up);
          check_counters("exchanges kept open by their frames");
        end
        cycles(200);
      end
      check_xchg_slot(slot_down);
      check_xchg_slot(slot_up);
    endtask

    // Every AL_PA of the pool through assignment and release, in four rounds.
    // In each round a quarter of the proxies keep their PLOGI's exchange open,
    // a quarter carry down frames and a quarter up frames in every pass, and
    // the rest are idle and must be released. The roles rotate, so each AL_PA
    // takes each of them once. The static entries are removed first, while
    // ENABLE is clear, so that the whole range can be pooled.
    static task pool_sweep();
      ahb_write(A_CONTROL, 32'h0);
      ahb_write(A_FWD0 + 14'(4 * hash0(HOST_H)), 32'h0);
      ahb_write(A_REV + 14'(4 * STATIC_H), 32'h0);
      ahb_write(A_CONTROL, 32'h1);
      wait_status(32'hF, 32'hF, 200, "core up after the static entries were removed");
      for (int round = 0; round < 4; round++) begin
        pool_round(round);
      end
      for (int k = 0; k < 8; k++) begin
        ahb_write(A_POOL + 14'(4 * k), (k == 0) ? 32'h0000_0116 : 32'h0);
      end
    endtask

    static function int pool_role(int proxy, int round);
      return (proxy + round) % 4;
    endfunction

    static task pool_round(int round);
      bit [7:0] devices[4] = '{DEV_A, DEV_B, DEV_C, DEV_D};
      bit [7:0] device = devices[round];
      bit [255:0] pool = ~256'h0;
      bit [23:0] host_of[256];
      pool[0] = 1'b0;
      pool[device] = 1'b0;

      // No pass ends while the proxies are assigned and answered
      ahb_write(A_AGE_LIMIT, 32'd31);
      ahb_write(A_WALK_INTERVAL, 32'hFFFF);
      for (int k = 0; k < 8; k++) begin
        ahb_write(A_POOL + 14'(4 * k), pool[32 * k +: 32]);
      end

      // Lowest free AL_PA first, each PLOGI exchange in its own slot
      for (int i = 0; i < 254; i++) begin
        bit [23:0] host = {8'h5E, 8'(round), 8'(i)};
        send_down(els_request(ELS_PLOGI, device_address(device), host, 16'h6A00, 2));
        check(model.last_reason == FWD, $sformatf("bench: pool round %0d, PLOGI %0d is not assigned", round, i));
        host_of[model.last_proxy] = host;
      end
      wait_quiet();
      check_proxy_registers();
      for (int p = 1; p < 256; p++) begin
        if (pool[p] && pool_role(p, round) != 0) begin
          send_up(els_reply(ELS_LS_RJT, private_address(8'(p)), private_address(device), 16'h6A00, 16'h0500));
        end
      end
      wait_quiet();

      // Passes of about 2,600 cycles, traffic every 1,600 cycles or so
      ahb_write(A_WALK_INTERVAL, 32'd4);
      for (int t = 0; t < 7; t++) begin
        for (int p = 1; p < 256; p++) begin
          if (pool[p] && pool_role(p, round) == 1) begin
            send_down(data_frame(device_address(device), host_of[p], 16'h6B00, 1'b0, 1, 2));
          end
          if (pool[p] && pool_role(p, round) == 2) begin
            send_up(data_frame(private_address(8'(p)), private_address(device), 16'h6B00, 1'b1, 1, 2));
          end
        end
        wait_quiet(8000, 0);
        cycles(300);
      end
      ahb_write(A_WALK_INTERVAL, 32'hFFFF);

      // The idle quarter is free again, the others are still assigned
      for (int p = 1; p < 256; p++) begin
        if (pool[p] && pool_role(p, round) == 3) begin
          model.release_proxy(8'(p));
        end
      end
      check_proxy_registers();
      check_counters($sformatf("pool round %0d", round));
      for (int p = 1; p < 256; p += 3) begin
        check_rev(8'(p));
      end

      // The open PLOGI exchanges age out, and then every proxy is released
      ahb_write(A_AGE_LIMIT, 32'd1);
      ahb_write(A_WALK_INTERVAL, 32'd0);
      wait_all_released(16 * 512, 1'b1);
    endtask

    static task test_aging();
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08}), 5'd1, 16'd0);
      collision_then_vanish();
      wait_all_released(8 * 512);
      static_proxy(HOST_H, STATIC_H);
      age_one(5'd2, 16'd0, 2.0, 3.0);
      age_one(5'd1, 16'd0, 1.0, 2.0);
      age_one(5'd0, 16'd0, 1.0, 2.0);
      age_one(5'd1, 16'd1, 1.0, 2.0);
      touch_keeps_exchange();
      pool_sweep();
      ahb_write(A_AGE_LIMIT, 32'h1);
      ahb_write(A_WALK_INTERVAL, 32'h0);
      release_races();
      two_logins_one_logout();
      wait_all_released(8 * 512, 1'b1);
      open_behind_walk();
      wait_all_released(8 * 512, 1'b1);
    endtask

    static task expect_error(bit write, bit [13:0] address, bit [2:0] size, string what);
      bit [31:0] rdata;
      bit resp;
      int waits;
      ahb_access(write, address, rnd(), size, 2'b10, 0, rdata, resp, waits);
      check(resp, $sformatf("AHB %s %04h size %0d: no ERROR response (%s)", write ? "write" : "read", address, size, what));
    endtask

    static task read_table_zero(bit [13:0] base, int entries);
      bit [31:0] values[$];
      bit [13:0] addresses[$];
      for (int first = 0; first < entries; first += 64) begin
        addresses.delete();
        for (int i = first; i < first + 64; i++) begin
          addresses.push_back(base + 14'(4 * i));
        end
        burst_read(addresses, values);
        foreach (values[i]) begin
          check(values[i] == 0, $sformatf("table entry %04h is %08h after the clear", addresses[i], values[i]));
        end
      end
    endtask

    static task test_ahb();
      bit [31:0] value;
      bit [13:0] registers[$];
      bit [31:0] values[$];
      tb_ahb_transfer list[$];
      real elapsed;
      power_on_reset();

      // reset values, then the clear of every table
      expect_read(A_ID);
      expect_read(A_CONTROL);
      expect_read(A_LOCAL_DA);
      expect_read(A_AGE_LIMIT);
      expect_read(A_WALK_INTERVAL);
      ahb_read(A_STATUS, value);
      check(value[1] == 1'b0, "STATUS core up set before ENABLE");
      wait_status(32'h1, 32'h1, 3000, "tables clear");
      read_table_zero(A_FWD0, 256);
      read_table_zero(A_FWD1, 256);
      read_table_zero(A_REV, 256);
      read_table_zero(A_XCHG, 512);
      check_counters("reset values");
      check_proxy_registers();
      check_hold_registers();

      // read-write registers keep only their own bits
      for (int i = 0; i < 3; i++) begin
        bit [31:0] pattern = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : rnd();
        ahb_write(A_LOCAL_DA, pattern);
        ahb_write(A_AGE_LIMIT, pattern);
        ahb_write(A_WALK_INTERVAL, pattern);
        ahb_write(A_CONTROL, pattern & 32'hFFFF_FFFE);
        for (int k = 0; k < 8; k++) begin
          ahb_write(A_POOL + 14'(4 * k), pattern ^ (32'h1111_1111 * k));
        end
        expect_read(A_LOCAL_DA);
        expect_read(A_AGE_LIMIT);
        expect_read(A_WALK_INTERVAL);
        expect_read(A_CONTROL);
        for (int k = 0; k < 8; k++) begin
          expect_read(A_POOL + 14'(4 * k));
        end
      end

      // read-only registers ignore writes
      ahb_write(A_ID, 32'h0);
      ahb_write(A_STATUS, 32'hFFFF_FFFF);
      ahb_write(A_COUNTERS + 14'h4, 32'h1234);
      ahb_write(A_ASSIGNED, 32'hFFFF_FFFF);
      ahb_write(A_HOLD + 14'h1C, 32'hFFFF_FFFF);
      expect_read(A_ID);
      check_counters("after writes to counters");
      check_proxy_registers();
      check_hold_registers();
      expect_read(A_COUNTER_CLEAR);

      // ERROR for unmapped addresses, other sizes and unaligned addresses,
      // with no effect
      expect_error(1'b1, 14'h001C, 3'd2, "unmapped");
      expect_error(1'b0, 14'h00C0, 3'd2, "unmapped");
      expect_error(1'b1, 14'h0FFC, 3'd2, "unmapped");
      expect_error(1'b0, 14'h1C00, 3'd2, "unmapped");
      expect_error(1'b1, 14'h1FFC, 3'd2, "unmapped");
      expect_error(1'b0, 14'h2800, 3'd2, "unmapped");
      expect_error(1'b1, 14'h3FFC, 3'd2, "unmapped");
      expect_error(1'b1, A_LOCAL_DA, 3'd0, "byte");
      expect_error(1'b1, A_LOCAL_DA, 3'd1, "halfword");
      expect_error(1'b0, A_ID, 3'd3, "doubleword");
      expect_error(1'b1, A_REV + 14'h10, 3'd1, "halfword to a table");
      expect_error(1'b1, A_LOCAL_DA + 14'h1, 3'd2, "unaligned");
      expect_error(1'b0, A_ID + 14'h2, 3'd2, "unaligned");
      expect_error(1'b1, A_FWD0 + 14'h3, 3'd2, "unaligned table");
      expect_read(A_LOCAL_DA);
      expect_read(A_REV + 14'h10);
      expect_read(A_FWD0);

      // pipelined transfers: a read right behind a write of the same register
      list.push_back(make_transfer(1'b1, A_LOCAL_DA, 32'h0000_5A5A));
      list.push_back(make_transfer(1'b0, A_LOCAL_DA, 32'h0));
      list.push_back(make_transfer(1'b1, A_WALK_INTERVAL, 32'h0000_0003));
      list.push_back(make_transfer(1'b0, A_WALK_INTERVAL, 32'h0));
      list.push_back(make_transfer(1'b0, A_ID, 32'h0));
      foreach (list[i]) begin
        list[i].trans = (i == 0) ? 2'b10 : 2'b11;
        ahb_pending.push_back(list[i]);
      end
      while (ahb_busy()) begin
        cycles(1);
      end
      model.ahb_write(A_LOCAL_DA, 32'h5A5A);
      model.ahb_write(A_WALK_INTERVAL, 32'h3);
      check(list[1].rdata == 32'h5A5A && list[3].rdata == 32'h3 && list[4].rdata == ID_VALUE,
            $sformatf("pipelined read after write: %08h %08h %08h", list[1].rdata, list[3].rdata, list[4].rdata));

      // another slave's wait states hold our address phase
      begin
        tb_ahb_transfer t = make_transfer(1'b1, A_WALK_INTERVAL, 32'h77);
        @(core_fall);
        ahb_other_wait = 1'b1;
        ahb_pending.push_back(t);
        cycles(3);
        check(!t.done, "AHB: transfer completed while hready was low");
        @(core_fall);
        ahb_other_wait = 1'b0;
        while (!t.done) begin
          cycles(1);
        end
        model.ahb_write(A_WALK_INTERVAL, 32'h77);
        expect_read(A_WALK_INTERVAL);
      end

      // every table through the AHB, with wait states
      for (int i = 0; i < 24; i++) begin
        bit [13:0] base = (i % 4 == 0) ? A_FWD0 : (i % 4 == 1) ? A_FWD1 : (i % 4 == 2) ? A_REV : A_XCHG;
        int entries = (base == A_XCHG) ? 512 : 256;
        bit [13:0] address = base + 14'(4 * rnd_range(0, entries - 1));
        bit [31:0] value = rnd();
        // tracker entries stay empty, or the walk would age them out
        if (base == A_XCHG) begin
          value[7:6] = 2'b00;
        end
        ahb_write(address, value);
        expect_read(address);
      end

      // the block in use, then COUNTER_CLEAR
      ahb_write(A_LOCAL_DA, {16'h0, LOCAL_DA});
      ahb_write(A_AGE_LIMIT, 32'd31);
      ahb_write(A_WALK_INTERVAL, 32'h0);
      ahb_write(A_POOL, 32'h0000_0116);
      for (int k = 1; k < 8; k++) begin
        ahb_write(A_POOL + 14'(4 * k), 32'h0);
      end
      ahb_write(A_CONTROL, 32'h1);
      xbi_must_wait = 1'b0;
      wait_status(32'hF, 32'hF, 200, "core up");
      standard_logins_short();
      fork
        traffic($realtime + 6000.0, 1'b1, 1'b1, 2, 2);
        for (int i = 0; i < 20; i++) begin
          bit [13:0] address = A_XCHG + 14'(4 * rnd_range(0, 511));
          ahb_read(address, value);
          ahb_read(A_FWD0 + 14'(4 * rnd_range(0, 255)), value);
          ahb_read(A_STATUS, value);
          check(value[3:0] == 4'hF, $sformatf("STATUS %08h while traffic runs", value));
          cycles(rnd_range(5, 50));
        end
      join
      wait_quiet();
      check_counters("before COUNTER_CLEAR");
      ahb_write(A_COUNTER_CLEAR, 32'hFFFF_FFFE);
      check_counters("COUNTER_CLEAR without bit 0");
      ahb_write(A_COUNTER_CLEAR, 32'h1);
      check_counters("COUNTER_CLEAR");

      // STATUS follows each loop reset
      assert_reset(1);
      cycles(12);
      ahb_read(A_STATUS, value);
      check(value[3:0] == 4'b1011, $sformatf("STATUS %08h with rst_lrx_n asserted", value));
      release_reset(1);
      assert_reset(2);
      cycles(12);
      ahb_read(A_STATUS, value);
      check(value[3:0] == 4'b0111, $sformatf("STATUS %08h with rst_ltx_n asserted", value));
      release_reset(2);
      cycles(12);
      wait_status(32'hF, 32'hF, 100, "core up after the loop resets");

      // no effect while rst_core_n is asserted, table accesses wait for the
      // clear, and the clear empties entries written before the reset
      fill_tables();
      assert_reset(0);
      xbi_must_wait = 1'b1;
      cycles(3);
      begin
        bit [31:0] rdata;
        bit resp;
        int waits;
        ahb_access(1'b1, A_LOCAL_DA, 32'h4444, 3'd2, 2'b10, 0, rdata, resp, waits);
        check(!resp && waits == 0, "AHB write in reset: not OKAY at once");
        ahb_access(1'b0, A_ID, 32'h0, 3'd2, 2'b10, 0, rdata, resp, waits);
        check(!resp && waits == 0 && rdata == 0, $sformatf("AHB read in reset: %08h", rdata));
        ahb_access(1'b1, A_FWD0, 32'h5555, 3'd2, 2'b10, 0, rdata, resp, waits);
        check(!resp && waits == 0, "AHB table write in reset: not OKAY at once");
        cycles(20);
        release_reset(0);
        model.core_reset();
        clear_reservations();
        cycles(8);
        ahb_read(A_STATUS, value);
        check(!value[0], "STATUS tables clear right after rst_core_n");
        ahb_access(1'b0, A_REV + 14'h8, 32'h0, 3'd2, 2'b10, 0, rdata, resp, waits);
        check(!resp && rdata == 0 && waits > 100, $sformatf("table read during the clear: %08h after %0d wait states", rdata, waits));
      end
      expect_read(A_LOCAL_DA);
      check_filled_tables();
    endtask

    // Entries of every table that a clear must empty, at the indices used
    // by the runs and at both ends
    static function void filled_addresses(ref bit [13:0] addresses[$]);
      bit [7:0] indices[$] = '{8'h00, 8'hFF, hash0(HOST_H), hash1(HOST_H), hash0(HOST_G), STATIC_H, 8'h01, 8'h02};
      foreach (indices[i]) begin
        addresses.push_back(A_FWD0 + 14'(4 * indices[i]));
        addresses.push_back(A_FWD1 + 14'(4 * indices[i]));
        addresses.push_back(A_REV + 14'(4 * indices[i]));
        addresses.push_back(A_XCHG + 14'(8 * indices[i]));
        addresses.push_back(A_XCHG + 14'(8 * indices[i] + 4));
      end
    endfunction

    static task fill_tables();
      bit [13:0] addresses[$];
      filled_addresses(addresses);
      foreach (addresses[i]) begin
        ahb_write(addresses[i], rnd() | 32'h1);
      end
    endtask

    static task check_filled_tables();
      bit [13:0] addresses[$];
      filled_addresses(addresses);
      foreach (addresses[i]) begin
        expect_read(addresses[i]);
      end
    endtask

    // Two logins only, to keep the AHB run short
    static task standard_logins_short();
      bit [7:0] proxy;
      pair_host.delete();
      pair_device.delete();
      pair_proxy.delete();
      login(HOST_H, DEV_A, 16'h7001, proxy);
      add_pair(HOST_H, DEV_A, proxy);
      login(HOST_G, DEV_C, 16'h7003, proxy);
      add_pair(HOST_G, DEV_C, proxy);
    endtask

    // R5: PLOGI, PRLI and LOGO frames with a pause in each of words 0 to 3
    static task word3_pauses();
      bit [7:0] proxy;
      login(HOST_H, DEV_A, 16'h5001, proxy);
      for (int k = 0; k < 4; k++) begin
        int gap = rnd_range(1, 5);
        send_down(els_request(ELS_PLOGI, device_address(DEV_B), {8'h60, 8'(k), 8'h01}, 16'h5100 + 16'(k)), k, gap);
        send_down(els_request(ELS_PRLI, device_address(DEV_B), {8'h61, 8'(k), 8'h01}, 16'h0300 + 16'(k)), k, gap);
        send_down(els_request(ELS_PRLI, device_address(DEV_B), HOST_H, 16'h0310 + 16'(k)), k, gap);
        send_down(els_request(ELS_LOGO, device_address(DEV_C), HOST_H, 16'h5200 + 16'(k)), k, gap);
        send_down(data_frame(device_address(DEV_C), HOST_H, 16'h5200 + 16'(k), 1'b0, 1, 3), k, gap);
      end
      wait_quiet();
      check_counters("R5 pauses");
      check_proxy_registers();
    endtask

    // R4: walk reads racing exchange closes and AHB tracker accesses
    static task walk_races();
      bit [31:0] value;
      bit [7:0] proxy;
      ahb_write(A_WALK_INTERVAL, 32'h0);
      login(HOST_G, DEV_C, 16'h5301, proxy);
      add_pair(HOST_G, DEV_C, proxy);
      fork
        begin
          traffic($realtime + 15000.0, 1'b1, 1'b1, 4, 2);
        end
        for (int i = 0; i < 40; i++) begin
          ahb_read(A_XCHG + 14'(4 * rnd_range(0, 511)), value);
          cycles(rnd_range(3, 30));
        end
      join
      wait_quiet();
      check_tracker();
      check_counters("R4 walk races");
    endtask

    // R8: the elastic FIFOs at several loop clock periods, each wrapping the
    // pointers many times
    static task fifo_ratios();
      real periods[4] = '{12.9, 14.7, 21.3, 25.0};
      foreach (periods[i]) begin
        wait_quiet();
        lrx_period = periods[i];
        ltx_period = periods[3 - i];
        traffic($realtime + 5000.0, 1'b1, 1'b1, 2, 1);
      end
      wait_quiet();
      lrx_period = 18.821;
      ltx_period = 18.821;
    endtask

    static task test_review();
      power_on_reset();
      bring_up(pool_of('{8'h01, 8'h02, 8'h04, 8'h08, 8'h0F, 8'h10, 8'h17}), 5'd31, 16'hFFFF);
      fork
        // R11: scan pins move while scan_en stays low, with no effect
        begin
          while (!traffic_stop) begin
            @(scan_edge);
            drive_scan_in = 8'(rnd());
          end
        end
        begin
          word3_pauses();
          walk_races();
          fifo_ratios();
          check_tracker();
          traffic_stop = 1'b1;
        end
      join
    endtask

    static task run_test(string name);
      case (name)
        "workload": test_workload();
        "capacity": test_capacity();
        "latency": test_latency();
        "resets": test_resets();
        "credits": test_credits();
        "crc": test_crc();
        "tables": test_tables();
        "aging": test_aging();
        "ahb": test_ahb();
        "review": test_review();
        default: begin
          fail($sformatf("unknown run '%s'", name));
        end
      endcase
    endtask
  endclass

endpackage
