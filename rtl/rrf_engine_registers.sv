module rrf_engine_registers
  import rrf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 config_enable,
  input  logic                 config_write,
  input  logic [7:0]           config_address,
  input  logic [31:0]          config_write_data,
  output logic [31:0]          config_read_data,

  output pattern_slot_t [63:0] pattern,
  output logic [3:0]           pattern_rows_minus_one,
  output logic [10:0]          band_cut,
  output logic [31:0]          det_floor,
  output logic [3:0]           weight_in,
  output logic [3:0]           weight_out,
  output logic [11:0]          time_window,
  output logic [3:0][10:0]     radius_init
);

  logic          config_clk;
  logic          pattern_write;
  pattern_slot_t write_slot;
  pattern_slot_t read_slot;
  logic [31:0]   read_word;
  logic          gate_enable;

  // clock gated by the access strobe, since the copy is idle between accesses
  // The clock also runs during reset, so that the copy takes its reset values
  // even where reset is already low when the clock starts.
  assign gate_enable = config_enable || !rst_n;

  rrf_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // write decode
  assign pattern_write = config_write && (config_address[7:6] == 2'b00);

  assign write_slot.enable = config_write_data[31];
  assign write_slot.bin = config_write_data[17:16];
  assign write_slot.dy_high = config_write_data[13:9];
  assign write_slot.dx_high = config_write_data[5:1];

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern <= '0;
    end else if (pattern_write) begin
      pattern[config_address[5:0]] <= write_slot;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_rows_minus_one <= '0;
      band_cut <= 11'h018;
      det_floor <= '0;
      weight_in <= 4'h1;
      weight_out <= 4'h1;
      time_window <= 12'hFFF;
      radius_init <= '0;
    end else if (config_write) begin
      case (config_address)
        ENGINE_PATTERN_ROWS: pattern_rows_minus_one <= config_write_data[3:0];
        ENGINE_BAND_CUT: band_cut <= config_write_data[10:0];
        ENGINE_DET_FLOOR: det_floor <= config_write_data;
        ENGINE_WEIGHTS: begin
          weight_in <= config_write_data[3:0];
          weight_out <= config_write_data[7:4];
          time_window <= config_write_data[19:8];
        end
        ENGINE_RADIUS_BASE + 8'd0: radius_init[0] <= config_write_data[10:0];
        ENGINE_RADIUS_BASE + 8'd1: radius_init[1] <= config_write_data[10:0];
        ENGINE_RADIUS_BASE + 8'd2: radius_init[2] <= config_write_data[10:0];
        ENGINE_RADIUS_BASE + 8'd3: radius_init[3] <= config_write_data[10:0];
        default: ;
      endcase
    end
  end

  // read back, with the slot parity in bits 0 and 8
  assign read_slot = pattern[config_address[5:0]];

  always_comb begin
    read_word = '0;
    if (config_address[7:6] == 2'b00) begin
      read_word[31] = read_slot.enable;
      read_word[17:16] = read_slot.bin;
      read_word[13:8] = {read_slot.dy_high, config_address[1]};
      read_word[5:0] = {read_slot.dx_high, config_address[0]};
    end else begin
      case (config_address)
        ENGINE_PATTERN_ROWS: read_word[3:0] = pattern_rows_minus_one;
        ENGINE_BAND_CUT: read_word[10:0] = band_cut;
        ENGINE_DET_FLOOR: read_word = det_floor;
        ENGINE_WEIGHTS: read_word[19:0] = {time_window, weight_out, weight_in};
        ENGINE_RADIUS_BASE + 8'd0: read_word[10:0] = radius_init[0];
        ENGINE_RADIUS_BASE + 8'd1: read_word[10:0] = radius_init[1];
        ENGINE_RADIUS_BASE + 8'd2: read_word[10:0] = radius_init[2];
        ENGINE_RADIUS_BASE + 8'd3: read_word[10:0] = radius_init[3];
        default: ;
      endcase
    end
  end

  always_ff @(posedge config_clk) begin
    if (!config_write) begin
      config_read_data <= read_word;
    end
  end

endmodule
