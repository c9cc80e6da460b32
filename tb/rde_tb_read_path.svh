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
    for (int k = 0; k < CORES; k++) begin
      read_ring_head[k] = 0;
      read_ring_count[k] = 0;
      reads_returned[k] = 0;
      latency_checked[k] = 0;
      latency_worst[k] = 0;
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
