// Erlangen-TLP top-level testbench
`timescale 1ns/1ps

module tlp_tb;
  import tlp_tb_pkg::*;
  import tlp_tb_model_pkg::*;
  import tlp_tb_runs_pkg::*;

  // Clocks, resets, scan
  logic clk_core = 1'b0;
  logic clk_lrx = 1'b0;
  logic clk_ltx = 1'b0;
  logic clk_scan = 1'b0;
  wire rst_core_n = drive_rst_core_n;
  wire rst_lrx_n = drive_rst_lrx_n;
  wire rst_ltx_n = drive_rst_ltx_n;
  logic scan_en = 1'b0;
  wire [7:0] scan_in = drive_scan_in;
  wire [7:0] scan_out;

  // Ports
  wire xbi_valid;
  wire [63:0] xbi_data;
  wire [7:0] xbi_ctl;
  wire xbi_ready;
  wire xbo_valid;
  wire [63:0] xbo_data;
  wire [7:0] xbo_ctl;
  wire xbo_ready;
  wire lrx_valid;
  wire [63:0] lrx_data;
  wire [7:0] lrx_ctl;
  wire lrx_credit;
  wire ltx_valid;
  wire [63:0] ltx_data;
  wire [7:0] ltx_ctl;
  wire ltx_ready;
  wire ahb_hsel;
  wire [13:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire ahb_hwrite;
  wire [2:0] ahb_hsize;
  wire [31:0] ahb_hwdata;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  tlp dut (
    .clk_core(clk_core),
    .clk_lrx(clk_lrx),
    .clk_ltx(clk_ltx),
    .clk_scan(clk_scan),
    .rst_core_n(rst_core_n),
    .rst_lrx_n(rst_lrx_n),
    .rst_ltx_n(rst_ltx_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .xbi_valid(xbi_valid),
    .xbi_data(xbi_data),
    .xbi_ctl(xbi_ctl),
    .xbi_ready(xbi_ready),
    .xbo_valid(xbo_valid),
    .xbo_data(xbo_data),
    .xbo_ctl(xbo_ctl),
    .xbo_ready(xbo_ready),
    .lrx_valid(lrx_valid),
    .lrx_data(lrx_data),
    .lrx_ctl(lrx_ctl),
    .lrx_credit(lrx_credit),
    .ltx_valid(ltx_valid),
    .ltx_data(ltx_data),
    .ltx_ctl(ltx_ctl),
    .ltx_ready(ltx_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  tlp_tb_xbar u_xbar (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .xbi_valid(xbi_valid),
    .xbi_data(xbi_data),
    .xbi_ctl(xbi_ctl),
    .xbi_ready(xbi_ready),
    .xbo_valid(xbo_valid),
    .xbo_data(xbo_data),
    .xbo_ctl(xbo_ctl),
    .xbo_ready(xbo_ready)
  );

  tlp_tb_loop u_loop (
    .clk_lrx(clk_lrx),
    .clk_ltx(clk_ltx),
    .rst_lrx_n(rst_lrx_n),
    .rst_ltx_n(rst_ltx_n),
    .rst_core_n(rst_core_n),
    .lrx_valid(lrx_valid),
    .lrx_data(lrx_data),
    .lrx_ctl(lrx_ctl),
    .lrx_credit(lrx_credit),
    .ltx_valid(ltx_valid),
    .ltx_data(ltx_data),
    .ltx_ctl(ltx_ctl),
    .ltx_ready(ltx_ready)
  );

  tlp_tb_ahb u_ahb (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // Edges for the runs to wait on
  always @(posedge clk_core) begin
    -> core_edge;
  end

  always @(negedge clk_core) begin
    -> core_fall;
  end

  always @(posedge clk_lrx) begin
    -> lrx_edge;
  end

  always @(posedge clk_ltx) begin
    -> ltx_edge;
  end

  always @(posedge clk_scan) begin
    -> scan_edge;
  end

  // Clocks start once the run has chosen its periods and phases
  bit clocks_started = 1'b0;
  realtime lrx_phase = 3.1;
  realtime ltx_phase = 7.3;

  initial begin
    wait (clocks_started);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_started);
    #(lrx_phase);
    forever begin
      #(lrx_period / 2.0);
      clk_lrx = ~clk_lrx;
    end
  end

  initial begin
    wait (clocks_started);
    #(ltx_phase);
    forever begin
      #(ltx_period / 2.0);
      clk_ltx = ~clk_ltx;
    end
  end

  initial begin
    wait (clocks_started);
    forever begin
      #20.0;
      clk_scan = ~clk_scan;
    end
  end

  // Watchdog, in simulated time
  realtime watchdog_ns = 4000000.0;

  initial begin
    wait (clocks_started);
    #(watchdog_ns);
    fail($sformatf("watchdog: run '%s' did not finish within %0.0f ns", test_name, watchdog_ns));
    $finish;
  end

  initial begin
    int seed;
    real period;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    verbose = $test$plusargs("verbose");
    seed_random(seed + test_name.len() * 7919 + int'(test_name[0]) * 104729);
    lrx_phase = 0.5 + (rnd() % 1000) / 100.0;
    ltx_phase = 0.5 + (rnd() % 1000) / 100.0;
    model = new();
    tlp_tb_runs::choose_clocks(test_name);
    clocks_started = 1'b1;
    tlp_tb_runs::run_test(test_name);
    tlp_tb_runs::finish_run();
  end

endmodule
