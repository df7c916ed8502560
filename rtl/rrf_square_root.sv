module rrf_square_root (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        start,
  input  logic [21:0] radicand_in,

  output logic        done,
  output logic [10:0] root
);

  // digit by digit, two root bits a step; the radicand is taken as 24 bits,
  // so the first root bit is always zero

  logic        busy;
  logic [23:0] radicand;
  logic [11:0] remainder;
  logic [2:0]  count;

  logic [13:0] first_partial;
  logic [13:0] first_trial;
  logic        first_fits;
  logic [11:0] first_remainder;
  logic [10:0] first_root;
  logic [13:0] second_partial;
  logic [13:0] second_trial;
  logic        second_fits;

  always_comb begin
    first_partial = {remainder, radicand[23:22]};
    first_trial = {1'b0, root, 2'b01};
    first_fits = (first_partial >= first_trial);
    first_remainder = first_fits ? 12'(first_partial - first_trial) : first_partial[11:0];
    first_root = {root[9:0], first_fits};
    second_partial = {first_remainder, radicand[21:20]};
    second_trial = {1'b0, first_root, 2'b01};
    second_fits = (second_partial >= second_trial);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 3'd0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        count <= 3'd6;
      end else if (busy) begin
        count <= count - 3'd1;
        if (count == 3'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      radicand <= {2'b00, radicand_in};
      remainder <= 12'd0;
      root <= 11'd0;
    end else if (busy) begin
      radicand <= {radicand[19:0], 4'b0000};
      remainder <= second_fits ? 12'(second_partial - second_trial) : second_partial[11:0];
      root <= {first_root[9:0], second_fits};
    end
  end

endmodule
