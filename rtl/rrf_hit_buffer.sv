module rrf_hit_buffer
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        s_hit_tvalid,
  output logic        s_hit_tready,
  input  logic [63:0] s_hit_tdata,
  input  logic        s_hit_lower_keep,
  input  logic        s_hit_upper_keep,
  input  logic        s_hit_tlast,

  input  logic        descriptor_room,
  output logic        event_push,
  output logic [7:0]  event_hit_count,
  output logic        event_overflow,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  input  logic        beat_pop,

  output logic        busy
);

  localparam int BUFFER_BEATS = 512;

  // three beats in the read pipeline and one queued keep dispatch at a beat a cycle
  localparam int READ_CREDITS = 4;

  // the input stage, the beat that may be taken next cycle and the one after
  // that can all still need a place, so the stream stops three beats short
  localparam logic [9:0] ACCEPT_LIMIT = 10'(BUFFER_BEATS - 3);

  logic        input_valid;
  logic [63:0] input_data;
  logic        input_lower;
  logic        input_upper;
  logic        input_last;
  logic        input_run;

  logic        packet_open;
  logic        packet_store;
  logic [6:0]  beat_index;
  logic [7:0]  hit_count;
  logic        overflow;

  logic        first_beat;
  logic        store_beat;
  logic [6:0]  beat_number;
  logic        within_limit;
  logic        carries_hits;
  logic [1:0]  beat_hits;
  logic [7:0]  count_base;
  logic [7:0]  count_next;
  logic        overflow_next;
  logic        write_beat;

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [9:0]  occupancy;
  logic        write_pair;
  logic        read_pair;
  logic        read_issue;

  logic [1:0]        pair_enable;
  logic [1:0]        pair_write;
  logic [1:0]        pair_read;
  logic [1:0][7:0]   pair_address;
  logic [63:0]       write_data;
  logic [1:0][63:0]  read_data;

  logic [2:0]  read_stage;
  logic [2:0]  read_stage_pair;
  logic [63:0] arriving_beat;
  logic [2:0]  prefetch_count;
  logic [63:0] prefetch_head;
  logic        prefetch_empty;
  logic        prefetch_push;
  logic        prefetch_pop;
  logic [3:0]  read_occupancy;

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_hit_tvalid && s_hit_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_hit_tvalid && s_hit_tready) begin
      input_data <= s_hit_tdata;
      input_lower <= s_hit_lower_keep;
      input_upper <= s_hit_upper_keep;
      input_last <= s_hit_tlast;
      input_run <= run;
    end
  end

  // packet framing, run decided on the first beat
  assign first_beat = !packet_open;
  assign store_beat = first_beat ? input_run : packet_store;
  assign beat_number = first_beat ? 7'd0 : beat_index;
  assign within_limit = beat_number < 7'(MAX_BEATS);
  assign carries_hits = !input_last || input_lower;

  always_comb begin
    if (!input_last || (input_lower && input_upper)) begin
      beat_hits = 2'd2;
    end else if (input_lower) begin
      beat_hits = 2'd1;
    end else begin
      beat_hits = 2'd0;
    end
  end

  assign count_base = first_beat ? 8'd0 : hit_count;
  assign count_next = within_limit ? count_base + 8'(beat_hits) : count_base;
  assign overflow_next = (!first_beat && overflow) || (store_beat && !within_limit && carries_hits);
  assign write_beat = input_valid && store_beat && within_limit && carries_hits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_store <= 1'b0;
      beat_index <= '0;
      hit_count <= '0;
      overflow <= 1'b0;
    end else if (input_valid) begin
      packet_open <= !input_last;
      packet_store <= store_beat;
      beat_index <= within_limit ? beat_number + 7'd1 : beat_number;
      hit_count <= count_next;
      overflow <= overflow_next;
    end
  end

  // event descriptor at the last beat
  assign event_push = input_valid && store_beat && input_last;
  assign event_hit_count = count_next;
  assign event_overflow = overflow_next;

  // buffer pointers
  assign occupancy = write_pointer - read_pointer;
  assign write_pair = write_pointer[0];
  assign read_pair = read_pointer[0];
  assign read_occupancy = 4'(prefetch_count) + 4'(read_stage[0]) + 4'(read_stage[1]) + 4'(read_stage[2]);
  assign read_issue = (read_pointer != write_pointer) && (read_occupancy < 4'(READ_CREDITS)) && !(write_beat && write_pair == read_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      s_hit_tready <= 1'b0;
    end else begin
      if (write_beat) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      s_hit_tready <= (occupancy <= ACCEPT_LIMIT) && descriptor_room;
    end
  end

  // sram pairs, even beats in pair 0 and odd beats in pair 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_enable <= '0;
      pair_write <= '0;
      pair_read <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_write[pair] <= write_beat && write_pair == 1'(pair);
        pair_read[pair] <= read_issue && read_pair == 1'(pair);
        pair_enable[pair] <= (write_beat && write_pair == 1'(pair)) || (read_issue && read_pair == 1'(pair));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (write_beat && write_pair == 1'(pair)) begin
        pair_address[pair] <= write_pointer[8:1];
      end else if (read_issue && read_pair == 1'(pair)) begin
        pair_address[pair] <= read_pointer[8:1];
      end
    end
    // a write's data is needed only in the cycle after it loads, so both
    // pairs share one register
    if (write_beat) begin
      write_data <= input_data;
    end
  end

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      rrf_sram_256x32 u_sram (
        .clk(clk),
        .memory_enable(pair_enable[pair]),
        .write_enable(pair_write[pair]),
        .read_enable(pair_read[pair]),
        .address(pair_address[pair]),
        .write_data(write_data[32*half +: 32]),
        .read_data(read_data[pair][32*half +: 32])
      );
    end
  end

  // read pipeline: address, macro, output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_pair <= {read_stage_pair[1:0], read_pair};
  end

  assign arriving_beat = read_data[read_stage_pair[2]];

  // prefetch queue, passed through when empty
  assign prefetch_empty = prefetch_count == 3'd0;
  assign prefetch_push = read_stage[2] && !(prefetch_empty && beat_pop);
  assign prefetch_pop = beat_pop && !prefetch_empty;

  rrf_register_fifo #(
    .WIDTH(64),
    .DEPTH(READ_CREDITS)
  ) u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .push(prefetch_push),
    .push_data(arriving_beat),
    .pop(prefetch_pop),
    .head_data(prefetch_head),
    .count(prefetch_count)
  );

  assign beat_valid = !prefetch_empty || read_stage[2];
  assign beat_data = prefetch_empty ? arriving_beat : prefetch_head;

  // a stored packet is open or its beat is in the input stage
  assign busy = (input_valid && store_beat) || (packet_open && packet_store);

  space_kept: assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 10'(BUFFER_BEATS));
  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) !beat_pop || beat_valid);

endmodule
