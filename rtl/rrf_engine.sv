module rrf_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        dispatch_valid,
  output logic        dispatch_ready,
  input  logic [63:0] dispatch_data,
  input  logic        dispatch_last,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  output logic        result_last,

  input  logic        config_enable,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [31:0] config_write_data,
  output logic [31:0] config_read_data,
  output logic        engine_idle
);

  import rrf_pkg::*;

  // configuration
  pattern_slot_t [63:0] pattern;
  logic [3:0]           pattern_rows_minus_one;
  logic [10:0]          band_cut;
  logic [31:0]          det_floor;
  logic [3:0]           weight_in;
  logic [3:0]           weight_out;
  logic [11:0]          time_window;
  logic [3:0][10:0]     radius_init;

  // event headers, one a hit-store buffer
  logic [1:0][27:0]     seed_position;
  logic [1:0][31:0]     seed_track;
  logic [1:0][31:0]     event_tag;

  // buffer status
  logic                 load_buffer;
  logic                 load_begin;
  logic                 load_end;
  logic [1:0]           buffer_occupied;
  logic [1:0]           buffer_loaded;
  logic                 release_valid;
  logic                 return_buffer;

  // link write
  logic                 write_valid;
  logic [6:0]           write_index;
  logic [31:0]          write_data;

  // hit reads
  logic                 vote_buffer;
  logic                 vote_request;
  logic [6:0]           vote_index;
  logic                 vote_grant;
  logic                 vote_data_valid;
  logic                 refit_request;
  logic                 refit_buffer;
  logic [6:0]           refit_index;
  logic                 refit_grant;
  logic                 refit_data_valid;
  logic [31:0]          hit_read_data;

  // votes
  logic                 event_taken;
  logic                 votes_done;
  logic [3:0]           vote_valid;
  logic [3:0][7:0]      vote_address;
  logic [3:0][1:0]      vote_bin;

  // banks and scan
  logic                 banks_free;
  logic                 scan_idle;
  logic                 banks_cleared;
  logic                 scan_read;
  logic                 scan_clear;
  logic [7:0]           scan_address;
  logic [3:0][31:0]     bank_read_data;
  logic [3:0]           bank_busy;
  logic                 scan_buffer;

  // refit
  logic                 start_valid;
  logic                 start_ready;
  logic                 start_buffer;
  candidate_t [3:0]     start_candidates;
  logic                 done_valid;
  logic                 done_ready;
  ring_t [3:0]          done_rings;
  logic                 refit_busy;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  assign engine_idle = banks_cleared && (buffer_occupied == 2'b00) && !result_valid && !refit_busy;

  rrf_engine_registers u_registers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .config_enable(config_enable),
    .config_write(config_write),
    .config_address(config_address),
    .config_write_data(config_write_data),
    .config_read_data(config_read_data),
    .pattern(pattern),
    .pattern_rows_minus_one(pattern_rows_minus_one),
    .band_cut(band_cut),
    .det_floor(det_floor),
    .weight_in(weight_in),
    .weight_out(weight_out),
    .time_window(time_window),
    .radius_init(radius_init)
  );

  rrf_link_rx u_link_rx (
    .clk(clk),
    .rst_n(rst_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_data(dispatch_data),
    .dispatch_last(dispatch_last),
    .banks_cleared(banks_cleared),
    .buffer_occupied(buffer_occupied),
    .load_buffer(load_buffer),
    .load_begin(load_begin),
    .load_end(load_end),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .seed_position(seed_position),
    .seed_track(seed_track),
    .event_tag(event_tag)
  );

  rrf_hit_store u_hit_store (
    .clk(clk),
    .rst_n(rst_n),
    .load_begin(load_begin),
    .load_end(load_end),
    .load_buffer(load_buffer),
    .vote_taken(event_taken),
    .vote_taken_buffer(vote_buffer),
    .release_valid(release_valid),
    .release_buffer(return_buffer),
    .buffer_occupied(buffer_occupied),
    .buffer_loaded(buffer_loaded),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_data(write_data),
    .vote_request(vote_request),
    .vote_buffer(vote_buffer),
    .vote_index(vote_index),
    .vote_grant(vote_grant),
    .vote_data_valid(vote_data_valid),
    .refit_request(refit_request),
    .refit_buffer(refit_buffer),
    .refit_index(refit_index),
    .refit_grant(refit_grant),
    .refit_data_valid(refit_data_valid),
    .read_data(hit_read_data)
  );

  rrf_vote_generator u_vote_generator (
    .clk(clk),
    .rst_n(rst_n),
    .pattern(pattern),
    .pattern_rows_minus_one(pattern_rows_minus_one),
    .buffer_loaded(buffer_loaded),
    .event_cell_x(seed_position[vote_buffer][7:2]),
    .event_cell_y(seed_position[vote_buffer][15:10]),
    .event_hit_count(event_tag[vote_buffer][23:16]),
    .banks_free(banks_free),
    .scan_idle(scan_idle),
    .vote_buffer(vote_buffer),
    .event_taken(event_taken),
    .votes_done(votes_done),
    .hit_read_request(vote_request),
    .hit_read_index(vote_index),
    .hit_read_grant(vote_grant),
    .hit_read_data_valid(vote_data_valid),
    .hit_read_data(hit_read_data),
    .vote_valid(vote_valid),
    .vote_address(vote_address),
    .vote_bin(vote_bin)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rrf_accumulator_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .vote_valid(vote_valid[b]),
      .vote_address(vote_address[b]),
      .vote_bin(vote_bin[b]),
      .scan_read(scan_read),
      .scan_clear(scan_clear),
      .scan_address(scan_address),
      .read_data(bank_read_data[b]),
      .busy(bank_busy[b])
    );
  end

  rrf_peak_finder u_peak_finder (
    .clk(clk),
    .rst_n(rst_n),
    .radius_init(radius_init),
    .votes_done(votes_done),
    .votes_buffer(vote_buffer),
    .bank_busy(bank_busy),
    .banks_free(banks_free),
    .scan_idle(scan_idle),
    .banks_cleared(banks_cleared),
    .scan_read(scan_read),
    .scan_clear(scan_clear),
    .scan_address(scan_address),
    .bank_read_data(bank_read_data),
    .scan_buffer(scan_buffer),
    .scan_cell_x(seed_position[scan_buffer][7:2]),
    .scan_cell_y(seed_position[scan_buffer][15:10]),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_buffer(start_buffer),
    .start_candidates(start_candidates)
  );

  rrf_refit u_refit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .band_cut(band_cut),
    .det_floor(det_floor),
    .weight_in(weight_in),
    .weight_out(weight_out),
    .time_window(time_window),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_buffer(start_buffer),
    .start_hit_count(event_tag[start_buffer][23:16]),
    .start_track_time(seed_position[start_buffer][27:16]),
    .start_candidates(start_candidates),
    .hit_read_request(refit_request),
    .hit_read_buffer(refit_buffer),
    .hit_read_index(refit_index),
    .hit_read_grant(refit_grant),
    .hit_read_data_valid(refit_data_valid),
    .hit_read_data(hit_read_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_rings(done_rings),
    .busy(refit_busy)
  );

  rrf_link_tx u_link_tx (
    .clk(clk),
    .rst_n(rst_n),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_rings(done_rings),
    .return_buffer(return_buffer),
    .event_tag(event_tag[return_buffer]),
    .seed_track(seed_track[return_buffer]),
    .release_valid(release_valid),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last)
  );

endmodule
