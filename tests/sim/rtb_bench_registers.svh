// Register access for the reset benches

  // The bench defines fail(message), which these tasks call on a wrong answer.

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    logic ready;
    logic error;
    @(posedge pclk);
    apb_transfer(write, address, value, data, ready, error);
    if (ready !== 1'b1 || error !== 1'b0)
      fail($sformatf("APB access to %h ended with pready %b pslverr %b", address, ready, error));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    apb_access(1, address, value, ignored);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, '0, data);
  endtask

  task automatic expect_register(string name, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s %h, expected %h", name, value, expected));
  endtask

  // Poll a register until its masked value matches, or give up after the limit.
  task automatic wait_register(string name, logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                               realtime limit);
    logic [31:0] value;
    realtime start = $realtime;
    do
      apb_read(address, value);
    while ((value & mask) !== expected && $realtime - start < limit);
    if ((value & mask) !== expected)
      fail($sformatf("%s %h after %0.0f ns, expected %h", name, value, limit, expected));
  endtask
