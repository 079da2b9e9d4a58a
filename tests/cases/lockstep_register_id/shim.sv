// Register file that reads ID with bit 0 inverted
module ccp_registers #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack,
  output logic [31:0] rdata,

  output logic        neighbours_off,
  output logic        ccp_off,
  input  logic [4:0]  blocks_in_flight,
  input  logic        block_ingested,
  input  logic        dec_valid,
  input  logic        dec_taken
);

  logic [31:0] core_rdata;

  ccp_registers_core #(
    .LANES (LANES)
  ) u_core (
    .*,
    .rdata (core_rdata)
  );

  assign rdata = core_rdata ^ {31'd0, addr == 8'h00};

endmodule
