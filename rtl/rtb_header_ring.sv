// Page header index ring
module rtb_header_ring
  import rtb_pkg::*;
(
  input  logic                        clk,
  input  logic                        clear,
  input  logic                        scan_en,
  input  logic                        accept,
  input  logic [PAGE_BITS-1:0]        page,
  input  logic [HEADER_SLOT_BITS-1:0] read_slot,
  output logic [PAGE_BITS-1:0]        read_page
);

  // step the write slot with each header
  logic [HEADER_SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_slot <= '0;
    end else if (accept) begin
      write_slot <= (write_slot == HEADER_SLOT_BITS'(HEADER_SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  // Store each index behind its own clock gate. The slots form one packed vector, so that
  // the 66 write clocks read as separate registers rather than as one memory.
  logic [HEADER_SLOTS-1:0][PAGE_BITS-1:0] slot_page;

  for (genvar slot = 0; slot < HEADER_SLOTS; slot++) begin : g_slot
    logic slot_clk;

    rtb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (accept && (write_slot == HEADER_SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_page[slot] <= page;
    end
  end

  // The read slot comes from the other clock domain, which reads only while this side
  // accepts nothing, so the selected index stands still. A slot number past the last slot
  // reads zero, so that the read is defined for every value.
  always_comb begin
    read_page = '0;
    for (int slot = 0; slot < HEADER_SLOTS; slot++) begin
      if (read_slot == HEADER_SLOT_BITS'(slot)) begin
        read_page = slot_page[slot];
      end
    end
  end

endmodule
