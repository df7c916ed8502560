module rrf_vote_generator
  import rrf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  pattern_slot_t [63:0] pattern,
  input  logic [3:0]           pattern_rows_minus_one,

  input  logic [1:0]           buffer_loaded,
  input  logic [5:0]           event_cell_x,
  input  logic [5:0]           event_cell_y,
  input  logic [7:0]           event_hit_count,
  input  logic                 banks_free,
  input  logic                 scan_idle,
  output logic                 vote_buffer,
  output logic                 event_taken,
  output logic                 votes_done,

  output logic                 hit_read_request,
  output logic [6:0]           hit_read_index,
  input  logic                 hit_read_grant,
  input  logic                 hit_read_data_valid,
  input  logic [31:0]          hit_read_data,

  output logic [3:0]           vote_valid,
  output logic [3:0][7:0]      vote_address,
  output logic [3:0][1:0]      vote_bin
);

  typedef enum logic [1:0] {
    WAIT_EVENT,
    WAIT_BANKS,
    RUN
  } vote_state_t;

  vote_state_t               state;
  logic                      phase;
  logic [7:0]                fetch_index;
  logic [1:0]                in_flight;
  logic [1:0]                prefetch_count;
  logic [1:0][15:0]          prefetch;
  logic signed [7:0]         hit_cell_x;
  logic signed [7:0]         hit_cell_y;
  logic                      prefetch_pop;

  logic                      current_valid;
  logic signed [7:0]         current_x;
  logic signed [7:0]         current_y;
  logic [3:0]                row;
  logic                      row_step;
  logic                      current_done;

  logic                      row_valid;
  logic signed [7:0]         row_x;
  logic signed [7:0]         row_y;
  pattern_slot_t [3:0]       row_slots;
  pattern_slot_t [3:0]       pattern_row;
  logic [1:0]                hit_parity;
  logic [3:0][7:0]           window_x;
  logic [3:0][7:0]           window_y;
  logic [3:0]                window_hit;

  // event hand-over
  assign event_taken = (state == WAIT_EVENT) && buffer_loaded[vote_buffer];
  assign votes_done = (state == RUN) && (fetch_index == event_hit_count) && (in_flight == 2'd0)
    && (prefetch_count == 2'd0) && !current_valid && !row_valid && (vote_valid == 4'd0) && scan_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_EVENT;
      vote_buffer <= 1'b0;
      phase <= 1'b0;
    end else begin
      case (state)
        WAIT_EVENT: begin
          if (event_taken) begin
            state <= WAIT_BANKS;
          end
        end
        WAIT_BANKS: begin
          if (banks_free) begin
            state <= RUN;
          end
          phase <= 1'b0;
        end
        default: begin
          phase <= !phase;
          if (votes_done) begin
            state <= WAIT_EVENT;
            vote_buffer <= !vote_buffer;
          end
        end
      endcase
    end
  end

  // hit prefetch, two ahead of the hit being voted
  assign hit_read_request = (state != WAIT_EVENT) && (fetch_index != event_hit_count)
    && ((in_flight + prefetch_count) < 2'd2);
  assign hit_read_index = fetch_index[6:0];

  // hit cell relative to the window origin, which is the center cell minus 16
  assign hit_cell_x = {2'b00, hit_read_data[7:2]} - {2'b00, event_cell_x} + 8'd16;
  assign hit_cell_y = {2'b00, hit_read_data[15:10]} - {2'b00, event_cell_y} + 8'd16;

  assign row_step = (state == RUN) && !phase && current_valid;
  assign current_done = row_step && (row == pattern_rows_minus_one);
  assign prefetch_pop = (!current_valid || current_done) && (prefetch_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      in_flight <= '0;
      prefetch_count <= '0;
      current_valid <= 1'b0;
    end else begin
      if (event_taken) begin
        fetch_index <= '0;
      end else if (hit_read_grant) begin
        fetch_index <= fetch_index + 8'd1;
      end
      in_flight <= in_flight + {1'b0, hit_read_grant} - {1'b0, hit_read_data_valid};
      prefetch_count <= prefetch_count + {1'b0, hit_read_data_valid} - {1'b0, prefetch_pop};
      if (prefetch_pop) begin
        current_valid <= 1'b1;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      current_x <= prefetch[0][7:0];
      current_y <= prefetch[0][15:8];
      prefetch[0] <= prefetch[1];
    end
    if (hit_read_data_valid) begin
      if (prefetch_count == {1'b0, prefetch_pop}) begin
        prefetch[0] <= {hit_cell_y, hit_cell_x};
      end else begin
        prefetch[1] <= {hit_cell_y, hit_cell_x};
      end
    end
  end

  // row walk
  always_ff @(posedge clk) begin
    if (event_taken || current_done) begin
      row <= '0;
    end else if (row_step) begin
      row <= row + 4'd1;
    end
  end

  // slot s of a row votes into bank s ^ {y[0], x[0]} of the hit's window cell
  assign hit_parity = {current_y[0], current_x[0]};
  assign pattern_row = pattern[4*row +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if ((state == RUN) && !phase) begin
      row_valid <= current_valid;
    end else if (state == RUN) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_step) begin
      row_x <= current_x;
      row_y <= current_y;
      for (int b = 0; b < 4; b++) begin
        row_slots[b] <= pattern_row[b[1:0] ^ hit_parity];
      end
    end
  end

  // window cell of each vote and its bank word
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0] slot;
      slot = b[1:0] ^ {row_y[0], row_x[0]};
      window_x[b] = row_x + {{2{row_slots[b].dx_high[4]}}, row_slots[b].dx_high, slot[0]};
      window_y[b] = row_y + {{2{row_slots[b].dy_high[4]}}, row_slots[b].dy_high, slot[1]};
      window_hit[b] = row_slots[b].enable && (window_x[b][7:5] == 3'd0) && (window_y[b][7:5] == 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= '0;
    end else begin
      vote_valid <= {4{row_valid}} & window_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      vote_address[b] <= {window_y[b][4:1], window_x[b][4:1]};
      vote_bin[b] <= row_slots[b].bin;
    end
  end

endmodule
