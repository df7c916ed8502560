module rrf_stream_checker #(
  parameter int WIDTH = 64
) (
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] data,
  input logic             last,
  input logic             clk,
  input logic             rst_n
);

  // a stalled beat stays offered and unchanged, the last beat included
  valid_held : assert property (@(posedge clk) !rst_n || !$past(rst_n) || !$past(valid && !ready) || valid);
  data_stable : assert property (@(posedge clk) !rst_n || !$past(rst_n) || !$past(valid && !ready) || data == $past(data));
  last_stable : assert property (@(posedge clk) !rst_n || !$past(rst_n) || !$past(valid && !ready) || last == $past(last));

endmodule
