module rrf_refit
  import rrf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [10:0]       band_cut,
  input  logic [31:0]       det_floor,
  input  logic [3:0]        weight_in,
  input  logic [3:0]        weight_out,
  input  logic [11:0]       time_window,

  input  logic              start_valid,
  output logic              start_ready,
  input  logic              start_buffer,
  input  logic [7:0]        start_hit_count,
  input  logic [11:0]       start_track_time,
  input  candidate_t [3:0]  start_candidates,

  output logic              hit_read_request,
  output logic              hit_read_buffer,
  output logic [6:0]        hit_read_index,
  input  logic              hit_read_grant,
  input  logic              hit_read_data_valid,
  input  logic [31:0]       hit_read_data,

  output logic              done_valid,
  input  logic              done_ready,
  output ring_t [3:0]       done_rings,
  output logic              busy
);

  typedef enum logic [1:0] {
    EVENT_IDLE,
    EVENT_RUN,
    EVENT_DONE
  } event_state_t;

  event_state_t state;
  logic [7:0]   hit_count;
  logic [11:0]  track_time;

  // candidates and their rings
  logic               candidate_valid [4];
  logic               candidate_finished [4];
  logic               candidate_running [4];
  logic signed [9:0]  candidate_ax [4];
  logic signed [9:0]  candidate_ay [4];
  logic signed [13:0] candidate_center_x [4];
  logic signed [13:0] candidate_center_y [4];
  logic [10:0]        candidate_radius [4];
  logic [7:0]         candidate_hits [4];
  logic [1:0]         candidate_passes [4];
  logic               candidate_skipped [4];
  logic [7:0]         candidate_peak_count [4];
  logic [1:0]         candidate_bin [4];

  logic       all_finished;
  logic       issue;
  logic [1:0] issue_candidate;
  logic [1:0] issue_lane;

  // hit reader
  logic [7:0] in_flight;
  logic [7:0] most_remaining;
  logic       granted;

  logic [7:0]  hit_x;
  logic [7:0]  hit_y;
  logic [11:0] hit_time;

  logic [3:0]  early_weight;
  logic [3:0]  weight;
  logic [11:0] weight_x;
  logic [11:0] weight_y;
  logic [19:0] weight_xx;
  logic [19:0] weight_yy;
  logic [19:0] weight_xy;
  logic [28:0] weight_xz;
  logic [28:0] weight_yz;

  // lanes and their solvers
  logic               lane_idle [FIT_LANES];
  logic [7:0]         lane_remaining [FIT_LANES];
  logic               lane_full [FIT_LANES];
  logic               lane_assign [FIT_LANES];
  logic               transfer [FIT_LANES];
  logic               solver_idle [FIT_LANES];
  logic               solver_finishing [FIT_LANES];
  logic               result_valid [FIT_LANES];
  logic               result_skip [FIT_LANES];
  logic [1:0]         result_candidate [FIT_LANES];
  logic signed [13:0] result_center_x [FIT_LANES];
  logic signed [13:0] result_center_y [FIT_LANES];
  logic [10:0]        result_radius [FIT_LANES];
  logic [7:0]         result_hits [FIT_LANES];

  assign start_ready = (state == EVENT_IDLE);
  assign done_valid = (state == EVENT_DONE);
  assign busy = (state != EVENT_IDLE);

  // event control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= EVENT_IDLE;
    end else begin
      case (state)
        EVENT_IDLE: begin
          if (start_valid) begin
            state <= EVENT_RUN;
          end
        end
        EVENT_RUN: begin
          if (all_finished) begin
            state <= EVENT_DONE;
          end
        end
        default: begin
          if (done_ready) begin
            state <= EVENT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      hit_read_buffer <= start_buffer;
      hit_count <= start_hit_count;
      track_time <= start_track_time;
    end
  end

  // candidate progress
  always_comb begin
    all_finished = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (!candidate_finished[c]) begin
        all_finished = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        candidate_finished[c] <= 1'b1;
        candidate_running[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (start_valid && start_ready) begin
          candidate_finished[c] <= !start_candidates[c].valid;
          candidate_running[c] <= 1'b0;
        end
        if (issue && (issue_candidate == 2'(c))) begin
          candidate_running[c] <= 1'b1;
        end
        for (int l = 0; l < FIT_LANES; l++) begin
          if (result_valid[l] && (result_candidate[l] == 2'(c))) begin
            candidate_running[c] <= 1'b0;
            if (result_skip[l] || (candidate_passes[c] == 2'd2)) begin
              candidate_finished[c] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (start_valid && start_ready) begin
        candidate_valid[c] <= start_candidates[c].valid;
        candidate_ax[c] <= start_candidates[c].center_x;
        candidate_ay[c] <= start_candidates[c].center_y;
        candidate_hits[c] <= 8'd0;
        candidate_passes[c] <= 2'd0;
        candidate_skipped[c] <= 1'b0;
        if (start_candidates[c].valid) begin
          candidate_center_x[c] <= {start_candidates[c].center_x, 4'b0000};
          candidate_center_y[c] <= {start_candidates[c].center_y, 4'b0000};
          candidate_radius[c] <= start_candidates[c].radius;
          candidate_peak_count[c] <= start_candidates[c].peak_count;
          candidate_bin[c] <= start_candidates[c].bin;
        end else begin
          candidate_center_x[c] <= 14'sd0;
          candidate_center_y[c] <= 14'sd0;
          candidate_radius[c] <= 11'd0;
          candidate_peak_count[c] <= 8'd0;
          candidate_bin[c] <= 2'd0;
        end
      end
      for (int l = 0; l < FIT_LANES; l++) begin
        if (result_valid[l] && (result_candidate[l] == 2'(c))) begin
          if (result_skip[l]) begin
            candidate_skipped[c] <= 1'b1;
          end else begin
            candidate_center_x[c] <= result_center_x[l];
            candidate_center_y[c] <= result_center_y[l];
            candidate_radius[c] <= result_radius[l];
            candidate_hits[c] <= result_hits[l];
            candidate_passes[c] <= candidate_passes[c] + 2'd1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      done_rings[c].reserved = 3'b000;
      done_rings[c].radius = candidate_radius[c];
      done_rings[c].center_y = candidate_center_y[c];
      done_rings[c].center_x = candidate_center_x[c];
      done_rings[c].bin = candidate_bin[c];
      done_rings[c].peak_count = candidate_peak_count[c];
      done_rings[c].hits = candidate_hits[c];
      done_rings[c].passes = candidate_passes[c];
      done_rings[c].skipped = candidate_skipped[c];
      done_rings[c].valid = candidate_valid[c];
    end
  end

  // job issue: the lowest waiting candidate, to an idle lane whose solver
  // is free or about to be
  always_comb begin
    logic found_candidate;
    logic found_lane;
    found_candidate = 1'b0;
    found_lane = 1'b0;
    issue_candidate = 2'd0;
    issue_lane = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (!candidate_finished[c] && !candidate_running[c]) begin
        found_candidate = 1'b1;
        issue_candidate = 2'(c);
      end
    end
    for (int l = FIT_LANES - 1; l >= 0; l--) begin
      if (lane_idle[l]) begin
        found_lane = 1'b1;
        issue_lane = 2'(l);
      end
    end
    for (int l = FIT_LANES - 1; l >= 0; l--) begin
      if (lane_idle[l] && (solver_idle[l] || solver_finishing[l])) begin
        issue_lane = 2'(l);
      end
    end
    issue = (state == EVENT_RUN) && found_candidate && found_lane;
  end

  // hit reader: walks the event's hits in a circle for as long as the lane
  // that needs most still lacks beats, so lanes that sweep together share reads
  always_comb begin
    most_remaining = 8'd0;
    for (int l = 0; l < FIT_LANES; l++) begin
      if (lane_remaining[l] > most_remaining) begin
        most_remaining = lane_remaining[l];
      end
    end
    granted = hit_read_request && hit_read_grant;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_read_request <= 1'b0;
      in_flight <= 8'd0;
    end else begin
      in_flight <= in_flight + 8'(granted) - 8'(hit_read_data_valid);
      hit_read_request <= (hit_read_request && !hit_read_grant)
                          || (9'(most_remaining) > (9'(in_flight) + 9'(granted)));
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      hit_read_index <= 7'd0;
    end else if (granted) begin
      hit_read_index <= (8'(hit_read_index) == (hit_count - 8'd1)) ? 7'd0 : hit_read_index + 7'd1;
    end
  end

  // read protocol checks
  data_expected: assert property (@(posedge clk) disable iff (!rst_n) !hit_read_data_valid || (in_flight != 8'd0));
  reads_ended: assert property (@(posedge clk) disable iff (!rst_n) !done_valid || ((in_flight == 8'd0) && !hit_read_request));

  always_ff @(posedge clk) begin
    if (hit_read_data_valid) begin
      hit_x <= hit_read_data[7:0];
      hit_y <= hit_read_data[15:8];
      hit_time <= hit_read_data[27:16];
    end
  end

  rrf_refit_products u_products (
    .clk(clk),
    .weight_in(weight_in),
    .weight_out(weight_out),
    .time_window(time_window),
    .track_time(track_time),
    .hit_x(hit_x),
    .hit_y(hit_y),
    .hit_time(hit_time),
    .early_weight(early_weight),
    .weight(weight),
    .weight_x(weight_x),
    .weight_y(weight_y),
    .weight_xx(weight_xx),
    .weight_yy(weight_yy),
    .weight_xy(weight_xy),
    .weight_xz(weight_xz),
    .weight_yz(weight_yz)
  );

  for (genvar l = 0; l < FIT_LANES; l++) begin : g_lane
    logic [1:0]        job_candidate;
    logic signed [9:0] job_ax;
    logic signed [9:0] job_ay;
    logic [7:0]        kept;
    logic [10:0]       weight_sum;
    logic [18:0]       moment_x;
    logic [18:0]       moment_y;
    logic [26:0]       moment_xx;
    logic [26:0]       moment_yy;
    logic [26:0]       moment_xy;
    logic [35:0]       moment_xz;
    logic [35:0]       moment_yz;

    assign lane_assign[l] = issue && (issue_lane == 2'(l));
    assign transfer[l] = lane_full[l] && solver_idle[l];

    rrf_refit_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .band_cut(band_cut),
      .hit_count(hit_count),
      .assign_job(lane_assign[l]),
      .assign_candidate(issue_candidate),
      .assign_ax(candidate_ax[issue_candidate]),
      .assign_ay(candidate_ay[issue_candidate]),
      .assign_center_x(candidate_center_x[issue_candidate][12:0]),
      .assign_center_y(candidate_center_y[issue_candidate][12:0]),
      .assign_radius(candidate_radius[issue_candidate]),
      .beat_valid(hit_read_data_valid),
      .hit_x(hit_x),
      .hit_y(hit_y),
      .early_weight(early_weight),
      .weight(weight),
      .weight_x(weight_x),
      .weight_y(weight_y),
      .weight_xx(weight_xx),
      .weight_yy(weight_yy),
      .weight_xy(weight_xy),
      .weight_xz(weight_xz),
      .weight_yz(weight_yz),
      .idle(lane_idle[l]),
      .remaining(lane_remaining[l]),
      .full(lane_full[l]),
      .take(transfer[l]),
      .job_candidate(job_candidate),
      .job_ax(job_ax),
      .job_ay(job_ay),
      .kept(kept),
      .weight_sum(weight_sum),
      .moment_x(moment_x),
      .moment_y(moment_y),
      .moment_xx(moment_xx),
      .moment_yy(moment_yy),
      .moment_xy(moment_xy),
      .moment_xz(moment_xz),
      .moment_yz(moment_yz)
    );

    rrf_refit_solver u_solver (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .det_floor(det_floor),
      .load(transfer[l]),
      .load_candidate(job_candidate),
      .load_ax(job_ax),
      .load_ay(job_ay),
      .load_kept(kept),
      .load_weight_sum(weight_sum),
      .load_moment_x(moment_x),
      .load_moment_y(moment_y),
      .load_moment_xx(moment_xx),
      .load_moment_yy(moment_yy),
      .load_moment_xy(moment_xy),
      .load_moment_xz(moment_xz),
      .load_moment_yz(moment_yz),
      .idle(solver_idle[l]),
      .finishing(solver_finishing[l]),
      .result_valid(result_valid[l]),
      .result_skip(result_skip[l]),
      .result_candidate(result_candidate[l]),
      .result_center_x(result_center_x[l]),
      .result_center_y(result_center_y[l]),
      .result_radius(result_radius[l]),
      .result_hits(result_hits[l])
    );
  end

endmodule
