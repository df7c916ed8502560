module rrf_dispatch
  import rrf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                event_valid,
  input  logic [7:0]          event_hit_count,
  input  logic                event_overflow,
  input  logic [15:0]         event_sequence,
  input  logic [31:0]         seed_word0,
  input  logic [31:0]         seed_word1,
  input  logic                seed_length,
  output logic                event_pop,

  input  logic                slot_available,
  output logic                slot_reserve,

  input  logic                beat_valid,
  input  logic [63:0]         beat_data,
  output logic                beat_pop,

  input  logic [ENGINES-1:0]  engine_available,
  output logic [ENGINES-1:0]  dispatch_valid,
  input  logic [ENGINES-1:0]  dispatch_ready,
  output logic [63:0]         dispatch_data,
  output logic                dispatch_last,

  output logic                empty_valid,
  output logic [63:0]         empty_data,
  input  logic                empty_taken
);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    HITS,
    EMPTY
  } state_t;

  state_t       state;
  logic         second_header;
  logic [1:0]   pointer;
  logic [1:0]   engine;
  logic [1:0]   chosen;
  logic [6:0]   remaining;
  logic         empty_event;
  logic         start;
  logic         transfer;
  logic         bus_valid;
  logic         load_hit;
  logic [7:0]   flags;
  logic [63:0]  header_second;

  // round robin over the engines that can take an event
  always_comb begin
    chosen = pointer;
    for (int step = ENGINES - 1; step >= 0; step--) begin
      if (engine_available[pointer + 2'(step)]) begin
        chosen = pointer + 2'(step);
      end
    end
  end

  assign empty_event = event_hit_count == 8'd0;
  assign start = state == IDLE && event_valid && slot_available && (empty_event || |engine_available);
  assign slot_reserve = start;

  assign bus_valid = |dispatch_valid;
  assign transfer = |(dispatch_valid & dispatch_ready);
  assign load_hit = (state == HITS || (state == HEADER && second_header)) && (!bus_valid || transfer) && remaining != 7'd0 && beat_valid;
  assign beat_pop = load_hit;

  assign event_pop = (state == HEADER && !second_header && transfer) || (state == EMPTY && empty_taken);

  // header beat 1: sequence, hit count, flags
  assign flags = {6'd0, seed_length, event_overflow};
  assign header_second = {32'd0, flags, event_hit_count, event_sequence};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      second_header <= 1'b0;
      pointer <= '0;
      engine <= '0;
      remaining <= '0;
      dispatch_valid <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && empty_event) begin
            state <= EMPTY;
          end else if (start) begin
            state <= HEADER;
            second_header <= 1'b0;
            engine <= chosen;
            pointer <= chosen + 2'd1;
            remaining <= 7'((9'(event_hit_count) + 9'd1) >> 1);
            dispatch_valid <= ENGINES'(1) << chosen;
          end
        end
        HEADER: begin
          if (transfer && !second_header) begin
            second_header <= 1'b1;
          end else if (transfer) begin
            state <= HITS;
            dispatch_valid <= load_hit ? ENGINES'(1) << engine : '0;
            if (load_hit) begin
              remaining <= remaining - 7'd1;
            end
          end
        end
        HITS: begin
          if (load_hit) begin
            dispatch_valid <= ENGINES'(1) << engine;
            remaining <= remaining - 7'd1;
          end else if (transfer) begin
            dispatch_valid <= '0;
          end
          if (transfer && dispatch_last) begin
            state <= IDLE;
          end
        end
        default: begin
          if (empty_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // shared bus payload
  always_ff @(posedge clk) begin
    if (start) begin
      dispatch_data <= {seed_word1, seed_word0};
      dispatch_last <= 1'b0;
    end else if (state == HEADER && !second_header && transfer) begin
      dispatch_data <= header_second;
    end else if (load_hit) begin
      dispatch_data <= beat_data;
      dispatch_last <= remaining == 7'd1;
    end
  end

  // an event of no hits is answered by the top
  assign empty_valid = state == EMPTY;
  assign empty_data = {seed_word1, 5'd0, 1'b1, seed_length, event_overflow, 8'd0, event_sequence};

  one_engine: assert property (@(posedge clk) disable iff (!rst_n) (dispatch_valid & (dispatch_valid - 1'b1)) == '0);

endmodule
