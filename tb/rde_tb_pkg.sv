// Shared constants, header packing and the test data function.
`timescale 1ns/1ps
package rde_tb_pkg;

  localparam int ROWS = 4080;
  localparam int CORES = 6;
  localparam int BORDER_WORDS = 19;
  localparam int CONTEXT_WORDS = 8;
  localparam int MAX_WIDTH = 180;
  localparam int LATENCY_LIMIT = 9;

  localparam logic [1:0] KIND_BORDER = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_WIDTH = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5244_4501;

  // AHB RESPONSES
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // ROW TOKEN PAYLOAD (token bits 63:16)
  localparam int PAY_WIDTH = 16;     // [23:16] columns of the row
  localparam int PAY_SLOW = 24;      // gaps between the row's words
  localparam int PAY_LATE_CONTEXT = 25;  // context set written after the last column
  localparam int PAY_PROBE = 26;     // isolated reads for the latency check
  localparam int PAY_SINGLE = 27;    // one read in flight at a time
  localparam int PAY_CONTEXT_FIRST = 28;  // context set written before column 0
  localparam int PAY_PAIRED = 29;    // columns in pairs from two banks, reads alternating word by word
  localparam int PAY_BORDER_READS = 30;  // an independent row that still reads the border above
  localparam int PAY_REVERSED = 31;      // columns from WIDTH - 1 down to 0

  // ERRORS INJECTED BY A CORE MODEL
  localparam logic [4:0] INJ_NONE = 5'd0;
  localparam logic [4:0] INJ_READ_WRONG_ROW = 5'd1;
  localparam logic [4:0] INJ_WRITE_WRONG_ROW = 5'd2;
  localparam logic [4:0] INJ_DONE_TWICE = 5'd3;
  localparam logic [4:0] INJ_READ_KIND = 5'd4;
  localparam logic [4:0] INJ_WRITE_KIND = 5'd5;
  localparam logic [4:0] INJ_READ_COLUMN = 5'd6;
  localparam logic [4:0] INJ_WRITE_COLUMN = 5'd7;
  localparam logic [4:0] INJ_READ_WORD = 5'd8;
  localparam logic [4:0] INJ_WRITE_WORD = 5'd9;
  localparam logic [4:0] INJ_CONTEXT_READ_WORD = 5'd10;
  localparam logic [4:0] INJ_CONTEXT_WRITE_WORD = 5'd11;
  localparam logic [4:0] INJ_CONTEXT_READ_INDEPENDENT = 5'd12;
  localparam logic [4:0] INJ_READ_FIRST_ROW = 5'd13;
  localparam logic [4:0] INJ_READ_IDLE = 5'd14;
  localparam logic [4:0] INJ_WRITE_IDLE = 5'd15;
  localparam logic [4:0] INJ_READ_KIND3 = 5'd16;
  localparam logic [4:0] INJ_READ_OWN_ROW = 5'd17;
  localparam logic [4:0] INJ_READ_ROW_BELOW = 5'd18;

  bit failed = 0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (at %0t)", reason, $time);
    end
    $finish;
  endtask

  function automatic int row_above(input int row);
    return (row + ROWS - 1) % ROWS;
  endfunction

  function automatic int row_after(input int row, input int count);
    return (row + count) % ROWS;
  endfunction

  // Border words leave in the order 0, 15, 1, 16, 2, 17, 3, 18, 4 to 14.
  function automatic int border_word(input int position);
    if (position < 8)
      return (position % 2 == 0) ? position / 2 : 15 + position / 2;
    return position - 4;
  endfunction

  function automatic logic [31:0] header(input logic [1:0] kind, input int row, input int column, input int word);
    logic [31:0] value;
    value = 32'd0;
    value[1:0] = kind;
    value[13:2] = 12'(row);
    value[21:14] = 8'(column);
    value[26:22] = 5'(word);
    return value;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] x);
    return x ^ (x >> 15);
  endfunction

  // Context words use column 0 in the key.
  function automatic logic [255:0] word_data(input logic [1:0] kind, input int row, input int column, input int word);
    logic [26:0] key;
    logic [31:0] base;
    logic [255:0] data;
    key = {kind, 12'(row), (kind == KIND_CONTEXT) ? 8'd0 : 8'(column), 5'(word)};
    base = 32'(key) * 32'h9E37_79B1;
    for (int lane = 0; lane < 8; lane++)
      data[lane*32 +: 32] = mix(base + 32'(lane) * 32'h85EB_CA77);
    return data;
  endfunction

  function automatic logic [255:0] header_data(input logic [31:0] value);
    return word_data(value[1:0], int'(value[13:2]), int'(value[21:14]), int'(value[26:22]));
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

endpackage
