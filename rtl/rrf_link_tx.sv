module rrf_link_tx
  import rrf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            done_valid,
  output logic            done_ready,
  input  ring_t [3:0]     done_rings,

  output logic            return_buffer,
  input  logic [31:0]     event_tag,
  input  logic [31:0]     seed_track,
  output logic            release_valid,

  output logic            result_valid,
  input  logic            result_ready,
  output logic [63:0]     result_data,
  output logic            result_last
);

  logic [2:0] beat;
  logic       advance;

  assign advance = result_valid && result_ready;

  // the refit holds its rings until the last one is loaded
  assign done_ready = advance && (beat == 3'd3);
  assign release_valid = done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
      beat <= '0;
      return_buffer <= 1'b0;
    end else begin
      if (!result_valid && done_valid) begin
        result_valid <= 1'b1;
        beat <= '0;
      end else if (advance) begin
        beat <= beat + 3'd1;
        result_last <= (beat == 3'd3);
        if (result_last) begin
          result_valid <= 1'b0;
        end
      end
      if (done_ready) begin
        return_buffer <= !return_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!result_valid && done_valid) begin
      result_data <= {seed_track, event_tag};
    end else if (advance && !result_last) begin
      result_data <= done_rings[beat[1:0]];
    end
  end

endmodule
