module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  // both clocks carry the shift clock in this mode
  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rrf_top dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .pclk(shift_clk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_hit_tvalid(1'b0),
    .s_hit_tready(),
    .s_hit_tdata(64'd0),
    .s_hit_tkeep(8'd0),
    .s_hit_tlast(1'b0),
    .s_seed_tvalid(1'b0),
    .s_seed_tready(),
    .s_seed_tdata(32'd0),
    .s_seed_tlast(1'b0),
    .m_result_tvalid(),
    .m_result_tready(1'b0),
    .m_result_tdata(),
    .m_result_tlast(),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'd0),
    .pwdata(32'd0),
    .prdata(),
    .pready(),
    .pslverr()
  );

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  scan_flush #(.CHAINS(CHAINS), .EXTRA_BITS(EXTRA_BITS), .MAX_LENGTH(MAX_LENGTH)) u_flush (
    .clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
