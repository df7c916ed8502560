module rrf_config_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] response_read_data,
  output logic        response_error,
  output logic        core_in_reset,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  logic request_seen;
  logic acknowledge_level;
  logic core_running;

  // request into clk
  rrf_synchronizer u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  // held fields are stable while the synchronized request is high
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_write_data = request_write_data;

  // core side of the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      acknowledge_level <= 1'b0;
    end else if (access_valid && access_done) begin
      access_valid <= 1'b0;
      acknowledge_level <= 1'b1;
    end else if (request_seen && !acknowledge_level && !access_valid) begin
      access_valid <= 1'b1;
    end else if (!request_seen) begin
      acknowledge_level <= 1'b0;
    end
  end

  // response, held until the next access
  always_ff @(posedge clk) begin
    if (access_valid && access_done) begin
      response_read_data <= access_read_data;
      response_error <= access_error;
    end
  end

  // acknowledge into pclk
  // Held high through the APB reset, so the bridge waits after it until the
  // core side is seen idle.
  rrf_synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(acknowledge_level),
    .q(acknowledge)
  );

  // core reset flag into pclk
  rrf_synchronizer u_core_reset_sync (
    .clk(pclk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_running)
  );

  // The flag asserts asynchronously with rst_n. It is registered once here so
  // that a single flop samples that edge, and it has no reset because it is
  // loaded on every pclk edge.
  always_ff @(posedge pclk) begin
    core_in_reset <= !core_running;
  end

endmodule
