// Reset X check bench
module rtb_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime RESET_LENGTH = 50ns;
  localparam realtime RR_KNOWN_AT = 20ns;
  // The descriptor clear takes 256 core cycles, 427 ns in mode low.
  localparam realtime SETTLE = 1000ns;
  localparam realtime IDLE_WINDOW = 2000ns;

  localparam logic [31:0] ID_VALUE = 32'h5254_4201;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // clocks, resets and scan
  logic clk_sys = 0;
  logic clk_lp = 0;
  logic nfi_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_clk_sel;
  logic core_clk_sel_ack;
  logic rst_core_n;
  logic rst_nfi_n;
  logic rst_apb_n;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // write path
  logic wp_in_valid = 0;
  logic wp_in_ready;
  logic wp_in_sop = 0;
  logic [255:0] wp_in_data = '0;
  logic wp_out_valid;
  logic wp_out_ready = 1;
  logic wp_out_sop;
  logic wp_out_error;
  logic [255:0] wp_out_data;

  // read-return pass-through
  logic [511:0] rr_in_data = 'x;
  logic [31:0] rr_in_side = 'x;
  logic [511:0] rr_out_data;
  logic [31:0] rr_out_side;

  // AXI
  logic axi_aclk;
  logic [3:0] axi_awid;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awvalid;
  logic axi_awready = 1;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 1;
  logic [3:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;
  logic axi_bvalid = 0;
  logic axi_bready;
  logic [3:0] axi_arid;
  logic [39:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_arvalid;
  logic axi_arready = 1;
  logic [3:0] axi_rid = '0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 0;
  logic axi_rvalid = 0;
  logic axi_rready;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  rtb dut (.*);

  function automatic int plusarg_seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  // run state
  string mode;
  int seed = plusarg_seed();
  realtime release_time;
  bit checking = 0;
  bit idle_checking = 0;
  int samples = 0;
  int errors = 0;
  int error_count [string];
  int rr_cycles = 0;

  // report the first failure of each kind and count the rest
  function automatic void fail(string kind, string message);
    errors++;
    if (!error_count.exists(kind)) begin
      error_count[kind] = 0;
      $error("xcheck: %s at %0.3f ns: %s", kind, $realtime, message);
    end
    error_count[kind]++;
  endfunction

  function automatic void check_known(string name, logic [63:0] value);
    if ($isunknown(value))
      fail({name, " unknown"}, $sformatf("%s = %h", name, value));
  endfunction

  function automatic void check_value(string name, logic [63:0] value, logic [63:0] expected);
    if (value !== expected)
      fail({name, " not idle"}, $sformatf("%s = %h, expected %h", name, value, expected));
  endfunction

  // every output but the data buses
  function automatic void check_control_outputs();
    check_known("core_clk_sel_ack", core_clk_sel_ack);
    check_known("scan_out", scan_out);
    check_known("wp_in_ready", wp_in_ready);
    check_known("wp_out_valid", wp_out_valid);
    check_known("wp_out_sop", wp_out_sop);
    check_known("wp_out_error", wp_out_error);
    check_known("axi_aclk", axi_aclk);
    check_known("axi_awid", axi_awid);
    check_known("axi_awaddr", axi_awaddr);
    check_known("axi_awlen", axi_awlen);
    check_known("axi_awsize", axi_awsize);
    check_known("axi_awburst", axi_awburst);
    check_known("axi_awvalid", axi_awvalid);
    check_known("axi_wstrb", axi_wstrb);
    check_known("axi_wlast", axi_wlast);
    check_known("axi_wvalid", axi_wvalid);
    check_known("axi_bready", axi_bready);
    check_known("axi_arid", axi_arid);
    check_known("axi_araddr", axi_araddr);
    check_known("axi_arlen", axi_arlen);
    check_known("axi_arsize", axi_arsize);
    check_known("axi_arburst", axi_arburst);
    check_known("axi_arvalid", axi_arvalid);
    check_known("axi_rready", axi_rready);
    check_known("apb_pready", apb_pready);
    check_known("apb_pslverr", apb_pslverr);
    check_known("apb_irq", apb_irq);
  endfunction

  // idle levels and the fixed AXI fields
  function automatic void check_idle_outputs();
    check_value("core_clk_sel_ack", core_clk_sel_ack, core_clk_sel);
    check_value("scan_out", scan_out, 8'h00);
    check_value("wp_in_ready", wp_in_ready, 1'b1);
    check_value("wp_out_valid", wp_out_valid, 1'b0);
    check_value("axi_awvalid", axi_awvalid, 1'b0);
    check_value("axi_wvalid", axi_wvalid, 1'b0);
    check_value("axi_arvalid", axi_arvalid, 1'b0);
    check_value("axi_bready", axi_bready, 1'b1);
    check_value("axi_rready", axi_rready, 1'b1);
    check_value("axi_awid", axi_awid, 4'h0);
    check_value("axi_arid", axi_arid, 4'h1);
    check_value("axi_awsize", axi_awsize, 3'b101);
    check_value("axi_arsize", axi_arsize, 3'b101);
    check_value("axi_awburst", axi_awburst, 2'b01);
    check_value("axi_arburst", axi_arburst, 2'b01);
    check_value("axi_wstrb", axi_wstrb, 32'hffff_ffff);
    check_value("apb_pslverr", apb_pslverr, 1'b0);
    check_value("apb_irq", apb_irq, 1'b0);
  endfunction

  // Every valid and ready output is low while its domain is in reset.
  function automatic void check_reset_outputs();
    check_value("wp_in_ready in reset", wp_in_ready, 1'b0);
    check_value("wp_out_valid in reset", wp_out_valid, 1'b0);
    check_value("axi_awvalid in reset", axi_awvalid, 1'b0);
    check_value("axi_wvalid in reset", axi_wvalid, 1'b0);
    check_value("axi_arvalid in reset", axi_arvalid, 1'b0);
    check_value("axi_bready in reset", axi_bready, 1'b0);
    check_value("axi_rready in reset", axi_rready, 1'b0);
    check_value("apb_pready in reset", apb_pready, 1'b0);
  endfunction

  task automatic drive_clock(ref logic clock, input realtime period, input realtime phase);
    #(phase);
    forever begin
      clock = 1;
      #(period / 2);
      clock = 0;
      #(period - period / 2);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  // start every clock at a random phase, hold the resets for the minimum and release each
  // at a random point of the next 2 ns
  initial begin
    realtime core_release;
    realtime nfi_release;
    realtime apb_release;

    if (!$value$plusargs("mode=%s", mode))
      mode = "full";
    void'($urandom(seed));
    if (mode == "full")
      core_clk_sel = 0;
    else if (mode == "low")
      core_clk_sel = 1;
    else
      $fatal(1, "xcheck: unknown mode %s", mode);
    rst_core_n = 0;
    rst_nfi_n = 0;
    rst_apb_n = 0;
    $display("xcheck: mode %s, seed %0d, resets low for %0.1f ns", mode, seed, RESET_LENGTH);
    fork
      drive_clock(clk_sys, 0.909ns, $urandom_range(909) * 1ps);
      drive_clock(clk_lp, 1.667ns, $urandom_range(1667) * 1ps);
      drive_clock(nfi_clk, 1.25ns, $urandom_range(1250) * 1ps);
      drive_clock(pclk, 10ns, $urandom_range(9999) * 1ps);
      drive_clock(scan_clk, 10ns, $urandom_range(9999) * 1ps);
    join_none

    core_release = $urandom_range(2000) * 1ps;
    nfi_release = $urandom_range(2000) * 1ps;
    apb_release = $urandom_range(2000) * 1ps;
    #(RESET_LENGTH - 1ns);
    check_reset_outputs();
    #1ns;
    fork
      #(core_release) rst_core_n = 1;
      #(nfi_release) rst_nfi_n = 1;
      #(apb_release) rst_apb_n = 1;
    join
    release_time = $realtime;
    checking = 1;
    $display("xcheck: resets released by %0.3f ns", release_time);
  end

  // sample the control outputs in the middle of every clock's cycle
  always @(negedge clk_sys or negedge clk_lp or negedge nfi_clk or negedge pclk) begin
    if (checking) begin
      samples++;
      check_control_outputs();
      if (idle_checking)
        check_idle_outputs();
    end
  end

  // A clock output is watched at every change rather than sampled.
  always @(axi_aclk) begin
    if (checking && $isunknown(axi_aclk))
      fail("axi_aclk unknown", "axi_aclk is not 0 or 1");
  end

  // rr_out repeats rr_in exactly two nfi_clk cycles later, from its first known value
  initial begin
    logic [543:0] history [$];
    logic [543:0] expected;
    logic [543:0] observed;

    void'($urandom(seed + 1));
    history = '{544'bx, 544'bx};
    forever begin
      @(negedge nfi_clk);
      expected = history.pop_front();
      observed = {rr_out_side, rr_out_data};
      if ($isunknown(expected) && !$isunknown(observed))
        fail("rr_out early", "rr_out known before rr_in has been known for two nfi_clk cycles");
      if (!$isunknown(expected)) begin
        rr_cycles++;
        if (observed !== expected)
          fail("rr_out mismatch", $sformatf("rr_out_side = %h, expected %h", rr_out_side, expected[543:512]));
      end
      if ($realtime >= RR_KNOWN_AT) begin
        rr_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                      $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        rr_in_side = $urandom;
      end
      history.push_back({rr_in_side, rr_in_data});
    end
  end

  // count the forwarded clock against its source
  int aclk_edges = 0;
  int source_edges = 0;

  always @(posedge axi_aclk) begin
    if (idle_checking)
      aclk_edges++;
  end

  always @(posedge clk_sys) begin
    if (idle_checking && core_clk_sel == 0)
      source_edges++;
  end

  always @(posedge clk_lp) begin
    if (idle_checking && core_clk_sel == 1)
      source_edges++;
  end

  // wait for the core to settle, read ID and STATUS, then watch the idle levels
  initial begin
    logic [31:0] data;
    logic error;

    wait (checking);
    #(SETTLE);
    idle_checking = 1;
    $display("xcheck: idle levels checked from %0.3f ns", $realtime);

    apb_read(ADDR_ID, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      fail("ID read", $sformatf("ID = %h, pslverr %b", data, error));
    apb_read(ADDR_STATUS, data, error);
    if (error !== 1'b0 || data !== 32'h0000_0004)
      fail("STATUS read", $sformatf("STATUS = %h, pslverr %b, expected IDLE only", data, error));
    $display("xcheck: STATUS = %h", data);

    #(IDLE_WINDOW);
    if (source_edges == 0 || aclk_edges < source_edges - 1 || aclk_edges > source_edges + 1)
      fail("axi_aclk rate", $sformatf("%0d axi_aclk edges against %0d of the source", aclk_edges, source_edges));

    foreach (error_count[kind])
      $display("xcheck: %0d x %s", error_count[kind], kind);
    $display("xcheck: mode %s seed %0d: %0d samples, %0d axi_aclk edges, %0d rr_out cycles, %0d errors",
             mode, seed, samples, aclk_edges, rr_cycles, errors);
    if (errors == 0)
      $display("xcheck: PASS");
    else
      $display("xcheck: FAIL");
    $finish;
  end

endmodule
