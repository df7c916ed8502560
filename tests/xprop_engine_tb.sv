module xprop_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam int RESET_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int HITS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dispatch_valid = 1'b0;
  logic dispatch_ready;
  logic [63:0] dispatch_data = '0;
  logic dispatch_last = 1'b0;
  logic result_valid;
  logic result_ready = 1'b1;
  logic [63:0] result_data;
  logic result_last;
  logic config_enable = 1'b0;
  logic config_write = 1'b0;
  logic [7:0] config_address = '0;
  logic [31:0] config_write_data = '0;
  logic [31:0] config_read_data;
  logic engine_idle;
  logic [3:0] scan_out;

  rrf_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_data(dispatch_data),
    .dispatch_last(dispatch_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .config_enable(config_enable),
    .config_write(config_write),
    .config_address(config_address),
    .config_write_data(config_write_data),
    .config_read_data(config_read_data),
    .engine_idle(engine_idle)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  logic [3:0] controls;
  assign controls = {dispatch_ready, result_valid, result_last, engine_idle};

  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(controls)) begin
        if (unknown_cycles < 8) begin
          $display("%t: unknown control output %b (dispatch_ready result_valid result_last engine_idle)",
            $realtime, controls);
        end
        unknown_cycles++;
      end
    end
  end

  task automatic send_beat(input logic [63:0] data, input logic last);
    dispatch_valid <= 1'b1;
    dispatch_data <= data;
    dispatch_last <= last;
    do begin
      @(posedge clk);
    end while (dispatch_ready !== 1'b1);
    dispatch_valid <= 1'b0;
    dispatch_last <= 1'b0;
  endtask

  initial begin
    int beats;

    // reset from power-up; the banks are cleared before dispatch_ready rises
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    do begin
      @(posedge clk);
    end while (dispatch_ready !== 1'b1);

    // one configuration read
    config_enable <= 1'b1;
    config_address <= 8'h41;
    @(posedge clk);
    config_enable <= 1'b0;
    repeat (2) @(posedge clk);
    if ($isunknown(config_read_data)) begin
      $error("engine word read back as %h", config_read_data);
    end

    // one event of three hits, then its result
    send_beat({32'h0007_0400, 32'h0028_1418}, 1'b0);
    send_beat({32'd0, 8'd0, 8'(HITS), 16'd1}, 1'b0);
    send_beat({32'h0028_1018, 32'h0028_1118}, 1'b0);
    send_beat({32'd0, 32'h0028_1219}, 1'b1);
    beats = 0;
    while (beats < 5) begin
      @(posedge clk);
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        beats++;
        if ((result_last === 1'b1) != (beats == 5)) begin
          $error("result_last %b on result beat %0d", result_last, beats - 1);
        end
      end
    end
    do begin
      @(posedge clk);
    end while (engine_idle !== 1'b1);
    repeat (20) @(posedge clk);

    if (unknown_cycles != 0) begin
      $error("XPROP FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_cycles, checked_cycles);
    end else begin
      $display("XPROP PASS: rrf_engine, %0d cycles checked, no unknown control output", checked_cycles);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $error("XPROP FAIL: watchdog after %0d cycles, a control output unknown in %0d of %0d cycles", WATCHDOG_CYCLES,
      unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
