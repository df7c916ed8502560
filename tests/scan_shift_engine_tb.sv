module scan_shift_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 4;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // the partition's reset comes synchronized from the top, which holds it off in test mode
  rrf_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dispatch_valid(1'b0),
    .dispatch_ready(),
    .dispatch_data(64'd0),
    .dispatch_last(1'b0),
    .result_valid(),
    .result_ready(1'b0),
    .result_data(),
    .result_last(),
    .config_enable(1'b0),
    .config_write(1'b0),
    .config_address(8'd0),
    .config_write_data(32'd0),
    .config_read_data(),
    .engine_idle()
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  scan_flush #(.CHAINS(CHAINS), .EXTRA_BITS(EXTRA_BITS), .MAX_LENGTH(MAX_LENGTH)) u_flush (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
