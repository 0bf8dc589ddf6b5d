// Four-state check of the RTL after reset
`timescale 1ns / 1ps

module xcheck_tb;

  // Resets stay asserted 300 ns, above the specified minimum of 240 ns
  localparam real RESET_NS = 300.0;
  localparam int SETTLE_CYCLES = 200;
  localparam int CHECK_CYCLES = 600;

  logic        clk_core = 1'b0;
  logic        clk_lrx = 1'b0;
  logic        clk_ltx = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_lrx_n = 1'b0;
  logic        rst_ltx_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;

  logic        xbi_valid = 1'b0;
  logic [63:0] xbi_data = 64'd0;
  logic [7:0]  xbi_ctl = 8'h00;
  wire         xbi_ready;
  wire         xbo_valid;
  wire  [63:0] xbo_data;
  wire  [7:0]  xbo_ctl;
  logic        xbo_ready = 1'b1;

  logic        lrx_valid = 1'b0;
  logic [63:0] lrx_data = 64'd0;
  logic [7:0]  lrx_ctl = 8'h00;
  wire         lrx_credit;
  wire         ltx_valid;
  wire  [63:0] ltx_data;
  wire  [7:0]  ltx_ctl;
  logic        ltx_ready = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [13:0] ahb_haddr = 14'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  tlp dut (.*);

  // Clocks at their SDC periods, the loop clocks out of phase with the core
  always #6.25 clk_core = ~clk_core;
  always #20.0 clk_scan = ~clk_scan;
  initial begin
    #3.1;
    forever #9.4105 clk_lrx = ~clk_lrx;
  end
  initial begin
    #7.7;
    forever #9.4105 clk_ltx = ~clk_ltx;
  end

  // Control outputs. Data buses are left out because they are qualified by
  // valid or by a read transfer, and are reported for information only.
  wire [29:0] control = {xbi_ready, xbo_valid, xbo_ctl, lrx_credit, ltx_valid, ltx_ctl,
                         ahb_hreadyout, ahb_hresp, scan_out};
  wire [159:0] data = {xbo_data, ltx_data, ahb_hrdata};

  function automatic string control_names(input logic [29:0] value);
    string names [30];
    string text = "";
    names[29] = "xbi_ready";
    names[28] = "xbo_valid";
    for (int i = 0; i < 8; i++) begin
      names[20 + i] = $sformatf("xbo_ctl[%0d]", i);
      names[10 + i] = $sformatf("ltx_ctl[%0d]", i);
      names[i] = $sformatf("scan_out[%0d]", i);
    end
    names[19] = "lrx_credit";
    names[18] = "ltx_valid";
    names[9] = "ahb_hreadyout";
    names[8] = "ahb_hresp";
    for (int i = 29; i >= 0; i--) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        text = {text, " ", names[i], "=", (value[i] === 1'bz) ? "z" : "x"};
      end
    end
    return text;
  endfunction

  int unknown_cycles = 0;
  int data_unknown_cycles = 0;
  int ready_cycles = 0;
  int credit_pulses = 0;
  string first_unknown = "";

  // One AHB write of CONTROL.ENABLE, so the core comes up once the tables are clear
  task automatic ahb_enable();
    @(negedge clk_core);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = 14'h0004;
    @(negedge clk_core);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd1;
    @(negedge clk_core);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_core);
    end
    ahb_hwdata = 32'd0;
  endtask

  always @(posedge clk_lrx) begin
    if (lrx_credit === 1'b1) begin
      credit_pulses++;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_lrx_n = 1'b1;
    rst_ltx_n = 1'b1;

    repeat (20) @(posedge clk_core);
    ahb_enable();
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(control)) begin
        if (unknown_cycles == 0) begin
          first_unknown = $sformatf("at %0t:%s", $realtime, control_names(control));
        end
        unknown_cycles++;
      end
      if ($isunknown(data)) begin
        data_unknown_cycles++;
      end
      if (xbi_ready === 1'b1) begin
        ready_cycles++;
      end
    end

    $display("xcheck: reset %0.0f ns, %0d core cycles settled, %0d checked", RESET_NS,
             SETTLE_CYCLES + 20, CHECK_CYCLES);
    $display("xcheck: xbi_ready high in %0d cycles, %0d lrx_credit pulses", ready_cycles,
             credit_pulses);
    $display("xcheck: data buses unknown in %0d of %0d cycles (not checked)",
             data_unknown_cycles, CHECK_CYCLES);
    if (unknown_cycles != 0) begin
      $display("xcheck: first unknown control output %s", first_unknown);
      $display("xcheck: FAIL unknown control outputs in %0d of %0d cycles", unknown_cycles,
               CHECK_CYCLES);
    end else begin
      $display("xcheck: PASS 30 control outputs known in %0d of %0d cycles", CHECK_CYCLES,
               CHECK_CYCLES);
    end
    $finish;
  end

endmodule
