module rrf_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        core_in_reset,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  localparam logic [9:0] BRIDGE_STATUS_WORD = 10'h003;

  logic active;
  logic start;
  logic local_access;
  logic refuse;
  logic issue;
  logic reset_seen;

  // transfer decode
  assign start = psel && !active && !pready;
  assign local_access = paddr[11:2] == BRIDGE_STATUS_WORD;
  assign refuse = core_in_reset && (active || (start && !local_access));
  assign issue = !request && !acknowledge && !core_in_reset && (active || (start && !local_access));

  // bridge status
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      reset_seen <= 1'b1;
    end else if (start && local_access && pwrite && pwdata[0]) begin
      reset_seen <= 1'b0;
    end
  end

  // transfer control
  // The request is dropped while the core is in reset, so the core side sees
  // no request when its reset ends and never repeats an earlier access.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      active <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;

      if (start && local_access) begin
        pready <= 1'b1;
        prdata <= {30'b0, core_in_reset, reset_seen || core_in_reset};
      end else if (refuse) begin
        active <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= '0;
      end else if (request && acknowledge) begin
        active <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= response_error;
        prdata <= response_read_data;
      end else begin
        if (start) begin
          active <= 1'b1;
        end
        if (issue) begin
          request <= 1'b1;
        end
      end
    end
  end

  // held request
  // No reset here, so that the APB reset cannot change an access that the
  // core side may still be sampling.
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_write <= pwrite;
      request_address <= paddr[11:2];
      request_write_data <= pwdata;
    end
  end

endmodule
