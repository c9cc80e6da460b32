  // FLUSH WITH ENABLE SET
  // The register crossing raises its request at the fabric edge after the address phase, and the core side applies
  // the write at the third core edge after that. A row start offered at that fabric edge is taken in the cycle
  // before the flush is applied. Offsets in whole core cycles reach the cycles on either side.
  task automatic flush_with_row_start(input int offset, output int response);
    logic [31:0] unused;
    realtime previous_edge;
    realtime fabric_period;
    @(posedge clk_fabric);
    previous_edge = $realtime;
    @(posedge clk_fabric);
    fabric_period = $realtime - previous_edge;
    fork
      u_ahb.access(1'b1, REG_CMD, 32'h1, unused, response);
      begin
        @(posedge clk_fabric iff (ahb_hsel && ahb_htrans[1]));
        #(fabric_period + offset * period_ns * 1ns);
        queue_row(1'b1, width_now);
      end
    join
  endtask

  task automatic test_flush_enabled();
    int response;
    int rows;
    set_width(4);
    queue_picture(7, 4);
    enable(1'b1);
    wait_displayed(7, 20000);
    wait_drained(2000);

    // ENABLE set
    // The flush must be refused, and the row runs as the dependent row that it is. The response is checked last,
    // so that a flush taken in error shows first what it did to the engine.
    for (int offset = -2; offset <= 2; offset++) begin
      wait_idle();
      rows = displayed + 1;
      flush_with_row_start(offset, response);
      wait_displayed(rows, 20000);
      wait_drained(2000);
      wait_idle();
      if (response != RESP_ERROR)
        fail($sformatf("flush with ENABLE set and a row start at offset %0d ended with %s, expected ERROR", offset,
                       response_name(response)));
      check_next_row();
    end

    // ENABLE clear
    // The flush is taken, and the row start becomes the first row after it.
    enable(1'b0);
    for (int offset = -2; offset <= 2; offset++) begin
      wait_idle();
      u_scoreboard.note_flush();
      rows = displayed + 1;
      flush_with_row_start(offset, response);
      if (response != RESP_OKAY)
        fail($sformatf("flush with ENABLE clear and a row start at offset %0d ended with %s, expected OKAY", offset,
                       response_name(response)));
      enable(1'b1);
      wait_displayed(rows, 20000);
      wait_drained(2000);
      enable(1'b0);
    end

    // Normal operation
    rows = displayed;
    change_width(6);
    queue_picture(12, 6);
    wait_displayed(rows + 12, 40000);
    wait_drained(2000);
    check_next_row();
    check_port_errors(6'd0);
  endtask
