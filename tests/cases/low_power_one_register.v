module held_bit (clk, enable, data, q);
 input clk;
 input enable;
 input data;
 output q;

 wire d;

 sg13g2_mux2_1 hold (.A0(q), .A1(data), .S(enable), .X(d));
 sg13g2_dfrbpq_1 bit_q (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(q));
endmodule
