// Core-clock side of the emulator: page cache and host engine
module nfe_core
  import nfe_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  core_config_t             core_config,
  input  logic                     crossing_reset,
  input  logic                     config_drop,

  // NAND-side FIFOs
  input  request_t                 req_data,
  input  logic                     req_valid,
  output logic                     req_pop,
  input  datain_t                  din_data,
  input  logic                     din_valid,
  input  logic [5:0]               din_used,
  output logic                     din_pop,
  output event_t                   evt_data,
  output logic                     evt_push,
  input  logic                     evt_full,
  output dataout_t                 dout_data,
  output logic                     dout_push,
  input  logic [4:0]               dout_used,
  input  logic [CONSUMED_BITS-1:0] consumed_count,

  // AXI4 master
  output logic [AXI_ID_BITS-1:0]   axi_arid,
  output logic [AXI_ADDR_BITS-1:0] axi_araddr,
  output logic [7:0]               axi_arlen,
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  input  logic [AXI_ID_BITS-1:0]   axi_rid,
  input  logic [63:0]              axi_rdata,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  output logic [AXI_ID_BITS-1:0]   axi_awid,
  output logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [63:0]              axi_wdata,
  output logic [7:0]               axi_wstrb,
  output logic                     axi_wlast,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  input  logic [AXI_ID_BITS-1:0]   axi_bid,
  input  logic [1:0]               axi_bresp,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,

  output logic [2:0]               flag_set,
  output logic                     busy
);

  logic                                command_valid;
  logic [1:0]                          command_kind;
  logic [3:0]                          command_plane;
  logic [PAGE_ROW_BITS-1:0]            command_row;
  logic [COL_WORD_BITS-1:0]            command_col_word;
  logic [COL_WORD_BITS-1:0]            command_page_words;
  logic [2:0]                          command_retry;
  logic                                command_base_known;
  logic                                command_staging;
  logic                                base_advance;
  logic [NUM_PLANES-1:0]               copy_hold_set;
  logic [NUM_PLANES-1:0]               copy_hold_clear;
  logic                                stream_valid;
  logic [3:0]                          stream_plane;
  logic                                request_waiting;
  logic [NUM_PLANES-1:0][4:0]          fetch_room;
  logic [NUM_PLANES-1:0]               fetch_top_off;
  logic                                fetch_commit;
  logic [3:0]                          fetch_commit_plane;
  logic [4:0]                          fetch_commit_beats;
  logic                                drain_commit;
  logic [3:0]                          drain_commit_plane;
  logic [5:0]                          drain_commit_words;
  logic                                fill_a_valid;
  logic [3:0]                          fill_a_plane;
  logic [31:0]                         fill_a_data;
  logic                                fill_a_error;
  logic                                fill_b_valid;
  logic [3:0]                          fill_b_plane;
  logic [31:0]                         fill_b_data;
  logic                                fill_b_error;
  logic [NUM_PLANES-1:0]               fill_ready_request;
  logic [NUM_PLANES-1:0][TAG_BITS-1:0] fill_ready_tag;
  logic [NUM_PLANES-1:0]               fill_ready_ack;
  logic [NUM_PLANES-1:0]               fill_error;
  logic [NUM_PLANES-1:0]               fill_error_ack;
  logic [NUM_PLANES-1:0][9:0]          drain_available;
  logic [NUM_PLANES-1:0]               drain_closed;
  logic [NUM_PLANES-1:0]               segment_done;
  logic [NUM_PLANES-1:0]               segment_commit;
  logic [NUM_PLANES-1:0]               segment_staging;
  logic [NUM_PLANES-1:0]               copy_shift;
  logic [NUM_PLANES-1:0][3:0]          copy_segments;
  logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] copy_start;
  logic [NUM_PLANES-1:0][COL_WORD_BITS-1:0] copy_words;
  logic [NUM_PLANES-1:0][PAGE_ROW_BITS-1:0] copy_row;
  logic [NUM_PLANES-1:0]               segment_fail;
  logic [NUM_PLANES-1:0]               segment_pop;
  logic                                drain_read_valid;
  logic [3:0]                          drain_read_plane;
  logic [3:0]                          drain_read_tag;
  logic                                write_held;
  logic                                drain_data_valid;
  logic [3:0]                          drain_data_tag;
  logic [31:0]                         drain_data;
  logic                                ring_overrun;
  logic                                cache_busy;
  logic                                host_busy;

  nfe_page_cache #(
    .NUM_PLANES(NUM_PLANES)
  ) u_page_cache (
    .clk(clk),
    .rst_n(rst_n),
    .crossing_reset(crossing_reset),
    .config_drop(config_drop),
    .req_data(req_data),
    .req_valid(req_valid && !crossing_reset),
    .req_pop(req_pop),
    .din_data(din_data),
    .din_valid(din_valid && !crossing_reset),
    .din_used(din_used),
    .din_pop(din_pop),
    .dout_data(dout_data),
    .dout_push(dout_push),
    .dout_used(dout_used),
    .consumed_count(consumed_count),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_plane(command_plane),
    .command_row(command_row),
    .command_col_word(command_col_word),
    .command_page_words(command_page_words),
    .command_retry(command_retry),
    .command_base_known(command_base_known),
    .command_staging(command_staging),
    .base_advance(base_advance),
    .copy_hold_set(copy_hold_set),
    .copy_hold_clear(copy_hold_clear),
    .stream_valid(stream_valid),
    .stream_plane(stream_plane),
    .request_waiting(request_waiting),
    .fetch_room(fetch_room),
    .fetch_top_off(fetch_top_off),
    .fetch_commit(fetch_commit),
    .fetch_commit_plane(fetch_commit_plane),
    .fetch_commit_beats(fetch_commit_beats),
    .drain_commit(drain_commit),
    .drain_commit_plane(drain_commit_plane),
    .drain_commit_words(drain_commit_words),
    .fill_a_valid(fill_a_valid),
    .fill_a_plane(fill_a_plane),
    .fill_a_data(fill_a_data),
    .fill_a_error(fill_a_error),
    .fill_b_valid(fill_b_valid),
    .fill_b_plane(fill_b_plane),
    .fill_b_data(fill_b_data),
    .fill_b_error(fill_b_error),
    .fill_ready_request(fill_ready_request),
    .fill_ready_tag(fill_ready_tag),
    .fill_ready_ack(fill_ready_ack),
    .fill_error(fill_error),
    .fill_error_ack(fill_error_ack),
    .drain_available(drain_available),
    .drain_closed(drain_closed),
    .segment_done(segment_done),
    .segment_commit(segment_commit),
    .segment_staging(segment_staging),
    .copy_shift(copy_shift),
    .copy_segments(copy_segments),
    .copy_start(copy_start),
    .copy_words(copy_words),
    .copy_row(copy_row),
    .segment_fail(segment_fail),
    .segment_pop(segment_pop),
    .drain_read_valid(drain_read_valid),
    .drain_read_plane(drain_read_plane),
    .drain_read_tag(drain_read_tag),
    .write_held(write_held),
    .drain_data_valid(drain_data_valid),
    .drain_data_tag(drain_data_tag),
    .drain_data(drain_data),
    .ring_overrun(ring_overrun),
    .busy(cache_busy)
  );

  nfe_host_engine #(
    .NUM_PLANES(NUM_PLANES)
  ) u_host_engine (
    .clk(clk),
    .rst_n(rst_n),
    .core_config(core_config),
    .crossing_reset(crossing_reset),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_plane(command_plane),
    .command_row(command_row),
    .command_col_word(command_col_word),
    .command_page_words(command_page_words),
    .command_retry(command_retry),
    .command_base_known(command_base_known),
    .command_staging(command_staging),
    .base_advance(base_advance),
    .copy_hold_set(copy_hold_set),
    .copy_hold_clear(copy_hold_clear),
    .stream_valid(stream_valid),
    .stream_plane(stream_plane),
    .request_waiting(request_waiting),
    .fetch_room(fetch_room),
    .fetch_top_off(fetch_top_off),
    .fetch_commit(fetch_commit),
    .fetch_commit_plane(fetch_commit_plane),
    .fetch_commit_beats(fetch_commit_beats),
    .drain_commit(drain_commit),
    .drain_commit_plane(drain_commit_plane),
    .drain_commit_words(drain_commit_words),
    .fill_a_valid(fill_a_valid),
    .fill_a_plane(fill_a_plane),
    .fill_a_data(fill_a_data),
    .fill_a_error(fill_a_error),
    .fill_b_valid(fill_b_valid),
    .fill_b_plane(fill_b_plane),
    .fill_b_data(fill_b_data),
    .fill_b_error(fill_b_error),
    .fill_ready_request(fill_ready_request),
    .fill_ready_tag(fill_ready_tag),
    .fill_ready_ack(fill_ready_ack),
    .fill_error(fill_error),
    .fill_error_ack(fill_error_ack),
    .drain_available(drain_available),
    .drain_closed(drain_closed),
    .segment_done(segment_done),
    .segment_commit(segment_commit),
    .segment_staging(segment_staging),
    .copy_shift(copy_shift),
    .copy_segments(copy_segments),
    .copy_start(copy_start),
    .copy_words(copy_words),
    .copy_row(copy_row),
    .segment_fail(segment_fail),
    .segment_pop(segment_pop),
    .drain_read_valid(drain_read_valid),
    .drain_read_plane(drain_read_plane),
    .drain_read_tag(drain_read_tag),
    .write_held(write_held),
    .drain_data_valid(drain_data_valid),
    .drain_data_tag(drain_data_tag),
    .drain_data(drain_data),
    .evt_data(evt_data),
    .evt_push(evt_push),
    .evt_full(evt_full),
    .ring_overrun(ring_overrun),
    .flag_set(flag_set),
    .busy(host_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= cache_busy || host_busy;
    end
  end

endmodule
