// Register file and the clk side of the register handshake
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
  input  logic [4:0]  blocks_in_flight,
  input  logic        block_ingested,
  input  logic        dec_valid,
  input  logic        dec_taken
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONFIG = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_BLOCKS_IN = 8'h04;
  localparam logic [7:0] ADDR_DECISIONS_OUT = 8'h05;
  localparam logic [7:0] ADDR_SCRATCH = 8'h06;

  localparam logic [31:0] ID_VALUE = 32'h4343_5031;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(ccp_pkg::SLOTS), 5'd0, 3'(LANES)};

  // request from rclk
  logic req_sync;
  logic access;

  ccp_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  // The held address, data and direction are stable while the synchronized request is high.
  assign access = req_sync & ~ack & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // writable registers
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      neighbours_off <= 1'b0;
      scratch <= '0;
    end else if (access && we) begin
      if (addr == ADDR_CONTROL) begin
        neighbours_off <= wdata[0];
      end
      if (addr == ADDR_SCRATCH) begin
        scratch <= wdata;
      end
    end
  end

  // counters
  logic [31:0] blocks_in;
  logic [31:0] decisions_out;

  always_ff @(posedge clk) begin
    if (reset) begin
      blocks_in <= '0;
      decisions_out <= '0;
    end else begin
      if (block_ingested) begin
        blocks_in <= blocks_in + 1'b1;
      end
      if (dec_taken) begin
        decisions_out <= decisions_out + 1'b1;
      end
    end
  end

  // read data, held for the rclk side
  logic [31:0] read_value;

  always_comb begin
    case (addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = CONFIG_VALUE;
      ADDR_CONTROL: read_value = {31'd0, neighbours_off};
      ADDR_STATUS: read_value = {23'd0, dec_valid, 3'd0, blocks_in_flight};
      ADDR_BLOCKS_IN: read_value = blocks_in;
      ADDR_DECISIONS_OUT: read_value = decisions_out;
      ADDR_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access && !we) begin
      rdata <= read_value;
    end
  end

endmodule
