module rrf_config_registers (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [9:0]        access_address,
  input  logic [31:0]       access_write_data,
  output logic              access_done,
  output logic [31:0]       access_read_data,
  output logic              access_error,

  input  logic              block_idle,
  input  logic [15:0]       events_stored,
  input  logic [15:0]       results_sent,

  output logic              run,
  output logic [7:0]        min_hits,
  output logic [3:0][31:0]  hypothesis_low,
  output logic [3:0][31:0]  hypothesis_high,
  output logic [31:0][15:0] mass_table,

  output logic              engine_config_enable,
  output logic              engine_config_write,
  output logic [7:0]        engine_config_address,
  output logic [31:0]       engine_config_write_data,
  input  logic [31:0]       engine_config_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5252_4601;
  localparam logic [7:0] MIN_HITS_RESET = 8'd4;

  logic identifier_select;
  logic control_select;
  logic status_select;
  logic counts_select;
  logic min_hits_select;
  logic hypothesis_select;
  logic mass_select;
  logic engine_select;
  logic locked_select;
  logic engine_response;
  logic engine_wait;
  logic engine_start;
  logic write_refused;
  logic write_enable;

  // word decode
  assign identifier_select = access_address == 10'h000;
  assign control_select = access_address == 10'h001;
  assign status_select = access_address == 10'h002;
  assign counts_select = access_address == 10'h004;
  assign min_hits_select = access_address == 10'h005;
  assign hypothesis_select = access_address[9:3] == 7'h02;
  assign mass_select = access_address[9:5] == 5'h01;
  assign engine_select = access_address[9:8] == 2'b01;
  assign locked_select = min_hits_select || hypothesis_select || mass_select || engine_select;

  // access outcome
  assign engine_wait = engine_config_enable || engine_response;
  assign write_refused = access_write && locked_select && (run || !block_idle) && !engine_wait;
  assign engine_start = access_valid && engine_select && !write_refused && !engine_wait;
  assign write_enable = access_valid && access_write && !write_refused;
  assign access_error = write_refused;
  assign access_done = access_valid && (!engine_select || write_refused || engine_response);

  // local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      min_hits <= MIN_HITS_RESET;
      hypothesis_low <= '0;
      hypothesis_high <= '0;
      mass_table <= '0;
    end else if (write_enable) begin
      if (control_select) begin
        run <= access_write_data[0];
      end
      if (min_hits_select) begin
        min_hits <= access_write_data[7:0];
      end
      if (hypothesis_select && !access_address[0]) begin
        hypothesis_low[access_address[2:1]] <= access_write_data;
      end
      if (hypothesis_select && access_address[0]) begin
        hypothesis_high[access_address[2:1]] <= access_write_data;
      end
      if (mass_select) begin
        mass_table[access_address[4:0]] <= access_write_data[15:0];
      end
    end
  end

  // engine bus, strobe then one cycle for the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_config_enable <= 1'b0;
      engine_response <= 1'b0;
    end else begin
      engine_config_enable <= engine_start;
      engine_response <= engine_config_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_config_write <= access_write;
      engine_config_address <= access_address[7:0];
      engine_config_write_data <= access_write_data;
    end
  end

  // read data
  always_comb begin
    access_read_data = '0;
    if (identifier_select) begin
      access_read_data = IDENTIFIER;
    end
    if (control_select) begin
      access_read_data[0] = run;
    end
    if (status_select) begin
      access_read_data[0] = block_idle;
    end
    if (counts_select) begin
      access_read_data = {results_sent, events_stored};
    end
    if (min_hits_select) begin
      access_read_data[7:0] = min_hits;
    end
    if (hypothesis_select && !access_address[0]) begin
      access_read_data = hypothesis_low[access_address[2:1]];
    end
    if (hypothesis_select && access_address[0]) begin
      access_read_data = hypothesis_high[access_address[2:1]];
    end
    if (mass_select) begin
      access_read_data[15:0] = mass_table[access_address[4:0]];
    end
    if (engine_select) begin
      access_read_data = engine_config_read_data;
    end
  end

endmodule
