`timescale 1ns / 1ps

// Tester DRAM as an AXI4 slave, with protocol checks on the master side
module nfe_tb_dram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  axi_arid,
  input  logic [39:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic [3:0]  axi_awid,
  input  logic [39:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready
);

  import nfe_tb_pkg::*;

  typedef struct {
    int          id;
    logic [39:0] address;
    int          length;
    int          beat;
    longint      ready_cycle;
    longint      order;
  } burst_t;

  typedef struct {
    int          id;
    logic [1:0]  response;
    longint      ready_cycle;
    longint      order;
  } write_response_t;

  typedef struct {
    int          id;
    logic [39:0] address;
    int          length;
    longint      cycle;
    realtime     time_ns;
  } request_record_t;

  // Settings, written by the tests
  int          read_latency = 16;
  int          write_latency = 8;
  int          ready_percent = 100;
  bit          out_of_order = 0;
  bit          round_robin = 0;
  bit          hold_ar = 0;
  bit          hold_r = 0;
  bit          hold_aw = 0;
  bit          hold_w = 0;
  bit          hold_b = 0;
  logic [39:0] read_error_low = '1;
  logic [39:0] read_error_high = '0;
  logic [39:0] write_error_low = '1;
  logic [39:0] write_error_high = '0;
  int          num_planes = 8;
  bit          trace = 0;

  initial trace = $test$plusargs("trace");

  // Page geometry for the burst checks
  bit          geometry_check = 1;
  logic [39:0] image_base = '0;
  longint      page_stride = 18592;
  longint      page_bytes = 18592;
  longint      rows_per_die = 1 << 20;

  // Checks armed around resets
  bit          forbid_requests = 0;
  bit          forbid_write_data = 0;

  // Rows that no W beat may change, each with the chip enable whose confirm releases it
  typedef struct {
    int          owner;
    logic [39:0] low;
    logic [39:0] high;
  } guard_t;

  guard_t      guards [$];
  longint      guard_hits = 0;

  // Counters and logs, read by the tests
  int          error_count = 0;
  longint      cycle = 0;
  longint      ar_count = 0;
  longint      aw_count = 0;
  longint      r_beat_count = 0;
  longint      w_beat_count = 0;
  longint      w_word_count = 0;
  longint      w_staging_word_count = 0;
  longint      b_count = 0;
  int          w_beat_in_burst = -1;
  int          outstanding_bursts [16];
  int          outstanding_beats [16];
  int          peak_outstanding_bursts [16];
  request_record_t read_log [$];
  request_record_t write_log [$];

  logic [63:0] memory [longint unsigned];

  burst_t            read_queue [16][$];
  burst_t            write_queue [$];
  write_response_t   response_queue [$];
  burst_t            unanswered_writes [$];
  longint            order_counter = 0;

  // Previous-cycle handshake state for the stability checks
  bit          ar_waiting = 0;
  logic [3:0]  ar_id_held;
  logic [39:0] ar_address_held;
  logic [7:0]  ar_length_held;
  bit          aw_waiting = 0;
  logic [3:0]  aw_id_held;
  logic [39:0] aw_address_held;
  logic [7:0]  aw_length_held;
  bit          w_waiting = 0;
  logic [63:0] w_data_held;
  logic [7:0]  w_strobe_held;
  logic        w_last_held;
  bit          r_presenting = 0;
  int          r_id_presenting = 0;
  int          r_id_previous = 0;
  bit          b_presenting = 0;
  longint      b_order_presenting = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns dram: %s", $realtime, message);
  endfunction

  function automatic logic [63:0] peek_beat(input logic [39:0] address);
    longint unsigned index;
    index = longint'(address >> 3);
    if (memory.exists(index)) return memory[index];
    return background_beat({address[39:3], 3'b000});
  endfunction

  function automatic void poke_beat(input logic [39:0] address, input logic [63:0] data,
                                    input logic [7:0] strobe);
    logic [63:0] beat;
    beat = peek_beat(address);
    for (int b = 0; b < 8; b++) begin
      if (strobe[b]) beat[8*b +: 8] = data[8*b +: 8];
    end
    memory[longint'(address >> 3)] = beat;
  endfunction

  function automatic logic [31:0] peek_word(input logic [39:0] address);
    logic [63:0] beat;
    beat = peek_beat(address);
    return address[2] ? beat[63:32] : beat[31:0];
  endfunction

  function automatic void poke_word(input logic [39:0] address, input logic [31:0] data);
    poke_beat(address, {data, data}, address[2] ? 8'hF0 : 8'h0F);
  endfunction

  // Image that the bench expects, per 32-bit word
  logic [31:0] expected [longint unsigned];

  function automatic void expect_word(input logic [39:0] address, input logic [31:0] data);
    expected[longint'(address >> 2)] = data;
  endfunction

  function automatic logic [31:0] expected_word(input logic [39:0] address);
    longint unsigned index;
    logic [63:0] beat;
    index = longint'(address >> 2);
    if (expected.exists(index)) return expected[index];
    beat = background_beat({address[39:3], 3'b000});
    return address[2] ? beat[63:32] : beat[31:0];
  endfunction

  // Staging pages, two per plane, follow the last row of the last die
  function automatic logic [39:0] staging_low();
    return image_base + 40'(longint'(num_planes / 2) * rows_per_die * page_stride);
  endfunction

  function automatic logic [39:0] staging_high();
    return staging_low() + 40'(2 * num_planes * page_stride);
  endfunction

  function automatic logic [39:0] staging_address(input int plane, input int page);
    return staging_low() + 40'((2 * plane + page) * page_stride);
  endfunction

  function automatic bit in_staging(input logic [39:0] address);
    return address >= staging_low() && address < staging_high();
  endfunction

  // Staging pages hold whatever the last program left there, so the image check passes over them
  function automatic int compare_image(input int report_limit);
    int mismatches;
    logic [39:0] address;
    mismatches = 0;
    foreach (memory[index]) begin
      for (int half = 0; half < 2; half++) begin
        address = 40'(index << 3) + 40'(4 * half);
        if (in_staging(address)) continue;
        if (peek_word(address) != expected_word(address)) begin
          mismatches++;
          if (mismatches <= report_limit) begin
            $display("ERROR %0t ns dram: word at %h holds %h, expected %h", $realtime, address,
                     peek_word(address), expected_word(address));
          end
        end
      end
    end
    foreach (expected[index]) begin
      address = 40'(index << 2);
      if (!memory.exists(index >> 1) && peek_word(address) != expected[index]) begin
        mismatches++;
        if (mismatches <= report_limit) begin
          $display("ERROR %0t ns dram: word at %h was never written, expected %h", $realtime, address,
                   expected[index]);
        end
      end
    end
    return mismatches;
  endfunction

  // Write bursts whose B response has not been taken, overlapping [low, high)
  function automatic int unanswered_in(input logic [39:0] low, input logic [39:0] high);
    int count;
    count = 0;
    foreach (unanswered_writes[k]) begin
      if (unanswered_writes[k].address < high &&
          unanswered_writes[k].address + 40'(8 * unanswered_writes[k].length) > low) count++;
    end
    return count;
  endfunction

  function automatic void guard_row(input int owner, input logic [39:0] low, input logic [39:0] high);
    guard_t guard;
    guard.owner = owner;
    guard.low = low;
    guard.high = high;
    guards.push_back(guard);
  endfunction

  function automatic void release_guards(input int owner);
    for (int k = guards.size() - 1; k >= 0; k--) begin
      if (guards[k].owner == owner) guards.delete(k);
    end
  endfunction

  function automatic bit chance();
    if (ready_percent >= 100) return 1;
    return $urandom_range(99) < ready_percent;
  endfunction

  function automatic void clear_logs();
    read_log.delete();
    write_log.delete();
    for (int i = 0; i < 16; i++) peak_outstanding_bursts[i] = outstanding_bursts[i];
  endfunction

  function automatic int total_outstanding_bursts();
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) total += outstanding_bursts[i];
    return total;
  endfunction

  // Burst rules shared by AR and AW
  function automatic void check_burst(input string channel, input logic [3:0] id,
                                      input logic [39:0] address, input logic [7:0] length);
    longint bytes;
    longint offset;
    bytes = 8 * (longint'(length) + 1);
    if (length > 15) fail($sformatf("%s length %0d over 16 beats", channel, length + 1));
    if (address[2:0] != 0) fail($sformatf("%s address %h not beat aligned", channel, address));
    if (longint'(address[11:0]) + bytes > 4096) begin
      fail($sformatf("%s burst at %h of %0d beats crosses 4 KiB", channel, address, length + 1));
    end
    if (id >= num_planes) fail($sformatf("%s id %0d is not a plane", channel, id));
    if (geometry_check && page_stride > 0) begin
      if (address < image_base) begin
        fail($sformatf("%s address %h below image base", channel, address));
      end else begin
        offset = longint'(address - image_base) % page_stride;
        if (offset + bytes > page_bytes) begin
          fail($sformatf("%s burst at %h (page offset %0d, %0d bytes) runs past the page end",
                         channel, address, offset, bytes));
        end
      end
    end
  endfunction

  // A plane moves data only through its own two staging pages
  function automatic void check_staging_owner(input string channel, input logic [3:0] id, input logic [39:0] address);
    longint page;
    if (!in_staging(address)) return;
    page = longint'(address - staging_low()) / page_stride;
    if (page / 2 != longint'(id)) begin
      fail($sformatf("%s id %0d at %h, in staging page %0d of plane %0d", channel, id, address, page, page / 2));
    end
  endfunction

  function automatic void reset_channels();
    for (int i = 0; i < 16; i++) begin
      read_queue[i].delete();
      outstanding_bursts[i] = 0;
      outstanding_beats[i] = 0;
    end
    write_queue.delete();
    response_queue.delete();
    unanswered_writes.delete();
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    r_presenting = 0;
    b_presenting = 0;
    w_beat_in_burst = -1;
    axi_arready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  endfunction

  initial reset_channels();

  always @(posedge clk) cycle <= cycle + 1;

  // The first reset, from time zero, is judged only from its fourth clock edge on: a netlist
  // starts in any state and has seen no reset edge yet. Later resets are judged at once.
  bit reset_released = 0;
  int reset_edges = 0;

  always @(posedge rst_n) begin
    reset_released = 1;
  end

  always @(posedge clk) begin
    reset_edges <= rst_n ? 0 : (reset_edges < 4 ? reset_edges + 1 : 4);
  end

  // Master outputs while the fabric is in reset, reported once per reset
  bit reset_reported = 0;

  // Sampled just after the edge, so that a reset asserted on this edge has
  // reached the outputs
  always @(negedge clk) begin
    #(1ps);
    if (!rst_n && (reset_released || reset_edges == 4)) begin
      if ((axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) && !reset_reported) begin
        fail($sformatf("ARVALID %0b AWVALID %0b WVALID %0b RREADY %0b BREADY %0b during core reset",
                       axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
        reset_reported = 1;
      end
    end else begin
      reset_reported = 0;
    end
  end

  always @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_channels();
    end else begin
      step_read_address();
      step_read_data();
      step_write_address();
      step_write_data();
      step_write_response();
      if (forbid_requests && (axi_arvalid || axi_awvalid)) begin
        fail("AR or AW request after a reset was asserted");
      end
    end
  end

  // AR channel
  task automatic step_read_address();
    burst_t burst;
    request_record_t record;
    if (ar_waiting) begin
      if (!axi_arvalid) fail("ARVALID dropped before ARREADY");
      else if (axi_arid != ar_id_held || axi_araddr != ar_address_held || axi_arlen != ar_length_held) begin
        fail("AR payload changed while waiting for ARREADY");
      end
    end

    axi_arready = !hold_ar && chance();
    if (axi_arvalid && axi_arready) begin
      check_burst("AR", axi_arid, axi_araddr, axi_arlen);
      check_staging_owner("AR", axi_arid, axi_araddr);
      burst.id = axi_arid;
      burst.address = axi_araddr;
      burst.length = axi_arlen + 1;
      burst.beat = 0;
      burst.ready_cycle = cycle + read_latency;
      burst.order = order_counter++;
      read_queue[axi_arid].push_back(burst);
      outstanding_bursts[axi_arid]++;
      outstanding_beats[axi_arid] += burst.length;
      if (outstanding_bursts[axi_arid] > peak_outstanding_bursts[axi_arid]) begin
        peak_outstanding_bursts[axi_arid] = outstanding_bursts[axi_arid];
      end
      record.id = axi_arid;
      record.address = axi_araddr;
      record.length = burst.length;
      record.cycle = cycle;
      record.time_ns = $realtime;
      read_log.push_back(record);
      ar_count++;
      if (trace) $display("TRACE %0t ns AR id %0d address %h beats %0d", $realtime, axi_arid, axi_araddr, burst.length);
    end
    ar_waiting = axi_arvalid && !axi_arready;
    ar_id_held = axi_arid;
    ar_address_held = axi_araddr;
    ar_length_held = axi_arlen;
  endtask

  // R channel. Beats of one ID stay in order, and IDs interleave at random
  // (out_of_order) or one beat each in falling ID order (round_robin).
  task automatic step_read_data();
    int candidates [$];
    int chosen;
    longint oldest;
    burst_t burst;
    logic [39:0] address;

    if (!r_presenting) begin
      for (int i = 0; i < 16; i++) begin
        if (read_queue[i].size() > 0 && read_queue[i][0].ready_cycle <= cycle) candidates.push_back(i);
      end
      if (candidates.size() > 0 && !hold_r && chance()) begin
        if (out_of_order) begin
          chosen = candidates[$urandom_range(candidates.size() - 1)];
        end else if (round_robin) begin
          chosen = candidates[candidates.size() - 1];
          foreach (candidates[k]) begin
            if (candidates[k] < r_id_previous) chosen = candidates[k];
          end
        end else begin
          chosen = candidates[0];
          oldest = read_queue[chosen][0].order;
          foreach (candidates[k]) begin
            if (read_queue[candidates[k]][0].order < oldest) begin
              chosen = candidates[k];
              oldest = read_queue[chosen][0].order;
            end
          end
        end
        burst = read_queue[chosen][0];
        address = burst.address + 40'(8 * burst.beat);
        axi_rvalid = 1;
        axi_rid = 4'(chosen);
        axi_rdata = peek_beat(address);
        axi_rresp = (address >= read_error_low && address < read_error_high) ? 2'b10 : 2'b00;
        axi_rlast = (burst.beat == burst.length - 1);
        r_presenting = 1;
        r_id_presenting = chosen;
        r_id_previous = chosen;
      end else begin
        axi_rvalid = 0;
      end
    end

    if (axi_rvalid && axi_rready) begin
      read_queue[r_id_presenting][0].beat++;
      outstanding_beats[r_id_presenting]--;
      r_beat_count++;
      if (read_queue[r_id_presenting][0].beat == read_queue[r_id_presenting][0].length) begin
        void'(read_queue[r_id_presenting].pop_front());
        outstanding_bursts[r_id_presenting]--;
      end
      r_presenting = 0;
    end
  endtask

  // AW channel
  task automatic step_write_address();
    burst_t burst;
    request_record_t record;
    if (aw_waiting) begin
      if (!axi_awvalid) fail("AWVALID dropped before AWREADY");
      else if (axi_awid != aw_id_held || axi_awaddr != aw_address_held || axi_awlen != aw_length_held) begin
        fail("AW payload changed while waiting for AWREADY");
      end
    end

    axi_awready = !hold_aw && (write_queue.size() < 8) && chance();
    if (axi_awvalid && axi_awready) begin
      check_burst("AW", axi_awid, axi_awaddr, axi_awlen);
      check_staging_owner("AW", axi_awid, axi_awaddr);
      burst.id = axi_awid;
      burst.address = axi_awaddr;
      burst.length = axi_awlen + 1;
      burst.beat = 0;
      burst.ready_cycle = cycle;
      burst.order = order_counter++;
      write_queue.push_back(burst);
      unanswered_writes.push_back(burst);
      record.id = axi_awid;
      record.address = axi_awaddr;
      record.length = burst.length;
      record.cycle = cycle;
      record.time_ns = $realtime;
      write_log.push_back(record);
      aw_count++;
      if (trace) $display("TRACE %0t ns AW id %0d address %h beats %0d", $realtime, axi_awid, axi_awaddr, burst.length);
    end
    aw_waiting = axi_awvalid && !axi_awready;
    aw_id_held = axi_awid;
    aw_address_held = axi_awaddr;
    aw_length_held = axi_awlen;
  endtask

  // W channel, taken only against an accepted AW, in AW order
  task automatic step_write_data();
    logic [39:0] address;
    write_response_t response;
    if (w_waiting) begin
      if (!axi_wvalid) fail("WVALID dropped before WREADY");
      else if (axi_wdata != w_data_held || axi_wstrb != w_strobe_held || axi_wlast != w_last_held) begin
        fail("W payload changed while waiting for WREADY");
      end
    end

    axi_wready = (write_queue.size() > 0) && !hold_w && chance();
    if (axi_wvalid && axi_wready) begin
      address = write_queue[0].address + 40'(8 * write_queue[0].beat);
      if (axi_wlast != (write_queue[0].beat == write_queue[0].length - 1)) begin
        fail($sformatf("WLAST %0b on beat %0d of a %0d-beat burst", axi_wlast,
                       write_queue[0].beat, write_queue[0].length));
      end
      if (!(axi_wstrb inside {8'h00, 8'h0F, 8'hF0, 8'hFF})) begin
        fail($sformatf("WSTRB %h does not mark whole 32-bit words", axi_wstrb));
      end
      if (forbid_write_data && axi_wstrb != 0) begin
        fail($sformatf("W beat with WSTRB %h at %h after a reset was asserted", axi_wstrb, address));
      end
      foreach (guards[k]) begin
        if (axi_wstrb != 0 && address >= guards[k].low && address < guards[k].high) begin
          guard_hits++;
          if (guard_hits <= 4) begin
            fail($sformatf("W beat with WSTRB %h at %h, in row %h to %h before its program's confirm",
                           axi_wstrb, address, guards[k].low, guards[k].high));
          end
          break;
        end
      end
      poke_beat(address, axi_wdata, axi_wstrb);
      w_word_count += (axi_wstrb[0] ? 1 : 0) + (axi_wstrb[4] ? 1 : 0);
      if (in_staging(address)) w_staging_word_count += (axi_wstrb[0] ? 1 : 0) + (axi_wstrb[4] ? 1 : 0);
      w_beat_in_burst = write_queue[0].beat;
      w_beat_count++;
      write_queue[0].beat++;
      if (write_queue[0].beat == write_queue[0].length) begin
        response.id = write_queue[0].id;
        response.response = (write_queue[0].address >= write_error_low &&
                             write_queue[0].address < write_error_high) ? 2'b10 : 2'b00;
        response.ready_cycle = cycle + write_latency;
        response.order = write_queue[0].order;
        response_queue.push_back(response);
        void'(write_queue.pop_front());
      end
    end
    w_waiting = axi_wvalid && !axi_wready;
    w_data_held = axi_wdata;
    w_strobe_held = axi_wstrb;
    w_last_held = axi_wlast;
  endtask

  // B channel
  task automatic step_write_response();
    int candidates [$];
    int chosen;
    if (!b_presenting) begin
      foreach (response_queue[k]) begin
        if (response_queue[k].ready_cycle <= cycle) candidates.push_back(k);
      end
      if (candidates.size() > 0 && !hold_b && chance()) begin
        chosen = out_of_order ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
        axi_bvalid = 1;
        axi_bid = 4'(response_queue[chosen].id);
        axi_bresp = response_queue[chosen].response;
        b_order_presenting = response_queue[chosen].order;
        response_queue.delete(chosen);
        b_presenting = 1;
      end else begin
        axi_bvalid = 0;
      end
    end

    if (axi_bvalid && axi_bready) begin
      b_count++;
      b_presenting = 0;
      foreach (unanswered_writes[k]) begin
        if (unanswered_writes[k].order == b_order_presenting) begin
          unanswered_writes.delete(k);
          break;
        end
      end
    end
  endtask

endmodule
