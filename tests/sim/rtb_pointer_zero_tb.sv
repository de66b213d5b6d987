// Pointer zero bench
module rtb_pointer_zero_tb;

  timeunit 1ns;
  timeprecision 100fs;

  `include "rtb_bench.svh"

  localparam realtime CASE_LIMIT = 200us;
  localparam int ERRORS_SHOWN = 3;

  // group 16 is die 5 slot 1, pages 0x150 to 0x15f
  localparam int GROUP = 16;
  localparam int FIRST_PAGE = 10'h150;

  typedef enum logic [11:0] {
    CTRL = 12'h004,
    STATUS = 12'h008,
    HMB_BASE_LO = 12'h010,
    HMB_BASE_HI = 12'h014,
    IRQ_STATUS = 12'h030,
    FIRST_ERROR = 12'h038,
    CNT_DELIVERED = 12'h044,
    CNT_DROPPED = 12'h048,
    CNT_ERRORS = 12'h04c,
    GROUP_SEL = 12'h050
  } register_t;

  localparam logic [31:0] INPUT_ABORT = 32'h10;

  // An nfi reset meets the input FIFO and a core reset the output FIFO, while the other
  // domain's view of the reset is late. The reset falls once the given beat of the given
  // page has passed wp_in (nfi) or wp_out (core), where beat 0 is the header and
  // PAGE_BEATS the last data beat. A drained case waits until the FIFO is empty, with its
  // pointers away from zero, and in an nfi case the sequencer stops at that beat. Beat -1
  // stops the sequencer before the page's header.
  typedef enum {NFI, CORE} domain_t;

  typedef struct {
    domain_t domain;
    bit      low_mode;
    int      page;
    int      beat;
    bit      drained;
    realtime view_delay;
  } zero_case_t;

  zero_case_t cases [10] = '{
    '{NFI,  1'b0,  2,         -1, 1'b1, 4.0ns},
    '{NFI,  1'b0,  3,        300, 1'b1, 5.0ns},
    '{NFI,  1'b0,  5,        200, 1'b0, 4.5ns},
    '{NFI,  1'b1,  1,         -1, 1'b1, 5.0ns},
    '{NFI,  1'b1,  4,        400, 1'b0, 2.0ns},
    '{CORE, 1'b0,  0,          0, 1'b0, 5.0ns},
    '{CORE, 1'b0,  6,        100, 1'b0, 5.0ns},
    '{CORE, 1'b1,  9,        250, 1'b0, 5.0ns},
    '{CORE, 1'b0, 15, PAGE_BEATS, 1'b1, 3.5ns},
    '{CORE, 1'b1, 15, PAGE_BEATS, 1'b1, 2.5ns}
  };

  // count every error and show the first few of each case
  int errors = 0;
  int case_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (++case_errors <= ERRORS_SHOWN)
      $error("reset-check: error at %0.3f ns: %s", $realtime, message);
  endfunction

  // Resets fall on whole picoseconds, away from the core edges (0.2 or 0.7 ps past one)
  // and the nfi_clk edges (0.5 ps past one).
  initial
    fork
      #0.1002ns forever #0.4545ns clk_sys = !clk_sys;
      #0.6002ns forever #0.8335ns clk_lp = !clk_lp;
      #0.3005ns forever #0.625ns nfi_clk = !nfi_clk;
      #2.0005ns forever #5ns pclk = !pclk;
    join

  // Delay the fall of each reset into the other domain's view of it, as a long wire from
  // the reset port would. The view rises with the reset.
  realtime core_view_delay = 0;
  realtime nfi_view_delay = 0;
  logic core_view;
  logic nfi_view;

  always @(dut.nfi_rst_n)
    if (dut.nfi_rst_n === 1'b0)
      core_view <= #(core_view_delay) 1'b0;
    else
      core_view <= dut.nfi_rst_n;

  always @(dut.core_rst_n)
    if (dut.core_rst_n === 1'b0)
      nfi_view <= #(nfi_view_delay) 1'b0;
    else
      nfi_view <= dut.core_rst_n;

  initial begin
    force dut.u_core_sees_nfi.d = core_view;
    force dut.u_nfi_sees_core.d = nfi_view;
  end

  // page contents
  int generation;
  logic [15:0] deadline;

  function automatic logic [255:0] data_beat(int page, int beat);
    logic [63:0] word;
    logic [255:0] data = '0;
    word = {16'(generation), 16'(page), 16'(beat), 16'h2b1d} * 64'h9e37_79b9_7f4a_7c15;
    data[63:0] = word ^ (word >> 29);
    return data;
  endfunction

  function automatic logic [255:0] header_beat(int page);
    logic [255:0] data = '0;
    data[9:0] = FIRST_PAGE + page;
    data[31:16] = deadline;
    return data;
  endfunction

  // sequencer at wp_in
  logic [256:0] send_queue [$];
  int beats_sent = 0;

  task automatic queue_group(int first_page);
    logic [255:0] release_beat = '0;
    for (int page = first_page; page < GROUP_PAGES; page++) begin
      send_queue.push_back({1'b1, header_beat(page)});
      for (int beat = 1; beat <= PAGE_BEATS; beat++)
        send_queue.push_back({1'b0, data_beat(page, beat)});
    end
    release_beat[9:4] = FIRST_PAGE[9:4];
    release_beat[13:12] = 2'd1;
    send_queue.push_back({1'b1, release_beat});
  endtask

  always @(posedge nfi_clk) begin
    if (wp_in_valid === 1'b1 && wp_in_ready === 1'b1) begin
      void'(send_queue.pop_front());
      beats_sent++;
    end
    #1ps;
    wp_in_valid = send_queue.size() > 0;
    if (wp_in_valid)
      {wp_in_sop, wp_in_data} = send_queue[0];
  end

  // Beats that each FIFO really holds. A beat enters when it is written while the read
  // side is out of reset, and every beat goes when the read side enters reset.
  logic [257:0] input_beats [$];
  logic [257:0] output_beats [$];

  always @(posedge nfi_clk)
    if (wp_in_valid === 1'b1 && wp_in_ready === 1'b1 && dut.core_side_rst_n === 1'b1)
      input_beats.push_back({1'b0, wp_in_sop, wp_in_data});

  always @(posedge axi_aclk)
    if (dut.out_valid === 1'b1 && dut.out_ready === 1'b1 && dut.nfi_side_rst_n === 1'b1)
      output_beats.push_back({dut.out_error, dut.out_sop, dut.out_data});

  // compare each beat that leaves a FIFO with the oldest one held
  function automatic void leave(string fifo, ref logic [257:0] held [$], input logic [257:0] beat);
    if (held.size() == 0) begin
      fail($sformatf("%s FIFO gave a beat with none held: sop %b, word 0 %h", fifo, beat[256], beat[63:0]));
      return;
    end
    if (beat !== held[0])
      fail($sformatf("%s FIFO gave sop %b word 0 %h, oldest beat held is sop %b word 0 %h", fifo, beat[256],
                     beat[63:0], held[0][256], held[0][63:0]));
    void'(held.pop_front());
  endfunction

  always @(posedge axi_aclk) begin
    if (dut.core_side_rst_n !== 1'b1) begin
      input_beats.delete();
    end else if (dut.in_valid === 1'b1 && dut.in_ready === 1'b1) begin
      leave("input", input_beats, {1'b0, dut.in_sop, dut.in_data});
    end
  end

  // Count the page requests that start while rst_nfi_n is low.
  int reset_requests = 0;
  bit request_seen = 0;

  always @(posedge axi_aclk) begin
    if (dut.page_req_valid === 1'b1 && !request_seen && rst_nfi_n === 1'b0)
      reset_requests++;
    request_seen = dut.page_req_valid === 1'b1;
  end

  // pages at wp_out
  int pages_due [$];
  int out_beat = -1;
  int beats_out = 0;
  bit lost = 0;

  task automatic read_page_beat();
    if (wp_out_sop === 1'b1) begin
      if (out_beat >= 0)
        fail($sformatf("header %h after %0d data beats of page %h", wp_out_data[31:0], out_beat - 1,
                       FIRST_PAGE + pages_due[0]));
      out_beat = -1;
      lost = 1;
      if (pages_due.size() == 0) begin
        fail($sformatf("header %h with no page due", wp_out_data[31:0]));
      end else if (wp_out_data !== header_beat(pages_due[0])) begin
        fail($sformatf("header %h, page %h due", wp_out_data[31:0], FIRST_PAGE + pages_due[0]));
      end else begin
        out_beat = 1;
        lost = 0;
      end
    end else if (out_beat > 0) begin
      if (wp_out_data !== data_beat(pages_due[0], out_beat) || wp_out_error !== 1'b0)
        fail($sformatf("page %h beat %0d: word 0 %h error %b", FIRST_PAGE + pages_due[0], out_beat,
                       wp_out_data[63:0], wp_out_error));
      if (out_beat++ == PAGE_BEATS) begin
        void'(pages_due.pop_front());
        out_beat = -1;
      end
    end else if (!lost) begin
      fail($sformatf("data beat %h outside a page", wp_out_data[63:0]));
    end
  endtask

  always @(posedge nfi_clk) begin
    if (dut.nfi_side_rst_n !== 1'b1) begin
      output_beats.delete();
    end else if (wp_out_valid === 1'b1) begin
      leave("output", output_beats, {wp_out_error, wp_out_sop, wp_out_data});
      read_page_beat();
      beats_out++;
    end
  end

  `include "rtb_bench_hmb.svh"

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    logic ready;
    logic error;
    @(posedge pclk);
    apb_transfer(write, address, value, data, ready, error);
    if (ready !== 1'b1 || error !== 1'b0)
      fail($sformatf("register %h %s: pready %b, pslverr %b", address, write ? "write" : "read", ready, error));
  endtask

  task automatic write_register(register_t register, logic [31:0] value);
    logic [31:0] unused;
    apb_access(1, register, value, unused);
  endtask

  task automatic expect_register(register_t register, logic [31:0] expected);
    logic [31:0] value;
    apb_access(0, register, '0, value);
    if (value !== expected)
      fail($sformatf("%s %h, expected %h", register.name(), value, expected));
  endtask

  // The pclk domain sees the end of a core reset three pclk cycles late.
  task automatic wait_idle();
    logic [31:0] status;
    repeat (4) @(posedge pclk);
    for (int reads = 0; reads < 125; reads++) begin
      apb_access(0, STATUS, '0, status);
      if (status === STATUS_IDLE)
        return;
    end
    fail($sformatf("STATUS %h after the reset, expected IDLE", status));
  endtask

  // the cases
  task automatic run_case(int number, zero_case_t zero);
    int cut = zero.page * (PAGE_BEATS + 1) + zero.beat + 1;
    string fifo = zero.domain == NFI ? "input" : "output";
    realtime limit = $realtime + CASE_LIMIT;
    realtime fall;
    int held;
    bit cut_page;

    $display("reset-check: case %0d: %s reset, mode %s, %s beat %0d of page %0d%s, reset view %0.1f ns late",
             number, zero.domain == NFI ? "nfi" : "core", zero.low_mode ? "low" : "full",
             zero.domain == NFI ? "wp_in at" : "wp_out at", zero.beat, zero.page,
             zero.drained ? $sformatf(", %s FIFO drained", fifo) : "", zero.view_delay);

    // reset the whole block in the case's mode and with its wire
    rst_core_n = 0;
    rst_nfi_n = 0;
    rst_apb_n = 0;
    core_clk_sel = zero.low_mode;
    core_view_delay = zero.domain == NFI ? zero.view_delay : 0ns;
    nfi_view_delay = zero.domain == CORE ? zero.view_delay : 0ns;
    send_queue.delete();
    pages_due.delete();
    for (int page = 0; page < GROUP_PAGES; page++)
      pages_due.push_back(page);
    generation = number;
    deadline = 16'h0400 + 16'(number);
    case_errors = 0;
    out_beat = -1;
    lost = 0;
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_nfi_n = 1;
    rst_apb_n = 1;

    // configure and start
    wait_idle();
    write_register(HMB_BASE_LO, 32'h6000_0000);
    write_register(HMB_BASE_HI, 32'h0000_0002);
    write_register(GROUP_SEL, GROUP);
    write_register(CTRL, 32'h1);

    // send the group, or for a drained nfi case only the beats up to the cut
    beats_sent = 0;
    beats_out = 0;
    queue_group(0);
    if (zero.domain == NFI && zero.drained)
      send_queue = send_queue[0:cut - 1];

    // reach the cut, then let the FIFO drain if the case asks
    while ((zero.domain == NFI ? beats_sent : beats_out) < cut && $realtime < limit)
      @(posedge nfi_clk);
    if (zero.drained)
      while ((zero.domain == NFI ? input_beats.size() : output_beats.size()) > 0 && $realtime < limit)
        @(posedge nfi_clk);
    if ($realtime >= limit) begin
      fail($sformatf("cut not reached, %0d beats in and %0d out", beats_sent, beats_out));
      return;
    end
    if (zero.drained)
      repeat (40) @(posedge nfi_clk);

    // pulse the reset
    @(posedge nfi_clk);
    #0.4ns;
    fall = $realtime;
    held = zero.domain == NFI ? input_beats.size() : output_beats.size();
    reset_requests = 0;
    if (zero.domain == NFI) begin
      rst_nfi_n = 0;
      send_queue.delete();
    end else begin
      rst_core_n = 0;
    end
    #(RESET_LENGTH);
    rst_nfi_n = 1;
    rst_core_n = 1;

    if (zero.domain == CORE) begin
      // Every page is lost. The block is IDLE, and nothing more comes out.
      pages_due.delete();
      out_beat = -1;
      lost = 0;
      wait_idle();
      #2us;
      $display("reset-check: case %0d: core reset at %0.3f ns with %0d beats in the output FIFO, %0d beats out, %0d errors",
               number, fall, held, beats_out, case_errors);
      return;
    end

    // The sequencer sends again from the page that it had not finished, then the release,
    // and the whole group comes out.
    if (reset_requests != 0)
      fail($sformatf("%0d page requests while rst_nfi_n was low", reset_requests));
    queue_group(zero.page);
    while (pages_due.size() > 0 && $realtime < limit)
      @(posedge nfi_clk);
    if (pages_due.size() > 0)
      fail($sformatf("%0d pages not delivered after the reset, page %h due", pages_due.size(),
                     FIRST_PAGE + pages_due[0]));
    #2us;

    // Only the page that the reset cut is reported.
    cut_page = zero.beat >= 0;
    expect_register(IRQ_STATUS, cut_page ? INPUT_ABORT : 0);
    expect_register(FIRST_ERROR, cut_page ? 32'h8004_0000 | (FIRST_PAGE + zero.page) : 0);
    expect_register(CNT_ERRORS, cut_page);
    expect_register(CNT_DROPPED, 0);
    expect_register(CNT_DELIVERED, GROUP_PAGES);
    expect_register(STATUS, STATUS_RUNNING);
    $display("reset-check: case %0d: nfi reset at %0.3f ns with %0d beats in the input FIFO, %0d page requests during it, %0d errors",
             number, fall, held, reset_requests, case_errors);
  endtask

  initial begin
    foreach (cases[number])
      run_case(number, cases[number]);
    $display("reset-check: pointer_zero: %0d cases, %0d errors", $size(cases), errors);
    $display("reset-check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
