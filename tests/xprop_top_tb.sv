module xprop_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 6.25;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam int RESET_PCLK_PERIODS = 8;
  localparam int ENGINES = 4;
  localparam int WATCHDOG_CLK_CYCLES = 40000;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  // revision 1 unless +identifier=HEX names another (the metal-only ECO is revision 2)
  logic [31:0] id_value = 32'h52524601;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic s_hit_tvalid = 1'b0;
  logic s_hit_tready;
  logic [63:0] s_hit_tdata = '0;
  logic [7:0] s_hit_tkeep = '0;
  logic s_hit_tlast = 1'b0;
  logic s_seed_tvalid = 1'b0;
  logic s_seed_tready;
  logic [31:0] s_seed_tdata = '0;
  logic s_seed_tlast = 1'b0;
  logic m_result_tvalid;
  logic m_result_tready = 1'b1;
  logic [63:0] m_result_tdata;
  logic m_result_tlast;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic [19:0] scan_out;

  rrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out),
    .s_hit_tvalid(s_hit_tvalid),
    .s_hit_tready(s_hit_tready),
    .s_hit_tdata(s_hit_tdata),
    .s_hit_tkeep(s_hit_tkeep),
    .s_hit_tlast(s_hit_tlast),
    .s_seed_tvalid(s_seed_tvalid),
    .s_seed_tready(s_seed_tready),
    .s_seed_tdata(s_seed_tdata),
    .s_seed_tlast(s_seed_tlast),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata(m_result_tdata),
    .m_result_tlast(m_result_tlast),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;

  // control outputs of the top and of every engine
  logic [ENGINES*4-1:0] engine_controls;
  assign engine_controls = {
    dut.u_engine3.dispatch_ready, dut.u_engine3.result_valid, dut.u_engine3.result_last, dut.u_engine3.engine_idle,
    dut.u_engine2.dispatch_ready, dut.u_engine2.result_valid, dut.u_engine2.result_last, dut.u_engine2.engine_idle,
    dut.u_engine1.dispatch_ready, dut.u_engine1.result_valid, dut.u_engine1.result_last, dut.u_engine1.engine_idle,
    dut.u_engine0.dispatch_ready, dut.u_engine0.result_valid, dut.u_engine0.result_last, dut.u_engine0.engine_idle
  };
  logic [5:0] top_controls;
  assign top_controls = {s_hit_tready, s_seed_tready, m_result_tvalid, m_result_tlast, pready, pslverr};

  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(top_controls) || $isunknown(engine_controls)) begin
        if (unknown_cycles < 8) begin
          $display("%t: unknown control output, top %b (s_hit_tready s_seed_tready m_result_tvalid m_result_tlast pready pslverr), engines %b",
            $realtime, top_controls, engine_controls);
        end
        unknown_cycles++;
      end
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    read_data = prdata;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic send_hits();
    for (int beat = 0; beat < 2; beat++) begin
      @(posedge clk);
      s_hit_tvalid <= 1'b1;
      s_hit_tdata <= {4'd0, 12'd40 + 12'(beat), 8'd20 + 8'(beat), 8'd30, 4'd0, 12'd40, 8'd16, 8'd24 + 8'(beat)};
      s_hit_tkeep <= 8'hFF;
      s_hit_tlast <= (beat == 1);
      do begin
        @(posedge clk);
      end while (s_hit_tready !== 1'b1);
      s_hit_tvalid <= 1'b0;
      s_hit_tlast <= 1'b0;
    end
  endtask

  task automatic send_seed();
    for (int beat = 0; beat < 2; beat++) begin
      @(posedge clk);
      s_seed_tvalid <= 1'b1;
      s_seed_tdata <= (beat == 0) ? 32'h0028_1418 : 32'h0007_0400;
      s_seed_tlast <= (beat == 1);
      do begin
        @(posedge clk);
      end while (s_seed_tready !== 1'b1);
      s_seed_tvalid <= 1'b0;
      s_seed_tlast <= 1'b0;
    end
  endtask

  initial begin
    logic [31:0] read_data;
    int beats;

    // resets from power-up, then the idle time the engines need to clear their banks
    repeat (2) @(posedge pclk);
    checking = 1'b1;
    repeat (RESET_PCLK_PERIODS) @(posedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (400) @(posedge clk);

    apb_access(1'b0, ID_ADDRESS, '0, read_data);
    void'($value$plusargs("identifier=%h", id_value));
    if (read_data !== id_value) begin
      $error("ID read %h, expected %h", read_data, id_value);
    end
    apb_access(1'b1, CONTROL_ADDRESS, 32'd1, read_data);

    // one event of four hits and its seed, through an engine to the result stream
    fork
      send_hits();
      send_seed();
    join
    beats = 0;
    while (beats < 4) begin
      @(posedge clk);
      if (m_result_tvalid === 1'b1 && m_result_tready === 1'b1) begin
        beats++;
        if ((m_result_tlast === 1'b1) != (beats == 4)) begin
          $error("m_result_tlast %b on result beat %0d", m_result_tlast, beats - 1);
        end
      end
    end
    repeat (100) @(posedge clk);

    if (unknown_cycles != 0) begin
      $error("XPROP FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown_cycles, checked_cycles);
    end else begin
      $display("XPROP PASS: rrf_top, %0d cycles checked, no unknown control output", checked_cycles);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CLK_CYCLES) @(posedge clk);
    $error("XPROP FAIL: watchdog after %0d cycles, a control output unknown in %0d of %0d cycles", WATCHDOG_CLK_CYCLES,
      unknown_cycles, checked_cycles);
    $finish;
  end

endmodule
