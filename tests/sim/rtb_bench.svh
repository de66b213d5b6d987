// Reset bench pins and registers

  // reset and page format
  localparam realtime RESET_LENGTH = 50ns;
  localparam int PAGE_BEATS = 512;
  localparam int GROUP_PAGES = 16;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HMB_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_HMB_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_SPILL_BEATS = 12'h018;
  localparam logic [11:0] ADDR_ACTIVE_BASE_LO = 12'h020;
  localparam logic [11:0] ADDR_ACTIVE_BASE_HI = 12'h024;
  localparam logic [11:0] ADDR_ACTIVE_SPILL_BEATS = 12'h028;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h030;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] ADDR_FIRST_ERROR = 12'h038;
  localparam logic [11:0] ADDR_CNT_SPILLED = 12'h040;
  localparam logic [11:0] ADDR_CNT_DELIVERED = 12'h044;
  localparam logic [11:0] ADDR_CNT_DROPPED = 12'h048;
  localparam logic [11:0] ADDR_CNT_ERRORS = 12'h04C;
  localparam logic [11:0] ADDR_GROUP_SEL = 12'h050;
  localparam logic [11:0] ADDR_GROUP_STATUS = 12'h054;
  localparam logic [11:0] ADDR_GROUP_DEADLINE = 12'h058;

  localparam logic [31:0] ID_VALUE = 32'h5254_4201;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_IDLE = 32'h4;

  // clocks, resets and scan
  logic clk_sys = 0, clk_lp = 0, nfi_clk = 0, pclk = 0, scan_clk = 0;
  logic core_clk_sel = 0, core_clk_sel_ack;
  logic rst_core_n = 0, rst_nfi_n = 0, rst_apb_n = 0;
  logic scan_mode = 0, scan_en = 0;
  logic [7:0] scan_in = '0, scan_out;

  // write path
  logic wp_in_valid = 0, wp_in_ready, wp_in_sop = 0;
  logic [255:0] wp_in_data = '0;
  logic wp_out_valid, wp_out_ready = 1, wp_out_sop, wp_out_error;
  logic [255:0] wp_out_data;

  // read-return pass-through
  logic [511:0] rr_in_data = '0, rr_out_data;
  logic [31:0] rr_in_side = '0, rr_out_side;

  // AXI
  logic axi_aclk;
  logic [3:0] axi_awid, axi_arid, axi_bid = 4'h0, axi_rid = 4'h1;
  logic [39:0] axi_awaddr, axi_araddr;
  logic [7:0] axi_awlen, axi_arlen;
  logic [2:0] axi_awsize, axi_arsize;
  logic [1:0] axi_awburst, axi_arburst, axi_bresp = 2'b00, axi_rresp = 2'b00;
  logic axi_awvalid, axi_awready = 1, axi_wvalid, axi_wready = 1, axi_wlast;
  logic [255:0] axi_wdata, axi_rdata = '0;
  logic [31:0] axi_wstrb;
  logic axi_bvalid = 0, axi_bready, axi_arvalid, axi_arready = 1;
  logic axi_rvalid = 0, axi_rready, axi_rlast = 0;

  // APB
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0, apb_prdata;
  logic [3:0] apb_pstrb = 4'hf;
  logic apb_pready, apb_pslverr, apb_irq;

  rtb dut (.*);

  // clock driver
  task automatic run_clock(ref logic clock, input realtime period, input realtime phase);
    #(phase);
    forever begin
      clock = 1;
      #(period / 2);
      clock = 0;
      #(period - period / 2);
    end
  endtask

  // APB transfer
  // Call it at a pclk edge, which starts the setup phase. It returns at the edge where
  // apb_pready is seen, or after 100 access cycles without it.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                              output logic [31:0] data, output logic ready, output logic error);
    int waits = 0;
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 100);
    data = apb_prdata;
    ready = apb_pready;
    error = apb_pslverr;
    apb_psel <= 0;
    apb_penable <= 0;
  endtask
