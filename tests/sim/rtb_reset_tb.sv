// Reset and restart bench
module rtb_reset_tb;

  timeunit 1ns;
  timeprecision 100fs;

  `include "rtb_bench.svh"

  localparam realtime RUN_LIMIT = 200us;

  localparam logic [6:0] IRQ_DROP = 7'h01;
  localparam logic [6:0] IRQ_INPUT_ABORT = 7'h10;
  localparam logic [39:0] WINDOW_BYTES = 40'h180_0000;

  // run settings
  string reset_case;
  string mode;
  string start;
  int seed;
  int errors = 0;
  int error_count [string];
  bit checking = 0;
  int resets_applied = 0;
  int known_samples = 0;
  int closed_samples = 0;

  // report the first failure of each kind and count the rest
  function automatic void fail(string kind, string message);
    errors++;
    if (!error_count.exists(kind)) begin
      error_count[kind] = 0;
      $error("reset-check: error at %0.3f ns: %s: %s", $realtime, kind, message);
    end
    error_count[kind]++;
  endfunction

  function automatic void expect_value(string name, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail({name, " value"}, $sformatf("%s = %h, expected %h", name, value, expected));
  endfunction

  // page contents

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    return value ^ (value >> 16);
  endfunction

  // Half the words are zero and a quarter repeat a word of the page, so the
  // chunks take every code of the format.
  function automatic logic [63:0] page_word(int index, int generation, int word);
    logic [31:0] hash;
    hash = mix(seed * 32'h9e37_79b9 ^ (index << 12) ^ (generation << 24) ^ word);
    case (hash[1:0])
      2'd0, 2'd1: return 64'h0;
      2'd2: return {32'hc0de_0000 | index, 32'(hash[5:2])};
      default: return {mix(hash), mix(~hash)};
    endcase
  endfunction

  function automatic logic [255:0] page_beat(int index, int generation, int beat);
    logic [255:0] data;
    for (int word = 0; word < 4; word++)
      data[64 * word +: 64] = page_word(index, generation, 4 * beat + word);
    return data;
  endfunction

  function automatic logic [255:0] page_header(int index, logic [15:0] deadline);
    logic [255:0] data = '0;
    data[9:0] = index;
    data[31:16] = deadline;
    return data;
  endfunction

  function automatic logic [255:0] release_header(int group_field);
    logic [255:0] data = '0;
    data[9:4] = group_field;
    data[13:12] = 2'd1;
    return data;
  endfunction

  // reset views
  // Rising edges fall on half picoseconds and resets move on quarter picoseconds, so a reset
  // never meets an edge. A domain is in reset until two edges of its own clock after its
  // input rises. The nfi ports may close up to three nfi_clk edges after rst_core_n falls, and
  // open two nfi_clk edges after the core has left reset.
  int core_edges = 0;
  int nfi_edges = 0;
  int apb_edges = 0;
  int nfi_core_reset_edges = 3;
  int nfi_core_run_edges = 0;
  bit core_in_reset;
  bit apb_in_reset;
  bit nfi_closed;

  assign core_in_reset = !rst_core_n || core_edges < 2;
  assign apb_in_reset = !rst_apb_n || apb_edges < 2;
  assign nfi_closed = !rst_nfi_n || nfi_edges < 2 || (core_in_reset && nfi_core_reset_edges >= 3)
                      || (!core_in_reset && nfi_core_run_edges < 2);

  always @(posedge axi_aclk or negedge rst_core_n)
    if (!rst_core_n)
      core_edges <= 0;
    else if (core_edges < 1000)
      core_edges <= core_edges + 1;

  always @(posedge pclk or negedge rst_apb_n)
    if (!rst_apb_n)
      apb_edges <= 0;
    else if (apb_edges < 1000)
      apb_edges <= apb_edges + 1;

  always @(posedge nfi_clk or negedge rst_nfi_n)
    if (!rst_nfi_n)
      nfi_edges <= 0;
    else if (nfi_edges < 1000)
      nfi_edges <= nfi_edges + 1;

  always @(posedge nfi_clk) begin
    if (core_in_reset) begin
      nfi_core_run_edges <= 0;
      if (nfi_core_reset_edges < 1000)
        nfi_core_reset_edges <= nfi_core_reset_edges + 1;
    end else begin
      nfi_core_reset_edges <= 0;
      if (nfi_core_run_edges < 1000)
        nfi_core_run_edges <= nfi_core_run_edges + 1;
    end
  end

  // outputs in reset and after it
  // Flops reset synchronously, so at power-up an output holds its start value up to the first
  // edge of its clock. The levels in reset are checked from the second edge on.
  int nfi_power_edges = 0;
  int core_power_edges = 0;
  int apb_power_edges = 0;

  always @(posedge nfi_clk) begin
    nfi_power_edges++;
    if (nfi_closed && nfi_power_edges > 1) begin
      closed_samples++;
      if (wp_in_ready !== 1'b0)
        fail("wp_in_ready in reset", $sformatf("wp_in_ready = %b while the nfi ports are closed", wp_in_ready));
      if (wp_out_valid !== 1'b0)
        fail("wp_out_valid in reset", $sformatf("wp_out_valid = %b while the nfi ports are closed", wp_out_valid));
    end
    if (checking) begin
      known_samples++;
      if ($isunknown({wp_in_ready, wp_out_valid}))
        fail("nfi control unknown", $sformatf("wp_in_ready = %b, wp_out_valid = %b", wp_in_ready, wp_out_valid));
      if (wp_out_valid === 1'b1 && $isunknown({wp_out_sop, wp_out_error}))
        fail("wp_out sop or error unknown", $sformatf("wp_out_sop = %b, wp_out_error = %b", wp_out_sop, wp_out_error));
    end
  end

  always @(posedge axi_aclk) begin
    core_power_edges++;
    if (core_in_reset && core_power_edges > 1) begin
      closed_samples++;
      if ({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} !== 5'b0)
        fail("AXI valid or ready in reset", $sformatf("awvalid %b wvalid %b arvalid %b bready %b rready %b",
             axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
    end
    if (checking) begin
      known_samples++;
      if ($isunknown({axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready}))
        fail("AXI control unknown", $sformatf("awvalid %b wvalid %b arvalid %b bready %b rready %b",
             axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready));
      if (!core_in_reset && core_edges >= 4 && {axi_bready, axi_rready} !== 2'b11)
        fail("AXI bready or rready low", $sformatf("bready %b rready %b out of reset", axi_bready, axi_rready));
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}))
        fail("AXI AW fields unknown", $sformatf("awaddr %h awlen %h", axi_awaddr, axi_awlen));
      if (axi_wvalid === 1'b1 && $isunknown({axi_wlast, axi_wstrb}))
        fail("AXI W fields unknown", $sformatf("wlast %b wstrb %h", axi_wlast, axi_wstrb));
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}))
        fail("AXI AR fields unknown", $sformatf("araddr %h arlen %h", axi_araddr, axi_arlen));
    end
  end

  always @(posedge pclk) begin
    apb_power_edges++;
    if (apb_in_reset && apb_power_edges > 1) begin
      closed_samples++;
      if (apb_pready !== 1'b0)
        fail("apb_pready in reset", $sformatf("apb_pready = %b while the pclk domain is in reset", apb_pready));
    end
    if (checking) begin
      known_samples++;
      if ($isunknown({apb_pready, apb_pslverr, apb_irq, core_clk_sel_ack}))
        fail("APB control unknown", $sformatf("pready %b pslverr %b irq %b core_clk_sel_ack %b",
             apb_pready, apb_pslverr, apb_irq, core_clk_sel_ack));
    end
  end

  always @(axi_aclk)
    if (checking && $isunknown(axi_aclk))
      fail("axi_aclk unknown", "axi_aclk is not 0 or 1");

  // sequencer at wp_in
  // While a reset holds the port closed, the sequencer offers a bare data beat, which the block
  // must not take. At the release it offers the next header at once.
  typedef struct {
    logic sop;
    logic [255:0] data;
    int page;
    int beat;
  } beat_t;

  beat_t send_queue [$];
  bit probing = 1;
  bit offered_probe = 1;
  int taken_page = -1;
  int taken_beat = -1;
  int probes_taken = 0;

  task automatic queue_group(int group, int first_page, int generation, logic [15:0] deadline);
    int die = group / 3;
    int slot = group % 3;
    for (int page = first_page; page < GROUP_PAGES; page++) begin
      int index = (die << 6) | (slot << 4) | page;
      send_queue.push_back('{1'b1, page_header(index, deadline), page, -1});
      for (int beat = 0; beat < PAGE_BEATS; beat++)
        send_queue.push_back('{1'b0, page_beat(index, generation, beat), page, beat});
    end
    send_queue.push_back('{1'b1, release_header((die << 2) | slot), -1, -1});
  endtask

  always @(posedge nfi_clk) begin
    if (wp_in_valid === 1'b1 && wp_in_ready === 1'b1) begin
      if (offered_probe) begin
        probes_taken++;
      end else if (send_queue.size() > 0) begin
        taken_page = send_queue[0].page;
        taken_beat = send_queue[0].beat;
        void'(send_queue.pop_front());
      end
    end
    #1ps;
    offered_probe = probing;
    if (probing) begin
      wp_in_valid = 1;
      wp_in_sop = 0;
      wp_in_data = '0;
    end else if (send_queue.size() > 0) begin
      wp_in_valid = 1;
      wp_in_sop = send_queue[0].sop;
      wp_in_data = send_queue[0].data;
    end else begin
      wp_in_valid = 0;
    end
  end

  // pages at wp_out

  typedef struct {
    int index;
    int generation;
    logic [15:0] deadline;
  } page_t;

  page_t expected_pages [$];
  bit in_page = 0;
  int out_beat;
  int pages_out = 0;

  task automatic expect_group(int group, int first_page, int generation, logic [15:0] deadline);
    for (int page = first_page; page < GROUP_PAGES; page++)
      expected_pages.push_back('{((group / 3) << 6) | ((group % 3) << 4) | page, generation, deadline});
  endtask

  // A page cut by a reset is delivered again from its header.
  always @(negedge rst_nfi_n or negedge rst_core_n)
    in_page = 0;

  always @(posedge nfi_clk) begin
    page_t page;
    logic [255:0] expected;

    if (!nfi_closed && wp_out_valid === 1'b1 && wp_out_ready === 1'b1) begin
      if (wp_out_error !== 1'b0)
        fail("wp_out_error", $sformatf("wp_out_error = %b on beat %0d", wp_out_error, out_beat));
      if (wp_out_sop === 1'b1) begin
        if (in_page)
          fail("header inside a page", $sformatf("header %h after %0d data beats", wp_out_data[31:0], out_beat));
        if (expected_pages.size() == 0) begin
          fail("unexpected page", $sformatf("header %h with no page expected", wp_out_data[31:0]));
          in_page = 0;
        end else begin
          page = expected_pages[0];
          expected = '0;
          expected[9:0] = page.index;
          expected[31:16] = page.deadline;
          if (wp_out_data !== expected)
            fail("wrong header", $sformatf("header %h, expected %h", wp_out_data[31:0], expected[31:0]));
          in_page = 1;
          out_beat = 0;
        end
      end else if (!in_page) begin
        fail("data beat outside a page", $sformatf("data %h", wp_out_data[63:0]));
      end else begin
        page = expected_pages[0];
        expected = page_beat(page.index, page.generation, out_beat);
        if (wp_out_data !== expected)
          fail("wrong data", $sformatf("page %h beat %0d word 0 %h, expected %h",
               page.index, out_beat, wp_out_data[63:0], expected[63:0]));
        out_beat++;
        if (out_beat == PAGE_BEATS) begin
          void'(expected_pages.pop_front());
          pages_out++;
          in_page = 0;
        end
      end
    end
  end

  // HMB behind the AXI port
  // The memory forgets every write at a core reset, so a fill of a page that was not spilled
  // since then reads an unwritten address.
  typedef struct {
    logic [39:0] address;
    int beats;
  } burst_t;

  logic [255:0] hmb [logic [39:0]];
  logic [39:0] hmb_base = '0;
  burst_t write_bursts [$];
  burst_t read_bursts [$];
  logic [255:0] write_data [$];
  bit write_last [$];
  int write_beat = 0;
  int response_delays [$];
  int read_beat = 0;
  int writes_open = 0;
  int reads_open = 0;
  int hmb_writes = 0;
  int hmb_reads = 0;

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length);
    logic [39:0] offset = address - hmb_base;
    if (address[39:25] !== hmb_base[39:25] || offset >= WINDOW_BYTES || address[4:0] != 0)
      fail({"AXI ", channel, " address"}, $sformatf("%s address %h outside the window of %h", channel, address, hmb_base));
    if (length > 15 || address[11:0] + 32 * (length + 1) > 4096)
      fail({"AXI ", channel, " burst"}, $sformatf("%s burst of %0d beats at %h", channel, length + 1, address));
  endfunction

  always @(negedge rst_core_n) begin
    hmb.delete();
    write_bursts.delete();
    read_bursts.delete();
    write_data.delete();
    write_last.delete();
    response_delays.delete();
    write_beat = 0;
    read_beat = 0;
    writes_open = 0;
    reads_open = 0;
    axi_bvalid <= 0;
    axi_rvalid <= 0;
  end

  always @(posedge axi_aclk) begin
    logic [39:0] address;
    bit last;

    if (!core_in_reset) begin
      if (axi_awvalid === 1'b1 && axi_awready) begin
        if (axi_awid !== 4'h0 || axi_awsize !== 3'b101 || axi_awburst !== 2'b01)
          fail("AXI AW fixed fields", $sformatf("awid %h awsize %b awburst %b", axi_awid, axi_awsize, axi_awburst));
        check_burst("write", axi_awaddr, axi_awlen);
        write_bursts.push_back('{axi_awaddr, axi_awlen + 1});
        writes_open++;
        if (writes_open > 8)
          fail("AXI writes outstanding", $sformatf("%0d write bursts outstanding", writes_open));
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        if (axi_wstrb !== '1)
          fail("AXI wstrb", $sformatf("wstrb %h", axi_wstrb));
        write_data.push_back(axi_wdata);
        write_last.push_back(axi_wlast);
      end
      while (write_bursts.size() > 0 && write_data.size() > 0) begin
        last = write_last.pop_front();
        hmb[write_bursts[0].address + 32 * write_beat] = write_data.pop_front();
        hmb_writes++;
        write_beat++;
        if (last !== (write_beat == write_bursts[0].beats))
          fail("AXI wlast", $sformatf("wlast %b on beat %0d of %0d", last, write_beat, write_bursts[0].beats));
        if (write_beat == write_bursts[0].beats) begin
          void'(write_bursts.pop_front());
          write_beat = 0;
          response_delays.push_back(2 + $urandom_range(4));
        end
      end

      // write responses
      if (axi_bvalid && axi_bready === 1'b1) begin
        writes_open--;
        void'(response_delays.pop_front());
      end
      foreach (response_delays[position])
        if (response_delays[position] > 0)
          response_delays[position]--;
      axi_bvalid <= response_delays.size() > 0 && response_delays[0] == 0;

      // read bursts
      if (axi_arvalid === 1'b1 && axi_arready) begin
        if (axi_arid !== 4'h1 || axi_arsize !== 3'b101 || axi_arburst !== 2'b01)
          fail("AXI AR fixed fields", $sformatf("arid %h arsize %b arburst %b", axi_arid, axi_arsize, axi_arburst));
        check_burst("read", axi_araddr, axi_arlen);
        read_bursts.push_back('{axi_araddr, axi_arlen + 1});
        reads_open++;
        if (reads_open > 8)
          fail("AXI reads outstanding", $sformatf("%0d read bursts outstanding", reads_open));
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_beat++;
        if (read_beat == read_bursts[0].beats) begin
          void'(read_bursts.pop_front());
          reads_open--;
          read_beat = 0;
        end
      end
      if (read_bursts.size() > 0) begin
        address = read_bursts[0].address + 32 * read_beat;
        if (!(axi_rvalid && axi_rready !== 1'b1)) begin
          if (hmb.exists(address)) begin
            axi_rdata <= hmb[address];
          end else begin
            fail("HMB read not written", $sformatf("read of %h, not written since the core reset", address));
            axi_rdata <= {8{mix(address[31:0])}};
          end
          hmb_reads++;
        end
        axi_rvalid <= 1;
        axi_rlast <= read_beat == read_bursts[0].beats - 1;
      end else begin
        axi_rvalid <= 0;
        axi_rlast <= 0;
      end
    end
  end

  // APB master
  // A reset of the pclk domain ends the access in progress. The select and enable stay high
  // through the reset, so a transfer completed in reset would be seen.

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_value,
                            output logic [31:0] read_value, output logic error, output bit ended);
    int waits = 0;
    ended = 0;
    @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_value;
    apb_pstrb <= 4'hf;
    @(posedge pclk);
    apb_penable <= 1;
    forever begin
      @(posedge pclk);
      if (!rst_apb_n) begin
        ended = 1;
        read_value = 'x;
        error = 'x;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (++waits > 200) begin
        fail("APB timeout", $sformatf("no pready for %h after 200 pclk cycles", address));
        break;
      end
    end
    read_value = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(error) || (!write && $isunknown(read_value)))
      fail("APB response unknown", $sformatf("%h: prdata %h pslverr %b", address, read_value, error));
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic error);
    bit ended;
    apb_access(0, address, '0, value, error, ended);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic error);
    logic [31:0] ignored;
    bit ended;
    apb_access(1, address, value, ignored, error, ended);
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    logic error;
    apb_read(address, value, error);
    if (error !== 1'b0)
      fail({name, " read refused"}, $sformatf("read of %s ended with pslverr %b", name, error));
    expect_value(name, value, expected);
  endtask

  task automatic expect_write(string name, logic [11:0] address, logic [31:0] value, logic expected_error);
    logic error;
    apb_write(address, value, error);
    if (error !== expected_error)
      fail({name, " write"}, $sformatf("write of %h to %s ended with pslverr %b, expected %b", value, name, error, expected_error));
  endtask

  // Hold the select and enable high, as an access that a reset interrupted.
  task automatic apb_probe();
    apb_psel <= 1;
    apb_penable <= 1;
    apb_pwrite <= 0;
    apb_paddr <= ADDR_ID;
  endtask

  // Wait until the pclk domain has left reset, then return at the edge before its first cycle.
  task automatic wait_apb_release();
    wait (rst_apb_n === 1'b1);
    @(posedge pclk);
  endtask

  // Wait until the pclk domain sees the end of the core reset (three pclk cycles).
  task automatic wait_core_registers();
    wait (rst_core_n === 1'b1);
    repeat (4) @(posedge pclk);
  endtask

  // Wait for the descriptor clear, at most 256 core cycles, and IDLE with no page held.
  task automatic wait_idle();
    logic [31:0] value;
    logic error;
    realtime limit = $realtime + 2us;
    forever begin
      apb_read(ADDR_STATUS, value, error);
      if (error !== 1'b0)
        fail("STATUS read refused", $sformatf("pslverr %b after the core reset", error));
      else if (value === STATUS_IDLE)
        return;
      else if (value !== 32'h0)
        fail("STATUS after reset", $sformatf("STATUS = %h, expected IDLE with no page held", value));
      if ($realtime > limit) begin
        fail("STATUS not IDLE", $sformatf("STATUS = %h 2 us after the core reset", value));
        return;
      end
    end
  endtask

  // RUNNING, with any count of pages held
  task automatic expect_running(string name);
    logic [31:0] value;
    logic error;
    apb_read(ADDR_STATUS, value, error);
    if (error !== 1'b0 || (value & 32'hfc00_ffff) !== STATUS_RUNNING)
      fail(name, $sformatf("STATUS = %h with pslverr %b, expected RUNNING", value, error));
  endtask

  // configuration and run state

  logic [31:0] base_lo;
  logic [31:0] base_hi;
  logic [31:0] spill_beats;
  int group;
  logic [15:0] deadline;
  int generation = 0;

  task automatic check_core_reset_values();
    expect_read("ACTIVE_BASE_LO", ADDR_ACTIVE_BASE_LO, 32'h0);
    expect_read("ACTIVE_BASE_HI", ADDR_ACTIVE_BASE_HI, 32'h0);
    expect_read("ACTIVE_SPILL_BEATS", ADDR_ACTIVE_SPILL_BEATS, 32'd256);
    expect_read("IRQ_STATUS", ADDR_IRQ_STATUS, 32'h0);
    expect_read("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h0);
    expect_read("FIRST_ERROR", ADDR_FIRST_ERROR, 32'h0);
    expect_read("CNT_SPILLED", ADDR_CNT_SPILLED, 32'h0);
    expect_read("CNT_DELIVERED", ADDR_CNT_DELIVERED, 32'h0);
    expect_read("CNT_DROPPED", ADDR_CNT_DROPPED, 32'h0);
    expect_read("CNT_ERRORS", ADDR_CNT_ERRORS, 32'h0);
    expect_read("GROUP_SEL", ADDR_GROUP_SEL, 32'h0);
    expect_read("GROUP_STATUS of group 0", ADDR_GROUP_STATUS, 32'h0);
    expect_read("GROUP_DEADLINE of group 0", ADDR_GROUP_DEADLINE, 32'h0);
    expect_write("GROUP_SEL", ADDR_GROUP_SEL, group, 1'b0);
    expect_read("GROUP_STATUS", ADDR_GROUP_STATUS, 32'h0);
    expect_read("GROUP_DEADLINE", ADDR_GROUP_DEADLINE, 32'h0);
    if (apb_irq !== 1'b0)
      fail("apb_irq after reset", $sformatf("apb_irq = %b", apb_irq));
  endtask

  task automatic check_apb_reset_values();
    expect_read("HMB_BASE_HI", ADDR_HMB_BASE_HI, 32'h0);
    expect_read("SPILL_BEATS", ADDR_SPILL_BEATS, 32'd256);
  endtask

  task automatic check_active_copy();
    expect_read("ACTIVE_BASE_LO", ADDR_ACTIVE_BASE_LO, base_lo);
    expect_read("ACTIVE_BASE_HI", ADDR_ACTIVE_BASE_HI, base_hi);
    expect_read("ACTIVE_SPILL_BEATS", ADDR_ACTIVE_SPILL_BEATS, spill_beats);
    expect_read("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h7f);
  endtask

  // configure from IDLE and start
  task automatic configure_and_start();
    base_lo = {7'($urandom), 25'h0};
    base_hi = 8'($urandom);
    spill_beats = 144 + 16 * $urandom_range(14);
    hmb_base = {base_hi[7:0], base_lo};
    expect_write("HMB_BASE_LO", ADDR_HMB_BASE_LO, base_lo, 1'b0);
    expect_write("HMB_BASE_HI", ADDR_HMB_BASE_HI, base_hi, 1'b0);
    expect_write("SPILL_BEATS", ADDR_SPILL_BEATS, spill_beats, 1'b0);
    expect_write("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h7f, 1'b0);
    expect_write("CTRL", ADDR_CTRL, 32'h1, 1'b0);
    expect_running("STATUS after START");
    check_active_copy();
    $display("reset-check: started at %0.3f ns, base %h, spill ring %0d beats, group %0d",
             $realtime, hmb_base, spill_beats, group);
  endtask

  // The first accesses after the pclk domain leaves reset: a read of ID and a write read back.
  // After a core reset the write may land while the descriptors are cleared, when STATUS does
  // not show IDLE, and it may then be refused. The register must then keep its reset value.
  task automatic first_apb_accesses(bit core_reset);
    logic [31:0] value;
    logic error;

    value = {7'($urandom), 25'h0};
    expect_read("ID", ADDR_ID, ID_VALUE);
    apb_write(ADDR_HMB_BASE_LO, value, error);
    if (error !== 1'b0 && error !== 1'b1)
      fail("HMB_BASE_LO write", $sformatf("pslverr %b", error));
    if (!core_reset && error !== 1'b1)
      fail("HMB_BASE_LO write", "write accepted while the core runs");
    $display("reset-check: first HMB_BASE_LO write %s", error === 1'b0 ? "accepted" : "refused");
    expect_read("HMB_BASE_LO", ADDR_HMB_BASE_LO, error === 1'b0 ? value : 32'h0);
  endtask

  // A new group after a core reset: the sequencer sends every page again with new data.
  task automatic restart_group();
    generation++;
    deadline = deadline + 16'h0100;
    send_queue.delete();
    expected_pages.delete();
    queue_group(group, 0, generation, deadline);
    expect_group(group, 0, generation, deadline);
  endtask

  task automatic check_final();
    logic [31:0] irq_status;
    logic [31:0] value;
    logic error;
    logic [6:0] allowed;

    // let the group be freed
    #(500ns);
    expect_read("STATUS at the end", ADDR_STATUS, STATUS_RUNNING);
    expect_read("GROUP_SEL at the end", ADDR_GROUP_SEL, group);
    expect_read("GROUP_STATUS at the end", ADDR_GROUP_STATUS, 32'h0);
    expect_read("CNT_DELIVERED", ADDR_CNT_DELIVERED, GROUP_PAGES);
    apb_read(ADDR_CNT_SPILLED, value, error);
    if (reset_case == "nfi" ? value < GROUP_PAGES : value != GROUP_PAGES)
      fail("CNT_SPILLED value", $sformatf("CNT_SPILLED = %0d after %0d pages", value, GROUP_PAGES));
    if (reset_case != "nfi")
      expect_read("CNT_DROPPED", ADDR_CNT_DROPPED, 32'h0);

    // An nfi reset may cut an accepted page, and the pages sent again may be dropped.
    allowed = reset_case == "nfi" ? (IRQ_DROP | IRQ_INPUT_ABORT) : 7'h0;
    apb_read(ADDR_IRQ_STATUS, irq_status, error);
    if (error !== 1'b0 || (irq_status & ~32'(allowed)) != 0)
      fail("IRQ_STATUS at the end", $sformatf("IRQ_STATUS = %h, only %h may be set", irq_status, allowed));
    repeat (4) @(posedge pclk);
    if (apb_irq !== (irq_status[6:0] != 0))
      fail("apb_irq at the end", $sformatf("apb_irq = %b with IRQ_STATUS %h and IRQ_ENABLE 7f", apb_irq, irq_status));
    $display("reset-check: IRQ_STATUS %h, CNT_SPILLED %0d at the end", irq_status, value);
  endtask

  // the run

  initial begin
    realtime fall_time;
    int trigger_page;
    int trigger_beat;
    int cut_page;
    logic [31:0] value;
    logic error;
    bit ended;

    if (!$value$plusargs("reset=%s", reset_case))
      reset_case = "all";
    if (!$value$plusargs("mode=%s", mode))
      mode = "full";
    if (!$value$plusargs("start=%s", start))
      start = "x";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!(reset_case inside {"core", "nfi", "apb", "all"}))
      $fatal(1, "reset-check: unknown reset %s", reset_case);
    if (!(mode inside {"full", "low"}))
      $fatal(1, "reset-check: unknown mode %s", mode);
    void'($urandom(seed));
    core_clk_sel = mode == "low";
    group = $urandom_range(47);
    deadline = 16'($urandom);

    // power-up: every reset low for exactly the minimum, from the start state
    rst_core_n = 0;
    rst_nfi_n = 0;
    rst_apb_n = 0;
    apb_probe();
    $display("reset-check: reset %s, mode %s, start %s, seed %0d, group %0d", reset_case, mode, start, seed, group);
    fork
      run_clock(clk_sys, 0.909ns, $urandom_range(908) * 1ps + 0.5ps);
      run_clock(clk_lp, 1.667ns, $urandom_range(1666) * 1ps + 0.5ps);
      run_clock(nfi_clk, 1.25ns, $urandom_range(1249) * 1ps + 0.5ps);
      run_clock(pclk, 10ns, $urandom_range(9999) * 1ps + 0.5ps);
      run_clock(scan_clk, 10ns, $urandom_range(9999) * 1ps + 0.5ps);
    join_none
    fork
      begin
        #(RUN_LIMIT);
        fail("run time", $sformatf("%0d pages out of %0d after %0.0f ns", pages_out, GROUP_PAGES, RUN_LIMIT));
        foreach (error_count[kind])
          $display("reset-check: %0d x %s", error_count[kind], kind);
        $display("reset-check: reset %s mode %s start %s seed %0d: %0d resets, %0d pages out, %0d known samples, %0d closed samples, %0d errors",
                 reset_case, mode, start, seed, resets_applied, pages_out, known_samples, closed_samples, errors);
        $display("reset-check: FAIL");
        $finish;
      end
    join_none

    #(RESET_LENGTH);
    rst_core_n = 1;
    rst_nfi_n = 1;
    rst_apb_n = 1;
    resets_applied++;
    checking = 1;
    queue_group(group, 0, generation, deadline);
    expect_group(group, 0, generation, deadline);
    probing = 0;
    $display("reset-check: power-up resets released at %0.3f ns", $realtime);

    // first accesses, reset values, then the run
    wait_apb_release();
    first_apb_accesses(1);
    wait_core_registers();
    wait_idle();
    check_core_reset_values();
    if (core_clk_sel_ack !== core_clk_sel)
      fail("core_clk_sel_ack", $sformatf("core_clk_sel_ack = %b with core_clk_sel %b", core_clk_sel_ack, core_clk_sel));
    expect_read("HMB_BASE_HI", ADDR_HMB_BASE_HI, 32'h0);
    expect_read("SPILL_BEATS", ADDR_SPILL_BEATS, 32'd256);
    configure_and_start();

    // reset under test while a page is on its way in
    trigger_page = 2 + $urandom_range(3);
    trigger_beat = $urandom_range(PAGE_BEATS - 1);
    wait (taken_page > trigger_page || (taken_page == trigger_page && taken_beat >= trigger_beat));
    @(posedge nfi_clk);
    #($urandom_range(1200) * 1ps + 0.75ps);
    cut_page = taken_page;
    fall_time = $realtime;
    $display("reset-check: %s reset from %0.3f ns, page %0d beat %0d in", reset_case, fall_time, taken_page, taken_beat);
    resets_applied++;

    case (reset_case)
      "core": begin
        rst_core_n = 0;
        probing = 1;
        fork
          begin
            #(RESET_LENGTH);
            rst_core_n = 1;
            restart_group();
            probing = 0;
          end
        join_none
        apb_read(ADDR_STATUS, value, error);
        if (error !== 1'b1 || value !== 32'h0)
          fail("core access in reset", $sformatf("STATUS read in the core reset gave %h with pslverr %b", value, error));
        apb_write(ADDR_HMB_BASE_LO, base_lo, error);
        $display("reset-check: HMB_BASE_LO write in the core reset %s", error === 1'b0 ? "accepted" : "refused");
        wait_core_registers();
        wait_idle();
        check_core_reset_values();
        expect_read("HMB_BASE_HI kept", ADDR_HMB_BASE_HI, base_hi);
        expect_read("SPILL_BEATS kept", ADDR_SPILL_BEATS, spill_beats);
        configure_and_start();
      end
      "nfi": begin
        rst_nfi_n = 0;
        probing = 1;
        // Send the page before the cut one again too, since its end may have been in the input FIFO.
        fork
          begin
            #(RESET_LENGTH);
            rst_nfi_n = 1;
            send_queue.delete();
            queue_group(group, cut_page > 0 ? cut_page - 1 : 0, generation, deadline);
            probing = 0;
          end
        join_none
        expect_running("STATUS in the nfi reset");
        wait (rst_nfi_n === 1'b1);
        check_active_copy();
        expect_read("HMB_BASE_HI kept", ADDR_HMB_BASE_HI, base_hi);
      end
      "apb": begin
        fork
          apb_access(0, ADDR_STATUS, '0, value, error, ended);
          begin
            repeat (2) @(posedge pclk);
            #($urandom_range(9000) * 1ps + 0.75ps);
            rst_apb_n = 0;
            fall_time = $realtime;
          end
        join
        $display("reset-check: access %s by the APB reset", ended ? "ended" : "completed before the reset");
        apb_probe();
        #(fall_time + RESET_LENGTH - $realtime);
        rst_apb_n = 1;
        wait_apb_release();
        first_apb_accesses(0);
        check_apb_reset_values();
        check_active_copy();
        expect_running("STATUS after the APB reset");
      end
      "all": begin
        rst_core_n = 0;
        rst_nfi_n = 0;
        rst_apb_n = 0;
        probing = 1;
        apb_probe();
        #(RESET_LENGTH);
        rst_core_n = 1;
        rst_nfi_n = 1;
        rst_apb_n = 1;
        restart_group();
        probing = 0;
        wait_apb_release();
        first_apb_accesses(1);
        wait_core_registers();
        wait_idle();
        check_core_reset_values();
        check_apb_reset_values();
        configure_and_start();
      end
    endcase
    $display("reset-check: %s reset released at %0.3f ns, %0d probe beats taken", reset_case, fall_time + RESET_LENGTH, probes_taken);

    // the whole group comes out
    wait (expected_pages.size() == 0);
    $display("reset-check: %0d pages out by %0.3f ns", pages_out, $realtime);
    check_final();

    foreach (error_count[kind])
      $display("reset-check: %0d x %s", error_count[kind], kind);
    $display("reset-check: reset %s mode %s start %s seed %0d: %0d resets, %0d pages out, %0d known samples, %0d closed samples, %0d errors",
             reset_case, mode, start, seed, resets_applied, pages_out, known_samples, closed_samples, errors);
    $display("reset-check: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
