module rrf_accumulator_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vote_valid,
  input  logic [7:0]  vote_address,
  input  logic [1:0]  vote_bin,

  input  logic        scan_read,
  input  logic        scan_clear,
  input  logic [7:0]  scan_address,
  output logic [31:0] read_data,
  output logic        busy
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [7:0]  address;
  logic [31:0] write_data;

  logic        issue_valid;
  logic        read_valid;
  logic        update_valid;
  logic [7:0]  issue_address;
  logic [7:0]  read_address;
  logic [7:0]  update_address;
  logic [1:0]  issue_bin;
  logic [1:0]  read_bin;
  logic [1:0]  update_bin;

  logic        forward_valid;
  logic [7:0]  forward_address;
  logic [31:0] current_word;
  logic [31:0] updated_word;

  // vote pipeline: issue, SRAM read, data registered, update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      issue_valid <= vote_valid;
      read_valid <= issue_valid;
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= vote_address;
    issue_bin <= vote_bin;
    read_address <= issue_address;
    read_bin <= issue_bin;
    update_address <= read_address;
    update_bin <= read_bin;
  end

  assign busy = issue_valid || read_valid || update_valid;

  // take the previous vote's word from the write-data register when it hits the
  // same address, because its write lands after this vote's read
  assign current_word = (forward_valid && (forward_address == update_address)) ? write_data : read_data;

  // saturating increment of one bin
  always_comb begin
    updated_word = current_word;
    for (int b = 0; b < 4; b++) begin
      if ((update_bin == b[1:0]) && (current_word[8*b +: 8] != 8'hFF)) begin
        updated_word[8*b +: 8] = current_word[8*b +: 8] + 8'd1;
      end
    end
  end

  // SRAM port: write-back, then vote read, then scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= update_valid || vote_valid || scan_read || scan_clear;
      write_enable <= update_valid || (!vote_valid && !scan_read && scan_clear);
      read_enable <= !update_valid && (vote_valid || scan_read);
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      address <= update_address;
      write_data <= updated_word;
    end else if (vote_valid) begin
      address <= vote_address;
    end else if (scan_read) begin
      address <= scan_address;
    end else if (scan_clear) begin
      address <= scan_address;
      write_data <= '0;
    end
  end

  // forwarding source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (scan_en || scan_clear) begin
      forward_valid <= 1'b0;
    end else if (update_valid) begin
      forward_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      forward_address <= update_address;
    end
  end

  rrf_sram_256x32 u_memory (
    .clk(clk),
    .memory_enable(memory_enable),
    .write_enable(write_enable),
    .read_enable(read_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // a vote never meets a write-back at the SRAM port
  vote_clear_of_write: assert property (@(posedge clk) disable iff (!rst_n) !(update_valid && vote_valid));

endmodule
