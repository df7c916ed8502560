module rrf_link_rx (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             dispatch_valid,
  output logic             dispatch_ready,
  input  logic [63:0]      dispatch_data,
  input  logic             dispatch_last,

  input  logic             banks_cleared,
  input  logic [1:0]       buffer_occupied,
  output logic             load_buffer,
  output logic             load_begin,
  output logic             load_end,

  output logic             write_valid,
  output logic [6:0]       write_index,
  output logic [31:0]      write_data,

  output logic [1:0][27:0] seed_position,
  output logic [1:0][31:0] seed_track,
  output logic [1:0][31:0] event_tag
);

  typedef enum logic [1:0] {
    RECEIVE_SEED,
    RECEIVE_TAG,
    RECEIVE_HITS
  } receive_state_t;

  receive_state_t state;
  logic           transfer;
  logic [7:0]     hit_count;
  logic [6:0]     next_pair;
  logic [5:0]     beat_pair;
  logic [63:0]    beat;
  logic           lower_pending;
  logic           upper_pending;
  logic           last_seen;
  logic           beat_free;

  // the beat register empties at the end of this cycle
  assign beat_free = !(lower_pending && upper_pending);

  always_comb begin
    case (state)
      RECEIVE_SEED: dispatch_ready = banks_cleared && !buffer_occupied[load_buffer];
      RECEIVE_TAG: dispatch_ready = 1'b1;
      default: dispatch_ready = !last_seen && beat_free;
    endcase
  end

  assign transfer = dispatch_valid && dispatch_ready;
  assign load_begin = transfer && (state == RECEIVE_SEED);
  assign load_end = (state == RECEIVE_HITS) && last_seen && beat_free;

  // one hit word a cycle into the hit store, lower first
  assign write_valid = lower_pending || upper_pending;
  assign write_index = {beat_pair, !lower_pending};
  assign write_data = lower_pending ? beat[31:0] : beat[63:32];

  // event sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE_SEED;
      load_buffer <= 1'b0;
      lower_pending <= 1'b0;
      upper_pending <= 1'b0;
      last_seen <= 1'b0;
    end else begin
      case (state)
        RECEIVE_SEED: begin
          if (transfer) begin
            state <= RECEIVE_TAG;
          end
        end
        RECEIVE_TAG: begin
          if (transfer) begin
            state <= RECEIVE_HITS;
          end
        end
        default: begin
          if (transfer) begin
            lower_pending <= {next_pair, 1'b0} < hit_count;
            upper_pending <= {next_pair, 1'b1} < hit_count;
            last_seen <= dispatch_last;
          end else if (lower_pending) begin
            lower_pending <= 1'b0;
          end else begin
            upper_pending <= 1'b0;
          end
          if (load_end) begin
            state <= RECEIVE_SEED;
            load_buffer <= !load_buffer;
            last_seen <= 1'b0;
          end
        end
      endcase
    end
  end

  // hit beat and its position
  always_ff @(posedge clk) begin
    if (state == RECEIVE_TAG) begin
      next_pair <= '0;
    end else if (transfer && (state == RECEIVE_HITS)) begin
      beat <= dispatch_data;
      beat_pair <= next_pair[5:0];
      next_pair <= next_pair + 7'd1;
    end
  end

  // event header, one copy a buffer
  always_ff @(posedge clk) begin
    if (transfer && (state == RECEIVE_SEED)) begin
      seed_position[load_buffer] <= dispatch_data[27:0];
      seed_track[load_buffer] <= dispatch_data[63:32];
    end
    if (transfer && (state == RECEIVE_TAG)) begin
      event_tag[load_buffer] <= dispatch_data[31:0];
      hit_count <= dispatch_data[23:16];
    end
  end

endmodule
