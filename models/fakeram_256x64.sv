// Simulation model of the kit's 256 x 64 single-port SRAM, with the pins of its LEF and Liberty
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // read data is defined only in the cycle after a read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
