module rrf_result_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_sent,

  output logic        m_result_tvalid,
  input  logic        m_result_tready,
  output logic [63:0] m_result_tdata,
  output logic        m_result_tlast,

  output logic [15:0] results_sent,
  output logic        busy
);

  logic        accept;
  logic        output_free;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        packet_sent;

  // the port register, and a spare for a beat that arrives during a stall
  // m_result_tready reaches only the port register and two handshake flops,
  // because the counters sit far from the east edge. The spare therefore loads
  // every offered beat, which is harmless while it is empty.
  assign accept = m_result_tvalid && m_result_tready;
  assign output_free = !m_result_tvalid || m_result_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_result_tvalid <= 1'b0;
      m_result_tlast <= 1'b0;
      spare_valid <= 1'b0;
      beat_sent <= 1'b0;
      packet_sent <= 1'b0;
      results_sent <= '0;
    end else begin
      if (output_free) begin
        m_result_tvalid <= spare_valid || beat_valid;
        spare_valid <= spare_valid && beat_valid;
      end else if (beat_valid) begin
        spare_valid <= 1'b1;
      end
      if (output_free && spare_valid) begin
        m_result_tlast <= spare_last;
      end else if (output_free && beat_valid) begin
        m_result_tlast <= beat_last;
      end
      beat_sent <= accept;
      packet_sent <= accept && m_result_tlast;
      if (packet_sent) begin
        results_sent <= results_sent + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && spare_valid) begin
      m_result_tdata <= spare_data;
    end else if (output_free && beat_valid) begin
      m_result_tdata <= beat_data;
    end
    if (beat_valid) begin
      spare_data <= beat_data;
      spare_last <= beat_last;
    end
  end

  assign busy = m_result_tvalid || spare_valid;

  no_overrun: assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || !spare_valid || output_free);

endmodule
