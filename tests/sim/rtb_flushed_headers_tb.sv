// Page headers flushed by an nfi reset: several by one reset, and several resets in one
// run of the core
module rtb_flushed_headers_tb;

  timeunit 1ns;
  timeprecision 100fs;

  `include "rtb_bench.svh"

  localparam realtime QUIET_LIMIT = 3us;
  localparam realtime IDLE_LIMIT = 5us;
  localparam realtime STALL_LIMIT = 20us;
  localparam realtime RUN_LIMIT = 20000us;
  localparam int STALL_CYCLES = 200;

  // group 15 is die 5 slot 0, pages 0x140 to 0x14f
  localparam int GROUP = 15;
  localparam int FIRST_PAGE = 10'h140;
  localparam int LAST_PAGE = 10'h14f;

  `include "rtb_bench_pages.svh"

  // Give each group its own deadline, so that the warm-up groups leave in the order sent.
  function automatic logic [255:0] page_header(int index);
    logic [255:0] data = '0;
    data[9:0] = index;
    data[31:16] = 16'h0100 + 16'(index >> 4);
    return data;
  endfunction

  // sequencer at wp_in
  beat_t send_queue [$];
  int handed_over [$];
  int ready_low_cycles = 0;
  int hold_page = -1;

  // Queue a page header and the given number of data beats, a whole page by default.
  task automatic send_page(int index, int generation, int beats = PAGE_BEATS);
    send_queue.push_back('{1'b1, page_header(index), index});
    for (int beat = 0; beat < beats; beat++)
      send_queue.push_back('{1'b0, data_beat(index, generation, beat), index});
  endtask

  task automatic send_release(int index);
    send_queue.push_back('{1'b1, release_header(index), -1});
  endtask

  always @(posedge nfi_clk) begin
    ready_low_cycles = (wp_in_ready === 1'b1) ? 0 : ready_low_cycles + 1;
    if (wp_in_valid && wp_in_ready === 1'b1 && send_queue.size() > 0) begin
      if (send_queue[0].sop && send_queue[0].page >= 0)
        handed_over.push_back(send_queue[0].page);
      if (send_queue[0].sop && hold_page >= 0 && send_queue[0].page == hold_page) begin
        axi_awready <= 0;
        hold_page = -1;
      end
      void'(send_queue.pop_front());
    end
    #1ps;
    wp_in_valid = send_queue.size() > 0;
    if (wp_in_valid) begin
      wp_in_sop = send_queue[0].sop;
      wp_in_data = send_queue[0].data;
    end
  end

  // Pages at wp_out: each page expected once, the pages of a group in index order.
  int expected_generation [int];
  int next_page_of [int];
  int current_page;
  int out_beat;
  bit in_page;
  int pages_out;
  realtime last_activity;

  int group;

  always @(posedge nfi_clk) begin
    if (wp_out_valid === 1'b1 && wp_out_ready && rst_nfi_n) begin
      last_activity = $realtime;
      if (wp_out_error !== 1'b0)
        fail($sformatf("wp_out_error %b on beat %0d", wp_out_error, out_beat));
      if (wp_out_sop === 1'b1) begin
        group = wp_out_data[9:4];
        if (in_page)
          fail($sformatf("header %h after %0d data beats", wp_out_data[31:0], out_beat));
        if (!next_page_of.exists(group))
          fail($sformatf("header %h of a group not sent", wp_out_data[31:0]));
        else if (next_page_of[group] > (group << 4) + 15)
          fail($sformatf("page %h delivered after the whole group", wp_out_data[9:0]));
        else if (wp_out_data !== page_header(next_page_of[group]))
          fail($sformatf("header %h, expected page %h", wp_out_data[31:0], next_page_of[group]));
        current_page = wp_out_data[9:0];
        in_page = 1;
        out_beat = 0;
      end else if (!in_page) begin
        fail("data beat outside a page");
      end else begin
        if (wp_out_data !== data_beat(current_page, expected_generation[current_page], out_beat))
          fail($sformatf("page %h beat %0d word 0 %h, expected generation %0d", current_page, out_beat,
               wp_out_data[63:0], expected_generation[current_page]));
        out_beat++;
        if (out_beat == PAGE_BEATS) begin
          in_page = 0;
          next_page_of[current_page >> 4] = current_page + 1;
          pages_out++;
        end
      end
    end
  end

  `include "rtb_bench_hmb.svh"

  `include "rtb_bench_registers.svh"

  // Wait until the given number of pages has left at wp_out, or the port has been quiet
  // for the limit with nothing left to send.
  task automatic wait_pages_out(int count);
    last_activity = $realtime;
    while (pages_out < count && (send_queue.size() > 0 || $realtime - last_activity < QUIET_LIMIT))
      @(posedge nfi_clk);
    if (pages_out != count)
      fail($sformatf("%0d of %0d pages delivered", pages_out, count));
  endtask

  // pages delivered since the last core reset, as CNT_DELIVERED counts them
  int delivered_in_run;

  // START again after the STOP that ended the case before, with no reset, so that the
  // header count, the index ring and the slot of ingress carry on from that case
  task automatic start_again();
    send_queue.delete();
    hold_page = -1;
    axi_awready = 1;
    expect_register("STATUS before START", ADDR_STATUS, STATUS_IDLE);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_GROUP_SEL, GROUP);
    expect_register("STATUS after START", ADDR_STATUS, STATUS_RUNNING);
  endtask

  // all three resets, then the mode's clock, START and the group selected
  task automatic restart(bit low_mode);
    rst_core_n = 0;
    rst_nfi_n = 0;
    rst_apb_n = 0;
    send_queue.delete();
    hold_page = -1;
    axi_awready = 1;
    core_clk_sel = low_mode;
    wait (core_clk_sel_ack === low_mode);
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_nfi_n = 1;
    rst_apb_n = 1;
    repeat (4) @(posedge pclk);
    wait_register("STATUS after the resets", ADDR_STATUS, '1, STATUS_IDLE, 2us);
    apb_write(ADDR_IRQ_ENABLE, 32'h7f);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_GROUP_SEL, GROUP);
    expect_register("STATUS after START", ADDR_STATUS, STATUS_RUNNING);
  endtask

  // One case. The warm-up groups (die 0 upward, slot 0) are sent, released and read, so
  // that the header count has passed their headers. Of group 15 the pages before page
  // cut_page - 1 are then sent in full and written. Page cut_page - 1 follows in full with
  // the group's release, and the write address channel is held from the cut page's header
  // on, so that the zero fill of the cut page waits for the staging banks. Page cut_page and the next flushed - 1 pages
  // each get their header and cut_beats data beats, so each is cut by the next header,
  // and the last page gets its header and as many beats as wp_in takes. Page cut_page is
  // reported and its report cleared, then the nfi domain is reset. The sequencer then
  // does its duties: the release again, page cut_page again for its own report, and the
  // page that FIRST_ERROR names with every page whose header was sent after it. With
  // same_run set, the case follows the case before in the same run of the core: no reset
  // but the nfi reset, and the mode is the one of that case.
  task automatic run_case(bit low_mode, int warm_groups, int flushed, int cut_beats, bit same_run = 0);
    logic [31:0] irq;
    logic [31:0] first_error;
    int cut_page = LAST_PAGE - flushed;
    int named;
    int in_flight;
    int resend [$];
    int warm_die;
    realtime stall_start;

    case_name = $sformatf("mode %s, %0d warm-up groups, %0d headers after a page cut at %0d beats%s",
                          low_mode ? "low" : "full", warm_groups, flushed, cut_beats,
                          same_run ? ", same core run as the case before" : "");
    case_errors = 0;
    cases++;
    if (same_run) begin
      start_again();
    end else begin
      restart(low_mode);
      delivered_in_run = 0;
    end
    handed_over.delete();
    next_page_of.delete();
    in_page = 0;
    pages_out = 0;

    // warm-up groups, sent and read in full
    warm_die = 0;
    for (int group = 0; group < warm_groups; group++) begin
      if (warm_die == 5)
        warm_die++;
      next_page_of[warm_die << 2] = warm_die << 6;
      for (int index = warm_die << 6; index < (warm_die << 6) + GROUP_PAGES; index++) begin
        expected_generation[index] = 0;
        send_page(index, 0);
      end
      send_release(warm_die << 6);
      warm_die++;
    end
    wait_pages_out(GROUP_PAGES * warm_groups);

    // group 15 up to the cut page, written, then the write address channel held
    next_page_of[FIRST_PAGE >> 4] = FIRST_PAGE;
    for (int index = FIRST_PAGE; index <= LAST_PAGE; index++)
      expected_generation[index] = (index >= cut_page) ? 1 : 0;
    for (int index = FIRST_PAGE; index < cut_page - 1; index++)
      send_page(index, 0);
    wait_register("GROUP_STATUS before the held write", ADDR_GROUP_STATUS, 32'h1_ffff,
                  (32'h1 << (cut_page - 1 - FIRST_PAGE)) - 1, 60us);
    hold_page = cut_page;
    send_page(cut_page - 1, 0);
    send_release(FIRST_PAGE);

    // the cut page, the pages cut after it, and the last page until wp_in stalls
    for (int index = cut_page; index < LAST_PAGE; index++)
      send_page(index, 0, cut_beats);
    send_page(LAST_PAGE, 0);
    stall_start = $realtime;
    while (ready_low_cycles < STALL_CYCLES && $realtime - stall_start < STALL_LIMIT)
      @(posedge nfi_clk);
    if (ready_low_cycles < STALL_CYCLES)
      fail("wp_in never stalled with the write address channel held");

    // the first cut is reported, and software clears it
    wait_register("IRQ_STATUS after the cut", ADDR_IRQ_STATUS, '1, 32'h10, STALL_LIMIT);
    expect_register("FIRST_ERROR after the cut", ADDR_FIRST_ERROR, 32'h8004_0000 | cut_page);
    apb_write(ADDR_IRQ_STATUS, 32'h10);

    // reset the nfi domain between two edges
    in_flight = 7'(dut.header_count - dut.u_spill_path.u_ingress.headers_taken);
    @(posedge nfi_clk);
    #0.4ns;
    rst_nfi_n = 0;
    send_queue.delete();
    #(RESET_LENGTH + $urandom_range(50) * 1ns);
    rst_nfi_n = 1;
    @(posedge axi_aclk);
    axi_awready <= 1;

    // the sequencer's duties after the reset
    send_release(FIRST_PAGE);
    repeat (4) @(posedge pclk);
    apb_read(ADDR_IRQ_STATUS, irq);
    apb_read(ADDR_FIRST_ERROR, first_error);
    send_page(cut_page, 1);
    if (irq !== 32'h10)
      fail($sformatf("IRQ_STATUS %h after the reset, expected 00000010", irq));
    if (irq[4]) begin
      named = first_error[9:0];
      if (first_error[31] !== 1'b1 || first_error[18:16] !== 3'd4)
        fail($sformatf("INPUT_ABORT with FIRST_ERROR %h", first_error));
      if (named != cut_page + 1)
        fail($sformatf("FIRST_ERROR names page %h, the first header flushed was page %h", named, cut_page + 1));
      foreach (handed_over[position])
        if (handed_over[position] == named)
          resend = handed_over[position:$];
      if (resend.size() == 0)
        fail($sformatf("INPUT_ABORT names page %h, which was not sent", named));
      foreach (resend[position])
        send_page(resend[position], 1);
    end
    if (irq !== '0)
      apb_write(ADDR_IRQ_STATUS, irq);
    $display("reset-check: case %s: %0d page headers in flight at the reset, FIRST_ERROR %h, %0d pages sent again%s",
             case_name, in_flight, first_error, resend.size(),
             resend.size() > 0 ? $sformatf(" from %h", resend[0]) : "");
    if (in_flight != flushed)
      fail($sformatf("%0d page headers in flight at the reset, the case needs %0d", in_flight, flushed));

    // the whole group comes out, then the drain ends in IDLE
    wait_pages_out(GROUP_PAGES * (warm_groups + 1));
    apb_write(ADDR_CTRL, 32'h2);
    wait_register("STATUS after STOP", ADDR_STATUS, '1, STATUS_IDLE, IDLE_LIMIT);
    delivered_in_run += GROUP_PAGES * (warm_groups + 1);
    expect_register("CNT_DELIVERED", ADDR_CNT_DELIVERED, delivered_in_run);
    expect_register("CNT_DROPPED", ADDR_CNT_DROPPED, 0);
    expect_register("GROUP_STATUS at the end", ADDR_GROUP_STATUS, 0);
    expect_register("IRQ_STATUS at the end", ADDR_IRQ_STATUS, 0);
    $display("reset-check: case %s: %0d pages out by %0.3f ns, %0d errors", case_name, pages_out, $realtime,
             case_errors);
  endtask

  // advance the time kept for the quiet check while the sequencer still sends
  always @(posedge nfi_clk)
    if (send_queue.size() > 0)
      last_activity = $realtime;

  initial begin
    fork
      begin
        #(RUN_LIMIT);
        fail($sformatf("run time limit, %0d beats left to send, %0d pages out, wp_in_ready %b, axi_awready %b",
                       send_queue.size(), pages_out, wp_in_ready, axi_awready));
        $display("reset-check: flushed_headers: %0d cases, %0d errors", cases, errors);
        $display("reset-check: FAIL");
        $finish;
      end
    join_none

    // one header flushed, then several, in both modes
    run_case(0, 0, 1, 10);
    run_case(0, 0, 2, 10);
    run_case(0, 0, 3, 10);
    run_case(0, 0, 5, 10);
    run_case(1, 0, 2, 10);
    run_case(1, 0, 5, 10);

    // header-only pages, so that the flushed headers fill part of the input FIFO
    run_case(0, 0, 14, 0);
    run_case(1, 0, 14, 0);

    // The header indices are kept in 66 slots and counted modulo 128. After four groups
    // the flushed headers straddle the slots' wrap, and after seven the count's.
    run_case(0, 4, 14, 0);
    run_case(1, 7, 14, 0);

    // Put the first flushed header into each of the 66 slots in turn. A case that ends on
    // slot s takes 16 headers for each warm-up group and 16 - flushed before the flush, so
    // each slot comes from the smallest such count that is s modulo 66.
    for (int slot = 0; slot < 66; slot++) begin
      int count = (slot % 16 >= 2) ? slot : slot + 66;
      int flushed = 16 - count % 16;
      run_case(slot % 2, count / 16, flushed, (flushed <= 5) ? 10 : 0);
    end

    // Several nfi resets in one run of the core, with no core reset between them. Each flush
    // steps the count and the slot of ingress past the headers it flushed, and the next flush
    // reads its first header from where that step ended, after the headers taken since.
    // The first flush of each run comes after headers were taken, so the step starts from
    // a count and a slot that are not zero, and the headers of each run pass both the 66
    // slots and the 128 of the count.
    run_case(0, 0, 5, 10);
    run_case(0, 0, 3, 10, 1);
    run_case(0, 1, 2, 10, 1);
    run_case(0, 2, 14, 0, 1);
    run_case(0, 0, 1, 10, 1);
    run_case(1, 2, 5, 10);
    run_case(1, 0, 14, 0, 1);
    run_case(1, 3, 7, 0, 1);
    run_case(1, 0, 2, 10, 1);

    $display("reset-check: flushed_headers: %0d cases, %0d errors", cases, errors);
    $display("reset-check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
