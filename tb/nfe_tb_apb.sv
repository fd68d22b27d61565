`timescale 1ns / 1ps

// APB3 master for register access
module nfe_tb_apb (
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  int     error_count = 0;
  int     timeout_cycles = 400;
  bit     limit_check = 1;
  longint access_count = 0;
  int     longest_access = 0;

  // Setup phase to the cycle that ends the access
  localparam int ACCESS_LIMIT_CYCLES = 12;

  initial begin
    apb_paddr = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_pwdata = 0;
  end

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0t ns apb: %s", $realtime, message);
  endfunction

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

  // Slave outputs while the APB domain is in reset, reported once per reset
  bit reset_reported = 0;

  always @(negedge clk) begin
    if (!rst_n && (reset_released || reset_edges == 4)) begin
      if ((apb_pready || apb_pslverr || apb_prdata != 0) && !reset_reported) begin
        fail($sformatf("PREADY %0b PSLVERR %0b PRDATA %h during apb reset", apb_pready, apb_pslverr, apb_prdata));
        reset_reported = 1;
      end
    end else begin
      reset_reported = 0;
    end
  end

  // Transfers run in a process of their own, which keeps the code generated for each caller small
  bit          request_pending = 0;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    wait (!request_pending);
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_pending = 1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  // Each transfer begins on the falling edge after its request
  initial begin
    int waited;
    forever begin
      wait (request_pending);
      @(negedge clk);
      apb_paddr = request_address;
      apb_pwrite = request_write;
      apb_pwdata = request_write ? request_data : 32'h0;
      apb_psel = 1;
      apb_penable = 0;
      @(negedge clk);
      apb_penable = 1;
      waited = 0;
      @(negedge clk);
      while (!apb_pready && waited < timeout_cycles) begin
        waited++;
        @(negedge clk);
      end
      if (!apb_pready) fail($sformatf("no PREADY for %s of %h", request_write ? "write" : "read", request_address));
      if (limit_check && waited + 2 > longest_access) longest_access = waited + 2;
      if (waited + 2 > ACCESS_LIMIT_CYCLES && rst_n && limit_check) begin
        fail($sformatf("%s of %h took %0d cycles", request_write ? "write" : "read", request_address, waited + 2));
      end
      response_data = apb_prdata;
      response_error = apb_pslverr;
      @(negedge clk);
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      access_count++;
      request_pending = 0;
    end
  end

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error);
    if (error) fail($sformatf("PSLVERR on write of %h to %h", data, address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("PSLVERR on read of %h", address));
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    transfer(write, address, 32'h1234_5678, data, error);
    if (!error) fail($sformatf("no PSLVERR on %s of %h", write ? "write" : "read", address));
  endtask

endmodule
