module rrf_mass_id
  import rrf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [7:0]                  min_hits,
  input  logic [3:0][31:0]            hypothesis_low,
  input  logic [3:0][31:0]            hypothesis_high,
  input  logic [31:0][15:0]           mass_table,

  input  logic [ENGINES-1:0]          result_valid,
  output logic [ENGINES-1:0]          result_ready,
  input  logic [ENGINES-1:0][63:0]    result_data,
  input  logic [ENGINES-1:0]          result_last,

  input  logic                        empty_valid,
  input  logic [63:0]                 empty_data,
  output logic                        empty_taken,

  output logic                        write_valid,
  output logic [7:0]                  write_address,
  output logic [31:0]                 write_data,
  output logic                        write_last,
  input  logic                        write_ready
);

  // the top's own answers to events of no hits are source ENGINES
  localparam int SOURCES = ENGINES + 1;
  localparam logic [2:0] EMPTY_SOURCE = 3'(ENGINES);

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    SQUARE,
    SCALE,
    CLASSIFY,
    WRITE
  } state_t;

  state_t               state;
  logic [2:0]           pointer;
  logic [2:0]           picked;
  logic [SOURCES-1:0][2:0] rotated;
  logic [SOURCES-1:0]   request;
  logic [SOURCES-1:0]   accepting;
  logic [2:0]           source;
  logic [2:0]           beat_count;
  logic                 selected_valid;
  logic [63:0]          selected_data;
  logic                 selected_last;
  logic                 transfer;

  logic                 beat_held;
  logic [63:0]          beat;
  logic [2:0]           beat_number;
  logic                 beat_closes;

  logic [15:0]          sequence_number;
  logic [7:0]           stored_hits;
  logic [2:0]           event_flags;
  logic [15:0]          momentum;
  logic [15:0]          track;
  ring_t                ring;
  ring_t                best;
  logic [1:0]           best_index;
  logic [1:0]           candidate;
  logic [3:0][7:0]      candidate_hits;
  logic [3:0]           candidate_valid;
  logic [3:0]           candidate_skip;
  logic [3:0][1:0]      candidate_passes;

  logic                 report;
  logic [3:0]           bit_count;
  logic [32:0]          multiplicand;
  logic [15:0]          multiplier;
  logic signed [33:0]   upper;
  logic [14:0]          lower;
  logic signed [33:0]   addend;
  logic signed [33:0]   partial;
  logic signed [31:0]   mass_squared;
  logic [1:0]           hypothesis;
  logic                 hypothesis_match;
  logic [3:0]           particle;

  logic [2:0]           word_index;
  logic [3:0][63:0]     result_beat;
  logic [7:0]           result_flags;

  // source selection, round robin from the pointer
  assign request = {empty_valid, result_valid};

  always_comb begin
    for (int step = 0; step < SOURCES; step++) begin
      rotated[step] = 3'((4'(pointer) + 4'(step) >= 4'(SOURCES)) ? 4'(pointer) + 4'(step) - 4'(SOURCES) : 4'(pointer) + 4'(step));
    end
  end

  always_comb begin
    picked = pointer;
    for (int step = SOURCES - 1; step >= 0; step--) begin
      if (request[rotated[step]]) begin
        picked = rotated[step];
      end
    end
  end

  // the top's own source has only its first beat, the ring words are zero
  always_comb begin
    if (source == EMPTY_SOURCE) begin
      selected_valid = (beat_count == 3'd0) ? empty_valid : 1'b1;
      selected_data = (beat_count == 3'd0) ? empty_data : 64'd0;
      selected_last = beat_count == 3'd4;
    end else begin
      selected_valid = result_valid[source[1:0]];
      selected_data = result_data[source[1:0]];
      selected_last = result_last[source[1:0]];
    end
  end

  assign transfer = |accepting && selected_valid;
  assign result_ready = accepting[ENGINES-1:0];
  assign empty_taken = transfer && source == EMPTY_SOURCE && beat_count == 3'd0;

  // m2 = (p*p*k) >>> 16 by shift and add, one multiplier bit a cycle: first
  // p*p, then p*p times k, whose last step subtracts for the sign of k
  assign addend = (state == SCALE && bit_count == 4'd15) ? -$signed({1'b0, multiplicand}) : $signed({1'b0, multiplicand});
  assign partial = multiplier[0] ? upper + addend : upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pointer <= '0;
      source <= '0;
      accepting <= '0;
      beat_count <= '0;
      beat_held <= 1'b0;
      bit_count <= '0;
      word_index <= '0;
    end else begin
      beat_held <= transfer;
      case (state)
        IDLE: begin
          if (|request) begin
            state <= RECEIVE;
            source <= picked;
            pointer <= (picked == EMPTY_SOURCE) ? 3'd0 : picked + 3'd1;
            accepting <= SOURCES'(1) << picked;
            beat_count <= '0;
          end
        end
        RECEIVE: begin
          if (transfer) begin
            beat_count <= beat_count + 3'd1;
          end
          if (transfer && selected_last) begin
            accepting <= '0;
          end
          if (beat_held && beat_closes) begin
            state <= SQUARE;
            bit_count <= '0;
          end
        end
        SQUARE: begin
          bit_count <= bit_count + 4'd1;
          if (!report) begin
            state <= CLASSIFY;
            bit_count <= '0;
          end else if (bit_count == 4'd15) begin
            state <= SCALE;
          end
        end
        SCALE: begin
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd15) begin
            state <= CLASSIFY;
            bit_count <= '0;
          end
        end
        CLASSIFY: begin
          bit_count <= bit_count + 4'd1;
          if (bit_count == 4'd3) begin
            state <= WRITE;
            word_index <= '0;
          end
        end
        default: begin
          if (write_ready) begin
            word_index <= word_index + 3'd1;
          end
          if (write_ready && write_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the links cross the spine, so a beat is registered before it is used
  always_ff @(posedge clk) begin
    if (transfer) begin
      beat <= selected_data;
      beat_number <= beat_count;
      beat_closes <= selected_last;
    end
  end

  // header, then candidates 0 to 3
  // candidate 0 always loads and a later one only with more hits, so a tie keeps
  // the lower index, and as a missing candidate's word is zero the reported ring
  // is zero when none is valid
  assign ring = ring_t'(beat);
  assign candidate = 2'(beat_number - 3'd1);

  always_ff @(posedge clk) begin
    if (beat_held && beat_number == 3'd0) begin
      sequence_number <= beat[15:0];
      stored_hits <= beat[23:16];
      event_flags <= beat[26:24];
      momentum <= beat[47:32];
      track <= beat[63:48];
    end
    if (beat_held && beat_number != 3'd0) begin
      candidate_hits[candidate] <= ring.hits;
      candidate_valid[candidate] <= ring.valid;
      candidate_skip[candidate] <= ring.skipped;
      candidate_passes[candidate] <= ring.passes;
      if (candidate == 2'd0 || (ring.valid && (!best.valid || ring.hits > best.hits))) begin
        best <= ring;
        best_index <= candidate;
      end
    end
  end

  // a ring is reported from MIN_HITS hits on
  assign report = best.valid && best.hits >= min_hits;

  // multiplier registers
  always_ff @(posedge clk) begin
    case (state)
      RECEIVE: begin
        multiplicand <= {17'd0, momentum};
        multiplier <= momentum;
        upper <= '0;
      end
      SQUARE: begin
        if (bit_count == 4'd15) begin
          multiplicand <= {1'b0, partial[16:0], lower};
          multiplier <= mass_table[best.radius[10:6]];
          upper <= '0;
        end else begin
          multiplier <= multiplier >> 1;
          upper <= partial >>> 1;
        end
        lower <= {partial[0], lower[14:1]};
      end
      SCALE: begin
        multiplier <= multiplier >> 1;
        upper <= partial >>> 1;
      end
      CLASSIFY: begin
        mass_squared <= report ? upper[31:0] : 32'd0;
        if (!report) begin
          particle <= PID_NO_RING;
        end else if (hypothesis_match) begin
          particle <= {2'd0, hypothesis};
        end else if (bit_count == 4'd0) begin
          particle <= PID_NO_MATCH;
        end
      end
      default: begin
      end
    endcase
  end

  // hypotheses 3 down to 0, one a cycle, so the lowest match is kept
  assign hypothesis = 2'd3 - bit_count[1:0];
  assign hypothesis_match = $signed(hypothesis_low[hypothesis]) <= $signed(upper[31:0]) && $signed(upper[31:0]) <= $signed(hypothesis_high[hypothesis]);

  // result packet
  assign result_flags = {4'd0, particle == PID_NO_RING, event_flags};
  assign result_beat[0] = {stored_hits, result_flags, momentum, track, sequence_number};
  assign result_beat[1] = {16'd0, mass_squared, best.hits, 1'b0, best.valid, best_index, particle};
  assign result_beat[2] = {12'd0, best.skipped, best.passes, best.bin, best.peak_count, best.radius, best.center_y, best.center_x};
  assign result_beat[3] = {16'd0, candidate_passes, candidate_skip, candidate_valid, candidate_hits};

  assign write_valid = state == WRITE;
  assign write_address = {sequence_number[4:0], word_index};
  assign write_data = word_index[0] ? result_beat[word_index[2:1]][63:32] : result_beat[word_index[2:1]][31:0];
  assign write_last = word_index == 3'd7;

  five_beats: assert property (@(posedge clk) disable iff (!rst_n) !(transfer && source != EMPTY_SOURCE) || selected_last == (beat_count == 3'd4));

endmodule
