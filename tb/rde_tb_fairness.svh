  // BANK FAIRNESS
  // A bank answers its reads through one response FIFO, so reads of one bank reach their ports in the order of
  // their grants. A read S of port q overtakes a read R of port p at the same bank when S is accepted in R's cycle
  // or later and returns first. With round robin between ports, q can be granted at most once before each grant
  // of p while R waits, so S overtakes R at most as often as p has reads at that bank, R included. A cycle in
  // which R loses its SRAM to a write or to the second beat of a side word can let q through once more, so the
  // check allows twice that. R is not judged when a read of p to another bank was in flight ahead of it, or when
  // p held ret_ready low, because its return then shows nothing of its grant.
  localparam int FAIR_RING = 16;

  logic       fairness_armed;
  int         fair_accept[6][FAIR_RING];
  int         fair_bank[6][FAIR_RING];
  int         fair_own[6][FAIR_RING];        // reads of the port at that bank, this one included
  logic       fair_blind[6][FAIR_RING];
  int         fair_overtaken[6][FAIR_RING][6];
  int         fair_head[6];
  int         fair_count[6];
  int         fair_judged;
  int         fair_worst;                    // overtakes by one port, less the allowance, at worst
  int         fair_excess;                   // overtakes by one port, less the reads of the port at the bank

  always @(posedge clk_core) begin
    int slot;
    int bank;
    int own;
    int allowed;
    logic blind;
    if (core_held) begin
      for (int k = 0; k < CORES; k++) begin
        fair_head[k] = 0;
        fair_count[k] = 0;
      end
    end else begin
      // Returns first, so that a read accepted in this cycle is not overtaken by them.
      for (int k = 0; k < CORES; k++) begin
        if (ret_valid[k] && ret_ready[k] && fair_count[k] != 0) begin
          slot = fair_head[k];
          bank = fair_bank[k][slot];
          if (fairness_armed && bank >= 0 && !fair_blind[k][slot]) begin
            fair_judged++;
            allowed = 2 * fair_own[k][slot];
            for (int q = 0; q < CORES; q++)
              if (q != k) begin
                if (fair_overtaken[k][slot][q] - fair_own[k][slot] > fair_excess)
                  fair_excess = fair_overtaken[k][slot][q] - fair_own[k][slot];
                if (fair_overtaken[k][slot][q] - allowed > fair_worst)
                  fair_worst = fair_overtaken[k][slot][q] - allowed;
                if (fair_overtaken[k][slot][q] > allowed)
                  fail($sformatf("bank %0d: a read of core %0d accepted at cycle %0d was overtaken %0d times by core %0d, with %0d of its reads at the bank",
                                 bank, k, fair_accept[k][slot], fair_overtaken[k][slot][q], q, fair_own[k][slot]));
              end
          end
          if (bank >= 0)
            for (int p = 0; p < CORES; p++)
              if (p != k)
                for (int i = 0; i < fair_count[p]; i++)
                  if (fair_bank[p][(fair_head[p] + i) % FAIR_RING] == bank &&
                      fair_accept[p][(fair_head[p] + i) % FAIR_RING] <= fair_accept[k][slot])
                    fair_overtaken[p][(fair_head[p] + i) % FAIR_RING][k]++;
          fair_head[k] = (fair_head[k] + 1) % FAIR_RING;
          fair_count[k]--;
        end
      end

      for (int k = 0; k < CORES; k++) begin
        if (!ret_ready[k])
          for (int i = 0; i < fair_count[k]; i++)
            fair_blind[k][(fair_head[k] + i) % FAIR_RING] = 1'b1;
        if (rd_valid[k] && rd_ready[k]) begin
          if (fair_count[k] == FAIR_RING)
            fail($sformatf("core %0d: more than %0d reads in flight", k, FAIR_RING));
          bank = (rd_addr[k][1:0] <= KIND_CONTEXT) ? bank_of(rd_addr[k]) : -1;
          own = 1;
          blind = !fairness_armed;
          for (int i = 0; i < fair_count[k]; i++)
            if (fair_bank[k][(fair_head[k] + i) % FAIR_RING] == bank)
              own++;
            else
              blind = 1'b1;
          slot = (fair_head[k] + fair_count[k]) % FAIR_RING;
          fair_accept[k][slot] = core_cycle;
          fair_bank[k][slot] = bank;
          fair_own[k][slot] = own;
          fair_blind[k][slot] = blind;
          for (int q = 0; q < CORES; q++)
            fair_overtaken[k][slot][q] = 0;
          fair_count[k]++;
        end
      end
    end
  end

  initial begin
    fairness_armed = 1'b0;
    fair_judged = 0;
    fair_worst = -100;
    fair_excess = -100;
    for (int k = 0; k < CORES; k++) begin
      fair_head[k] = 0;
      fair_count[k] = 0;
    end
  end

  // THREE PORTS ON BANK 3
  // Rows A, B and C on cores 3, 4 and 5 each depend on the row above. Each is stopped before a pair of columns
  // in bank 3 (A before 30, B before 18, C before 6) until the data of those columns is complete, and then all
  // three read their pair together, while A, B and C also write bank 3 as their reads return. Every read is
  // eligible from its acceptance, so only the arbitration orders them.
  task automatic test_bank_fairness();
    int row;
    int first[6];
    int judged;
    change_width(36);
    picture++;
    row = next_number;
    do begin
      queue_row(1'b1, 36);
      row = row_after(row, 1);
    end while (row % CORES != 3);
    wait_drained(40000);
    wait_idle();

    read_limit[3] = 9'd30;
    read_limit[4] = 9'd18;
    read_limit[5] = 9'd6;
    for (int r = 0; r < 3; r++)
      queue_row(1'b1, 36);
    for (int waited = 0; !(u_scoreboard.completed_columns[row] >= 30 &&
                           u_scoreboard.completed_columns[row_after(row, 1)] >= 18 &&
                           u_scoreboard.completed_columns[row_after(row, 2)] >= 6); waited++) begin
      if (waited > 20000)
        fail("bank fairness: rows never reached their stops");
      step();
    end
    wait_core(40);

    judged = fair_judged;
    fair_worst = -100;
    fair_excess = -100;
    fairness_armed = 1'b1;
    for (int k = 3; k < CORES; k++)
      first[k] = reads_returned[k];
    read_limit[3] = 9'd32;
    read_limit[4] = 9'd20;
    read_limit[5] = 9'd8;
    for (int waited = 0; reads_returned[3] - first[3] < 2 * BORDER_WORDS ||
                         reads_returned[4] - first[4] < 2 * BORDER_WORDS ||
                         reads_returned[5] - first[5] < 2 * BORDER_WORDS; waited++) begin
      if (waited > 4000)
        fail("bank fairness: the reads of bank 3 never returned");
      step();
    end
    fairness_armed = 1'b0;
    for (int k = 3; k < CORES; k++)
      read_limit[k] = 9'h1FF;
    $display("bank fairness: %0d reads judged, overtakes by one port at most %0d below the allowance and %0d above the reads of the overtaken port at the bank",
             fair_judged - judged, -fair_worst, fair_excess);
    if (fair_judged - judged < 3 * BORDER_WORDS)
      fail($sformatf("bank fairness: only %0d reads judged", fair_judged - judged));
    wait_drained(20000);
    check_next_row();
  endtask
