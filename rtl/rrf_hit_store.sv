module rrf_hit_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load_begin,
  input  logic        load_end,
  input  logic        load_buffer,
  input  logic        vote_taken,
  input  logic        vote_taken_buffer,
  input  logic        release_valid,
  input  logic        release_buffer,
  output logic [1:0]  buffer_occupied,
  output logic [1:0]  buffer_loaded,

  input  logic        write_valid,
  input  logic [6:0]  write_index,
  input  logic [31:0] write_data,

  input  logic        vote_request,
  input  logic        vote_buffer,
  input  logic [6:0]  vote_index,
  output logic        vote_grant,
  output logic        vote_data_valid,

  input  logic        refit_request,
  input  logic        refit_buffer,
  input  logic [6:0]  refit_index,
  output logic        refit_grant,
  output logic        refit_data_valid,

  output logic [31:0] read_data
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [31:0] memory_write_data;
  logic [2:0]  vote_pending;
  logic [2:0]  refit_pending;

  // buffer status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_occupied <= '0;
      buffer_loaded <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (load_begin && (load_buffer == h[0])) begin
          buffer_occupied[h] <= 1'b1;
        end else if (release_valid && (release_buffer == h[0])) begin
          buffer_occupied[h] <= 1'b0;
        end
        if (load_end && (load_buffer == h[0])) begin
          buffer_loaded[h] <= 1'b1;
        end else if (vote_taken && (vote_taken_buffer == h[0])) begin
          buffer_loaded[h] <= 1'b0;
        end
      end
    end
  end

  // port priority: link write, vote read, refit read
  assign vote_grant = vote_request && !write_valid;
  assign refit_grant = refit_request && !write_valid && !vote_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      vote_pending <= '0;
      refit_pending <= '0;
    end else begin
      memory_enable <= write_valid || vote_grant || refit_grant;
      write_enable <= write_valid;
      read_enable <= vote_grant || refit_grant;
      vote_pending <= {vote_pending[1:0], vote_grant};
      refit_pending <= {refit_pending[1:0], refit_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      address <= {load_buffer, write_index};
      memory_write_data <= write_data;
    end else if (vote_request) begin
      address <= {vote_buffer, vote_index};
    end else if (refit_request) begin
      address <= {refit_buffer, refit_index};
    end
  end

  // data follows the grant by three cycles
  assign vote_data_valid = vote_pending[2];
  assign refit_data_valid = refit_pending[2];

  rrf_sram_256x32 u_memory (
    .clk(clk),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .write_data(memory_write_data),
    .read_data(read_data)
  );

endmodule
