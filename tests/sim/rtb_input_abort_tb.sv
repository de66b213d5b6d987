// Page header flushed by an nfi reset
module rtb_input_abort_tb;

  timeunit 1ns;
  timeprecision 100fs;

  `include "rtb_bench.svh"

  localparam realtime QUIET_LIMIT = 3us;
  localparam realtime IDLE_LIMIT = 5us;
  localparam realtime RUN_LIMIT = 5000us;

  // In mode low the header waits behind up to 66 beats, taken at one a core cycle.
  localparam int FULL_SWEEP = 6;
  localparam int LOW_SWEEP = 100;

  // group 9 is die 3 slot 0, pages 0x0c0 to 0x0cf
  localparam int GROUP = 9;
  localparam int FIRST_PAGE = 10'h0c0;
  localparam int LAST_PAGE = 10'h0cf;
  localparam logic [15:0] DEADLINE = 16'h0340;

  `include "rtb_bench_pages.svh"

  int nfi_edges = 0;
  always @(posedge nfi_clk)
    nfi_edges++;

  function automatic logic [255:0] page_header(int index);
    logic [255:0] data = '0;
    data[9:0] = index;
    data[31:16] = DEADLINE;
    return data;
  endfunction

  // sequencer at wp_in
  beat_t send_queue [$];
  int handed_over [$];
  int watched_page = -1;
  int header_edge = -1;
  int beats_after_header = 0;
  int stalls_before_header = 0;
  bit ready_history [$];
  event header_taken;

  task automatic send_page(int index, int generation);
    send_queue.push_back('{1'b1, page_header(index), index});
    for (int beat = 0; beat < PAGE_BEATS; beat++)
      send_queue.push_back('{1'b0, data_beat(index, generation, beat), index});
  endtask

  task automatic send_release();
    send_queue.push_back('{1'b1, release_header(FIRST_PAGE), -1});
  endtask

  always @(posedge nfi_clk) begin
    ready_history.push_back(wp_in_ready === 1'b1);
    if (ready_history.size() > 64)
      void'(ready_history.pop_front());
    if (wp_in_valid && wp_in_ready === 1'b1 && send_queue.size() > 0) begin
      if (send_queue[0].sop && send_queue[0].page >= 0)
        handed_over.push_back(send_queue[0].page);
      if (send_queue[0].sop && send_queue[0].page == watched_page && header_edge < 0) begin
        header_edge = nfi_edges;
        stalls_before_header = 0;
        foreach (ready_history[position])
          stalls_before_header += !ready_history[position];
        ->header_taken;
      end else if (header_edge >= 0 && !send_queue[0].sop) begin
        beats_after_header++;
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

  // pages at wp_out, each once and in index order
  int expected_generation [int];
  int next_page;
  int out_beat;
  bit in_page;
  int pages_out;
  realtime last_activity;

  always @(posedge nfi_clk) begin
    if (wp_out_valid === 1'b1 && wp_out_ready && rst_nfi_n) begin
      last_activity = $realtime;
      if (wp_out_error !== 1'b0)
        fail($sformatf("wp_out_error %b on beat %0d", wp_out_error, out_beat));
      if (wp_out_sop === 1'b1) begin
        if (in_page)
          fail($sformatf("header %h after %0d data beats", wp_out_data[31:0], out_beat));
        if (next_page > LAST_PAGE)
          fail($sformatf("page %h delivered after the whole group", wp_out_data[9:0]));
        else if (wp_out_data !== page_header(next_page))
          fail($sformatf("header %h, expected page %h", wp_out_data[31:0], next_page));
        in_page = 1;
        out_beat = 0;
      end else if (!in_page) begin
        fail("data beat outside a page");
      end else begin
        if (wp_out_data !== data_beat(next_page, expected_generation[next_page], out_beat))
          fail($sformatf("page %h beat %0d word 0 %h, expected generation %0d", next_page, out_beat,
               wp_out_data[63:0], expected_generation[next_page]));
        out_beat++;
        if (out_beat == PAGE_BEATS) begin
          in_page = 0;
          next_page++;
          pages_out++;
        end
      end
    end
  end

  // host memory buffer
  typedef struct {
    logic [39:0] address;
    int beats;
  } burst_t;

  logic [255:0] hmb [logic [39:0]];
  burst_t write_bursts [$];
  burst_t read_bursts [$];
  logic [255:0] write_data [$];
  int write_beat;
  int read_beat;
  int responses;
  logic [39:0] read_address;

  always @(posedge axi_aclk) begin
    if (!rst_core_n) begin
      hmb.delete();
      write_bursts.delete();
      read_bursts.delete();
      write_data.delete();
      write_beat = 0;
      read_beat = 0;
      responses = 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
    end else begin
      // store write bursts
      if (axi_awvalid && axi_awready)
        write_bursts.push_back('{axi_awaddr, axi_awlen + 1});
      if (axi_wvalid && axi_wready)
        write_data.push_back(axi_wdata);
      while (write_bursts.size() > 0 && write_data.size() > 0) begin
        hmb[write_bursts[0].address + 32 * write_beat] = write_data.pop_front();
        if (++write_beat == write_bursts[0].beats) begin
          void'(write_bursts.pop_front());
          write_beat = 0;
          responses++;
        end
      end

      // answer each burst in order
      if (axi_bvalid && axi_bready)
        responses--;
      axi_bvalid <= responses > 0;

      // return read bursts
      if (axi_arvalid && axi_arready)
        read_bursts.push_back('{axi_araddr, axi_arlen + 1});
      if (axi_rvalid && axi_rready && ++read_beat == read_bursts[0].beats) begin
        void'(read_bursts.pop_front());
        read_beat = 0;
      end
      if (read_bursts.size() > 0) begin
        if (!(axi_rvalid && !axi_rready)) begin
          read_address = read_bursts[0].address + 32 * read_beat;
          axi_rdata <= hmb.exists(read_address) ? hmb[read_address] : '0;
        end
        axi_rvalid <= 1;
        axi_rlast <= read_beat == read_bursts[0].beats - 1;
      end else begin
        axi_rvalid <= 0;
        axi_rlast <= 0;
      end
    end
  end

  `include "rtb_bench_registers.svh"

  // all three resets, then the mode's clock, START and the group selected
  task automatic restart(bit low_mode);
    rst_core_n = 0;
    rst_nfi_n = 0;
    rst_apb_n = 0;
    send_queue.delete();
    core_clk_sel = low_mode;
    wait (core_clk_sel_ack === low_mode);
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_nfi_n = 1;
    rst_apb_n = 1;
    repeat (4) @(posedge pclk);
    wait_register("STATUS after the resets", ADDR_STATUS, '1, 32'h4, 2us);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_GROUP_SEL, GROUP);
    expect_register("STATUS after START", ADDR_STATUS, 32'h1);
  endtask

  // One case: pages 0 to 14 and the release, the header of page 15, and an nfi reset a
  // number of nfi_clk edges after its handshake. In mode full the header follows once
  // pages 0 to 14 are written. In mode low it follows at once and waits behind the beats
  // queued in the input FIFO.
  task automatic run_case(bit low_mode, int delay);
    logic [31:0] irq;
    logic [31:0] first_error;
    int named;
    int beats_in;
    int resend [$];

    case_name = $sformatf("mode %s, reset %0d nfi_clk edges after the header", low_mode ? "low" : "full", delay);
    case_errors = 0;
    cases++;
    restart(low_mode);
    handed_over.delete();
    watched_page = LAST_PAGE;
    header_edge = -1;
    beats_after_header = 0;
    next_page = FIRST_PAGE;
    in_page = 0;
    pages_out = 0;
    for (int index = FIRST_PAGE; index <= LAST_PAGE; index++)
      expected_generation[index] = 0;

    for (int index = FIRST_PAGE; index < LAST_PAGE; index++)
      send_page(index, 0);
    send_release();
    if (!low_mode)
      wait_register("GROUP_STATUS before page 15", ADDR_GROUP_STATUS, '1, 32'h5_7fff, 40us);
    send_page(LAST_PAGE, 0);

    // reset the nfi domain between two edges
    @(header_taken);
    repeat (delay) @(posedge nfi_clk);
    #0.4ns;
    rst_nfi_n = 0;
    beats_in = beats_after_header;
    send_queue.delete();
    #(RESET_LENGTH + $urandom_range(50) * 1ns);
    rst_nfi_n = 1;

    // Send the release again, then the page that FIRST_ERROR names and every page
    // handed over after it.
    send_release();
    repeat (4) @(posedge pclk);
    apb_read(ADDR_IRQ_STATUS, irq);
    apb_read(ADDR_FIRST_ERROR, first_error);
    if (irq[4]) begin
      named = first_error[9:0];
      if (first_error[31] !== 1'b1 || first_error[18:16] !== 3'd4)
        fail($sformatf("INPUT_ABORT with FIRST_ERROR %h", first_error));
      foreach (handed_over[position])
        if (handed_over[position] == named)
          resend = handed_over[position:$];
      if (resend.size() == 0)
        fail($sformatf("INPUT_ABORT names page %h, which was not sent", named));
      foreach (resend[position]) begin
        send_page(resend[position], 1);
        expected_generation[resend[position]] = 1;
      end
    end
    if (irq !== '0)
      apb_write(ADDR_IRQ_STATUS, irq);
    $display("reset-check: case %s: %0d data beats in, %0d of 64 cycles stalled before the header, IRQ_STATUS %h, %0d pages sent again%s",
             case_name, beats_in, stalls_before_header, irq, resend.size(),
             resend.size() > 0 ? $sformatf(" from %h", resend[0]) : "");

    // the whole group comes out, then the drain ends in IDLE
    last_activity = $realtime;
    while (pages_out < 16 && (send_queue.size() > 0 || $realtime - last_activity < QUIET_LIMIT))
      @(posedge nfi_clk);
    if (pages_out != 16)
      fail($sformatf("%0d of 16 pages delivered, next expected %h", pages_out, next_page));
    apb_write(ADDR_CTRL, 32'h2);
    wait_register("STATUS after STOP", ADDR_STATUS, '1, 32'h4, IDLE_LIMIT);
    expect_register("CNT_DELIVERED", ADDR_CNT_DELIVERED, 16);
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
        fail("run time limit");
        $display("reset-check: input_abort: %0d cases, %0d errors", cases, errors);
        $display("reset-check: FAIL");
        $finish;
      end
    join_none

    // sweep the reset over the header and the beats after it
    for (int delay = 0; delay <= FULL_SWEEP; delay++)
      run_case(0, delay);
    for (int delay = 0; delay <= LOW_SWEEP; delay++)
      run_case(1, delay);

    $display("reset-check: input_abort: %0d cases, %0d errors", cases, errors);
    $display("reset-check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
