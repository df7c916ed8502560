module rrf_multiply_accumulate (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               issue,
  input  logic signed [27:0] a_operand,
  input  logic signed [12:0] b_operand,
  input  logic [2:0]         shift,
  input  logic               subtract,
  input  logic               first,
  input  logic               last,
  input  logic [3:0]         destination,

  output logic [79:0]        accumulator,
  output logic               result_valid,
  output logic [3:0]         result_destination
);

  // shift codes: 0, 12, 24, 27, 39 and 51 bits
  localparam logic [2:0] SHIFT_12 = 3'd1;
  localparam logic [2:0] SHIFT_24 = 3'd2;
  localparam logic [2:0] SHIFT_27 = 3'd3;
  localparam logic [2:0] SHIFT_39 = 3'd4;
  localparam logic [2:0] SHIFT_51 = 3'd5;

  logic               operand_valid;
  logic signed [27:0] a_chunk;
  logic signed [12:0] b_chunk;
  logic [2:0]         operand_shift;
  logic               operand_subtract;
  logic               operand_first;
  logic               operand_last;
  logic [3:0]         operand_destination;

  logic               product_valid;
  logic signed [40:0] product;
  logic [2:0]         product_shift;
  logic               product_subtract;
  logic               product_first;
  logic               product_last;
  logic [3:0]         product_destination;

  logic [79:0] extended;
  logic [79:0] aligned;
  logic [79:0] addend;
  logic [79:0] base;

  // stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue && !flush;
      product_valid <= operand_valid && !flush;
      result_valid <= product_valid && product_last && !flush;
    end
  end

  // operand stage
  always_ff @(posedge clk) begin
    a_chunk <= a_operand;
    b_chunk <= b_operand;
    operand_shift <= shift;
    operand_subtract <= subtract;
    operand_first <= first;
    operand_last <= last;
    operand_destination <= destination;
  end

  // product stage
  always_ff @(posedge clk) begin
    product <= a_chunk * b_chunk;
    product_shift <= operand_shift;
    product_subtract <= operand_subtract;
    product_first <= operand_first;
    product_last <= operand_last;
    product_destination <= operand_destination;
  end

  // accumulate stage, modulo 2^80
  always_comb begin
    extended = 80'(product);
    case (product_shift)
      SHIFT_12: aligned = extended << 12;
      SHIFT_24: aligned = extended << 24;
      SHIFT_27: aligned = extended << 27;
      SHIFT_39: aligned = extended << 39;
      SHIFT_51: aligned = extended << 51;
      default:  aligned = extended;
    endcase
    addend = product_subtract ? ~aligned : aligned;
    base = product_first ? 80'd0 : accumulator;
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= base + addend + 80'(product_subtract);
    end
    result_destination <= product_destination;
  end

endmodule
