module rrf_descriptor_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [7:0]  push_hit_count,
  input  logic        push_overflow,
  output logic        room,

  input  logic        seed_valid,
  output logic        event_valid,
  output logic [7:0]  event_hit_count,
  output logic        event_overflow,
  output logic [15:0] event_sequence,
  input  logic        event_pop,

  output logic        pending,
  output logic [15:0] events_stored
);

  localparam int DEPTH = 16;

  logic [4:0] count;

  // events leave in storage order, so the sequence number and the place in the
  // hit and seed buffers follow from counting and are not stored
  rrf_register_fifo #(
    .WIDTH(9),
    .DEPTH(DEPTH)
  ) u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .push(push),
    .push_data({push_overflow, push_hit_count}),
    .pop(event_pop),
    .head_data({event_overflow, event_hit_count}),
    .count(count)
  );

  // the hit input needs three free entries, as for its beats
  assign room = count <= 5'(DEPTH - 3);
  assign pending = count != 5'd0;

  // an event leaves once its seed is there
  assign event_valid = pending && seed_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_stored <= '0;
      event_sequence <= '0;
    end else begin
      if (push) begin
        events_stored <= events_stored + 16'd1;
      end
      if (event_pop) begin
        event_sequence <= event_sequence + 16'd1;
      end
    end
  end

  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) !event_pop || event_valid);

endmodule
