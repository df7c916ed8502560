module rrf_seed_buffer
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        s_seed_tvalid,
  output logic        s_seed_tready,
  input  logic [31:0] s_seed_tdata,
  input  logic        s_seed_tlast,

  output logic        seed_valid,
  output logic [31:0] seed_word0,
  output logic [31:0] seed_word1,
  output logic        seed_length,
  input  logic        seed_pop
);

  logic        input_push;
  logic        input_pop;
  logic [1:0]  input_count;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_run;
  logic        beat_valid;

  logic        packet_open;
  logic        packet_store;
  logic [1:0]  beat_index;
  logic [27:0] held_word0;
  logic        word0_pending;
  logic        pending_length;

  logic        first_beat;
  logic        store_beat;
  logic [1:0]  beat_number;
  logic        slot_free;
  logic        port_free;
  logic        beat_go;
  logic        needs_word1;
  logic        write_word1;
  logic        write_word0;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic        read_claimed;
  logic        read_second;
  logic        read_start;
  logic        read_issue;
  logic [2:0]  read_stage;
  logic [2:0]  read_stage_word;

  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;

  logic        head_valid;
  logic [27:0] head_word0;
  logic        head_length;
  logic [31:0] head_word1;

  // input queue with a registered ready
  assign input_push = s_seed_tvalid && s_seed_tready;

  rrf_register_fifo #(
    .WIDTH(34),
    .DEPTH(2)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .push(input_push),
    .push_data({run, s_seed_tlast, s_seed_tdata}),
    .pop(input_pop),
    .head_data({beat_run, beat_last, beat_data}),
    .count(input_count)
  );

  assign beat_valid = input_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_seed_tready <= 1'b0;
    end else begin
      s_seed_tready <= !((input_count == 2'd2 && !input_pop) || (input_count == 2'd1 && input_push && !input_pop));
    end
  end

  // packet framing, run decided on the first beat
  assign first_beat = !packet_open;
  assign store_beat = first_beat ? beat_run : packet_store;
  assign beat_number = first_beat ? 2'd0 : beat_index;

  // port order: seed read, then the closing word 0 write, then a beat's write
  assign port_free = !read_issue && !word0_pending;
  assign slot_free = (write_pointer - read_pointer) != 8'(SEED_SLOTS);

  // word 1 is written by the second beat, or as zero by a one-beat packet
  always_comb begin
    beat_go = 1'b1;
    needs_word1 = 1'b0;
    if (store_beat) begin
      case (beat_number)
        2'd0: begin
          beat_go = slot_free && !word0_pending && (!beat_last || port_free);
          needs_word1 = beat_last;
        end
        2'd1: begin
          beat_go = port_free;
          needs_word1 = 1'b1;
        end
        default: begin
          beat_go = 1'b1;
        end
      endcase
    end
  end

  assign input_pop = beat_valid && beat_go;
  assign write_word1 = input_pop && store_beat && needs_word1;
  assign write_word0 = word0_pending && !read_issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_store <= 1'b0;
      beat_index <= '0;
      word0_pending <= 1'b0;
      pending_length <= 1'b0;
      write_pointer <= '0;
    end else begin
      if (input_pop) begin
        packet_open <= !beat_last;
        packet_store <= store_beat;
        beat_index <= (beat_number == 2'd2) ? 2'd2 : beat_number + 2'd1;
      end
      if (input_pop && store_beat && beat_last) begin
        word0_pending <= 1'b1;
        pending_length <= beat_number != 2'd1;
      end else if (write_word0) begin
        word0_pending <= 1'b0;
      end
      if (write_word0) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_pop && store_beat && beat_number == 2'd0) begin
      held_word0 <= beat_data[27:0];
    end
  end

  // head seed prefetch, word 0 then word 1
  assign read_start = !read_claimed && !read_second && (read_pointer != write_pointer);
  assign read_issue = read_start || read_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_claimed <= 1'b0;
      read_second <= 1'b0;
      read_pointer <= '0;
      read_stage <= '0;
      head_valid <= 1'b0;
    end else begin
      read_second <= read_start;
      if (read_second) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (read_start) begin
        read_claimed <= 1'b1;
      end else if (seed_pop) begin
        read_claimed <= 1'b0;
      end
      read_stage <= {read_stage[1:0], read_issue};
      if (read_stage[2] && read_stage_word[2]) begin
        head_valid <= 1'b1;
      end else if (seed_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_stage_word <= {read_stage_word[1:0], read_second};
    if (read_stage[2] && !read_stage_word[2]) begin
      head_word0 <= sram_read_data[27:0];
      head_length <= sram_read_data[31];
    end
    if (read_stage[2] && read_stage_word[2]) begin
      head_word1 <= sram_read_data;
    end
  end

  // sram inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_enable <= read_issue || write_word0 || write_word1;
      sram_write <= write_word0 || write_word1;
      sram_read <= read_issue;
    end
  end

  // the length flag is kept in the ignored bit 31 of word 0
  always_ff @(posedge clk) begin
    if (read_issue) begin
      sram_address <= {read_pointer[6:0], read_second};
    end else if (write_word0) begin
      sram_address <= {write_pointer[6:0], 1'b0};
      sram_write_data <= {pending_length, 3'd0, held_word0};
    end else if (write_word1) begin
      sram_address <= {write_pointer[6:0], 1'b1};
      sram_write_data <= (beat_number == 2'd0) ? 32'd0 : beat_data;
    end
  end

  rrf_sram_256x32 u_sram (
    .clk(clk),
    .memory_enable(sram_enable),
    .write_enable(sram_write),
    .read_enable(sram_read),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  assign seed_valid = head_valid;
  assign seed_word0 = {4'd0, head_word0};
  assign seed_word1 = head_word1;
  assign seed_length = head_length;

  pop_when_valid: assert property (@(posedge clk) disable iff (!rst_n) !seed_pop || head_valid);
  one_closing_write: assert property (@(posedge clk) disable iff (!rst_n) !(input_pop && store_beat && beat_last) || !word0_pending);

endmodule
