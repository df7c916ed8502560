module rrf_refit_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [10:0]        band_cut,
  input  logic [7:0]         hit_count,

  input  logic               assign_job,
  input  logic [1:0]         assign_candidate,
  input  logic signed [9:0]  assign_ax,
  input  logic signed [9:0]  assign_ay,
  input  logic [12:0]        assign_center_x,
  input  logic [12:0]        assign_center_y,
  input  logic [10:0]        assign_radius,

  input  logic               beat_valid,
  input  logic [7:0]         hit_x,
  input  logic [7:0]         hit_y,

  input  logic [3:0]         early_weight,
  input  logic [3:0]         weight,
  input  logic [11:0]        weight_x,
  input  logic [11:0]        weight_y,
  input  logic [19:0]        weight_xx,
  input  logic [19:0]        weight_yy,
  input  logic [19:0]        weight_xy,
  input  logic [28:0]        weight_xz,
  input  logic [28:0]        weight_yz,

  output logic               idle,
  output logic [7:0]         remaining,
  output logic               full,
  input  logic               take,

  output logic [1:0]         job_candidate,
  output logic signed [9:0]  job_ax,
  output logic signed [9:0]  job_ay,
  output logic [7:0]         kept,
  output logic [10:0]        weight_sum,
  output logic [18:0]        moment_x,
  output logic [18:0]        moment_y,
  output logic [26:0]        moment_xx,
  output logic [26:0]        moment_yy,
  output logic [26:0]        moment_xy,
  output logic [35:0]        moment_xz,
  output logic [35:0]        moment_yz
);

  typedef enum logic [1:0] {
    LANE_IDLE,
    LANE_SWEEP,
    LANE_FULL
  } lane_state_t;

  lane_state_t state;

  logic [12:0] center_x;
  logic [12:0] center_y;

  logic [21:0] band_low;
  logic [23:0] band_high;

  logic claim;
  logic claimed_beat;
  logic first_claim;
  logic second_claim;
  logic keep;
  logic first_setup;
  logic second_setup;
  logic pipeline_empty;

  logic signed [10:0] offset_x;
  logic signed [10:0] offset_y;
  logic signed [12:0] distance_x;
  logic signed [12:0] distance_y;
  logic signed [11:0] radius_low;
  logic [11:0]        radius_high;
  logic [24:0]        distance_square;

  logic        first_in_range;
  logic [11:0] first_magnitude_x;
  logic [11:0] first_magnitude_y;
  logic        second_in_range;
  logic [23:0] second_square_x;
  logic [23:0] second_square_y;

  logic accumulate_enable;
  logic accumulate_clk;

  assign idle = (state == LANE_IDLE);
  assign full = (state == LANE_FULL);
  assign claim = (state == LANE_SWEEP) && beat_valid && (remaining != 8'd0);
  assign pipeline_empty = !claimed_beat && !first_claim && !second_claim && !keep;

  // job control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LANE_IDLE;
      remaining <= 8'd0;
    end else begin
      case (state)
        LANE_IDLE: begin
          if (assign_job) begin
            state <= LANE_SWEEP;
            remaining <= hit_count;
          end
        end
        LANE_SWEEP: begin
          if (claim) begin
            remaining <= remaining - 8'd1;
          end
          if ((remaining == 8'd0) && pipeline_empty) begin
            state <= LANE_FULL;
          end
        end
        default: begin
          if (take) begin
            state <= LANE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (assign_job) begin
      job_candidate <= assign_candidate;
      job_ax <= assign_ax;
      job_ay <= assign_ay;
      center_x <= assign_center_x;
      center_y <= assign_center_y;
    end
  end

  // beat tracking down the selection pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed_beat <= 1'b0;
      first_claim <= 1'b0;
      second_claim <= 1'b0;
      keep <= 1'b0;
      first_setup <= 1'b0;
      second_setup <= 1'b0;
    end else begin
      claimed_beat <= claim;
      first_claim <= claimed_beat;
      second_claim <= first_claim;
      keep <= second_claim && second_in_range && (early_weight != 4'd0)
              && (distance_square >= 25'(band_low)) && (distance_square <= 25'(band_high));
      first_setup <= assign_job;
      second_setup <= first_setup;
    end
  end

  // offsets from the reference point and the ring center
  always_comb begin
    offset_x = $signed({3'b000, hit_x}) - 11'(job_ax);
    offset_y = $signed({3'b000, hit_y}) - 11'(job_ay);
    distance_x = {1'b0, hit_x, 4'b0000} - center_x;
    distance_y = {1'b0, hit_y, 4'b0000} - center_y;
    radius_low = $signed({1'b0, assign_radius}) - $signed({1'b0, band_cut});
    radius_high = 12'(assign_radius) + 12'(band_cut);
    distance_square = 25'(second_square_x) + 25'(second_square_y);
  end

  // the job's band limits go through the squarers ahead of its first beat
  always_ff @(posedge clk) begin
    if (assign_job) begin
      first_magnitude_x <= radius_low[11] ? 12'd0 : radius_low;
      first_magnitude_y <= radius_high;
    end else begin
      first_magnitude_x <= distance_x[12] ? 12'(-distance_x) : distance_x[11:0];
      first_magnitude_y <= distance_y[12] ? 12'(-distance_y) : distance_y[11:0];
    end
    first_in_range <= (offset_x >= -11'sd127) && (offset_x <= 11'sd127)
                      && (offset_y >= -11'sd127) && (offset_y <= 11'sd127);
    second_in_range <= first_in_range;
    second_square_x <= first_magnitude_x * first_magnitude_x;
    second_square_y <= first_magnitude_y * first_magnitude_y;
    if (second_setup) begin
      band_low <= second_square_x[21:0];
      band_high <= second_square_y;
    end
  end

  // weighted sums, clocked only while cleared or fed
  assign accumulate_enable = assign_job || keep;

  rrf_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (assign_job) begin
      kept <= 8'd0;
      weight_sum <= 11'd0;
      moment_x <= 19'd0;
      moment_y <= 19'd0;
      moment_xx <= 27'd0;
      moment_yy <= 27'd0;
      moment_xy <= 27'd0;
      moment_xz <= 36'd0;
      moment_yz <= 36'd0;
    end else begin
      kept <= kept + 8'd1;
      weight_sum <= weight_sum + 11'(weight);
      moment_x <= moment_x + 19'(weight_x);
      moment_y <= moment_y + 19'(weight_y);
      moment_xx <= moment_xx + 27'(weight_xx);
      moment_yy <= moment_yy + 27'(weight_yy);
      moment_xy <= moment_xy + 27'(weight_xy);
      moment_xz <= moment_xz + 36'(weight_xz);
      moment_yz <= moment_yz + 36'(weight_yz);
    end
  end

endmodule
