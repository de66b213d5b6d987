// Host memory behind the AXI port

  // A core reset clears the memory, so a read of a page not spilled since then fails. A bench
  // can hold a channel by driving its ready low.
  typedef struct {
    logic [39:0] next_address;
    int          beats_left;
  } hmb_burst_t;

  logic [255:0] hmb [logic [39:0]];
  hmb_burst_t hmb_writes [$];
  hmb_burst_t hmb_reads [$];
  logic [256:0] hmb_write_beats [$];
  int hmb_responses_owed = 0;

  always @(posedge axi_aclk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hmb.delete();
      hmb_writes.delete();
      hmb_reads.delete();
      hmb_write_beats.delete();
      hmb_responses_owed = 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
      axi_rlast <= 0;
    end else begin
      // store write data once its burst address is known
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
        hmb_writes.push_back('{axi_awaddr, 0});
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1)
        hmb_write_beats.push_back({axi_wlast, axi_wdata});
      while (hmb_writes.size() > 0 && hmb_write_beats.size() > 0) begin
        hmb[hmb_writes[0].next_address] = hmb_write_beats[0][255:0];
        hmb_writes[0].next_address += 32;
        if (hmb_write_beats.pop_front() >> 256) begin
          void'(hmb_writes.pop_front());
          hmb_responses_owed++;
        end
      end

      // answer each burst in order
      if (axi_bvalid && axi_bready === 1'b1)
        hmb_responses_owed--;
      axi_bvalid <= hmb_responses_owed > 0;

      // return read data in order
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
        hmb_reads.push_back('{axi_araddr, axi_arlen + 1});
      if (axi_rvalid && axi_rready === 1'b1) begin
        hmb_reads[0].next_address += 32;
        if (--hmb_reads[0].beats_left == 0)
          void'(hmb_reads.pop_front());
      end
      axi_rvalid <= hmb_reads.size() > 0;
      if (hmb_reads.size() > 0) begin
        if (!hmb.exists(hmb_reads[0].next_address))
          fail($sformatf("HMB read of %h, which was not written", hmb_reads[0].next_address));
        axi_rdata <= hmb.exists(hmb_reads[0].next_address) ? hmb[hmb_reads[0].next_address] : 'x;
        axi_rlast <= hmb_reads[0].beats_left == 1;
      end
    end
  end
