module rrf_top
  import rrf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        s_hit_tvalid,
  output logic        s_hit_tready,
  input  logic [63:0] s_hit_tdata,
  input  logic [7:0]  s_hit_tkeep,
  input  logic        s_hit_tlast,

  input  logic        s_seed_tvalid,
  output logic        s_seed_tready,
  input  logic [31:0] s_seed_tdata,
  input  logic        s_seed_tlast,

  output logic        m_result_tvalid,
  input  logic        m_result_tready,
  output logic [63:0] m_result_tdata,
  output logic        m_result_tlast,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  logic                     core_rst_n;
  logic                     apb_rst_n;
  logic [ENGINES-1:0]       engine_rst_n;

  logic                     request;
  logic                     request_write;
  logic [9:0]               request_address;
  logic [31:0]              request_write_data;
  logic                     acknowledge;
  logic [31:0]              response_read_data;
  logic                     response_error;
  logic                     core_in_reset;

  logic                     access_valid;
  logic                     access_write;
  logic [9:0]               access_address;
  logic [31:0]              access_write_data;
  logic                     access_done;
  logic [31:0]              access_read_data;
  logic                     access_error;
  logic                     registers_valid;
  logic                     registers_done;
  logic                     registers_error;
  logic [2:0]               engine_response;

  logic                     block_idle;
  logic [15:0]              events_stored;
  logic [15:0]              results_sent;
  logic                     run;
  logic [7:0]               min_hits;
  logic [3:0][31:0]         hypothesis_low;
  logic [3:0][31:0]         hypothesis_high;
  logic [31:0][15:0]        mass_table;
  logic                     broadcast_enable;
  logic                     broadcast_write;
  logic [7:0]               broadcast_address;
  logic [31:0]              broadcast_write_data;
  logic [31:0]              returned_read_data;
  logic [ENGINES-1:0]       returned_idle;

  logic                     descriptor_room;
  logic                     event_push;
  logic [7:0]               push_hit_count;
  logic                     push_overflow;
  logic                     hit_beat_valid;
  logic [63:0]              hit_beat_data;
  logic                     hit_beat_pop;
  logic                     hit_busy;

  logic                     seed_valid;
  logic [31:0]              seed_word0;
  logic [31:0]              seed_word1;
  logic                     seed_length;

  logic                     event_valid;
  logic [7:0]               event_hit_count;
  logic                     event_overflow;
  logic [15:0]              event_sequence;
  logic                     event_pop;
  logic                     events_pending;

  logic                     slot_available;
  logic                     slot_reserve;
  logic [ENGINES-1:0]       engine_available;
  logic [ENGINES-1:0]       dispatch_valid;
  logic [ENGINES-1:0]       dispatch_ready;
  logic [63:0]              dispatch_data;
  logic                     dispatch_last;
  logic                     empty_valid;
  logic [63:0]              empty_data;
  logic                     empty_taken;

  logic [ENGINES-1:0]       result_valid;
  logic [ENGINES-1:0]       result_ready;
  logic [ENGINES-1:0][63:0] result_data;
  logic [ENGINES-1:0]       result_last;

  logic [ENGINES-1:0]       engine_dispatch_valid;
  logic [ENGINES-1:0]       engine_dispatch_ready;
  logic [ENGINES-1:0][63:0] engine_dispatch_data;
  logic [ENGINES-1:0]       engine_dispatch_last;
  logic [ENGINES-1:0]       engine_result_valid;
  logic [ENGINES-1:0]       engine_result_ready;
  logic [ENGINES-1:0][63:0] engine_result_data;
  logic [ENGINES-1:0]       engine_result_last;
  logic [ENGINES-1:0]       engine_config_enable;
  logic [ENGINES-1:0]       engine_config_write;
  logic [ENGINES-1:0][7:0]  engine_config_address;
  logic [ENGINES-1:0][31:0] engine_config_write_data;
  logic [31:0]              engine_config_read_data;
  logic [ENGINES-1:0]       engine_idle;

  logic                     write_valid;
  logic [7:0]               write_address;
  logic [31:0]              write_data;
  logic                     write_last;
  logic                     write_ready;

  logic                     reorder_beat_valid;
  logic [63:0]              reorder_beat_data;
  logic                     reorder_beat_last;
  logic                     beat_sent;
  logic                     reorder_busy;
  logic                     output_busy;

  // resets
  rrf_reset_synchronizer u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  rrf_reset_synchronizer u_apb_reset (
    .clk(pclk),
    .async_rst_n(presetn),
    .test_mode(test_mode),
    .sync_rst_n(apb_rst_n)
  );

  // configuration
  rrf_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_in_reset(core_in_reset),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_read_data(response_read_data),
    .response_error(response_error)
  );

  rrf_config_cdc u_config_cdc (
    .clk(clk),
    .rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(apb_rst_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_read_data(response_read_data),
    .response_error(response_error),
    .core_in_reset(core_in_reset),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  rrf_config_registers u_config_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_valid(registers_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(registers_done),
    .access_read_data(access_read_data),
    .access_error(registers_error),
    .block_idle(block_idle),
    .events_stored(events_stored),
    .results_sent(results_sent),
    .run(run),
    .min_hits(min_hits),
    .hypothesis_low(hypothesis_low),
    .hypothesis_high(hypothesis_high),
    .mass_table(mass_table),
    .engine_config_enable(broadcast_enable),
    .engine_config_write(broadcast_write),
    .engine_config_address(broadcast_address),
    .engine_config_write_data(broadcast_write_data),
    .engine_config_read_data(returned_read_data)
  );

  // engine accesses complete two cycles late
  // The strobe and engine 0's read word each pass a register beside the engine,
  // so the registers' own response, one cycle after the strobe, would take a
  // stale word. That response is masked and the access completes here once the
  // word is back.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_response <= '0;
    end else begin
      engine_response <= {engine_response[1:0], broadcast_enable};
    end
  end

  assign registers_valid = access_valid && engine_response == 3'd0;
  assign access_done = registers_done || engine_response[2];
  assign access_error = registers_error && !engine_response[2];

  // event input
  rrf_hit_buffer u_hit_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .s_hit_tvalid(s_hit_tvalid),
    .s_hit_tready(s_hit_tready),
    .s_hit_tdata(s_hit_tdata),
    .s_hit_lower_keep(s_hit_tkeep[0]),
    .s_hit_upper_keep(s_hit_tkeep[4]),
    .s_hit_tlast(s_hit_tlast),
    .descriptor_room(descriptor_room),
    .event_push(event_push),
    .event_hit_count(push_hit_count),
    .event_overflow(push_overflow),
    .beat_valid(hit_beat_valid),
    .beat_data(hit_beat_data),
    .beat_pop(hit_beat_pop),
    .busy(hit_busy)
  );

  rrf_seed_buffer u_seed_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .s_seed_tvalid(s_seed_tvalid),
    .s_seed_tready(s_seed_tready),
    .s_seed_tdata(s_seed_tdata),
    .s_seed_tlast(s_seed_tlast),
    .seed_valid(seed_valid),
    .seed_word0(seed_word0),
    .seed_word1(seed_word1),
    .seed_length(seed_length),
    .seed_pop(event_pop)
  );

  rrf_descriptor_fifo u_descriptor_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(event_push),
    .push_hit_count(push_hit_count),
    .push_overflow(push_overflow),
    .room(descriptor_room),
    .seed_valid(seed_valid),
    .event_valid(event_valid),
    .event_hit_count(event_hit_count),
    .event_overflow(event_overflow),
    .event_sequence(event_sequence),
    .event_pop(event_pop),
    .pending(events_pending),
    .events_stored(events_stored)
  );

  rrf_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .event_valid(event_valid),
    .event_hit_count(event_hit_count),
    .event_overflow(event_overflow),
    .event_sequence(event_sequence),
    .seed_word0(seed_word0),
    .seed_word1(seed_word1),
    .seed_length(seed_length),
    .event_pop(event_pop),
    .slot_available(slot_available),
    .slot_reserve(slot_reserve),
    .beat_valid(hit_beat_valid),
    .beat_data(hit_beat_data),
    .beat_pop(hit_beat_pop),
    .engine_available(engine_available),
    .dispatch_valid(dispatch_valid),
    .dispatch_ready(dispatch_ready),
    .dispatch_data(dispatch_data),
    .dispatch_last(dispatch_last),
    .empty_valid(empty_valid),
    .empty_data(empty_data),
    .empty_taken(empty_taken)
  );

  // engine 0
  rrf_reset_synchronizer u_engine_reset0 (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(engine_rst_n[0])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_dispatch_slice0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .in_valid(dispatch_valid[0]),
    .in_ready(dispatch_ready[0]),
    .in_data(dispatch_data),
    .in_last(dispatch_last),
    .out_valid(engine_dispatch_valid[0]),
    .out_ready(engine_dispatch_ready[0]),
    .out_data(engine_dispatch_data[0]),
    .out_last(engine_dispatch_last[0])
  );

  rrf_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .dispatch_valid(engine_dispatch_valid[0]),
    .dispatch_ready(engine_dispatch_ready[0]),
    .dispatch_data(engine_dispatch_data[0]),
    .dispatch_last(engine_dispatch_last[0]),
    .result_valid(engine_result_valid[0]),
    .result_ready(engine_result_ready[0]),
    .result_data(engine_result_data[0]),
    .result_last(engine_result_last[0]),
    .config_enable(engine_config_enable[0]),
    .config_write(engine_config_write[0]),
    .config_address(engine_config_address[0]),
    .config_write_data(engine_config_write_data[0]),
    .config_read_data(engine_config_read_data),
    .engine_idle(engine_idle[0])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_result_slice0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .in_valid(engine_result_valid[0]),
    .in_ready(engine_result_ready[0]),
    .in_data(engine_result_data[0]),
    .in_last(engine_result_last[0]),
    .out_valid(result_valid[0]),
    .out_ready(result_ready[0]),
    .out_data(result_data[0]),
    .out_last(result_last[0])
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_dispatch_checker0 (
    .valid(engine_dispatch_valid[0]),
    .ready(engine_dispatch_ready[0]),
    .data(engine_dispatch_data[0]),
    .last(engine_dispatch_last[0]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_result_checker0 (
    .valid(engine_result_valid[0]),
    .ready(engine_result_ready[0]),
    .data(engine_result_data[0]),
    .last(engine_result_last[0]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  // engine 1
  rrf_reset_synchronizer u_engine_reset1 (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(engine_rst_n[1])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_dispatch_slice1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .in_valid(dispatch_valid[1]),
    .in_ready(dispatch_ready[1]),
    .in_data(dispatch_data),
    .in_last(dispatch_last),
    .out_valid(engine_dispatch_valid[1]),
    .out_ready(engine_dispatch_ready[1]),
    .out_data(engine_dispatch_data[1]),
    .out_last(engine_dispatch_last[1])
  );

  rrf_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .dispatch_valid(engine_dispatch_valid[1]),
    .dispatch_ready(engine_dispatch_ready[1]),
    .dispatch_data(engine_dispatch_data[1]),
    .dispatch_last(engine_dispatch_last[1]),
    .result_valid(engine_result_valid[1]),
    .result_ready(engine_result_ready[1]),
    .result_data(engine_result_data[1]),
    .result_last(engine_result_last[1]),
    .config_enable(engine_config_enable[1]),
    .config_write(engine_config_write[1]),
    .config_address(engine_config_address[1]),
    .config_write_data(engine_config_write_data[1]),
    .config_read_data(),
    .engine_idle(engine_idle[1])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_result_slice1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .in_valid(engine_result_valid[1]),
    .in_ready(engine_result_ready[1]),
    .in_data(engine_result_data[1]),
    .in_last(engine_result_last[1]),
    .out_valid(result_valid[1]),
    .out_ready(result_ready[1]),
    .out_data(result_data[1]),
    .out_last(result_last[1])
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_dispatch_checker1 (
    .valid(engine_dispatch_valid[1]),
    .ready(engine_dispatch_ready[1]),
    .data(engine_dispatch_data[1]),
    .last(engine_dispatch_last[1]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_result_checker1 (
    .valid(engine_result_valid[1]),
    .ready(engine_result_ready[1]),
    .data(engine_result_data[1]),
    .last(engine_result_last[1]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  // engine 2
  rrf_reset_synchronizer u_engine_reset2 (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(engine_rst_n[2])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_dispatch_slice2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .in_valid(dispatch_valid[2]),
    .in_ready(dispatch_ready[2]),
    .in_data(dispatch_data),
    .in_last(dispatch_last),
    .out_valid(engine_dispatch_valid[2]),
    .out_ready(engine_dispatch_ready[2]),
    .out_data(engine_dispatch_data[2]),
    .out_last(engine_dispatch_last[2])
  );

  rrf_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .dispatch_valid(engine_dispatch_valid[2]),
    .dispatch_ready(engine_dispatch_ready[2]),
    .dispatch_data(engine_dispatch_data[2]),
    .dispatch_last(engine_dispatch_last[2]),
    .result_valid(engine_result_valid[2]),
    .result_ready(engine_result_ready[2]),
    .result_data(engine_result_data[2]),
    .result_last(engine_result_last[2]),
    .config_enable(engine_config_enable[2]),
    .config_write(engine_config_write[2]),
    .config_address(engine_config_address[2]),
    .config_write_data(engine_config_write_data[2]),
    .config_read_data(),
    .engine_idle(engine_idle[2])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_result_slice2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .in_valid(engine_result_valid[2]),
    .in_ready(engine_result_ready[2]),
    .in_data(engine_result_data[2]),
    .in_last(engine_result_last[2]),
    .out_valid(result_valid[2]),
    .out_ready(result_ready[2]),
    .out_data(result_data[2]),
    .out_last(result_last[2])
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_dispatch_checker2 (
    .valid(engine_dispatch_valid[2]),
    .ready(engine_dispatch_ready[2]),
    .data(engine_dispatch_data[2]),
    .last(engine_dispatch_last[2]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_result_checker2 (
    .valid(engine_result_valid[2]),
    .ready(engine_result_ready[2]),
    .data(engine_result_data[2]),
    .last(engine_result_last[2]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  // engine 3
  rrf_reset_synchronizer u_engine_reset3 (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(engine_rst_n[3])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_dispatch_slice3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .in_valid(dispatch_valid[3]),
    .in_ready(dispatch_ready[3]),
    .in_data(dispatch_data),
    .in_last(dispatch_last),
    .out_valid(engine_dispatch_valid[3]),
    .out_ready(engine_dispatch_ready[3]),
    .out_data(engine_dispatch_data[3]),
    .out_last(engine_dispatch_last[3])
  );

  rrf_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .dispatch_valid(engine_dispatch_valid[3]),
    .dispatch_ready(engine_dispatch_ready[3]),
    .dispatch_data(engine_dispatch_data[3]),
    .dispatch_last(engine_dispatch_last[3]),
    .result_valid(engine_result_valid[3]),
    .result_ready(engine_result_ready[3]),
    .result_data(engine_result_data[3]),
    .result_last(engine_result_last[3]),
    .config_enable(engine_config_enable[3]),
    .config_write(engine_config_write[3]),
    .config_address(engine_config_address[3]),
    .config_write_data(engine_config_write_data[3]),
    .config_read_data(),
    .engine_idle(engine_idle[3])
  );

  rrf_register_slice #(
    .WIDTH(64)
  ) u_result_slice3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .in_valid(engine_result_valid[3]),
    .in_ready(engine_result_ready[3]),
    .in_data(engine_result_data[3]),
    .in_last(engine_result_last[3]),
    .out_valid(result_valid[3]),
    .out_ready(result_ready[3]),
    .out_data(result_data[3]),
    .out_last(result_last[3])
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_dispatch_checker3 (
    .valid(engine_dispatch_valid[3]),
    .ready(engine_dispatch_ready[3]),
    .data(engine_dispatch_data[3]),
    .last(engine_dispatch_last[3]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  rrf_stream_checker #(
    .WIDTH(64)
  ) u_result_checker3 (
    .valid(engine_result_valid[3]),
    .ready(engine_result_ready[3]),
    .data(engine_result_data[3]),
    .last(engine_result_last[3]),
    .clk(clk),
    .rst_n(core_rst_n)
  );

  // registers beside each engine
  // The slice's ready only shows room, so the dispatcher picks from a copy of
  // the engine's own ready taken while no beat waits for it in the slice or on
  // the bus. That copy then means the engine can take a new event.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_registers
    logic config_enable;
    logic idle;
    logic available;

    always_ff @(posedge clk or negedge engine_rst_n[e]) begin
      if (!engine_rst_n[e]) begin
        config_enable <= 1'b0;
        idle <= 1'b0;
        available <= 1'b0;
      end else begin
        config_enable <= broadcast_enable;
        idle <= engine_idle[e];
        available <= engine_dispatch_ready[e] && !engine_dispatch_valid[e] && !dispatch_valid[e];
      end
    end

    assign engine_config_enable[e] = config_enable;
    assign returned_idle[e] = idle;
    assign engine_available[e] = available;

    always_ff @(posedge clk) begin
      engine_config_write[e] <= broadcast_write;
      engine_config_address[e] <= broadcast_address;
      engine_config_write_data[e] <= broadcast_write_data;
    end
  end

  // engine 0 answers configuration reads
  always_ff @(posedge clk) begin
    returned_read_data <= engine_config_read_data;
  end

  // results
  rrf_mass_id u_mass_id (
    .clk(clk),
    .rst_n(core_rst_n),
    .min_hits(min_hits),
    .hypothesis_low(hypothesis_low),
    .hypothesis_high(hypothesis_high),
    .mass_table(mass_table),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .empty_valid(empty_valid),
    .empty_data(empty_data),
    .empty_taken(empty_taken),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_last(write_last),
    .write_ready(write_ready)
  );

  rrf_reorder u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot_reserve(slot_reserve),
    .slot_available(slot_available),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_last(write_last),
    .write_ready(write_ready),
    .beat_valid(reorder_beat_valid),
    .beat_data(reorder_beat_data),
    .beat_last(reorder_beat_last),
    .beat_sent(beat_sent),
    .busy(reorder_busy)
  );

  rrf_result_out u_result_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(reorder_beat_valid),
    .beat_data(reorder_beat_data),
    .beat_last(reorder_beat_last),
    .beat_sent(beat_sent),
    .m_result_tvalid(m_result_tvalid),
    .m_result_tready(m_result_tready),
    .m_result_tdata(m_result_tdata),
    .m_result_tlast(m_result_tlast),
    .results_sent(results_sent),
    .busy(output_busy)
  );

  // idle: no bank clear, no event stored, in an engine or waiting to leave
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      block_idle <= 1'b0;
    end else begin
      block_idle <= &returned_idle && !hit_busy && !events_pending && !reorder_busy && !output_busy;
    end
  end

  // the top's own chains are stitched by the layout flow
  assign scan_out[19:16] = '0;

endmodule
