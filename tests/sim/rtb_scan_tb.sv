// Scan shift bench
module rtb_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam realtime SCAN_PERIOD = 10ns;

  // clocks, resets and scan
  logic clk_sys = 0;
  logic clk_lp = 0;
  logic nfi_clk = 0;
  logic pclk = 0;
  logic scan_clk = 0;
  logic core_clk_sel = 0;
  logic core_clk_sel_ack;
  logic rst_core_n = 1;
  logic rst_nfi_n = 1;
  logic rst_apb_n = 1;
  logic scan_mode = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // write path
  logic wp_in_valid = 0;
  logic wp_in_ready;
  logic wp_in_sop = 0;
  logic [255:0] wp_in_data = '0;
  logic wp_out_valid;
  logic wp_out_ready = 0;
  logic wp_out_sop;
  logic wp_out_error;
  logic [255:0] wp_out_data;

  // read-return pass-through
  logic [511:0] rr_in_data = '0;
  logic [31:0] rr_in_side = '0;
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
  logic axi_awready = 0;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_wvalid;
  logic axi_wready = 0;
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
  logic axi_arready = 0;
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

  int length [CHAINS];
  bit invert [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][$];

  // read the traced chain lengths and polarities
  function automatic void read_chains(output int longest);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int inverted;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), inverted))
        $fatal(1, "scan: no polarity for chain %0d", chain);
      invert[chain] = inverted != 0;
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
  endfunction

  // Drive scan_in and sample scan_out on the falling edge, half a period away from every
  // capture. After s shifts the last flop of a chain of length L holds bit s - L.
  initial begin
    int seed;
    int margin;
    int longest;
    int shifts;
    int errors;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("margin=%d", margin))
      margin = 256;
    void'($urandom(seed));
    read_chains(longest);
    $display("scan: shifting %0d bits into %0d chains, longest %0d", longest + margin, CHAINS, longest);

    for (shifts = 0; shifts <= longest + margin; shifts++) begin
      if (shifts > 0) begin
        @(posedge scan_clk);
        @(negedge scan_clk);
      end

      // check what reached each scan output
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        logic expected;
        observed = scan_out[chain];
        if (!$isunknown(observed) && first_known[chain] < 0)
          first_known[chain] = shifts;
        if (shifts >= length[chain]) begin
          expected = sent[chain][shifts - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (observed !== expected) begin
            if (mismatches[chain] == 0)
              $error("scan: chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifts, observed, expected);
            mismatches[chain]++;
          end
        end
      end

      // send the next bit of every chain
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        value = $urandom_range(1);
        sent[chain].push_back(value);
        scan_in[chain] = value;
      end
      if (shifts % 1000 == 0)
        $display("scan: %0d shifts at %0.1f ns", shifts, $realtime);
    end

    // report each chain
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "ok";
      if (first_known[chain] != length[chain]) begin
        verdict = "FAIL";
        $error("scan: chain %0d: first known bit after %0d shifts, chain length %0d", chain, first_known[chain], length[chain]);
      end
      if (mismatches[chain] != 0)
        verdict = "FAIL";
      if (verdict != "ok")
        errors++;
      $display("scan: chain %0d: length %0d, %s, first known after %0d shifts, %0d bits compared, %0d mismatches, %s",
               chain, length[chain], invert[chain] ? "inverted" : "not inverted", first_known[chain],
               compared[chain], mismatches[chain], verdict);
    end
    if (errors == 0)
      $display("scan: PASS");
    else
      $display("scan: FAIL, %0d chains", errors);
    $finish;
  end

  // run the tester clock
  initial begin
    #(SCAN_PERIOD);
    forever begin
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
      #(SCAN_PERIOD / 2);
    end
  end

endmodule
