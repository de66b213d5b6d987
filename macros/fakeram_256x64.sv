// Single-port SRAM 256x64 model
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [256];

  // write or read one word
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
