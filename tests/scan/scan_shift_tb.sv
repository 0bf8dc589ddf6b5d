// Shift mode flush of the eight scan chains of a netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;

  logic        clk_scan = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  wire         xbi_ready;
  wire         xbo_valid;
  wire  [63:0] xbo_data;
  wire  [7:0]  xbo_ctl;
  wire         lrx_credit;
  wire         ltx_valid;
  wire  [63:0] ltx_data;
  wire  [7:0]  ltx_ctl;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // Functional clocks held low, because the clock muxes select clk_scan, and
  // resets inactive
  tlp dut (
    .clk_core      (1'b0),
    .clk_lrx       (1'b0),
    .clk_ltx       (1'b0),
    .clk_scan      (clk_scan),
    .rst_core_n    (1'b1),
    .rst_lrx_n     (1'b1),
    .rst_ltx_n     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .xbi_valid     (1'b0),
    .xbi_data      (64'd0),
    .xbi_ctl       (8'h00),
    .xbi_ready     (xbi_ready),
    .xbo_valid     (xbo_valid),
    .xbo_data      (xbo_data),
    .xbo_ctl       (xbo_ctl),
    .xbo_ready     (1'b1),
    .lrx_valid     (1'b0),
    .lrx_data      (64'd0),
    .lrx_ctl       (8'h00),
    .lrx_credit    (lrx_credit),
    .ltx_valid     (ltx_valid),
    .ltx_data      (ltx_data),
    .ltx_ctl       (ltx_ctl),
    .ltx_ready     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (14'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // 40 ns shift clock, rising at 20 ns in each period
  always #20.0 clk_scan = ~clk_scan;

  int length [CHAINS];
  int latches [CHAINS];
  int invert [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // Delay at which the output repeats the input over the whole run, or -1
  function automatic int measured_delay(input int chain, input int cycles, input int limit);
    int found;
    int delay;
    int t;
    logic flip;
    found = -1;
    flip = invert[chain][0];
    delay = 0;
    while (found < 0 && delay <= limit) begin
      t = delay;
      while (t < cycles && seen[chain][t] === (sent[chain][t - delay] ^ flip)) begin
        t = t + 1;
      end
      if (t == cycles) begin
        found = delay;
      end
      delay = delay + 1;
    end
    return found;
  endfunction

  initial begin
    int longest;
    int pattern;
    int cycles;
    int failures;
    int value;
    logic [30:0] lfsr [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: ERROR no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("latches%0d=%%d", chain), value));
      latches[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value;
      longest = (length[chain] + latches[chain] > longest) ? length[chain] + latches[chain] : longest;
      lfsr[chain] = 31'h5A5A_0001 + 31'(chain * 7919);
    end

    // A pattern longer than twice the longest chain, then enough cycles for its
    // last bit to reach every output
    pattern = 2 * longest + 16;
    cycles = pattern + longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: ERROR chains too long for the testbench (%0d cycles)", cycles);
      $finish;
    end

    // Inputs change at the falling edge, outputs are sampled just before it
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        sent[chain][t] = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain] = {lfsr[chain][29:0], sent[chain][t]};
        scan_in[chain] = sent[chain][t];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown;
      int wrong;
      int first;
      int delay;
      unknown = 0;
      wrong = 0;
      first = -1;
      if (length[chain] < 0) begin
        delay = measured_delay(chain, cycles, 2 * longest);
        if (delay < 0) begin
          $display("scan_shift: chain %0d has no traced length, and its output never repeats its input",
                   chain);
        end else begin
          $display("scan_shift: chain %0d has no traced length, and its output repeats its input after %0d cycles",
                   chain, delay);
        end
        failures++;
        continue;
      end
      // The output is sampled once per cycle before the input changes, so a bit
      // sent in cycle t appears in cycle t + length
      for (int t = length[chain]; t < cycles; t++) begin
        logic expected;
        expected = sent[chain][t - length[chain]] ^ invert[chain][0];
        if (seen[chain][t] !== 1'b0 && seen[chain][t] !== 1'b1) begin
          unknown++;
          if (first < 0) first = t;
        end else if (seen[chain][t] !== expected) begin
          wrong++;
          if (first < 0) first = t;
        end
      end
      if (unknown != 0 || wrong != 0) begin
        delay = measured_delay(chain, cycles, 2 * longest);
        $display("scan_shift: chain %0d FAILS: %0d unknown and %0d wrong of %0d bits from cycle %0d on, expected delay %0d, measured %0d",
                 chain, unknown, wrong, cycles - length[chain], first, length[chain], delay);
        failures++;
      end else begin
        $display("scan_shift: chain %0d flushes %0d bits with a delay of exactly %0d cycles (%0d lockup latches)",
                 chain, cycles - length[chain], length[chain], latches[chain]);
      end
    end

    if (failures == 0) begin
      $display("scan_shift: RESULT PASS %0d chains, pattern of %0d bits, %0d shift cycles", CHAINS,
               pattern, cycles);
    end else begin
      $display("scan_shift: RESULT FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
