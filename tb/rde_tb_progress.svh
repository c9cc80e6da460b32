  // LAST COLUMN AFTER THE DONE TOKEN
  // A done token reaches the dispatcher a few cycles ahead of the word-14 grant of the row's last column, so a
  // port's next row can go out while that column is still owed. The column belongs to the earlier row and must
  // not count for the new one. The row on core k is followed by five independent rows, so that its next row on
  // core k goes out as soon as the done token is seen. That row is slow and the dependent row below it, on a
  // free core, waits for its second column, which the dispatch rules judge by the writes taken at the pins. The
  // rows are 6 columns wide and have no random gaps: after the fairness check, at 36 columns and with gaps, the
  // next row went out only once the last column of the earlier one had been counted.
  task automatic test_late_column();
    int row;
    logic [7:0] gaps;
    gaps = gap_percent;
    gap_percent = 8'd0;
    change_width(6);
    for (int k = 0; k < CORES; k++) begin
      row = next_number;
      for (; row % CORES != k; row++)
        queue_row(1'b1, width_now);
      queue_row(1'b1, width_now);
      repeat (5)
        queue_row(1'b0, width_now);
      queue_row(1'b0, width_now, 1'b1);
      queue_row(1'b1, width_now);
      wait_drained(20000);
    end
    gap_percent = gaps;
  endtask

  // COLUMN COUNTS AT BANK 2
  // A port keeps four acknowledgement places for each bank and marks the place of each word-14 write. A column is
  // 19 writes, so the word-14 writes of successive columns at one bank take every place in turn, and a row of 6
  // columns moves its port two places on at each bank. Reversed rows write columns 5 and 4 first, both in bank 2,
  // so the second column of the dispatch rules is counted there. Two pictures of six such rows, the first on
  // core 0, go out on free cores, each row held by the second column of the row above. A count that comes early
  // fails the hand-out check, and one that is missed would hold the row below past the 40 cycles of the dispatch
  // check.
  task automatic test_column_counts();
    logic [63:0] token;
    int row;
    change_width(6);
    dispatch_check = 1'b1;
    row = next_number;
    for (; row % CORES != 0; row++)
      queue_row(1'b1, 6);
    wait_drained(20000);
    repeat (2) begin
      picture++;
      for (int r = 0; r < CORES; r++) begin
        token = row_token(r != 0, 6, 1'b0, 1'b0, 1'b0);
        token[PAY_REVERSED] = 1'b1;
        u_parser.push(token);
      end
      wait_drained(20000);
    end
    dispatch_check = 1'b0;
    check_next_row();
  endtask

  // WIDTH WRITTEN WITH A ROW OUT
  // Core 0 holds the requests of its row while software writes WIDTH, and the dependent row below must then wait
  // for min(2, WIDTH) columns of the new width. The scoreboard takes both the column count and the hand-out bound
  // at the width as it stands.
  // - Lowered: after rows of 4 columns, row 6 goes out at WIDTH 4 and WIDTH becomes 1. Row 6 writes column 0 at
  //   once and its context set 300 cycles later, so row 7 is due on that column and not on the done token.
  // - Raised: after a flush at WIDTH 1, row 12 goes out and WIDTH becomes 4 while the row start of row 13 waits.
  //   Row 13 is due only on the second column of row 12. Row 12 is the first row after the flush, because only a
  //   flush leaves the slots of columns 1 to 3 holding the row above complete.
  task automatic test_width_change();
    int first;
    int shown;
    int handed;
    int row;
    int column_cycle;
    int offer_cycle;
    int waited;
    set_width(4);
    dispatch_check = 1'b1;
    enable(1'b1);
    first = next_number;
    shown = displayed;
    handed = dispatched;
    if (first % CORES != 0)
      fail($sformatf("width change: row %0d is not on core 0", first));
    queue_picture(6, 4);
    wait_displayed(shown + 6, 20000);

    // WIDTH lowered
    row = row_after(first, 6);
    hold_read[0] = 1'b1;
    hold_write[0] = 1'b1;
    write_stop[0] = header(KIND_CONTEXT, row, 0, 0);
    write_stop_on[0] = 1'b1;
    for (int r = 0; r < 6; r++)
      queue_row(1'b1, 1);
    wait_dispatched(handed + 7, 2000);
    set_width(1);
    hold_read[0] = 1'b0;
    hold_write[0] = 1'b0;
    column_cycle = -1;
    offer_cycle = -1;
    for (waited = 0; column_cycle < 0 || core_cycle < column_cycle + 300; waited++) begin
      if (waited > 2000)
        fail($sformatf("width change: row %0d never completed column 0", row));
      if (column_cycle < 0 && u_scoreboard.completed_columns[row] > 0)
        column_cycle = core_cycle;
      if (offer_cycle < 0 && dispatched - handed > 7)
        offer_cycle = core_cycle;
      step();
    end
    write_stop_on[0] = 1'b0;
    if (offer_cycle < 0)
      fail($sformatf("width change: row %0d not handed out 300 cycles after row %0d completed its column",
                     row_after(row, 1), row));
    $display("width change: WIDTH 4 to 1, row %0d handed out %0d cycles after row %0d completed column 0",
             row_after(row, 1), offer_cycle - column_cycle, row);
    wait_displayed(shown + 12, 20000);

    // WIDTH raised
    change_width(1);
    row = next_number;
    handed = dispatched;
    hold_read[0] = 1'b1;
    hold_write[0] = 1'b1;
    picture++;
    for (int r = 0; r < 6; r++)
      queue_row(1'b1, 4);
    wait_dispatched(handed + 1, 2000);
    for (waited = 0; accepted - dispatched < 1; waited++) begin
      if (waited > 200)
        fail($sformatf("width change: row start of row %0d not taken", row_after(row, 1)));
      step();
    end
    set_width(4);
    wait_core(200);
    hold_read[0] = 1'b0;
    hold_write[0] = 1'b0;
    column_cycle = -1;
    offer_cycle = -1;
    for (waited = 0; offer_cycle < 0; waited++) begin
      if (waited > 2000)
        fail($sformatf("width change: row %0d never handed out", row_after(row, 1)));
      if (column_cycle < 0 && u_scoreboard.completed_columns[row] > 1)
        column_cycle = core_cycle;
      if (dispatched - handed > 1)
        offer_cycle = core_cycle;
      step();
    end
    $display("width change: WIDTH 1 to 4, row %0d handed out %0d cycles after row %0d completed column 1",
             row_after(row, 1), offer_cycle - column_cycle, row);
    wait_displayed(shown + 18, 20000);
    wait_drained(20000);
    check_next_row();
    check_port_errors(6'd0);
  endtask
