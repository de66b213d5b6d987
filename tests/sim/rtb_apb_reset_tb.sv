// APB access and reset bench
module rtb_apb_reset_tb;

  timeunit 1ns;
  timeprecision 10fs;

  // The block runs in full mode with no page, so the AXI port stays quiet.
  `include "rtb_bench.svh"

  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime RUN_LIMIT = 150us;
  localparam int SWEEP_LAST_NS = 70;
  // The pclk domain sees a core reset on the second pclk edge after it falls, since no
  // synchronizer resolves late in simulation. An access whose apb_pready rises on one of
  // those edges may complete as usual.
  localparam realtime CORE_RESET_SEEN = 2 * PCLK_PERIOD;

  localparam logic [31:0] CUT_GROUP = 32'd7;
  localparam logic [31:0] RUN_GROUP = 32'd21;
  localparam logic [31:0] RUN_IRQ_ENABLE = 32'h2a;
  localparam logic [31:0] CUT_IRQ_ENABLE = 32'h55;

  // Rising edges fall on half picoseconds and resets move on quarter picoseconds, so a
  // reset never meets an edge.
  initial begin
    fork
      run_clock(clk_sys, 0.909ns, 0.2005ns);
      run_clock(clk_lp, 1.667ns, 0.7005ns);
      run_clock(nfi_clk, 1.25ns, 0.3005ns);
      run_clock(pclk, PCLK_PERIOD, 3.0005ns);
    join_none
  end

  // results
  int cases = 0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("reset-check: error at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish();
    $display("reset-check: apb_reset: %0d cases, %0d errors", cases, errors);
    $display("reset-check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    #(RUN_LIMIT);
    fail($sformatf("run not finished after %0.0f ns", RUN_LIMIT));
    finish();
  end

  // APB master
  // Call it right after a pclk edge, which starts the setup phase. ready_time is the edge
  // at which the master sees apb_pready.
  realtime ready_time;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error);
    logic ready;
    apb_transfer(write, address, value, data, ready, error);
    ready_time = $realtime;
    if (ready !== 1'b1)
      fail($sformatf("no apb_pready for %h after 100 pclk cycles", address));
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    logic error;
    @(posedge pclk);
    apb_access(0, address, '0, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s read %h with pslverr %b, expected %h", name, data, error, expected));
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] value, logic expected_error);
    logic [31:0] data;
    logic error;
    @(posedge pclk);
    apb_access(1, address, value, data, error);
    if (error !== expected_error)
      fail($sformatf("%s write of %h ended with pslverr %b, expected %b", name, value, error, expected_error));
  endtask

  // Wait until the pclk domain sees the core out of reset (three pclk cycles).
  task automatic wait_core_registers();
    wait (rst_core_n === 1'b1);
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_status(logic [31:0] expected);
    logic [31:0] data;
    logic error;
    for (int tries = 0; tries < 100; tries++) begin
      @(posedge pclk);
      apb_access(0, ADDR_STATUS, '0, data, error);
      if (error === 1'b0 && data === expected)
        return;
    end
    fail($sformatf("STATUS %h with pslverr %b, expected %h", data, error, expected));
  endtask

  // Pulse rst_apb_n from a point inside a pclk cycle, then return at the edge that
  // begins the given cycle after the pclk domain leaves reset. Cycle 1 is the first
  // cycle out of reset, and cycle 0 the last one in reset.
  task automatic pulse_apb_reset(realtime length, int cycle);
    @(posedge pclk);
    #(3.00025ns);
    rst_apb_n = 0;
    #(length);
    rst_apb_n = 1;
    repeat (1 + cycle) @(posedge pclk);
  endtask

  // a core register read in the first cycles after an APB reset
  task automatic read_after_apb_reset(realtime length, int cycle, string name, logic [11:0] address,
                                      logic [31:0] expected);
    logic [31:0] data;
    logic error;
    pulse_apb_reset(length, cycle);
    apb_access(0, address, '0, data, error);
    cases++;
    $display("reset-check: case APB reset %0.0f ns, %s read in cycle %0d: prdata %h, pslverr %b",
             length, name, cycle, data, error);
    if (error !== 1'b0 || data !== expected)
      fail($sformatf("%s read in cycle %0d after an APB reset gave %h with pslverr %b, expected %h",
                     name, cycle, data, error, expected));
  endtask

  // A configuration write in the first cycle after an APB reset is judged by the core state.
  task automatic config_write_after_apb_reset(bit idle);
    logic [31:0] data;
    logic error;
    pulse_apb_reset(60ns, 1);
    apb_access(1, ADDR_HMB_BASE_LO, 32'h6e00_0000, data, error);
    cases++;
    $display("reset-check: case APB reset 60 ns while %s, HMB_BASE_LO write in cycle 1: pslverr %b",
             idle ? "IDLE" : "RUNNING", error);
    if (error !== !idle)
      fail($sformatf("HMB_BASE_LO write in cycle 1 after an APB reset while %s ended with pslverr %b",
                     idle ? "IDLE" : "RUNNING", error));
    expect_read("HMB_BASE_LO", ADDR_HMB_BASE_LO, idle ? 32'h6e00_0000 : 32'h0);
  endtask

  // nfi reset alone: wp_in_ready rises on the third nfi_clk edge after rst_nfi_n rises.
  task automatic nfi_reset_alone(realtime length);
    logic [5:0] ready_at_edges;
    @(posedge nfi_clk);
    #(0.50025ns);
    rst_nfi_n = 0;
    #(length);
    rst_nfi_n = 1;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge nfi_clk);
      ready_at_edges[edge_count - 1] = wp_in_ready;
    end
    cases++;
    $display("reset-check: case nfi reset %0.0f ns alone: wp_in_ready %b before nfi_clk edges 6 to 1 after the release",
             length, ready_at_edges);
    if (ready_at_edges !== 6'b111000)
      fail($sformatf("wp_in_ready %b before nfi_clk edges 6 to 1 after an nfi reset, expected 111000",
                     ready_at_edges));
  endtask

  // The core view of the nfi reset must not report one after a core reset alone.
  int discards = 0;

  always @(posedge dut.fill_discard)
    discards++;

  // an access cut by a core reset that falls offset_ns after the setup phase
  logic [31:0] irq_enable_written;
  realtime irq_enable_time;

  always @(dut.u_core_regs.irq_enable)
    if (dut.u_core_regs.irq_enable === CUT_IRQ_ENABLE[6:0]) begin
      irq_enable_written = CUT_IRQ_ENABLE;
      irq_enable_time = $realtime;
    end

  int named_errors = 0;
  int named_completed = 0;

  task automatic cut_access(bit write, int offset_ns);
    string name = write ? "IRQ_ENABLE write" : "GROUP_SEL read";
    logic [11:0] address = write ? ADDR_IRQ_ENABLE : ADDR_GROUP_SEL;
    logic [31:0] data;
    logic error;
    realtime setup_time;
    realtime fall_time;
    realtime ready_rise;
    bit missed_allowed;

    wait_core_registers();
    if (write)
      expect_write("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h0, 1'b0);
    else
      expect_write("GROUP_SEL", ADDR_GROUP_SEL, CUT_GROUP, 1'b0);
    irq_enable_written = 'x;

    // start the access and the reset
    @(posedge pclk);
    setup_time = $realtime;
    fall_time = setup_time + offset_ns * 1ns + 0.25ps;
    fork
      begin
        #(fall_time - $realtime);
        rst_core_n = 0;
        #(RESET_LENGTH);
        rst_core_n = 1;
      end
    join_none
    apb_access(write, address, CUT_IRQ_ENABLE, data, error);
    wait fork;

    // judge the response against the time the reset fell
    cases++;
    ready_rise = ready_time - PCLK_PERIOD;
    missed_allowed = fall_time > ready_rise - CORE_RESET_SEEN;
    $display("reset-check: case %s, core reset %0d ns after setup: pready from %0.0f ns, prdata %h, pslverr %b",
             name, offset_ns, ready_rise - setup_time, data, error);
    // count the resets that fell while apb_pready was low, 30 to 60 ns after setup
    if (offset_ns >= 30 && offset_ns <= 60 && fall_time < ready_rise) begin
      if (error === 1'b1)
        named_errors++;
      else
        named_completed++;
    end
    if (error === 1'b1) begin
      if (fall_time > ready_rise)
        fail($sformatf("%s ended with pslverr although the core reset fell after apb_pready rose", name));
      if (!write && data !== 32'h0)
        fail($sformatf("%s ended with pslverr and prdata %h", name, data));
    end else if (error === 1'b0) begin
      if (!missed_allowed)
        fail($sformatf("%s completed without pslverr, core reset %0.1f ns before apb_pready rose",
                       name, ready_rise - fall_time));
      if (!write && data !== CUT_GROUP)
        fail($sformatf("%s completed without pslverr and prdata %h, expected %h", name, data, CUT_GROUP));
      if (write && (irq_enable_written !== CUT_IRQ_ENABLE || irq_enable_time > fall_time))
        fail($sformatf("%s completed without pslverr, but IRQ_ENABLE did not take %h before the reset",
                       name, CUT_IRQ_ENABLE));
    end else begin
      fail($sformatf("%s ended with pslverr %b", name, error));
    end
  endtask

  // the run
  initial begin
    int discards_before;

    // power-up
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_nfi_n = 1;
    rst_apb_n = 1;
    wait_core_registers();
    expect_read("ID", ADDR_ID, ID_VALUE);
    wait_status(STATUS_IDLE);

    // configuration write right after an APB reset, IDLE then RUNNING
    config_write_after_apb_reset(1);
    expect_write("CTRL", ADDR_CTRL, 32'h1, 1'b0);
    wait_status(STATUS_RUNNING);
    config_write_after_apb_reset(0);

    // core registers right after an APB reset
    expect_write("GROUP_SEL", ADDR_GROUP_SEL, RUN_GROUP, 1'b0);
    expect_write("IRQ_ENABLE", ADDR_IRQ_ENABLE, RUN_IRQ_ENABLE, 1'b0);
    for (int length_ns = 50; length_ns <= 70; length_ns += 10)
      for (int cycle = 0; cycle <= 3; cycle++) begin
        read_after_apb_reset(length_ns * 1ns, cycle, "GROUP_SEL", ADDR_GROUP_SEL, RUN_GROUP);
        read_after_apb_reset(length_ns * 1ns, cycle, "IRQ_ENABLE", ADDR_IRQ_ENABLE, RUN_IRQ_ENABLE);
      end
    expect_read("STATUS", ADDR_STATUS, STATUS_RUNNING);

    // nfi reset alone while RUNNING
    nfi_reset_alone(50ns);
    nfi_reset_alone(70ns);
    expect_read("STATUS", ADDR_STATUS, STATUS_RUNNING);

    // core register accesses cut by a core reset alone
    discards_before = discards;
    for (int offset_ns = 0; offset_ns <= SWEEP_LAST_NS; offset_ns++) begin
      cut_access(0, offset_ns);
      cut_access(1, offset_ns);
    end
    $display("reset-check: case core reset 30 to 60 ns after setup with apb_pready low: %0d ended with pslverr, %0d completed",
             named_errors, named_completed);
    cases++;
    $display("reset-check: case %0d core resets alone: %0d nfi reset discards", 2 * (SWEEP_LAST_NS + 1),
             discards - discards_before);
    if (discards != discards_before)
      fail($sformatf("the core treated %0d core resets alone as nfi resets", discards - discards_before));

    finish();
  end

endmodule
