module rrf_peak_finder
  import rrf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0][10:0]  radius_init,

  input  logic              votes_done,
  input  logic              votes_buffer,
  input  logic [3:0]        bank_busy,
  output logic              banks_free,
  output logic              scan_idle,
  output logic              banks_cleared,

  output logic              scan_read,
  output logic              scan_clear,
  output logic [7:0]        scan_address,
  input  logic [3:0][31:0]  bank_read_data,

  output logic              scan_buffer,
  input  logic [5:0]        scan_cell_x,
  input  logic [5:0]        scan_cell_y,

  output logic              start_valid,
  input  logic              start_ready,
  output logic              start_buffer,
  output candidate_t [3:0]  start_candidates
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    WAIT_BANKS,
    SCAN,
    DRAIN,
    MERGE
  } peak_state_t;

  peak_state_t      state;
  logic [8:0]       step;
  logic [1:0]       merge_step;
  logic             scan_begin;
  logic             merge_begin;

  logic [2:0]       read_delay;
  logic             first_half;
  logic             second_half;
  logic [7:0]       word_address;
  logic [31:0]      hold_even;
  logic [31:0]      hold_odd;
  logic [31:0]      insert_even;
  logic [31:0]      insert_odd;

  logic [7:0]       even_count;
  logic [7:0]       even_address;
  logic             even_x_odd;
  logic [1:0]       even_bin;
  logic [7:0]       odd_count;
  logic [7:0]       odd_address;
  logic             odd_x_odd;
  logic [1:0]       odd_bin;

  logic             take_odd;
  logic [7:0]       best_count;
  logic [4:0]       best_x;
  logic [4:0]       best_y;
  logic [1:0]       best_bin;
  logic [6:0]       column_sum;
  logic [6:0]       row_sum;
  candidate_t       best_candidate;

  assign scan_begin = (state == WAIT_BANKS) && (bank_busy == 4'd0);
  assign merge_begin = (state == DRAIN) && (read_delay == 3'd0) && !first_half && !second_half && !start_valid;

  // the reset clear steps by two, so that the word address is step[8:1] in
  // the clear and in the scan alike
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= '0;
      merge_step <= '0;
      scan_buffer <= 1'b0;
      start_valid <= 1'b0;
      start_buffer <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          step <= step + 9'd2;
          if (step[8:1] == 8'hFF) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (votes_done) begin
            state <= WAIT_BANKS;
            scan_buffer <= votes_buffer;
          end
        end
        WAIT_BANKS: begin
          step <= '0;
          if (scan_begin) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          step <= step + 9'd1;
          if (step == 9'h1FF) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          merge_step <= '0;
          if (merge_begin) begin
            state <= MERGE;
          end
        end
        default: begin
          merge_step <= merge_step + 2'd1;
          if (merge_step == 2'd3) begin
            state <= IDLE;
            start_buffer <= scan_buffer;
          end
        end
      endcase
      if (start_valid && start_ready) begin
        start_valid <= 1'b0;
      end else if ((state == MERGE) && (merge_step == 2'd3)) begin
        start_valid <= 1'b1;
      end
    end
  end

  // with two hit-store buffers a vote pass can only end while the scan is idle
  scan_idle_at_votes_done: assert property (@(posedge clk) disable iff (!rst_n) !votes_done || (state == IDLE));

  assign banks_cleared = (state != CLEAR);
  assign banks_free = (state == IDLE) || (state == DRAIN) || (state == MERGE);

  // a short vote pass can finish while the last scan still drains or merges,
  // so the vote generator holds its votes_done until the scan is idle
  assign scan_idle = (state == IDLE);

  // read and clear each word in turn
  assign scan_read = (state == SCAN) && !step[0];
  assign scan_clear = (state == CLEAR) || ((state == SCAN) && step[0]);
  assign scan_address = step[8:1];

  // register each word before the merge, banks 0 and 2 first and banks 1 and 3
  // a cycle later, to keep the bank select off the merge path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      first_half <= 1'b0;
      second_half <= 1'b0;
    end else begin
      read_delay <= {read_delay[1:0], scan_read};
      first_half <= read_delay[2];
      second_half <= first_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_delay[2]) begin
      insert_even <= bank_read_data[0];
      insert_odd <= bank_read_data[2];
      hold_even <= bank_read_data[1];
      hold_odd <= bank_read_data[3];
    end else if (first_half) begin
      insert_even <= hold_even;
      insert_odd <= hold_odd;
    end
    if (scan_begin) begin
      word_address <= '0;
    end else if (second_half) begin
      word_address <= word_address + 8'd1;
    end
  end

  // even window rows (banks 0 and 1) and odd rows (banks 2 and 3) are each
  // seen in index order
  rrf_peak_list u_even_rows (
    .clk(clk),
    .clear(scan_begin),
    .insert(first_half || second_half),
    .insert_word(insert_even),
    .insert_address(word_address),
    .insert_x_odd(second_half),
    .pop((state == MERGE) && !take_odd),
    .head_count(even_count),
    .head_address(even_address),
    .head_x_odd(even_x_odd),
    .head_bin(even_bin)
  );

  rrf_peak_list u_odd_rows (
    .clk(clk),
    .clear(scan_begin),
    .insert(first_half || second_half),
    .insert_word(insert_odd),
    .insert_address(word_address),
    .insert_x_odd(second_half),
    .pop((state == MERGE) && take_odd),
    .head_count(odd_count),
    .head_address(odd_address),
    .head_x_odd(odd_x_odd),
    .head_bin(odd_bin)
  );

  // an odd row's peak wins a tie only from a lower row pair, because
  // index = (wy*32 + wx)*4 + bin puts row 2k before row 2k+1
  assign take_odd = (odd_count > even_count)
    || ((odd_count == even_count) && (odd_address[7:4] < even_address[7:4]));

  always_comb begin
    if (take_odd) begin
      best_count = odd_count;
      best_x = {odd_address[3:0], odd_x_odd};
      best_y = {odd_address[7:4], 1'b1};
      best_bin = odd_bin;
    end else begin
      best_count = even_count;
      best_x = {even_address[3:0], even_x_odd};
      best_y = {even_address[7:4], 1'b0};
      best_bin = even_bin;
    end
  end

  // cell center in pixels: 4*(ox + wx) + 2, with ox the seed's cell minus 16
  assign column_sum = {1'b0, scan_cell_x} + {2'b00, best_x};
  assign row_sum = {1'b0, scan_cell_y} + {2'b00, best_y};

  always_comb begin
    best_candidate = '0;
    if (best_count != 8'd0) begin
      best_candidate.valid = 1'b1;
      best_candidate.peak_count = best_count;
      best_candidate.bin = best_bin;
      best_candidate.center_x = {{1'b0, column_sum} - 8'd16, 2'b10};
      best_candidate.center_y = {{1'b0, row_sum} - 8'd16, 2'b10};
      best_candidate.radius = radius_init[best_bin];
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      start_candidates[merge_step] <= best_candidate;
    end
  end

endmodule
