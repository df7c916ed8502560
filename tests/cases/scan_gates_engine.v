module rrf_engine(clk, rst_n, scan_en, test_mode, scan_in, scan_out, dispatch_valid, dispatch_ready,
    dispatch_data, dispatch_last, result_valid, result_ready, result_data, result_last, config_enable, config_write,
    config_address, config_write_data, config_read_data, engine_idle);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input dispatch_valid;
  output dispatch_ready;
  input [63:0] dispatch_data;
  input dispatch_last;
  output result_valid;
  input result_ready;
  output [63:0] result_data;
  output result_last;
  input config_enable;
  input config_write;
  input [7:0] config_address;
  input [31:0] config_write_data;
  output [31:0] config_read_data;
  output engine_idle;
  wire tie_low;
  wire test_low;
  wire enable_a;
  wire enable_b;
  wire enable_c;
  wire gated_a;
  wire gated_b;
  wire gated_c;
  wire q0_0;
  wire q0_1;
  wire q0_2;
  wire q0_3;
  wire q0_4;
  wire q1_0;
  wire q1_1;
  wire q1_2;
  wire q1_3;
  wire q1_4;
  wire q2_0;
  wire q2_1;
  wire q2_2;
  wire q2_3;
  wire q2_4;
  wire q3_0;
  wire q3_1;
  wire q3_2;
  wire q3_3;
  wire q3_4;
  sg13g2_tielo tie (
    .L_LO(tie_low)
  );
  sg13g2_buf_2 test_buffer (
    .X(test_low),
    .A(tie_low)
  );
  sg13g2_and2_1 enable_a_gate (
    .X(enable_a),
    .A(q0_0),
    .B(q0_1)
  );
  sg13g2_and2_1 enable_b_gate (
    .X(enable_b),
    .A(q1_2),
    .B(q1_4)
  );
  sg13g2_xor2_1 enable_c_gate (
    .X(enable_c),
    .A(q1_1),
    .B(q1_3)
  );
  sg13g2_slgcp_1 \clockgate$_1  (
    .GCLK(gated_a),
    .CLK(clk),
    .GATE(enable_a),
    .SCE(test_low)
  );
  sg13g2_slgcp_1 \clockgate$_2  (
    .GCLK(gated_b),
    .CLK(clk),
    .GATE(enable_b),
    .SCE(test_low)
  );
  sg13g2_slgcp_1 \u_registers.u_clock_gate.u_cell  (
    .GCLK(gated_c),
    .CLK(clk),
    .GATE(enable_c),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain0[0]  (
    .Q(q0_0),
    .CLK(clk),
    .D(q0_0),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain0[1]  (
    .Q(q0_1),
    .CLK(clk),
    .D(q0_1),
    .RESET_B(rst_n),
    .SCD(q0_0),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain0[2]  (
    .Q(q0_2),
    .CLK(gated_a),
    .D(q0_2),
    .RESET_B(rst_n),
    .SCD(q0_1),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain0[3]  (
    .Q(q0_3),
    .CLK(gated_a),
    .D(q0_3),
    .RESET_B(rst_n),
    .SCD(q0_2),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain0[4]  (
    .Q(q0_4),
    .CLK(gated_a),
    .D(q0_4),
    .RESET_B(rst_n),
    .SCD(q0_3),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain0[5]  (
    .Q(scan_out[0]),
    .CLK(gated_a),
    .D(scan_out[0]),
    .RESET_B(rst_n),
    .SCD(q0_4),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain1[0]  (
    .Q(q1_0),
    .CLK(clk),
    .D(q1_0),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain1[1]  (
    .Q(q1_1),
    .CLK(clk),
    .D(q1_1),
    .RESET_B(rst_n),
    .SCD(q1_0),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain1[2]  (
    .Q(q1_2),
    .CLK(clk),
    .D(q1_2),
    .RESET_B(rst_n),
    .SCD(q1_1),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain1[3]  (
    .Q(q1_3),
    .CLK(clk),
    .D(q1_3),
    .RESET_B(rst_n),
    .SCD(q1_2),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain1[4]  (
    .Q(q1_4),
    .CLK(clk),
    .D(q1_4),
    .RESET_B(rst_n),
    .SCD(q1_3),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain1[5]  (
    .Q(scan_out[1]),
    .CLK(clk),
    .D(scan_out[1]),
    .RESET_B(rst_n),
    .SCD(q1_4),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain2[0]  (
    .Q(q2_0),
    .CLK(gated_b),
    .D(q2_0),
    .RESET_B(rst_n),
    .SCD(scan_in[2]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain2[1]  (
    .Q(q2_1),
    .CLK(gated_b),
    .D(q2_1),
    .RESET_B(rst_n),
    .SCD(q2_0),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain2[2]  (
    .Q(q2_2),
    .CLK(gated_b),
    .D(q2_2),
    .RESET_B(rst_n),
    .SCD(q2_1),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain2[3]  (
    .Q(q2_3),
    .CLK(gated_b),
    .D(q2_3),
    .RESET_B(rst_n),
    .SCD(q2_2),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain2[4]  (
    .Q(q2_4),
    .CLK(gated_b),
    .D(q2_4),
    .RESET_B(rst_n),
    .SCD(q2_3),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain2[5]  (
    .Q(scan_out[2]),
    .CLK(gated_b),
    .D(scan_out[2]),
    .RESET_B(rst_n),
    .SCD(q2_4),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain3[0]  (
    .Q(q3_0),
    .CLK(gated_c),
    .D(q3_0),
    .RESET_B(rst_n),
    .SCD(scan_in[3]),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain3[1]  (
    .Q(q3_1),
    .CLK(gated_c),
    .D(q3_1),
    .RESET_B(rst_n),
    .SCD(q3_0),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain3[2]  (
    .Q(q3_2),
    .CLK(gated_c),
    .D(q3_2),
    .RESET_B(rst_n),
    .SCD(q3_1),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain3[3]  (
    .Q(q3_3),
    .CLK(gated_c),
    .D(q3_3),
    .RESET_B(rst_n),
    .SCD(q3_2),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain3[4]  (
    .Q(q3_4),
    .CLK(gated_c),
    .D(q3_4),
    .RESET_B(rst_n),
    .SCD(q3_3),
    .SCE(scan_en)
  );
  sg13g2_sdfrbpq_1 \chain3[5]  (
    .Q(scan_out[3]),
    .CLK(gated_c),
    .D(scan_out[3]),
    .RESET_B(rst_n),
    .SCD(q3_4),
    .SCE(scan_en)
  );
endmodule
