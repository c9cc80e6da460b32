// Row scoreboard for numbering, dispatch rules, done tokens and display order.
`timescale 1ns/1ps
module rde_tb_scoreboard
  import rde_tb_pkg::*;
(
  input  logic            clk,
  input  logic            in_reset,
  input  logic [7:0]      width,
  input  logic            enabled,
  input  logic            enable_allowed,   // a write of ENABLE = 1 has started and none of 0 has ended since
  input  logic            dispatch_check,   // rows must be handed out soon after their conditions hold
  input  logic            row_start_valid,
  input  logic            row_start_ready,
  input  logic [63:0]     row_start_token,
  input  logic [5:0]      start_valid,
  input  logic [5:0]      start_ready,
  input  logic [5:0][63:0] start_token,
  input  logic [5:0]      wr_valid,
  input  logic [5:0]      wr_ready,
  input  logic [5:0][31:0] wr_header,
  input  logic [5:0]      done_valid,
  input  logic [5:0]      done_ready,
  input  logic [5:0][63:0] done_token,
  input  logic            disp_valid,
  input  logic            disp_ready,
  input  logic [63:0]     disp_token,
  output int              accepted,
  output int              dispatched,
  output int              finished_rows,
  output int              displayed,
  output int              next_number
);

  logic [63:0] token_table[ROWS];
  logic [63:0] done_table[ROWS];
  logic        done_seen[ROWS];
  logic        finished[ROWS];
  logic        first_flag[ROWS];
  int          completed_columns[ROWS];

  logic [5:0]  port_active;
  int          port_row[6];
  int          dispatch_next;
  int          display_next;
  int          first_row;
  logic        first_pending;
  logic        cleared;
  int          waiting;

  task automatic note_flush();
    first_row = next_number;
    first_pending = 1'b1;
  endtask

  task automatic clear_all();
    for (int r = 0; r < ROWS; r++) begin
      done_seen[r] = 1'b0;
      finished[r] = 1'b0;
      first_flag[r] = 1'b0;
      completed_columns[r] = 0;
    end
    port_active = 6'd0;
    dispatch_next = 0;
    display_next = 0;
    next_number = 0;
    first_row = 0;
    first_pending = 1'b1;
    accepted = 0;
    dispatched = 0;
    finished_rows = 0;
    displayed = 0;
  endtask

  function automatic int min_columns();
    return (width < 2) ? int'(width) : 2;
  endfunction

  // Counts the columns of a row whose word 14 can have been granted. Its own writes and those of the row above,
  // which the slot must hold complete first, must have been taken. The row above a first row needs nothing.
  function automatic int possible_columns(input int row);
    int above;
    above = completed_columns[row_above(row)];
    if (first_flag[row] || above >= completed_columns[row])
      return completed_columns[row];
    return above;
  endfunction

  always @(posedge clk) begin
    logic [5:0] starting;
    logic [63:0] token;
    int row;
    int found;

    if (in_reset) begin
      if (!cleared)
        clear_all();
      cleared = 1'b1;
    end else begin
      cleared = 1'b0;

      // ROW STARTS
      if (row_start_valid && row_start_ready) begin
        if ($isunknown(row_start_token))
          fail("row start token unknown");
        token_table[next_number] = row_start_token;
        next_number = row_after(next_number, 1);
        accepted++;
      end

      // WORD 14 WRITES
      for (int k = 0; k < CORES; k++)
        if (wr_valid[k] && wr_ready[k] && port_active[k] && wr_header[k][1:0] == KIND_BORDER &&
            int'(wr_header[k][13:2]) == port_row[k] && wr_header[k][26:22] == 5'd14 && wr_header[k][21:14] < width)
          completed_columns[port_row[k]]++;

      // DONE TOKENS
      for (int k = 0; k < CORES; k++)
        if (done_valid[k] && done_ready[k] && port_active[k] && int'(done_token[k][11:0]) == port_row[k]) begin
          row = port_row[k];
          done_table[row] = done_token[k];
          done_seen[row] = 1'b1;
          finished[row] = 1'b1;
          port_active[k] = 1'b0;
          finished_rows++;
        end

      // HAND-OUTS, IN ROW ORDER WITHIN A CYCLE
      starting = start_valid & start_ready;
      for (int k = 0; k < CORES; k++)
        if (start_valid[k] && $isunknown(start_token[k]))
          fail($sformatf("core %0d start token unknown", k));
      while (starting != 6'd0) begin
        found = -1;
        for (int k = 0; k < CORES; k++)
          if (starting[k] && int'(start_token[k][11:0]) == dispatch_next)
            found = k;
        if (found < 0)
          fail($sformatf("row handed out out of order: expected row %0d, start valid %b", dispatch_next, starting));
        starting[found] = 1'b0;
        token = start_token[found];
        row = dispatch_next;
        if (row % CORES != found)
          fail($sformatf("row %0d handed to core %0d", row, found));
        if (!enable_allowed)
          fail($sformatf("row %0d handed out while CTRL.ENABLE is clear", row));
        if (dispatched >= accepted)
          fail($sformatf("row %0d handed out before its row start was taken", row));
        if (dispatched - displayed >= 16)
          fail($sformatf("row %0d handed out with 16 rows not yet displayed", row));
        if (port_active[found])
          fail($sformatf("row %0d handed to core %0d before its previous row was done", row, found));
        if (token[63:16] !== token_table[row][63:16] || token[15:14] !== 2'b00)
          fail($sformatf("row %0d start token %h does not match row start %h", row, token, token_table[row]));
        if (first_pending && row == first_row) begin
          if (token[13] !== 1'b1 || token[12] !== 1'b0)
            fail($sformatf("row %0d should be a first row: token %h", row, token));
          first_pending = 1'b0;
        end else begin
          if (token[13] !== 1'b0 || token[12] !== token_table[row][0])
            fail($sformatf("row %0d first or depends bit wrong: token %h", row, token));
          if (token[12] && !finished[row_above(row)] && possible_columns(row_above(row)) < min_columns())
            fail($sformatf("row %0d handed out before row %0d completed %0d columns", row, row_above(row),
                           min_columns()));
        end
        finished[row] = 1'b0;
        done_seen[row] = 1'b0;
        first_flag[row] = token[13];
        completed_columns[row] = 0;
        port_active[found] = 1'b1;
        port_row[found] = row;
        dispatch_next = row_after(dispatch_next, 1);
        dispatched++;
      end

      // HAND-OUT DELAY
      if (dispatch_check && enabled && accepted > dispatched && !port_active[dispatch_next % CORES] &&
          dispatched - displayed < 16 &&
          ((first_pending && dispatch_next == first_row) || !token_table[dispatch_next][0] ||
           finished[row_above(dispatch_next)] || possible_columns(row_above(dispatch_next)) >= min_columns()))
        waiting++;
      else
        waiting = 0;
      if (waiting > 40)
        fail($sformatf("row %0d not handed out 40 cycles after its conditions held (row above %0d columns)",
                       dispatch_next, min_columns()));

      // DISPLAY
      if (disp_valid && $isunknown(disp_token))
        fail("display token unknown");
      if (disp_valid && disp_ready) begin
        row = int'(disp_token[11:0]);
        if (row != display_next)
          fail($sformatf("display token of row %0d, expected row %0d", row, display_next));
        if (!done_seen[row])
          fail($sformatf("display token of row %0d before its done token", row));
        if (disp_token !== done_table[row])
          fail($sformatf("display token %h differs from done token %h", disp_token, done_table[row]));
        done_seen[row] = 1'b0;
        display_next = row_after(display_next, 1);
        displayed++;
      end
    end
  end

  initial begin
    waiting = 0;
    cleared = 1'b0;
    clear_all();
  end

endmodule
