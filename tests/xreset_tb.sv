// Four-state reset test: control outputs must be known once the minimum reset has passed
module xreset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RESET_NS = 20.0;
  localparam real RUN_NS = 400.0;
  localparam real RCLK_HALF = 2.5;
  localparam real RCLK_FIRST_RISE = 1.9;

  // Data, write and scan inputs stay unknown throughout, because the valid
  // and request inputs that qualify them are held low.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rclk = 1'b0;
  logic        rrst_n = 1'b0;
  logic        lu_valid = 1'b0;
  logic        lu_ready;
  logic [25:0] lu_data = 'x;
  logic [15:0] lu_tag = 'x;
  logic        ch_valid = 1'b0;
  logic        ch_ready;
  logic [51:0] ch_data = 'x;
  logic [31:0] ch_desc = 'x;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic        rp_req = 1'b0;
  logic        rp_ack;
  logic        rp_we = 'x;
  logic [7:0]  rp_addr = 'x;
  logic [31:0] rp_wdata = 'x;
  logic [31:0] rp_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  ccp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .lu_valid  (lu_valid),
    .lu_ready  (lu_ready),
    .lu_data   (lu_data),
    .lu_tag    (lu_tag),
    .ch_valid  (ch_valid),
    .ch_ready  (ch_ready),
    .ch_data   (ch_data),
    .ch_desc   (ch_desc),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .rp_req    (rp_req),
    .rp_ack    (rp_ack),
    .rp_we     (rp_we),
    .rp_addr   (rp_addr),
    .rp_wdata  (rp_wdata),
    .rp_rdata  (rp_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;

  initial begin
    #(RCLK_FIRST_RISE);
    forever begin
      rclk = 1'b1;
      #(RCLK_HALF);
      rclk = 1'b0;
      #(RCLK_HALF);
    end
  end

  // resets of the minimum length
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    rrst_n = 1'b1;
  end

  // samples
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"lu_ready", "ch_ready", "dec_valid", "rp_ack", "scan_out"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  logic [15:0] scan_out_unknown_bits = '0;

  function automatic logic [15:0] value_of(int index);
    case (index)
      0: return {15'd0, lu_ready};
      1: return {15'd0, ch_ready};
      2: return {15'd0, dec_valid};
      3: return {15'd0, rp_ack};
      default: return scan_out;
    endcase
  endfunction

  // samples on the falling clk edge, clear of every rclk edge (at .4 and .9 ns)
  always @(negedge clk) begin
    if ($realtime >= RESET_NS) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        logic [15:0] value;
        value = value_of(index);
        samples[index]++;
        if ($isunknown(value)) begin
          if (unknown[index] == 0) begin
            first_unknown_ns[index] = $realtime;
          end
          unknown[index]++;
        end
      end
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if ($isunknown(scan_out[bit_index])) begin
          scan_out_unknown_bits[bit_index] = 1'b1;
        end
      end
    end
  end

  function automatic string final_value(int index);
    logic [15:0] value;
    value = value_of(index);
    if (index == 4) begin
      return $sformatf("%b", value);
    end
    return $sformatf("%b", value[0]);
  endfunction

  // report
  initial begin
    int failed;
    #(RESET_NS + RUN_NS);
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        failed++;
        $display("xreset: %s samples %0d unknown %0d first_unknown_ns %.1f final %s", names[index],
                 samples[index], unknown[index], first_unknown_ns[index], final_value(index));
      end else begin
        $display("xreset: %s samples %0d unknown 0 final %s", names[index], samples[index], final_value(index));
      end
    end
    if (scan_out_unknown_bits != '0) begin
      $display("xreset: scan_out bits ever unknown %b", scan_out_unknown_bits);
    end
    $display("xreset: window %.1f to %.1f ns", RESET_NS, RESET_NS + RUN_NS);
    if (failed > 0) begin
      $display("xreset: FAIL, %0d of %0d outputs unknown", failed, OUTPUTS);
    end else begin
      $display("xreset: PASS");
    end
    $finish;
  end

endmodule
