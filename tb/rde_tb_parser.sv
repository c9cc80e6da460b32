// Slice parser model that sends queued row start tokens in order.
`timescale 1ns/1ps
module rde_tb_parser
  import rde_tb_pkg::*;
(
  input  logic        clk,
  input  logic        in_reset,
  input  logic        hold,             // keep the current token offered through a reset
  output logic        row_start_valid,
  input  logic        row_start_ready,
  output logic [63:0] row_start_token,
  output logic        empty
);

  localparam int DEPTH = 8192;

  logic [63:0] queue[DEPTH];
  int          head;
  int          count;

  task automatic push(input logic [63:0] token);
    if (count == DEPTH)
      fail("parser queue full");
    queue[(head + count) % DEPTH] = token;
    count++;
  endtask

  task automatic clear();
    count = 0;
  endtask

  function automatic logic [63:0] pop();
    logic [63:0] token;
    token = queue[head];
    head = (head + 1) % DEPTH;
    count--;
    return token;
  endfunction

  always @(posedge clk) begin
    logic offered;
    offered = row_start_valid;
    if (in_reset) begin
      if (!hold)
        offered = 1'b0;
      else if (!offered && count > 0) begin
        offered = 1'b1;
        row_start_token <= pop();
      end
    end else begin
      if (row_start_valid && row_start_ready)
        offered = 1'b0;
      if (!offered && count > 0) begin
        offered = 1'b1;
        row_start_token <= pop();
      end
    end
    row_start_valid <= offered;
    empty <= count == 0 && !offered;
  end

  initial begin
    head = 0;
    count = 0;
    row_start_valid = 1'b0;
    row_start_token = 64'd0;
    empty = 1'b1;
  end

endmodule
