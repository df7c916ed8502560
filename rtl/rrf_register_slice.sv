module rrf_register_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last
);

  logic             out_free;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             skid_last;

  // the skid entry takes the beat that arrives while the output stalls
  assign out_free = !out_valid || out_ready;
  assign in_ready = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // data loads ignore valid, so the skid entry and the output share one multiplexer
  always_ff @(posedge clk) begin
    if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else if (out_free) begin
      out_data <= in_data;
      out_last <= in_last;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
