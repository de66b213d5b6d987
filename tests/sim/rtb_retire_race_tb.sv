// Retire race bench
module rtb_retire_race_tb;

  timeunit 1ns;
  timeprecision 100fs;

  `include "rtb_bench.svh"

  localparam realtime NFI_PERIOD = 1.25ns;
  localparam realtime AIM_MARGIN = 20ps;
  localparam realtime CASE_LIMIT = 200us;
  localparam int ERRORS_SHOWN = 3;

  // The nfi reset falls either just after the last data beat of the page was read
  // (LAST_BEAT) or while the page is part way out, its last beat already in the output
  // FIFO (PART_WAY). The page is the given one of the last group sent.
  typedef enum {LAST_BEAT, PART_WAY} cut_t;

  typedef struct {
    bit      low_mode;
    cut_t    cut;
    int      groups;
    int      page;
    realtime offset;
    realtime pointer_delay;
    realtime view_delay;
  } race_case_t;

  // A page is 513 beats, so the output FIFO's write count at the end of the nth page since
  // its reset is n modulo 128. The PART_WAY cases of five groups cut page 68 or 80, where a
  // taken pointer of zero would lie less than 64 beats past the page's end.
  localparam int CASES = 8;
  race_case_t cases [CASES] = '{
    '{1'b1, LAST_BEAT, 1, 15, 0.05ns, 0.40ns, 0.00ns},
    '{1'b1, LAST_BEAT, 1,  7, 0.30ns, 1.25ns, 0.00ns},
    '{1'b1, PART_WAY,  5, 15, 1.00ns, 0.00ns, 1.50ns},
    '{1'b1, PART_WAY,  5,  3, 1.20ns, 0.00ns, 1.00ns},
    '{1'b1, PART_WAY,  5, 15, 0.50ns, 1.25ns, 5.00ns},
    '{1'b0, LAST_BEAT, 1, 15, 0.10ns, 0.90ns, 0.00ns},
    '{1'b0, LAST_BEAT, 1,  9, 0.05ns, 0.50ns, 0.20ns},
    '{1'b0, PART_WAY,  5, 15, 1.00ns, 0.00ns, 2.50ns}
  };

  int errors = 0;
  int case_errors = 0;

  // report the first few failures of each case and count the rest
  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= ERRORS_SHOWN)
      $error("reset-check: error at %0.3f ns: %s", $realtime, message);
  endfunction

  // Core edges fall on 0.2 or 0.7 ps and nfi_clk edges on 0.5 ps. Every reset and wire
  // delay below is whole picoseconds, so nothing lands on a core edge.
  initial #0.1002ns forever #0.4545ns clk_sys = !clk_sys;
  initial #0.6002ns forever #0.8335ns clk_lp = !clk_lp;
  initial #0.3005ns forever #0.625ns nfi_clk = !nfi_clk;
  initial #2.0005ns forever #5ns pclk = !pclk;

  realtime core_edge = 0;
  realtime nfi_edge = 0;

  always @(posedge axi_aclk)
    core_edge = $realtime;

  always @(posedge nfi_clk)
    nfi_edge = $realtime;

  // Delay the taken pointer into the core's synchronizer, and the nfi reset into the core's
  // view of it, by wires that zero-delay simulation lacks.
  realtime pointer_delay = 0;
  realtime view_delay = 0;
  logic [6:0] pointer_late;
  logic view_late;

  always @(dut.u_output_fifo.taken_gray)
    pointer_late <= #(pointer_delay) dut.u_output_fifo.taken_gray;

  always @(dut.nfi_rst_n)
    view_late <= #(view_delay) dut.nfi_rst_n;

  initial begin
    force dut.u_output_fifo.read_gray_sync.d = pointer_late;
    force dut.u_core_sees_nfi.d = view_late;
  end

  // page contents
  function automatic logic [31:0] scramble(logic [31:0] value);
    value = (value ^ (value >> 16)) * 32'h45d9_f3b5;
    value = (value ^ (value >> 13)) * 32'h2c1b_3c6d;
    return value ^ (value >> 16);
  endfunction

  // Half the words are zero, so the pages compress and the core keeps up in low mode.
  function automatic logic [255:0] data_beat(int index, int generation, int beat);
    logic [255:0] data;
    logic [31:0] hash;
    for (int word = 0; word < 4; word++) begin
      hash = scramble({generation[5:0], index[9:0], beat[8:0], word[1:0], 5'd0});
      data[64 * word +: 64] = hash[31] ? 64'h0 : {hash, scramble(hash)};
    end
    return data;
  endfunction

  function automatic logic [255:0] header_beat(int index, logic [15:0] deadline);
    logic [255:0] data = '0;
    data[9:0] = index;
    data[31:16] = deadline;
    return data;
  endfunction

  function automatic int page_index(int group, int page);
    return ((group / 3) << 6) | ((group % 3) << 4) | page;
  endfunction

  // sequencer at wp_in
  typedef struct {
    logic sop;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int index;
    int generation;
    logic [15:0] deadline;
  } page_t;

  beat_t send_queue [$];
  page_t expected [$];

  task automatic queue_group(int group, int generation, logic [15:0] deadline);
    logic [255:0] release_beat = '0;
    for (int page = 0; page < GROUP_PAGES; page++) begin
      send_queue.push_back('{1'b1, header_beat(page_index(group, page), deadline)});
      for (int beat = 0; beat < PAGE_BEATS; beat++)
        send_queue.push_back('{1'b0, data_beat(page_index(group, page), generation, beat)});
      expected.push_back('{page_index(group, page), generation, deadline});
    end
    release_beat[9:4] = ((group / 3) << 2) | (group % 3);
    release_beat[13:12] = 2'd1;
    send_queue.push_back('{1'b1, release_beat});
  endtask

  always @(posedge nfi_clk) begin
    if (wp_in_valid === 1'b1 && wp_in_ready === 1'b1)
      void'(send_queue.pop_front());
    #1ps;
    wp_in_valid = send_queue.size() > 0;
    if (send_queue.size() > 0) begin
      wp_in_sop = send_queue[0].sop;
      wp_in_data = send_queue[0].data;
    end
  end

  // pages at wp_out
  // The reader stops in front of data beat hold_beat of page hold_index. After a wrong
  // header it skips the data beats up to the next header.
  int hold_index = -1;
  int hold_beat = -1;
  bit in_page = 0;
  bit skipping = 0;
  int out_beat = 0;
  int pages_read = 0;
  realtime page_end = 0;

  function automatic bit holding();
    return in_page && expected.size() > 0 && expected[0].index == hold_index && out_beat == hold_beat;
  endfunction

  // A page cut by a reset is delivered again from its header.
  always @(negedge rst_nfi_n or negedge rst_core_n)
    in_page = 0;

  task automatic take_beat();
    page_t page;
    logic [255:0] wanted;

    if (wp_out_sop === 1'b1) begin
      if (in_page)
        fail($sformatf("header %h after %0d data beats of page %h", wp_out_data[31:0], out_beat, expected[0].index));
      in_page = 0;
      skipping = 1;
      if (expected.size() == 0) begin
        fail($sformatf("header %h with no page expected", wp_out_data[31:0]));
      end else if (wp_out_data !== header_beat(expected[0].index, expected[0].deadline)) begin
        fail($sformatf("header %h, expected page %h", wp_out_data[31:0], expected[0].index));
      end else begin
        in_page = 1;
        skipping = 0;
        out_beat = 0;
      end
    end else if (in_page) begin
      page = expected[0];
      wanted = data_beat(page.index, page.generation, out_beat);
      if (wp_out_data !== wanted || wp_out_error !== 1'b0)
        fail($sformatf("page %h beat %0d: word 0 %h error %b, expected %h", page.index, out_beat,
             wp_out_data[63:0], wp_out_error, wanted[63:0]));
      out_beat++;
      if (out_beat == PAGE_BEATS) begin
        void'(expected.pop_front());
        pages_read++;
        page_end = $realtime;
        in_page = 0;
      end
    end else if (!skipping) begin
      fail($sformatf("data beat %h outside a page", wp_out_data[63:0]));
    end
  endtask

  always @(posedge nfi_clk) begin
    if (wp_out_valid === 1'b1 && wp_out_ready === 1'b1)
      take_beat();
    #1ps;
    wp_out_ready = !holding();
  end

  `include "rtb_bench_hmb.svh"

  // APB master
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    logic ready;
    logic error;
    @(posedge pclk);
    apb_transfer(write, address, value, data, ready, error);
    if (ready !== 1'b1 || error !== 1'b0)
      fail($sformatf("APB %s of %h ended with pready %b pslverr %b", write ? "write" : "read", address,
           ready, error));
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    apb_access(1, address, value, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    apb_access(0, address, '0, value);
  endtask

  // wait out the descriptor clear, then configure and start
  task automatic start_block(int group);
    logic [31:0] status;
    realtime limit = $realtime + 5us;

    repeat (4) @(posedge pclk);
    do
      read_register(ADDR_STATUS, status);
    while (status !== STATUS_IDLE && $realtime < limit);
    if (status !== STATUS_IDLE)
      fail($sformatf("STATUS %h after the reset, expected IDLE", status));
    write_register(ADDR_HMB_BASE_LO, 32'h4000_0000);
    write_register(ADDR_HMB_BASE_HI, 32'h0000_0001);
    write_register(ADDR_GROUP_SEL, group);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  function automatic realtime core_edge_after(realtime moment, realtime period);
    realtime next_edge = core_edge;
    while (next_edge <= moment)
      next_edge += period;
    return next_edge;
  endfunction

  // Find the nfi_clk edge t at which to cut, and return just after the edge before it.
  // LAST_BEAT wants a core edge between the core's view of the reset and the pointer of
  // the read at t. PART_WAY wants the core to sample its view of the reset no earlier than
  // a pointer launched on the third nfi_clk edge in reset.
  task automatic aim(race_case_t race, realtime period, output bit found);
    realtime cut_edge;
    realtime view;
    realtime pointer;

    found = 0;
    for (int tries = 0; tries < 8000 && !found; tries++) begin
      @(posedge nfi_clk);
      #2ps;
      cut_edge = nfi_edge + NFI_PERIOD;
      view = cut_edge + race.offset + race.view_delay;
      if (race.cut == LAST_BEAT) begin
        pointer = cut_edge + race.pointer_delay;
        found = core_edge_after(view + AIM_MARGIN, period) < pointer - AIM_MARGIN;
      end else begin
        pointer = cut_edge + 3 * NFI_PERIOD + race.pointer_delay;
        found = core_edge_after(view - AIM_MARGIN, period) > pointer + AIM_MARGIN;
      end
    end
    if (!found)
      fail("no nfi_clk edge gives the order that the case aims at");
  endtask

  // the cases
  task automatic run_case(int number, race_case_t race);
    realtime period = race.low_mode ? 1.667ns : 0.909ns;
    int group = race.groups - 1;
    int cut_index = page_index(group, race.page);
    int pages = GROUP_PAGES * race.groups;
    bit found;
    bit group_held;
    realtime limit;
    realtime cut_time;
    logic [31:0] value;
    logic [31:0] delivered;

    $display("reset-check: case %0d: mode %s, %s page %0d of group %0d (page %0d since the FIFO reset), reset %0.3f ns after the nfi_clk edge, pointer delay %0.3f ns, reset view delay %0.3f ns",
             number, race.low_mode ? "low" : "full", race.cut == LAST_BEAT ? "after the last beat of" : "part way through",
             race.page, group, GROUP_PAGES * group + race.page + 1, race.offset, race.pointer_delay, race.view_delay);

    // reset the whole block in the case's mode and with its wires
    rst_core_n = 0;
    rst_nfi_n = 0;
    rst_apb_n = 0;
    core_clk_sel = race.low_mode;
    pointer_delay = race.pointer_delay;
    view_delay = race.view_delay;
    send_queue.delete();
    expected.delete();
    case_errors = 0;
    skipping = 0;
    pages_read = 0;
    hold_index = -1;
    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_nfi_n = 1;
    rst_apb_n = 1;
    if (core_clk_sel_ack !== core_clk_sel)
      fail($sformatf("core_clk_sel_ack %b after the reset, core_clk_sel %b", core_clk_sel_ack, core_clk_sel));
    start_block(group);

    // send the groups and stop reading in the page to cut
    hold_index = cut_index;
    hold_beat = race.cut == LAST_BEAT ? PAGE_BEATS - 1 : PAGE_BEATS - 30;
    for (int sent = 0; sent < race.groups; sent++)
      queue_group(sent, number, 16'h0100 * (sent + 1));
    limit = $realtime + CASE_LIMIT;
    while (!holding() && $realtime < limit)
      @(posedge nfi_clk);
    if (!holding()) begin
      fail($sformatf("page %h not reached, %0d pages read", cut_index, pages_read));
      return;
    end

    // let the page's last beat into the output FIFO, then cut
    if (race.cut == PART_WAY)
      #1us;
    aim(race, period, found);
    if (!found)
      return;
    if (race.cut == LAST_BEAT) begin
      hold_index = -1;
      wp_out_ready = 1;
    end
    @(posedge nfi_clk);
    cut_time = $realtime;
    #(race.offset);
    rst_nfi_n = 0;
    hold_index = -1;
    if (race.cut == LAST_BEAT && page_end != cut_time)
      fail($sformatf("last beat of page %h not read at %0.3f ns", cut_index, cut_time));
    #(RESET_LENGTH);
    rst_nfi_n = 1;

    // The group must stay held until its last page is read.
    group_held = !(race.cut == LAST_BEAT && race.page == GROUP_PAGES - 1);
    read_register(ADDR_GROUP_STATUS, value);
    if (value[15:0] !== (group_held ? 16'hffff : 16'h0))
      fail($sformatf("GROUP_STATUS %h after the reset, the group should be %s", value, group_held ? "held" : "freed"));

    // every page not fully read comes out again, and no other page
    while (expected.size() > 0 && $realtime < limit)
      @(posedge nfi_clk);
    if (expected.size() > 0)
      fail($sformatf("%0d pages not delivered after the reset, the first page %h", expected.size(), expected[0].index));
    #3us;
    read_register(ADDR_CNT_DELIVERED, delivered);
    if (delivered !== pages || pages_read != pages)
      fail($sformatf("CNT_DELIVERED %0d and %0d pages read, expected %0d of each", delivered, pages_read, pages));
    read_register(ADDR_STATUS, value);
    if (value !== STATUS_RUNNING)
      fail($sformatf("STATUS %h at the end, expected RUNNING with no page held", value));
    $display("reset-check: case %0d: nfi reset at %0.3f ns, %0d pages read, CNT_DELIVERED %0d, %0d errors",
             number, cut_time + race.offset, pages_read, delivered, case_errors);
  endtask

  initial begin
    for (int number = 0; number < CASES; number++)
      run_case(number, cases[number]);
    $display("reset-check: retire_race: %0d cases, %0d errors", CASES, errors);
    $display("reset-check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
