module rrf_reorder
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_reserve,
  output logic        slot_available,

  input  logic        write_valid,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        write_last,
  output logic        write_ready,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        beat_sent,

  output logic        busy
);

  // result_out holds two beats
  localparam logic [1:0] OUTPUT_BEATS = 2'd2;

  logic [REORDER_SLOTS-1:0] filled;
  logic [4:0]               head;
  logic [5:0]               in_flight;
  logic [2:0]               read_word;
  logic [1:0]               credits;
  logic                     read_request;
  logic                     read_grant;
  logic                     write_grant;
  logic                     last_was_write;
  logic                     release_slot;

  logic                     sram_enable;
  logic                     sram_write;
  logic                     sram_read;
  logic [7:0]               sram_address;
  logic [31:0]              sram_write_data;
  logic [31:0]              sram_read_data;

  logic [2:0]               read_stage;
  logic [2:0]               read_stage_upper;
  logic [2:0]               read_stage_last;
  logic [31:0]              lower_word;

  // a slot is reserved in sequence order and released in the same order, so
  // the next sequence number's slot is free exactly when fewer than 32 wait
  assign slot_available = !in_flight[5];

  // head slot read in word pairs, a beat only when result_out has room
  assign read_request = filled[head] && (read_word[0] || credits != 2'd0);

  // alternate when both want the port
  assign write_grant = write_valid && (!read_request || !last_was_write);
  assign read_grant = read_request && !write_grant;
  assign write_ready = write_grant;
  assign release_slot = read_grant && read_word == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      head <= '0;
      in_flight <= '0;
      read_word <= '0;
      credits <= OUTPUT_BEATS;
      last_was_write <= 1'b0;
    end else begin
      if (write_grant && write_last) begin
        filled[write_address[7:3]] <= 1'b1;
      end
      if (release_slot) begin
        filled[head] <= 1'b0;
        head <= head + 5'd1;
      end
      if (slot_reserve && !release_slot) begin
        in_flight <= in_flight + 6'd1;
      end else if (release_slot && !slot_reserve) begin
        in_flight <= in_flight - 6'd1;
      end
      if (read_grant) begin
        read_word <= read_word + 3'd1;
      end
      if (read_grant && !read_word[0] && !beat_sent) begin
        credits <= credits - 2'd1;
      end else if (beat_sent && !(read_grant && !read_word[0])) begin
        credits <= credits + 2'd1;
      end
      if (write_valid && read_request) begin
        last_was_write <= write_grant;
      end
    end
  end

  // sram inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_enable <= write_grant || read_grant;
      sram_write <= write_grant;
      sram_read <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      sram_address <= write_address;
      sram_write_data <= write_data;
    end else if (read_grant) begin
      sram_address <= {head, read_word};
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

  // read pipeline, a beat leaves with its upper word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_upper <= {read_stage_upper[1:0], read_word[0]};
    read_stage_last <= {read_stage_last[1:0], read_word == 3'd7};
    if (read_stage[2] && !read_stage_upper[2]) begin
      lower_word <= sram_read_data;
    end
  end

  assign beat_valid = read_stage[2] && read_stage_upper[2];
  assign beat_data = {sram_read_data, lower_word};
  assign beat_last = read_stage_last[2];

  assign busy = in_flight != 6'd0 || read_stage != 3'd0;

  reserve_when_free: assert property (@(posedge clk) disable iff (!rst_n) !slot_reserve || slot_available);
  fill_reserved_only: assert property (@(posedge clk) disable iff (!rst_n) !(write_grant && write_last) || !filled[write_address[7:3]]);
  credits_bounded: assert property (@(posedge clk) disable iff (!rst_n) credits <= OUTPUT_BEATS);

endmodule
