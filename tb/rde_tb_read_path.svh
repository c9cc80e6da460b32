  // READ LATENCY OF EVERY PORT
  // A port returns its reads in request order, so a ring of acceptance cycles pairs each return with its read.
  localparam int READ_RING = 16;

  int          read_accept_cycle[6][READ_RING];
  logic [31:0] read_accept_header[6][READ_RING];
  int          read_ring_head[6];
  int          read_ring_count[6];
  int          reads_returned[6];
  logic [5:0]  latency_ports;        // border reads held to LATENCY_LIMIT
  int          latency_checked[6];
  int          latency_worst[6];
  logic [5:0]  bound_ports;          // reads of every kind held to LATENCY_LIMIT
  int          bound_checked[6];
  int          bound_first[6];       // latency of the first read so held

  always @(posedge clk_core) begin
    int latency;
    logic [31:0] header;
    if (core_held) begin
      for (int k = 0; k < CORES; k++) begin
        read_ring_head[k] = 0;
        read_ring_count[k] = 0;
      end
    end else begin
      for (int k = 0; k < CORES; k++) begin
        if (ret_valid[k] && ret_ready[k] && read_ring_count[k] != 0) begin
          latency = core_cycle - read_accept_cycle[k][read_ring_head[k]];
          header = read_accept_header[k][read_ring_head[k]];
          read_ring_head[k] = (read_ring_head[k] + 1) % READ_RING;
          read_ring_count[k]--;
          reads_returned[k]++;
          if (bound_ports[k]) begin
            if (bound_checked[k] == 0)
              bound_first[k] = latency;
            bound_checked[k]++;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("core %0d: read of kind %0d row %0d column %0d word %0d returned after %0d cycles", k,
                             header[1:0], header[13:2], header[21:14], header[26:22], latency));
          end
          if (latency_ports[k] && header[1:0] == KIND_BORDER) begin
            latency_checked[k]++;
            if (latency > latency_worst[k])
              latency_worst[k] = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("core %0d alone: border read of column %0d word %0d returned after %0d cycles", k,
                             header[21:14], header[26:22], latency));
          end
        end
        if (rd_valid[k] && rd_ready[k]) begin
          if (read_ring_count[k] == READ_RING)
            fail($sformatf("core %0d: more than %0d reads in flight", k, READ_RING));
          read_accept_cycle[k][(read_ring_head[k] + read_ring_count[k]) % READ_RING] = core_cycle;
          read_accept_header[k][(read_ring_head[k] + read_ring_count[k]) % READ_RING] = rd_addr[k];
          read_ring_count[k]++;
        end
      end
    end
  end

  initial begin
    latency_ports = 6'd0;
    bound_ports = 6'd0;
    for (int k = 0; k < CORES; k++) begin
      read_ring_head[k] = 0;
      read_ring_count[k] = 0;
      reads_returned[k] = 0;
      latency_checked[k] = 0;
      latency_worst[k] = 0;
      bound_checked[k] = 0;
      bound_first[k] = 0;
    end
  end

  // FULL-WIDTH ROW ALONE
  // The row reads at full rate on an idle engine with its writes held until every read has returned, so no read
  // waits for another at a bank or link, and each is held to the uncontended bound. Unlike the probe of core 0, its
  // reads find their bank queues empty and take the input lookups of another port.
  task automatic test_row_alone();
    int core;
    int first;
    int reads;
    wait_drained(2000);
    if (width_now != MAX_WIDTH)
      fail("the row alone needs the full width");
    core = next_number % CORES;
    first = reads_returned[core];
    reads = CONTEXT_WORDS + MAX_WIDTH * BORDER_WORDS;
    latency_checked[core] = 0;
    latency_worst[core] = 0;
    hold_write[core] = 1'b1;
    latency_ports[core] = 1'b1;
    queue_row(1'b1, MAX_WIDTH);
    for (int waited = 0; reads_returned[core] - first < reads; waited++) begin
      if (waited > 20000)
        fail($sformatf("core %0d alone: %0d of %0d reads returned", core, reads_returned[core] - first, reads));
      step();
    end
    latency_ports[core] = 1'b0;
    hold_write[core] = 1'b0;
    wait_drained(20000);
    if (latency_checked[core] != MAX_WIDTH * BORDER_WORDS)
      fail($sformatf("core %0d alone: %0d border reads checked", core, latency_checked[core]));
    $display("full-width row alone on core %0d: %0d border reads, %0d cycles at most", core, latency_checked[core],
             latency_worst[core]);
  endtask

  // READ CHECKS
  // Each case is one row alone on an idle engine, whose reads go one at a time with its writes held until they
  // have all returned, so every read is held to LATENCY_LIMIT cycles from its acceptance to its return. A failing
  // read is the first read of its row. It must return 256 bits of zeros in its place (the core model checks the
  // data of every read), and only its port's PORT_ERROR bit may be set. The good reads of the row above's context
  // set and border return their words and set no bit.
  task automatic read_check(input logic [4:0] code, input logic depends, input string what);
    logic [63:0] token;
    logic [5:0] expected;
    logic [31:0] previous;
    int core;
    int first;
    int reads;
    wait_drained(2000);
    wait_idle();
    core = next_number % CORES;
    expected = (code == INJ_NONE) ? 6'd0 : 6'(1 << core);
    reads = (code == INJ_NONE) ? 0 : 1;
    if (depends && !u_scoreboard.first_pending)
      reads += CONTEXT_WORDS + width_now * BORDER_WORDS;
    first = reads_returned[core];
    bound_checked[core] = 0;
    bound_ports[core] = 1'b1;
    hold_write[core] = 1'b1;
    previous = injected[core];
    if (code != INJ_NONE) begin
      inject[core] = code;
      inject_sequence[core]++;
    end
    if (code == INJ_READ_IDLE) begin
      wait_injected(core, previous, 2000);
    end else begin
      token = row_token(depends, width_now, 1'b0, 1'b0, 1'b0);
      token[PAY_SINGLE] = 1'b1;
      u_parser.push(token);
    end
    for (int waited = 0; reads_returned[core] - first < reads; waited++) begin
      if (waited > 4000)
        fail($sformatf("read check %s: %0d of %0d reads returned", what, reads_returned[core] - first, reads));
      step();
    end
    inject[core] = INJ_NONE;
    hold_write[core] = 1'b0;
    bound_ports[core] = 1'b0;
    if (injected[core] - previous != 32'(reads != 0 && code != INJ_NONE))
      fail($sformatf("read check %s: core %0d sent %0d failing reads", what, core, injected[core] - previous));
    if (bound_checked[core] != reads)
      fail($sformatf("read check %s: %0d of %0d reads held to the bound", what, bound_checked[core], reads));
    wait_drained(20000);
    check_port_errors(expected);
    if (expected != 6'd0)
      clear_errors();
    $display("read check %s: core %0d, %0d reads, the first returned after %0d cycles, PORT_ERROR %b", what, core,
             reads, bound_first[core], expected);
  endtask

  task automatic test_read_checks();
    enable(1'b0);
    wait_drained(2000);
    wait_idle();
    flush();
    set_width(2);
    enable(1'b1);
    read_check(INJ_READ_FIRST_ROW, 1'b1, "first row");
    read_check(INJ_NONE, 1'b1, "good context and border reads");
    read_check(INJ_READ_KIND, 1'b1, "kind 2");
    read_check(INJ_READ_KIND3, 1'b1, "kind 3");
    read_check(INJ_READ_WRONG_ROW, 1'b1, "row two above");
    read_check(INJ_READ_OWN_ROW, 1'b1, "active row");
    read_check(INJ_READ_ROW_BELOW, 1'b1, "row below");
    read_check(INJ_READ_COLUMN, 1'b1, "column WIDTH");
    read_check(INJ_READ_WORD, 1'b1, "border word 19");
    read_check(INJ_CONTEXT_READ_WORD, 1'b1, "context word 8");
    read_check(INJ_CONTEXT_READ_INDEPENDENT, 1'b0, "context read of an independent row");
    read_check(INJ_NONE, 1'b1, "good reads after the errors");
    enable(1'b0);
    read_check(INJ_READ_IDLE, 1'b0, "no active row");
    enable(1'b1);
    check_port_errors(6'd0);
  endtask

  // REQUESTS THAT FOLLOW A COMPLETING WRITE
  // The monitor notes the acceptance of one write, and the returns to one core and the writes of another after it.
  logic        follow_armed;
  int          follow_stopped;
  int          follow_reader;
  int          follow_writer;
  logic [31:0] follow_header;
  int          follow_write_cycle;
  int          follow_writes[8];
  int          follow_write_count;
  int          follow_returns[4];
  int          follow_return_count;

  always @(posedge clk_core) begin
    if (follow_armed && !core_held) begin
      if (wr_valid[follow_writer] && wr_ready[follow_writer] && follow_write_cycle >= 0 && follow_write_count < 8) begin
        follow_writes[follow_write_count] = core_cycle - follow_write_cycle;
        follow_write_count++;
      end
      if (wr_valid[follow_stopped] && wr_ready[follow_stopped] && wr_header[follow_stopped] == follow_header)
        follow_write_cycle = core_cycle;
      if (ret_valid[follow_reader] && ret_ready[follow_reader]) begin
        if (follow_write_cycle < 0)
          fail($sformatf("core %0d got read data before the write that completes its slot", follow_reader));
        if (follow_return_count < 4) begin
          follow_returns[follow_return_count] = core_cycle - follow_write_cycle;
          follow_return_count++;
        end
      end
    end
  end

  initial begin
    follow_armed = 1'b0;
  end

  function automatic logic waiting_on(input int core, input int column);
    logic [31:0] request;
    for (int i = 0; i < read_ring_count[core]; i++) begin
      request = read_accept_header[core][(read_ring_head[core] + i) % READ_RING];
      if (request[1:0] != KIND_BORDER || int'(request[21:14]) != column)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A row stops before the last word (14) of one column. The independent row below it either reads that column
  // (reads) or writes it (writes), and its requests wait in the bank for the slot to complete. Once the stopped
  // write is accepted, at edge w, every later step is fixed to the cycle: the write reaches its bank and is
  // granted, the slot completes at that grant, a request at the head of its queue is granted in the next cycle,
  // and the requests queued behind it, which continue it, follow without a lookup of their own. The offsets from
  // w of the first three returns are checked. Of the writes, the four that the grants of the queued writes let in,
  // one a cycle, must be among the next eight accepted. The landing buffer can take one more write a cycle or two
  // after w, depending on earlier traffic, and the later ones depend on the order at the bank. The fourth read is a side word,
  // which can wait for a side beat of the stopped row's next writes, so it is only printed. The stopped row writes its
  // context set first, so that the release of that set by the row below does not wait for the stop.
  task automatic follow_write(input int stopped_core, input int column, input logic reads,
                              input logic row_bit4_clear, input int expected[8], input string what);
    logic [63:0] token;
    int row;
    int below;
    picture++;
    row = next_number;
    do begin
      queue_row(1'b1, width_now);
      row = row_after(row, 1);
    end while (row % CORES != stopped_core || (row_bit4_clear && row_after(row, 1) % 32 >= 16));
    wait_drained(40000);
    wait_idle();

    below = (stopped_core + 1) % CORES;
    write_stop[stopped_core] = header(KIND_BORDER, row, column, 14);
    write_stop_on[stopped_core] = 1'b1;
    if (reads)
      read_limit[below] = 9'(column + 1);
    follow_stopped = stopped_core;
    follow_reader = reads ? below : stopped_core;
    follow_writer = reads ? stopped_core : below;
    follow_header = write_stop[stopped_core];
    follow_write_cycle = -1;
    follow_write_count = 0;
    follow_return_count = 0;
    token = row_token(1'b1, width_now, 1'b0, 1'b0, 1'b0);
    token[PAY_CONTEXT_FIRST] = 1'b1;
    u_parser.push(token);
    token = row_token(1'b0, width_now, 1'b0, 1'b0, 1'b0);
    token[PAY_BORDER_READS] = reads;
    u_parser.push(token);
    for (int waited = 0; !(u_scoreboard.completed_columns[row] == column &&
                           (!reads || (read_ring_count[below] == OUTSTANDING && waiting_on(below, column))));
         waited++) begin
      if (waited > 20000)
        fail($sformatf("%s: core %0d never waited for column %0d", what, below, column));
      step();
    end
    wait_core(60);
    follow_armed = 1'b1;
    write_stop_on[stopped_core] = 1'b0;
    for (int waited = 0; reads ? follow_return_count < 4 : follow_write_count < 8; waited++) begin
      if (waited > 400)
        fail($sformatf("%s: %0d returns and %0d writes after the completing write", what, follow_return_count,
                       follow_write_count));
      step();
    end
    follow_armed = 1'b0;
    read_limit[below] = 9'h1FF;
    if (reads) begin
      $display("%s: returns %0d, %0d, %0d and %0d cycles after the completing write", what, follow_returns[0],
               follow_returns[1], follow_returns[2], follow_returns[3]);
      for (int i = 0; i < 3; i++)
        if (follow_returns[i] != expected[i])
          fail($sformatf("%s: read %0d of column %0d returned %0d cycles after the completing write, expected %0d",
                         what, i, column, follow_returns[i], expected[i]));
    end else begin
      $display("%s: writes accepted %0d, %0d, %0d, %0d, %0d, %0d, %0d and %0d cycles after the completing write",
               what, follow_writes[0], follow_writes[1], follow_writes[2], follow_writes[3], follow_writes[4],
               follow_writes[5], follow_writes[6], follow_writes[7]);
      for (int i = 0; i < 8; i++)
        if (expected[i] >= 0 && !(expected[i] inside {follow_writes}))
          fail($sformatf("%s: core %0d accepted no write %0d cycles after the completing write", what, below,
                         expected[i]));
    end
    wait_drained(20000);
    check_next_row();
  endtask

  task automatic test_follow_writes();
    change_width(6);
    follow_write(5, 0, 1'b1, 1'b0, '{13, 14, 15, 0, 0, 0, 0, 0}, "reads of bank 0 slot 0 on core 0");
    follow_write(3, 5, 1'b0, 1'b0, '{10, 11, 12, 13, -1, -1, -1, -1}, "writes of bank 2 on core 4");
    follow_write(1, 5, 1'b0, 1'b1, '{10, 11, 12, 13, -1, -1, -1, -1}, "writes of bank 2 on core 2");
  endtask
