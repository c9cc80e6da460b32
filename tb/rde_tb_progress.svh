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
