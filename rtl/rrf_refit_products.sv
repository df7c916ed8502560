module rrf_refit_products (
  input  logic        clk,

  input  logic [3:0]  weight_in,
  input  logic [3:0]  weight_out,
  input  logic [11:0] time_window,
  input  logic [11:0] track_time,

  input  logic [7:0]  hit_x,
  input  logic [7:0]  hit_y,
  input  logic [11:0] hit_time,

  output logic [3:0]  early_weight,
  output logic [3:0]  weight,
  output logic [11:0] weight_x,
  output logic [11:0] weight_y,
  output logic [19:0] weight_xx,
  output logic [19:0] weight_yy,
  output logic [19:0] weight_xy,
  output logic [28:0] weight_xz,
  output logic [28:0] weight_yz
);

  // z here is x*x + y*y, taken about the pixel origin

  logic signed [12:0] time_difference;
  logic [11:0]        time_distance;

  logic [7:0]  first_x;
  logic [7:0]  first_y;
  logic [3:0]  first_weight;
  logic [15:0] first_xx;
  logic [15:0] first_yy;
  logic [15:0] first_xy;

  logic [16:0] second_z;
  logic [11:0] second_weight_x;
  logic [11:0] second_weight_y;
  logic [19:0] second_weight_xx;
  logic [19:0] second_weight_yy;
  logic [19:0] second_weight_xy;

  // weight from the time window
  always_comb begin
    time_difference = $signed({1'b0, hit_time}) - $signed({1'b0, track_time});
    time_distance = time_difference[12] ? 12'(-time_difference) : time_difference[11:0];
  end

  always_ff @(posedge clk) begin
    first_x <= hit_x;
    first_y <= hit_y;
    first_weight <= (time_distance <= time_window) ? weight_in : weight_out;
    first_xx <= hit_x * hit_x;
    first_yy <= hit_y * hit_y;
    first_xy <= hit_x * hit_y;
  end

  always_ff @(posedge clk) begin
    early_weight <= first_weight;
    second_z <= 17'(first_xx) + 17'(first_yy);
    second_weight_x <= first_weight * first_x;
    second_weight_y <= first_weight * first_y;
    second_weight_xx <= first_weight * first_xx;
    second_weight_yy <= first_weight * first_yy;
    second_weight_xy <= first_weight * first_xy;
  end

  always_ff @(posedge clk) begin
    weight <= early_weight;
    weight_x <= second_weight_x;
    weight_y <= second_weight_y;
    weight_xx <= second_weight_xx;
    weight_yy <= second_weight_yy;
    weight_xy <= second_weight_xy;
    weight_xz <= second_weight_x * second_z;
    weight_yz <= second_weight_y * second_z;
  end

endmodule
