`timescale 1ns / 1ps

// NAND PHY side: bus cycle driver, answer monitor and status polls
module nfe_tb_nand (
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  phy_ce_n,
  output logic        phy_cle,
  output logic        phy_ale,
  output logic        phy_wr_valid,
  output logic [15:0] phy_dq_in,
  output logic        phy_rd_req,
  input  logic [15:0] phy_dq_out,
  input  logic        phy_dq_out_valid,
  input  logic [3:0]  phy_rb_n
);

  import nfe_tb_pkg::*;

  int          error_count = 0;
  longint      cycle = 0;
  longint      last_command_cycle = 0;
  longint      last_read_cycle = -10;
  longint      data_in_count = 0;
  int          worst_status_latency = 0;
  int          status_poll_count = 0;
  logic [7:0]  first_status = 0;
  logic        wp_expected = 1;
  bit          check_latency = 1;
  bit          trace = 0;

  initial trace = $test$plusargs("trace");

  bus_schedule schedule = new();
  longint      read_requests [$];
  answer_t     answers [$];
  bit          was_in_reset = 0;

  initial begin
    phy_ce_n = 4'hF;
    phy_cle = 0;
    phy_ale = 0;
    phy_wr_valid = 0;
    phy_dq_in = 0;
    phy_rd_req = 0;
  end

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns nand: %s", $realtime, message);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Drive one scheduled cycle per falling edge; the block samples it on the next rising edge
  always @(negedge clk) begin
    bus_cycle_t item;
    item = schedule.take();
    phy_ce_n = (item.ce >= 0) ? ~(4'b0001 << item.ce) : 4'hF;
    phy_cle = (item.kind == BUS_COMMAND);
    phy_ale = (item.kind == BUS_ADDRESS);
    phy_wr_valid = (item.kind inside {BUS_COMMAND, BUS_ADDRESS, BUS_DATA});
    phy_dq_in = item.data;
    phy_rd_req = (item.kind == BUS_READ);
    if (item.kind inside {BUS_COMMAND, BUS_ADDRESS}) begin
      last_command_cycle = cycle;
      if (trace) $display("TRACE %0t ns cycle %0d CE %0d %s %h", $realtime, cycle, item.ce,
                          (item.kind == BUS_COMMAND) ? "command" : "address", item.data[7:0]);
    end
    if (item.kind == BUS_DATA) data_in_count++;
    if (item.kind == BUS_READ) begin
      read_requests.push_back(cycle);
      last_read_cycle = cycle;
    end
  end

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

  // Answers, with the fixed read latency
  always @(negedge clk) begin
    answer_t answer;
    if (!rst_n) begin
      if (was_in_reset && (reset_released || reset_edges == 4) && (phy_rb_n != 4'h0 || phy_dq_out_valid)) begin
        fail("R/B# high or answer valid during nand reset");
      end
      read_requests.delete();
      was_in_reset = 1;
    end else begin
      was_in_reset = 0;
      if (phy_dq_out_valid) begin
        answer.cycle = cycle;
        answer.data = phy_dq_out;
        answers.push_back(answer);
        if (check_latency) begin
          if (read_requests.size() == 0 || read_requests[0] != cycle - READ_LATENCY) begin
            fail($sformatf("answer in cycle %0d without a read in cycle %0d", cycle, cycle - READ_LATENCY));
          end else begin
            void'(read_requests.pop_front());
          end
        end
      end
      while (read_requests.size() > 0 && read_requests[0] < cycle - READ_LATENCY) begin
        if (check_latency) fail($sformatf("read in cycle %0d got no answer", read_requests[0]));
        void'(read_requests.pop_front());
      end
    end
  end

  // Scheduling
  task automatic push(input bus_kind_t kind, input int ce, input logic [15:0] data);
    schedule.add(kind, ce, data);
  endtask

  task automatic command(input int ce, input logic [7:0] value);
    push(BUS_COMMAND, ce, {8'h00, value});
  endtask

  task automatic address(input int ce, input logic [7:0] value);
    push(BUS_ADDRESS, ce, {8'h00, value});
  endtask

  task automatic column_address(input int ce, input logic [15:0] column);
    address(ce, column[7:0]);
    address(ce, column[15:8]);
  endtask

  task automatic row_address(input int ce, input logic [23:0] row);
    address(ce, row[7:0]);
    address(ce, row[15:8]);
    address(ce, row[23:16]);
  endtask

  task automatic data_word(input int ce, input logic [15:0] value);
    push(BUS_DATA, ce, value);
  endtask

  task automatic reads(input int ce, input int count);
    schedule.add(BUS_READ, ce, 16'h0, count);
  endtask

  task automatic idle(input int ce, input int count);
    schedule.add(BUS_IDLE, ce, 16'h0, count);
  endtask

  // Wait until every scheduled cycle is on the bus and its answers are in
  task automatic finish();
    @(negedge clk);
    while (schedule.size() != 0 || cycle <= last_read_cycle + READ_LATENCY) @(negedge clk);
  endtask

  task automatic take_answers(input int count, output answer_t taken [$]);
    taken.delete();
    if (answers.size() < count) fail($sformatf("%0d answers where %0d were read", answers.size(), count));
    while (taken.size() < count && answers.size() > 0) taken.push_back(answers.pop_front());
  endtask

  // Status polls run in a process of their own, which keeps the code generated for each caller small
  bit          poll_pending = 0;
  int          poll_ce;
  bit          poll_enhanced;
  logic [23:0] poll_row;
  logic [7:0]  poll_mask;
  logic [7:0]  poll_value;
  int          poll_limit;
  logic [7:0]  poll_status;
  int          poll_latency;

  // Status reads until the masked byte matches, from a 70h or 78h issued now
  task automatic status_poll(input int ce, input bit enhanced, input logic [23:0] row,
                             input logic [7:0] mask, input logic [7:0] value,
                             output logic [7:0] status, output int latency,
                             input int max_reads = 10000);
    wait (!poll_pending);
    poll_ce = ce;
    poll_enhanced = enhanced;
    poll_row = row;
    poll_mask = mask;
    poll_value = value;
    poll_limit = max_reads;
    poll_pending = 1;
    wait (!poll_pending);
    status = poll_status;
    latency = poll_latency;
  endtask

  initial begin
    answer_t answer;
    int read_count;
    forever begin
      wait (poll_pending);
      finish();
      answers.delete();
      command(poll_ce, poll_enhanced ? CMD_STATUS_ENHANCED : CMD_STATUS);
      if (poll_enhanced) row_address(poll_ce, poll_row);
      reads(poll_ce, 1);
      finish();
      if (answers.size() != 1) begin
        fail("status poll without an answer");
        poll_status = 8'h00;
        poll_latency = 99;
      end else begin
        answer = answers.pop_front();
        poll_latency = int'(answer.cycle - last_command_cycle);
        if (poll_latency > worst_status_latency) worst_status_latency = poll_latency;
        status_poll_count++;
        first_status = answer.data[7:0];
        read_count = 1;
        forever begin
          if (answer.data[15:8] != 0 || answer.data[4:2] != 0 || answer.data[STATUS_WP_N] != wp_expected) begin
            fail($sformatf("status answer %h is not a status byte", answer.data));
          end
          poll_status = answer.data[7:0];
          if ((poll_status & poll_mask) == poll_value || read_count >= poll_limit) break;
          reads(poll_ce, 4);
          finish();
          while (answers.size() > 1) void'(answers.pop_front());
          answer = answers.pop_front();
          read_count += 4;
        end
        if ((poll_status & poll_mask) != poll_value) begin
          fail($sformatf("status %h never reached %h under mask %h", poll_status, poll_value, poll_mask));
        end
      end
      poll_pending = 0;
    end
  end

endmodule
