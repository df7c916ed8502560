module rrf_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        divisor_load,
  input  logic [71:0] divisor_in,

  input  logic        start,
  input  logic        narrow_in,
  input  logic [71:0] remainder_in,
  input  logic [23:0] bits_in,
  input  logic [4:0]  steps_in,

  output logic        done,
  output logic        overflow,
  output logic [23:0] quotient
);

  // Restoring division. The dividend is split into a remainder part below the
  // divisor and its next bits, left-aligned in quotient; the first quotient
  // bit is the overflow bit, so a set bit there ends the division at once.
  // A narrow division (divisor below 2^11, remainder part below 2^12) takes
  // two bits a step on 14-bit subtractors.

  logic [71:0] divisor;
  logic        narrow;
  logic        busy;
  logic [71:0] remainder;
  logic [4:0]  count;
  logic        first_step;

  logic [73:0] trial;
  logic        fits;

  logic [13:0] first_trial;
  logic        first_fits;
  logic [12:0] first_remainder;
  logic [13:0] second_trial;
  logic        second_fits;
  logic [12:0] second_remainder;

  logic step_fits;

  // wide step
  always_comb begin
    trial = {1'b0, remainder, quotient[23]} - {2'b00, divisor};
    fits = !trial[73];
  end

  // narrow double step
  always_comb begin
    first_trial = {1'b0, remainder[11:0], quotient[23]} - {3'b000, divisor[10:0]};
    first_fits = !first_trial[13];
    first_remainder = first_fits ? first_trial[12:0] : {remainder[11:0], quotient[23]};
    second_trial = {first_remainder, quotient[22]} - {3'b000, divisor[10:0]};
    second_fits = !second_trial[13];
    second_remainder = second_fits ? second_trial[12:0] : {first_remainder[11:0], quotient[22]};
  end

  assign step_fits = narrow ? first_fits : fits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      first_step <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        first_step <= 1'b1;
        overflow <= 1'b0;
        count <= steps_in;
      end else if (busy) begin
        first_step <= 1'b0;
        count <= count - 5'd1;
        if ((first_step && step_fits) || (count == 5'd1)) begin
          busy <= 1'b0;
          done <= 1'b1;
          overflow <= first_step && step_fits;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divisor_load) begin
      divisor <= divisor_in;
    end
    if (start) begin
      narrow <= narrow_in;
      remainder <= remainder_in;
      quotient <= bits_in;
    end else if (busy) begin
      if (narrow) begin
        remainder <= 72'(second_remainder);
        quotient <= {quotient[21:0], first_fits, second_fits};
      end else begin
        remainder <= fits ? trial[71:0] : {remainder[70:0], quotient[23]};
        quotient <= {quotient[22:0], fits};
      end
    end
  end

endmodule
