  // DIRECTED CROSSBAR AND CREDIT TESTS
  localparam int OUTSTANDING = 4;
  localparam int PRODUCT_WIDTH = 120;

  // READS IN FLIGHT PER PORT
  // Every accepted read is kept until its data returns, with its bank if it is a border read and -1 otherwise.
  int         open_reads[6];
  int         open_reads_max[6];
  int         open_bank[6][64];
  int         open_head[6];
  logic [5:0] open_banks[6];          // banks with border reads in flight
  int         last_write_bank[6];
  int         write_bank_changes[6];
  int         split_cycles;           // two ports share a bank and each has another of its own
  int         sharing_sum;            // ports on the bank of each port's oldest border read
  int         sharing_samples;
  int         ahead_sum;               // columns of the row above done when a dependent row starts
  int         ahead_samples;

  function automatic int bank_of(input logic [31:0] request);
    case (request[1:0])
      KIND_BORDER: return (int'(request[21:14]) >> 1) % CORES;
      KIND_CONTEXT: return int'(request[13:2]) % CORES;
      default: return -1;
    endcase
  endfunction

  always @(posedge clk_core) begin
    int oldest[6];
    int bank;
    int row;
    logic split;
    if (core_held) begin
      for (int k = 0; k < CORES; k++) begin
        open_reads[k] = 0;
        open_head[k] = 0;
        open_banks[k] = 6'd0;
        last_write_bank[k] = -1;
      end
    end else begin
      for (int k = 0; k < CORES; k++) begin
        if (ret_valid[k] && ret_ready[k] && open_reads[k] > 0) begin
          open_head[k] = (open_head[k] + 1) % 64;
          open_reads[k]--;
        end
        if (rd_valid[k] && rd_ready[k]) begin
          bank = (rd_addr[k][1:0] == KIND_BORDER) ? bank_of(rd_addr[k]) : -1;
          open_bank[k][(open_head[k] + open_reads[k]) % 64] = bank;
          open_reads[k]++;
        end
        if (open_reads[k] > open_reads_max[k])
          open_reads_max[k] = open_reads[k];
        open_banks[k] = 6'd0;
        oldest[k] = -1;
        for (int i = open_reads[k] - 1; i >= 0; i--) begin
          bank = open_bank[k][(open_head[k] + i) % 64];
          if (bank >= 0) begin
            open_banks[k][bank] = 1'b1;
            oldest[k] = bank;
          end
        end

        if (wr_valid[k] && wr_ready[k] && wr_header[k][1:0] <= KIND_CONTEXT) begin
          bank = bank_of(wr_header[k]);
          if (last_write_bank[k] >= 0 && bank != last_write_bank[k])
            write_bank_changes[k]++;
          last_write_bank[k] = bank;
        end

        if (start_valid[k] && start_ready[k] && start_token[k][12] && measure) begin
          row = int'(start_token[k][11:0]);
          ahead_sum += u_scoreboard.completed_columns[row_above(row)];
          ahead_samples++;
        end
      end

      // BANK SHARING
      split = 1'b0;
      for (int p = 0; p < CORES; p++)
        for (int q = p + 1; q < CORES; q++)
          if ((open_banks[p] & open_banks[q]) != 6'd0 && (open_banks[p] & ~open_banks[q]) != 6'd0 &&
              (open_banks[q] & ~open_banks[p]) != 6'd0)
            split = 1'b1;
      if (split)
        split_cycles++;
      if (measure)
        for (int p = 0; p < CORES; p++)
          if (oldest[p] >= 0) begin
            sharing_samples++;
            for (int q = 0; q < CORES; q++)
              if (oldest[q] == oldest[p])
                sharing_sum++;
          end
    end
  end

  initial begin
    for (int k = 0; k < CORES; k++) begin
      open_reads[k] = 0;
      open_reads_max[k] = 0;
      open_head[k] = 0;
      last_write_bank[k] = -1;
      write_bank_changes[k] = 0;
    end
    split_cycles = 0;
    sharing_sum = 0;
    sharing_samples = 0;
    ahead_sum = 0;
    ahead_samples = 0;
  end

  // ROWS WITH ORDER FLAGS
  task automatic queue_ordered_row(input logic depends, input int columns, input logic paired,
                                   input logic border_reads = 1'b0, input logic slow = 1'b0,
                                   input logic late_context = 1'b0);
    logic [63:0] token;
    token = row_token(depends, columns, slow, late_context, 1'b0);
    token[PAY_PAIRED] = paired;
    token[PAY_BORDER_READS] = border_reads;
    u_parser.push(token);
  endtask

  // Shared banks under registered link grants. Every row takes its columns in pairs from two banks, so each
  // port alternates between two banks word by word and its writes change bank at every column and at the
  // context set. Rows of opposite parity pair the banks differently, so two ports share one bank and each reads
  // another of its own, and a shared bank answers the two ports in turn. Data and order are checked by the core
  // models, and the watchdog catches a word that never leaves a source.
  task automatic test_shared_banks();
    int rows;
    int first;
    int changes;
    int split_before;
    rows = 24;
    change_width(24);
    first = displayed;
    split_before = split_cycles;
    changes = 0;
    for (int k = 0; k < CORES; k++)
      changes -= write_bank_changes[k];
    picture++;
    for (int r = 0; r < rows; r++)
      queue_ordered_row(r != 0, 24, 1'b1);
    wait_displayed(first + rows, 80000);
    wait_drained(2000);
    for (int k = 0; k < CORES; k++)
      changes += write_bank_changes[k];
    $display("shared banks: %0d cycles with two ports on one bank and each on another, %0d bank changes in writes",
             split_cycles - split_before, changes);
    if (split_cycles - split_before < 500)
      fail($sformatf("shared banks: only %0d cycles with two ports split across a shared bank",
                     split_cycles - split_before));
    if (changes < rows * 20)
      fail($sformatf("shared banks: writes changed bank only %0d times in %0d rows", changes, rows));
    check_next_row();
  endtask

  // Release credit. Row A writes its context set after its last column and slowly, and the independent row
  // below it reads A's border from column 0 on, which lies in the bank of A's context slot. The release of
  // A's set waits in that bank until the set is complete, and the reads queue behind it in the same per-port
  // queue. The release holds one of the port's read credits, so only OUTSTANDING - 1 reads may be accepted
  // while it waits. One more would overflow the bank queue, which the queue asserts.
  task automatic test_release_credit();
    int row;
    int above;
    int port;
    int waited;
    change_width(6);
    above = next_number;
    while (above % CORES != 0)
      above = row_after(above, 1);
    port = (above + 1) % CORES;
    picture++;
    for (row = next_number; row != above; row = row_after(row, 1))
      queue_ordered_row(1'b1, 6, 1'b0);
    queue_ordered_row(1'b1, 6, 1'b0, 1'b0, 1'b1, 1'b1);
    queue_ordered_row(1'b0, 6, 1'b0, 1'b1);
    for (int r = 0; r < 5; r++)
      queue_ordered_row(1'b1, 6, 1'b0);

    for (waited = 0; !(start_valid[port] && start_ready[port]); waited++) begin
      if (waited > 20000)
        fail($sformatf("row %0d never handed out", row_after(above, 1)));
      step();
    end
    if (start_token[port][12] || start_token[port][13] || int'(start_token[port][11:0]) != row_after(above, 1))
      fail($sformatf("core %0d did not get row %0d as an independent row", port, row_after(above, 1)));
    open_reads_max[port] = 0;
    for (waited = 0; !(wr_valid[0] && wr_ready[0] && wr_header[0][1:0] == KIND_CONTEXT &&
                       int'(wr_header[0][13:2]) == above && wr_header[0][26:22] == 5'd7); waited++) begin
      if (waited > 20000)
        fail($sformatf("row %0d never wrote its last context word", above));
      if (ret_valid[port])
        fail($sformatf("core %0d got read data before the context set of row %0d was complete", port, above));
      step();
    end
    $display("release credit: the release waited %0d cycles with %0d reads in flight behind it", waited,
             open_reads_max[port]);
    if (waited < 200)
      fail($sformatf("release credit: the release waited only %0d cycles", waited));
    if (open_reads_max[port] != OUTSTANDING - 1)
      fail($sformatf("release credit: %0d reads in flight behind the release, expected %0d", open_reads_max[port],
                     OUTSTANDING - 1));
    wait_drained(20000);
    check_next_row();
    check_port_errors(6'd0);
  endtask

  // Return bound. With ret_ready held low one word waits in the return register, and its reorder entry is
  // already free, so the port accepts OUTSTANDING reads more: OUTSTANDING + 1 accepted and not returned.
  task automatic test_return_bound();
    int row;
    int port;
    int waited;
    ret_mode = 2'd0;
    change_width(6);
    row = row_after(next_number, 2);
    port = row % CORES;
    hold_return[port] = 1'b1;
    queue_picture(8, 6);
    for (waited = 0; !ret_valid[port]; waited++) begin
      if (waited > 20000)
        fail($sformatf("core %0d never got read data", port));
      step();
    end
    wait_core(200);
    $display("return bound: %0d reads accepted and not returned with ret_ready low, read ready %b",
             open_reads[port], rd_ready[port]);
    if (open_reads[port] != OUTSTANDING + 1 || open_reads_max[port] != OUTSTANDING + 1 || rd_ready[port])
      fail($sformatf("return bound: %0d reads accepted and not returned (%0d at most), expected %0d",
                     open_reads[port], open_reads_max[port], OUTSTANDING + 1));
    hold_return[port] = 1'b0;
    wait_drained(20000);
    check_next_row();
  endtask

  // DISPLAY BACK PRESSURE
  // Eight done tokens collect behind a held display. disp_ready then falls for 1, 2 and 17 cycles after single
  // takes, and two takes follow each other before the last fall of one cycle. Each take moves one token and each
  // low cycle offers one, unchanged (rde_tb_display), and the scoreboard sees every row once, in order.
  task automatic test_display_hold();
    int lengths[5];
    int done_before;
    int stalls_before;
    int taken_before;
    int stalled;
    lengths = '{1, 2, 17, 0, 1};
    wait_drained(2000);
    watchdog_pause = 1'b1;
    display_hold = 1'b1;
    done_before = finished_rows;
    queue_picture(8, width_now);
    wait_finished(done_before + 8, 20000);
    wait_core(4);
    if (disp_valid !== 1'b1)
      fail("no display token offered with eight rows done");

    // Each round takes one token at its first edge and none at the next L edges.
    display_hold = 1'b0;
    step();
    stalls_before = display_stalls;
    taken_before = displayed;
    stalled = 0;
    foreach (lengths[i]) begin
      display_hold = lengths[i] != 0;
      repeat (lengths[i])
        step();
      display_hold = 1'b0;
      step();
      stalled += lengths[i];
    end
    if (displayed - taken_before != 5 || display_stalls - stalls_before != stalled)
      fail($sformatf("display held for %0d cycles and released 5 times: %0d tokens taken, %0d offered in held cycles",
                     stalled, displayed - taken_before, display_stalls - stalls_before));
    watchdog_pause = 1'b0;
    wait_drained(2000);
    if (displayed != accepted)
      fail("display tokens lost after the held display");
  endtask

  // RELEASE BEHIND HELD RETURNS
  // Row 6 of a one-column picture depends and reads only the context set of row 5, after its column and the first
  // seven context words and ahead of the last. Once four words have returned, core 0 holds ret_ready low, so the
  // other four stay unreturned (one on ret_data), and the releases of core 0's next rows (12, 18 and 24) share the
  // one free reorder entry, which only a return frees again. Rows 7 to 24 are independent and read nothing. A
  // port passes a done token on only once its row's release has left, so port 0's next row may wait for as long
  // as ret_ready is low, and the core raises it once row 24 reaches it or after 2,000 cycles. From row 12's start
  // token its release holds the last read credit, so rd_ready must stay low until ret_ready rises.
  task automatic test_release_wait();
    int first;
    int shown;
    int handed;
    int returned;
    int held;
    int waited;
    int stalled;
    int last;
    int release_cycle;
    int start_cycle;
    set_width(1);
    dispatch_check = 1'b1;
    enable(1'b1);
    first = next_number;
    shown = displayed;
    handed = dispatched;
    if (first % CORES != 0)
      fail($sformatf("release wait: row %0d is not on core 0", first));
    picture++;
    for (int r = 0; r < CORES; r++)
      queue_row(1'b0, 1);
    wait_displayed(shown + CORES, 20000);

    // Row 6 on core 0
    context_only[0] = 1'b1;
    hold_read[0] = 1'b1;
    write_stop[0] = header(KIND_CONTEXT, row_after(first, 6), 0, CONTEXT_WORDS - 1);
    write_stop_on[0] = 1'b1;
    returned = reads_returned[0];
    queue_row(1'b1, 1);
    for (int r = 7; r <= 24; r++)
      queue_row(1'b0, 1);
    for (waited = 0; !(g_core[0].u_core.active && g_core[0].u_core.row == row_after(first, 6) &&
                       g_core[0].u_core.write_position == BORDER_WORDS + CONTEXT_WORDS - 1); waited++) begin
      if (waited > 2000)
        fail($sformatf("release wait: row %0d never wrote up to its last context word", row_after(first, 6)));
      step();
    end
    hold_read[0] = 1'b0;
    for (waited = 0; reads_returned[0] - returned < OUTSTANDING; waited++) begin
      if (waited > 2000)
        fail($sformatf("release wait: only %0d context words returned to core 0", reads_returned[0] - returned));
      step();
    end
    hold_return[0] = 1'b1;

    // Port 0's next row is late by the cycles in which its release waits for a reorder entry, so the hand-out
    // bound is off until row 24 is out.
    dispatch_check = 1'b0;
    for (waited = 0; reads_returned[0] - returned + read_ring_count[0] < CONTEXT_WORDS; waited++) begin
      if (waited > 200)
        fail($sformatf("release wait: only %0d of 8 context reads accepted with ret_ready low",
                       reads_returned[0] - returned + read_ring_count[0]));
      step();
    end
    held = read_ring_count[0];
    if (held < OUTSTANDING)
      fail($sformatf("release wait: %0d context words not returned, expected %0d", held, OUTSTANDING));
    write_stop_on[0] = 1'b0;

    // Returns held
    start_cycle = -1;
    for (waited = 0; waited < 2000 && !(start_valid[0] && int'(start_token[0][11:0]) == row_after(first, 24));
         waited++) begin
      if (start_cycle < 0 && dispatched - handed > 12)
        start_cycle = core_cycle;
      if (start_cycle >= 0 && core_cycle > start_cycle + 1 && rd_ready[0])
        fail($sformatf("release wait: core 0 read ready high with %0d words held and the release of row %0d out",
                       held, row_after(first, 11)));
      if (dispatched - handed <= 12 && waited > 1000)
        fail($sformatf("release wait: row %0d never handed out", row_after(first, 12)));
      step();
    end
    stalled = waited;
    last = row_after(first, dispatched - handed - 1);
    hold_return[0] = 1'b0;
    release_cycle = core_cycle;
    for (waited = 0; dispatched - handed < 25; waited++) begin
      if (waited > 400)
        fail($sformatf("release wait: row %0d not handed out %0d cycles after ret_ready rose", row_after(first, 24),
                       waited));
      step();
    end
    dispatch_check = 1'b1;
    context_only[0] = 1'b0;
    $display("release wait: ret_ready low %0d cycles with %0d words held and rows up to %0d out, row %0d out %0d %s",
             stalled, held, last, row_after(first, 24), core_cycle - release_cycle, "cycles after it rose");

    // Dependent rows after the wait
    for (int r = 25; r < 37; r++)
      queue_row(1'b1, 1);
    wait_displayed(shown + 37, 20000);
    wait_drained(20000);
    check_next_row();
    check_port_errors(6'd0);
    if (open_reads_max[0] > OUTSTANDING + 1)
      fail($sformatf("release wait: core 0 had %0d reads accepted and not returned", open_reads_max[0]));
  endtask
