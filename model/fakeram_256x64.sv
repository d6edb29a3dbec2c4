// -----------------------------------------------------------------------------
// fakeram_256x64.sv : simulation model of the 256x64 single-port RAM
// -----------------------------------------------------------------------------
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Every enabled edge reads, a write cycle returning the old word as the kit's
  // model does. An edge without an enable leaves the output unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
      for (int i = 0; i < 256; i++) begin
        memory[i] <= 'x;
      end
    end
  end

endmodule
