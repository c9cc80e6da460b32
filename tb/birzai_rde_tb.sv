// Top-level testbench of birzai_rde, checked against the specification.
`timescale 1ns/1ps
module birzai_rde_tb;
  import rde_tb_pkg::*;

  localparam int SCAN_CHAINS = 100;

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  real  period_ns;
  int   high_ps;
  int   low_ps;

  // CORE LINKS
  logic [5:0]              wr_valid;
  logic [5:0]              wr_ready;
  logic [5:0][31:0]        wr_header;
  logic [5:0][255:0]       wr_data;
  logic [5:0]              rd_valid;
  logic [5:0]              rd_ready;
  logic [5:0][31:0]        rd_addr;
  logic [5:0]              ret_valid;
  logic [5:0]              ret_ready;
  logic [5:0][255:0]       ret_data;
  logic [5:0]              start_valid;
  logic [5:0]              start_ready;
  logic [5:0][63:0]        start_token;
  logic [5:0]              done_valid;
  logic [5:0]              done_ready;
  logic [5:0][63:0]        done_token;

  // ROW AND DISPLAY TOKENS
  logic                    row_start_valid;
  logic                    row_start_ready;
  logic [63:0]             row_start_token;
  logic                    disp_valid;
  logic                    disp_ready;
  logic [63:0]             disp_token;

  // AHB
  logic                    ahb_hsel;
  logic [11:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [2:0]              ahb_hburst;
  logic [3:0]              ahb_hprot;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;

  // TEST PORTS
  logic                    scan_en;
  logic                    test_mode;
  wire                     test_mode_dut;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  // MODEL SETTINGS
  int                      seed;
  string                   test;
  int                      width_now;
  logic [7:0]              gap_percent;
  logic [7:0]              display_stall;
  logic                    display_hold;
  logic [1:0]              ret_mode;
  logic                    quiet;
  logic                    measure;
  logic                    hold_row_start;
  logic                    watchdog_pause;
  logic                    enabled;
  logic                    enable_allowed;
  logic                    dispatch_check;
  logic [4:0]              inject[6];
  logic [7:0]              inject_sequence[6];
  logic [5:0]              hold_idle_read;
  logic [5:0]              hold_return;
  logic [5:0]              hold_write;
  logic [5:0]              hold_read;
  logic [5:0]              context_only;
  logic [5:0]              direct_valid;
  logic [31:0]             direct_header[6];
  logic [8:0]              read_limit[6];
  logic [5:0]              write_stop_on;
  logic [31:0]             write_stop[6];
  int                      picture;

  // MODEL STATUS
  logic [31:0]             injected[6];
  logic [31:0]             read_interval_sum[6];
  logic [31:0]             read_interval_count[6];
  logic [31:0]             write_interval_sum[6];
  logic [31:0]             write_interval_count[6];
  logic [31:0]             borders_read[6];
  logic [31:0]             borders_written[6];
  logic [7:0]              inflight_max[6];
  logic [7:0]              latency_max[6];
  logic [5:0]              core_busy;
  logic                    core_in_reset;
  logic                    fabric_in_reset;
  logic                    core_acted;
  logic                    fabric_acted;
  int                      core_cycle;
  int                      core_release_cycle;
  int                      accepted;
  int                      dispatched;
  int                      finished_rows;
  int                      displayed;
  int                      display_stalls;
  int                      next_number;
  logic                    parser_empty;
  logic                    progress;
  logic                    armed;

  // CLOCK GENERATION
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    else
      period_ns = 0.869;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk_core = 1'b0;
    forever begin
      #(low_ps * 1ps) clk_core = 1'b1;
      #(high_ps * 1ps) clk_core = 1'b0;
    end
  end

  // The fabric clock starts at an odd offset so that its edges drift against the core clock.
  initial begin
    clk_fabric = 1'b0;
    #0.3137ns;
    forever begin
      #1.25ns clk_fabric = 1'b1;
      #1.25ns clk_fabric = 1'b0;
    end
  end

  assign ahb_hready = ahb_hreadyout;
`ifndef TB_UNDRIVEN_TEST_MODE
  assign test_mode_dut = test_mode;
`endif

  // DESIGN
  birzai_rde dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .core0_wr_valid(wr_valid[0]),
    .core0_wr_ready(wr_ready[0]),
    .core0_wr_header(wr_header[0]),
    .core0_wr_data(wr_data[0]),
    .core0_rd_valid(rd_valid[0]),
    .core0_rd_ready(rd_ready[0]),
    .core0_rd_addr(rd_addr[0]),
    .core0_ret_valid(ret_valid[0]),
    .core0_ret_ready(ret_ready[0]),
    .core0_ret_data(ret_data[0]),
    .core0_start_valid(start_valid[0]),
    .core0_start_ready(start_ready[0]),
    .core0_start_token(start_token[0]),
    .core0_done_valid(done_valid[0]),
    .core0_done_ready(done_ready[0]),
    .core0_done_token(done_token[0]),
    .core1_wr_valid(wr_valid[1]),
    .core1_wr_ready(wr_ready[1]),
    .core1_wr_header(wr_header[1]),
    .core1_wr_data(wr_data[1]),
    .core1_rd_valid(rd_valid[1]),
    .core1_rd_ready(rd_ready[1]),
    .core1_rd_addr(rd_addr[1]),
    .core1_ret_valid(ret_valid[1]),
    .core1_ret_ready(ret_ready[1]),
    .core1_ret_data(ret_data[1]),
    .core1_start_valid(start_valid[1]),
    .core1_start_ready(start_ready[1]),
    .core1_start_token(start_token[1]),
    .core1_done_valid(done_valid[1]),
    .core1_done_ready(done_ready[1]),
    .core1_done_token(done_token[1]),
    .core2_wr_valid(wr_valid[2]),
    .core2_wr_ready(wr_ready[2]),
    .core2_wr_header(wr_header[2]),
    .core2_wr_data(wr_data[2]),
    .core2_rd_valid(rd_valid[2]),
    .core2_rd_ready(rd_ready[2]),
    .core2_rd_addr(rd_addr[2]),
    .core2_ret_valid(ret_valid[2]),
    .core2_ret_ready(ret_ready[2]),
    .core2_ret_data(ret_data[2]),
    .core2_start_valid(start_valid[2]),
    .core2_start_ready(start_ready[2]),
    .core2_start_token(start_token[2]),
    .core2_done_valid(done_valid[2]),
    .core2_done_ready(done_ready[2]),
    .core2_done_token(done_token[2]),
    .core3_wr_valid(wr_valid[3]),
    .core3_wr_ready(wr_ready[3]),
    .core3_wr_header(wr_header[3]),
    .core3_wr_data(wr_data[3]),
    .core3_rd_valid(rd_valid[3]),
    .core3_rd_ready(rd_ready[3]),
    .core3_rd_addr(rd_addr[3]),
    .core3_ret_valid(ret_valid[3]),
    .core3_ret_ready(ret_ready[3]),
    .core3_ret_data(ret_data[3]),
    .core3_start_valid(start_valid[3]),
    .core3_start_ready(start_ready[3]),
    .core3_start_token(start_token[3]),
    .core3_done_valid(done_valid[3]),
    .core3_done_ready(done_ready[3]),
    .core3_done_token(done_token[3]),
    .core4_wr_valid(wr_valid[4]),
    .core4_wr_ready(wr_ready[4]),
    .core4_wr_header(wr_header[4]),
    .core4_wr_data(wr_data[4]),
    .core4_rd_valid(rd_valid[4]),
    .core4_rd_ready(rd_ready[4]),
    .core4_rd_addr(rd_addr[4]),
    .core4_ret_valid(ret_valid[4]),
    .core4_ret_ready(ret_ready[4]),
    .core4_ret_data(ret_data[4]),
    .core4_start_valid(start_valid[4]),
    .core4_start_ready(start_ready[4]),
    .core4_start_token(start_token[4]),
    .core4_done_valid(done_valid[4]),
    .core4_done_ready(done_ready[4]),
    .core4_done_token(done_token[4]),
    .core5_wr_valid(wr_valid[5]),
    .core5_wr_ready(wr_ready[5]),
    .core5_wr_header(wr_header[5]),
    .core5_wr_data(wr_data[5]),
    .core5_rd_valid(rd_valid[5]),
    .core5_rd_ready(rd_ready[5]),
    .core5_rd_addr(rd_addr[5]),
    .core5_ret_valid(ret_valid[5]),
    .core5_ret_ready(ret_ready[5]),
    .core5_ret_data(ret_data[5]),
    .core5_start_valid(start_valid[5]),
    .core5_start_ready(start_ready[5]),
    .core5_start_token(start_token[5]),
    .core5_done_valid(done_valid[5]),
    .core5_done_ready(done_ready[5]),
    .core5_done_token(done_token[5]),
    .row_start_valid(row_start_valid),
    .row_start_ready(row_start_ready),
    .row_start_token(row_start_token),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_token(disp_token),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode_dut),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // MODELS
  rde_tb_reset_monitor u_resets (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_fabric         (clk_fabric),
    .rst_fabric_n       (rst_fabric_n),
    .test_mode          (test_mode),
    .core_controls      ({wr_ready, rd_ready, ret_valid, start_valid, done_ready, row_start_ready, disp_valid}),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .core_in_reset      (core_in_reset),
    .fabric_in_reset    (fabric_in_reset),
    .core_acted         (core_acted),
    .fabric_acted       (fabric_acted),
    .core_cycle         (core_cycle),
    .core_release_cycle (core_release_cycle)
  );

  // Until a reset has acted, outputs are not judged and the models stay idle:
  // the design may start in any state (gate-level runs start from random ones).
  logic                    core_held;
  logic                    fabric_held;
  assign core_held = core_in_reset || !core_acted;
  assign fabric_held = fabric_in_reset || !fabric_acted;

  rde_tb_parser u_parser (
    .clk             (clk_core),
    .in_reset        (core_held),
    .hold            (hold_row_start),
    .row_start_valid (row_start_valid),
    .row_start_ready (row_start_ready),
    .row_start_token (row_start_token),
    .empty           (parser_empty)
  );

  rde_tb_display u_display (
    .clk           (clk_core),
    .in_reset      (core_held),
    .seed          (32'(seed)),
    .stall_percent (display_stall),
    .hold          (display_hold),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_token    (disp_token),
    .stalls        (display_stalls)
  );

  rde_tb_ahb u_ahb (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .slave_in_reset (fabric_held),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hburst         (ahb_hburst),
    .hprot          (ahb_hprot),
    .hwdata         (ahb_hwdata),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata)
  );

  rde_tb_scoreboard u_scoreboard (
    .clk              (clk_core),
    .in_reset         (core_held),
    .width            (8'(width_now)),
    .enabled          (enabled),
    .enable_allowed   (enable_allowed),
    .dispatch_check   (dispatch_check),
    .row_start_valid  (row_start_valid),
    .row_start_ready  (row_start_ready),
    .row_start_token  (row_start_token),
    .start_valid      (start_valid),
    .start_ready      (start_ready),
    .start_token      (start_token),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_header        (wr_header),
    .done_valid       (done_valid),
    .done_ready       (done_ready),
    .done_token       (done_token),
    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_token       (disp_token),
    .accepted         (accepted),
    .dispatched       (dispatched),
    .finished_rows    (finished_rows),
    .displayed        (displayed),
    .next_number      (next_number)
  );

  assign progress = |{wr_valid & wr_ready, rd_valid & rd_ready, ret_valid & ret_ready, start_valid & start_ready,
                      done_valid & done_ready, row_start_valid & row_start_ready, disp_valid & disp_ready};
  assign armed = !watchdog_pause && !core_held &&
                 (accepted != displayed || !parser_empty || core_busy != 6'd0);

  rde_tb_watchdog u_watchdog (
    .clk      (clk_core),
    .armed    (armed),
    .progress (progress),
    .limit    (4000)
  );

  for (genvar k = 0; k < CORES; k++) begin : g_core
    rde_tb_core u_core (
      .clk                  (clk_core),
      .in_reset             (core_held),
      .index                (3'(k)),
      .seed                 (32'(seed * 7 + k)),
      .gap_percent          (gap_percent),
      .ret_mode             (ret_mode),
      .quiet                (quiet),
      .inject               (inject[k]),
      .inject_sequence      (inject_sequence[k]),
      .hold_idle_read       (hold_idle_read[k]),
      .hold_return          (hold_return[k]),
      .hold_write           (hold_write[k]),
      .hold_read            (hold_read[k]),
      .context_only         (context_only[k]),
      .direct_valid         (direct_valid[k]),
      .direct_header        (direct_header[k]),
      .read_limit           (read_limit[k]),
      .write_stop_on        (write_stop_on[k]),
      .write_stop           (write_stop[k]),
      .measure              (measure),
      .injected             (injected[k]),
      .read_interval_sum    (read_interval_sum[k]),
      .read_interval_count  (read_interval_count[k]),
      .write_interval_sum   (write_interval_sum[k]),
      .write_interval_count (write_interval_count[k]),
      .borders_read         (borders_read[k]),
      .borders_written      (borders_written[k]),
      .inflight_max         (inflight_max[k]),
      .latency_max          (latency_max[k]),
      .busy                 (core_busy[k]),
      .wr_valid             (wr_valid[k]),
      .wr_ready             (wr_ready[k]),
      .wr_header            (wr_header[k]),
      .wr_data              (wr_data[k]),
      .rd_valid             (rd_valid[k]),
      .rd_ready             (rd_ready[k]),
      .rd_addr              (rd_addr[k]),
      .ret_valid            (ret_valid[k]),
      .ret_ready            (ret_ready[k]),
      .ret_data             (ret_data[k]),
      .start_valid          (start_valid[k]),
      .start_ready          (start_ready[k]),
      .start_token          (start_token[k]),
      .done_valid           (done_valid[k]),
      .done_ready           (done_ready[k]),
      .done_token           (done_token[k])
    );
  end

  // FIRST TRANSFERS AFTER A CORE RESET
  int first_row_start_cycle;
  int first_read_cycle;

  always @(posedge clk_core) begin
    if (core_held) begin
      first_row_start_cycle <= -1;
      first_read_cycle <= -1;
    end else begin
      if (row_start_valid && row_start_ready && first_row_start_cycle < 0)
        first_row_start_cycle <= core_cycle;
      if (rd_valid[0] && rd_ready[0] && first_read_cycle < 0)
        first_read_cycle <= core_cycle;
    end
  end

  // REGISTER ACCESS
  function automatic string response_name(input int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input int expected = RESP_OKAY);
    logic [31:0] unused;
    int response;
    u_ahb.access(1'b1, address, data, unused, response);
    if (response != expected)
      fail($sformatf("write of 0x%08h to 0x%03h ended with %s, expected %s", data, address,
                     response_name(response), response_name(expected)));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    u_ahb.access(1'b0, address, 32'd0, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of 0x%03h ended with %s", address, response_name(response)));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  task automatic set_width(input int columns);
    reg_write(REG_WIDTH, 32'(columns));
    width_now = columns;
  endtask

  task automatic enable(input logic on);
    enabled = 1'b0;
    if (on)
      enable_allowed = 1'b1;
    reg_write(REG_CTRL, {31'd0, on});
    enabled = on;
    enable_allowed = on;
  endtask

  task automatic flush();
    reg_write(REG_CMD, 32'h1);
    u_scoreboard.note_flush();
  endtask

  task automatic check_next_row();
    reg_expect(REG_STATUS, 32'h0FFF_0000, 32'(next_number) << 16, "STATUS.NEXT_ROW");
  endtask

  task automatic check_port_errors(input logic [5:0] expected);
    reg_expect(REG_STATUS, 32'h0000_3F00, {18'd0, expected, 8'd0}, "STATUS.PORT_ERROR");
  endtask

  task automatic clear_errors();
    reg_write(REG_CMD, 32'h2);
    check_port_errors(6'd0);
  endtask

  // WAITING
  // Test steps run 1 ps after an edge, so that the models see a changed setting at the next edge in any simulator.
  task automatic step();
    @(posedge clk_core);
    #1ps;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_dispatched(input int target, input int limit);
    for (int waited = 0; dispatched < target; waited++) begin
      if (waited > limit)
        fail($sformatf("only %0d of %0d rows handed out after %0d cycles", dispatched, target, limit));
      step();
    end
  endtask

  task automatic wait_finished(input int target, input int limit);
    for (int waited = 0; finished_rows < target; waited++) begin
      if (waited > limit)
        fail($sformatf("only %0d of %0d rows done after %0d cycles", finished_rows, target, limit));
      step();
    end
  endtask

  task automatic wait_displayed(input int target, input int limit);
    for (int waited = 0; displayed < target; waited++) begin
      if (waited > limit)
        fail($sformatf("only %0d of %0d rows displayed after %0d cycles", displayed, target, limit));
      step();
    end
  endtask

  task automatic wait_drained(input int limit);
    wait_core(2);
    for (int waited = 0; !(parser_empty && accepted == displayed && core_busy == 6'd0); waited++) begin
      if (waited > limit)
        fail($sformatf("engine not drained after %0d cycles: %0d rows taken, %0d displayed", limit, accepted,
                       displayed));
      step();
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int tries = 0; ; tries++) begin
      reg_read(REG_STATUS, status);
      if (status[2])
        break;
      if (tries > 100)
        fail("STATUS.IDLE never set");
    end
  endtask

  task automatic wait_injected(input int core, input logic [31:0] previous, input int limit);
    for (int waited = 0; injected[core] == previous; waited++) begin
      if (waited > limit)
        fail($sformatf("core %0d never sent its injected error %0d", core, inject[core]));
      step();
    end
  endtask

  // ROW TOKENS
  function automatic logic [63:0] row_token(input logic depends, input int columns, input logic slow,
                                            input logic late_context, input logic probe);
    logic [63:0] token;
    token = 64'd0;
    token[0] = depends;
    token[PAY_WIDTH +: 8] = 8'(columns);
    token[PAY_SLOW] = slow;
    token[PAY_LATE_CONTEXT] = late_context;
    token[PAY_PROBE] = probe;
    token[47:32] = 16'(picture);
    token[63:48] = 16'($urandom);
    return token;
  endfunction

  task automatic queue_row(input logic depends, input int columns, input logic slow = 1'b0,
                           input logic late_context = 1'b0, input logic probe = 1'b0);
    u_parser.push(row_token(depends, columns, slow, late_context, probe));
  endtask

  // Only the first row of a picture is independent of the row above.
  task automatic queue_picture(input int rows, input int columns, input logic [63:0] slow_rows = 64'd0,
                               input logic late_context = 1'b0);
    picture++;
    for (int r = 0; r < rows; r++)
      queue_row(r != 0, columns, r < 64 && slow_rows[r], late_context);
  endtask

  task automatic change_width(input int columns);
    enable(1'b0);
    wait_drained(20000);
    wait_idle();
    check_next_row();
    flush();
    set_width(columns);
    enable(1'b1);
  endtask

  // RESETS
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #40.17ns rst_fabric_n = 1'b1;
    #11.31ns rst_core_n = 1'b1;
    wait (core_acted && !core_in_reset && fabric_acted && !fabric_in_reset);
    wait_core(2);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_write(REG_STATUS, 32'h2);
    width_now = MAX_WIDTH;
  endtask

  task automatic enter_core_reset(input real fraction);
    @(posedge clk_core);
    #(fraction * period_ns * 1ns);
    rst_core_n = 1'b0;
    wait (core_in_reset);
    enabled = 1'b0;
    enable_allowed = 1'b0;
  endtask

  task automatic leave_core_reset(input real fraction);
    enabled = 1'b0;
    @(posedge clk_core);
    #(fraction * period_ns * 1ns);
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    width_now = MAX_WIDTH;
  endtask

  // The fabric side learns of a core reset through its own synchronizer, so the accesses start four fabric
  // cycles after the core side entered reset.
  task automatic check_core_reset_registers();
    repeat (4) @(posedge clk_fabric);
    reg_expect(REG_STATUS, 32'h0FFF_3F07, 32'h0000_0003, "STATUS in core reset");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL in core reset");
    reg_expect(REG_WIDTH, 32'hFFFF_FFFF, 32'd0, "WIDTH in core reset");
    reg_write(REG_CTRL, 32'h1, RESP_ERROR);
    reg_write(REG_WIDTH, 32'd20, RESP_ERROR);
    reg_write(REG_CMD, 32'h1, RESP_ERROR);
  endtask

  task automatic check_defaults_after_reset();
    reg_expect(REG_CTRL, 32'h0000_0001, 32'd0, "CTRL after core reset");
    reg_expect(REG_WIDTH, 32'h0000_00FF, MAX_WIDTH, "WIDTH after core reset");
    reg_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0002, "STATUS after core reset");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0000, "STATUS.CORE_WAS_RESET after clearing");
  endtask

  // Offers a row start and an idle read through the reset, so that both meet the first cycle after it. The
  // parser drops its old token in the first reset cycle, before the new one is queued.
  task automatic core_reset_with_first_accesses(input real enter_fraction, input real leave_fraction,
                                                input int low_cycles);
    logic [31:0] previous;
    enter_core_reset(enter_fraction);
    wait_core(1);
    u_parser.clear();
    hold_row_start = 1'b1;
    picture++;
    queue_row(1'b1, 6);
    previous = injected[0];
    hold_idle_read[0] = 1'b1;
    inject[0] = INJ_READ_IDLE;
    inject_sequence[0]++;
    wait_core(low_cycles);
    leave_core_reset(leave_fraction);
    wait_injected(0, previous, 200);
    hold_row_start = 1'b0;
    hold_idle_read[0] = 1'b0;
    inject[0] = INJ_NONE;
    wait_core(20);
    if (first_row_start_cycle < core_release_cycle || first_read_cycle < core_release_cycle)
      fail("transfer taken before the core side left reset");
    $display("first cycle after core reset: row start taken after %0d cycles, read after %0d cycles",
             first_row_start_cycle - core_release_cycle, first_read_cycle - core_release_cycle);
  endtask

`include "rde_tb_directed.svh"
`include "rde_tb_flush.svh"

  // TESTS
  // The workload runs at the product's width unless +columns and +rows ask for another. Rows 1 to 5 start
  // WIDTH / 6 columns behind the row above, as in a steady wavefront, and the later rows start when their cores
  // are free. With +tight rows 1 to 5 start as soon as the row above has two columns, and the six rows stay
  // bunched. The window runs from the hand-out of row 6 to the completion of the sixth row from the end,
  // while all six cores are busy.
  task automatic test_workload();
    int rows;
    int columns;
    int first;
    real read_sum;
    real write_sum;
    int read_cycles;
    int write_cycles;
    int outstanding;
    int start_cycle;
    if (!$value$plusargs("columns=%d", columns))
      columns = PRODUCT_WIDTH;
    if (!$value$plusargs("rows=%d", rows))
      rows = 12;
    set_width(columns);
    dispatch_check = 1'b1;
    enable(1'b1);
    first = next_number;
    picture++;
    for (int r = 0; r < rows; r++) begin
      for (int waited = 0; r > 0 && r < CORES && !$test$plusargs("tight") &&
                           u_scoreboard.completed_columns[row_after(first, r - 1)] < columns / CORES; waited++) begin
        if (waited > 100 * columns)
          fail($sformatf("row %0d did not reach column %0d", row_after(first, r - 1), columns / CORES));
        step();
      end
      queue_row(r != 0, columns);
    end
    wait_dispatched(7, 1000 * columns);
    measure = 1'b1;
    start_cycle = core_cycle;
    wait_finished(rows - 6, 60 * rows * columns);
    measure = 1'b0;
    wait_displayed(rows, 60 * rows * columns);
    read_sum = 0.0;
    write_sum = 0.0;
    outstanding = 0;
    for (int k = 0; k < CORES; k++) begin
      if (borders_read[k] < 20 || borders_written[k] < 20)
        fail($sformatf("core %0d moved %0d borders in and %0d out in the window", k, borders_read[k],
                       borders_written[k]));
      read_sum += real'(read_interval_sum[k]) / real'(read_interval_count[k]);
      write_sum += real'(write_interval_sum[k]) / real'(write_interval_count[k]);
      if (int'(inflight_max[k]) > outstanding)
        outstanding = int'(inflight_max[k]);
      $display("core %0d: %0d borders read, %0d written, %.2f and %.2f cycles each, %0d reads in flight", k,
               borders_read[k], borders_written[k], real'(read_interval_sum[k]) / real'(read_interval_count[k]),
               real'(write_interval_sum[k]) / real'(write_interval_count[k]), inflight_max[k]);
    end
    read_cycles = int'($ceil(read_sum / CORES));
    write_cycles = int'($ceil(write_sum / CORES));
    $display("workload: %0d rows of %0d columns, window of %0d cycles", rows, width_now,
             core_cycle - start_cycle);
    $display("wavefront: rows start %.1f columns behind the row above, %.2f ports read the bank of each reading port",
             real'(ahead_sum) / real'(ahead_samples), real'(sharing_sum) / real'(sharing_samples));
    $display("FIGURE border_read_cycles %0d", read_cycles);
    $display("FIGURE border_write_cycles %0d", write_cycles);
    $display("FIGURE outstanding %0d", outstanding);
    single_row_figures();
    if (read_cycles * outstanding > 180 || write_cycles * outstanding > 180)
      fail($sformatf("throughput: %0d and %0d cycles per border at %0d outstanding exceed 180", read_cycles,
                     write_cycles, outstanding));
  endtask

  // One dependent row alone on a quiet engine, for comparison with the wavefront
  task automatic single_row_figures();
    int core;
    logic [31:0] read_sum;
    logic [31:0] read_count;
    logic [31:0] write_sum;
    logic [31:0] write_count;
    wait_drained(2000);
    core = next_number % CORES;
    read_sum = read_interval_sum[core];
    read_count = read_interval_count[core];
    write_sum = write_interval_sum[core];
    write_count = write_interval_count[core];
    measure = 1'b1;
    queue_row(1'b1, width_now);
    wait_drained(20000);
    measure = 1'b0;
    $display("one row alone: %.2f cycles per border read, %.2f per border written",
             real'(read_interval_sum[core] - read_sum) / real'(read_interval_count[core] - read_count),
             real'(write_interval_sum[core] - write_sum) / real'(write_interval_count[core] - write_count));
  endtask

  task automatic test_reset_core();
    set_width(8);
    queue_picture(40, 8);
    gap_percent = 8'd10;
    enable(1'b1);
    wait_dispatched(9, 20000);
    wait_core(137);
    core_reset_with_first_accesses(0.5, 0.5, 12);
    check_defaults_after_reset();
    check_port_errors(6'b000001);
    clear_errors();

    set_width(6);
    queue_picture(17, 6);
    enable(1'b1);
    wait_displayed(18, 30000);

    // Core reset with the engine idle, register checks in reset.
    enter_core_reset(0.3);
    check_core_reset_registers();
    leave_core_reset(0.7);
    check_defaults_after_reset();
    set_width(5);
    queue_picture(12, 5);
    enable(1'b1);
    wait_displayed(12, 30000);
    wait_drained(2000);
    check_next_row();

    // Shift mode bypasses the synchronizers, so the reset reaches the outputs in fewer than four edges.
    test_mode = 1'b1;
    wait_core(4);
    if (row_start_ready !== 1'b1)
      fail("row_start_ready low on an idle engine");
    #(0.37 * period_ns * 1ns);
    rst_core_n = 1'b0;
    wait_core(3);
    if (row_start_ready !== 1'b0)
      fail("row_start_ready still high three edges into a reset in shift mode");
    wait (core_in_reset);
    wait_core(8);
    #(0.61 * period_ns * 1ns);
    rst_core_n = 1'b1;
    wait (!core_in_reset);
    wait_core(2);
    test_mode = 1'b0;
    width_now = MAX_WIDTH;
    enabled = 1'b0;
    enable_allowed = 1'b0;
    check_defaults_after_reset();
    set_width(3);
    queue_picture(8, 3);
    enable(1'b1);
    wait_displayed(8, 20000);
    wait_drained(2000);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] unused;
    logic [31:0] value;
    int response;
    real delays[8];
    delays = '{0.7, 1.9, 3.1, 4.6, 6.2, 8.8, 12.1, 15.3};

    // A short core reset first, so that the fabric reset has CORE_WAS_RESET to clear.
    enter_core_reset(0.4);
    wait_core(10);
    leave_core_reset(0.6);
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.CORE_WAS_RESET");

    set_width(10);
    queue_picture(60, 10);
    enable(1'b1);
    wait_dispatched(8, 20000);

    // ENABLE written during traffic, then a fabric reset
    foreach (delays[i]) begin
      watchdog_pause = 1'b1;
      fork
        u_ahb.access(1'b1, REG_CTRL, 32'd0, unused, response);
        begin
          @(posedge ahb_hsel);
          #(delays[i] * 1ns);
          rst_fabric_n = 1'b0;
          #10.37ns;
          rst_fabric_n = 1'b1;
        end
      join
      wait (fabric_in_reset);
      wait (!fabric_in_reset);
      reg_read(REG_CTRL, value);
      if (value[31:1] != 0)
        fail($sformatf("CTRL read 0x%08h after a fabric reset", value));
      reg_expect(REG_STATUS, 32'h3, 32'h0, "STATUS after a fabric reset");
      reg_expect(REG_WIDTH, 32'hFF, 32'd10, "WIDTH after a fabric reset");
      $display("fabric reset %.1f ns after a CTRL write: write %s, ENABLE reads %0d", delays[i],
               response_name(response), value[0]);
      enable(1'b1);
      watchdog_pause = 1'b0;
      wait_core(97 + 31 * i);
    end
    wait_displayed(60, 40000);

    // A WIDTH write cut by a fabric reset lands whole or not at all.
    enable(1'b0);
    wait_drained(2000);
    wait_idle();
    flush();
    foreach (delays[i]) begin
      logic [31:0] previous;
      logic [31:0] after;
      reg_read(REG_WIDTH, previous);
      after = (previous == 32'h55) ? 32'hAA : 32'h55;
      fork
        u_ahb.access(1'b1, REG_WIDTH, after, unused, response);
        begin
          @(posedge ahb_hsel);
          #(delays[i] * 1ns);
          rst_fabric_n = 1'b0;
          #10.37ns;
          rst_fabric_n = 1'b1;
        end
      join
      wait (fabric_in_reset);
      wait (!fabric_in_reset);
      reg_read(REG_WIDTH, value);
      if (value != previous && value != after)
        fail($sformatf("WIDTH read 0x%08h after a fabric reset during its write of 0x%02h over 0x%02h", value,
                       after, previous));
      width_now = int'(value);
      if (response == RESP_OKAY && value != after)
        fail("WIDTH write ended OKAY but did not land");
      $display("fabric reset %.1f ns after a WIDTH write: write %s, WIDTH reads 0x%02h", delays[i],
               response_name(response), value);
    end
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");

    // The core side still runs.
    set_width(7);
    queue_picture(12, 7);
    enable(1'b1);
    wait_displayed(72, 30000);
    wait_drained(2000);
    check_next_row();
  endtask

  task automatic test_reset_async();
    for (int round = 0; round < 4; round++) begin
      int rows;
      set_width(4 + round);
      rows = 16 + 2 * round;
      queue_picture(rows, 4 + round);
      gap_percent = 8'(5 * round);
      enable(1'b1);
      wait_dispatched(3 + round, 20000);
      wait_core(int'($urandom_range(400, 60)));
      core_reset_with_first_accesses(real'($urandom_range(95, 5)) / 100.0, real'($urandom_range(95, 5)) / 100.0,
                                     int'($urandom_range(14, 8)));
      check_port_errors(6'b000001);
      clear_errors();
      set_width(6);
      queue_picture(11, 6);
      enable(1'b1);
      wait_displayed(12, 30000);
      wait_drained(2000);
      check_next_row();
      enable(1'b0);
      wait_idle();
      reg_write(REG_STATUS, 32'h2);
    end
  endtask

  task automatic test_pictures();
    set_width(8);
    queue_picture(12, 8, 64'h820);
    queue_picture(12, 8);
    gap_percent = 8'd5;
    ret_mode = 2'd1;
    enable(1'b1);
    wait_displayed(24, 40000);

    // One CTU wide
    change_width(1);
    dispatch_check = 1'b1;
    queue_picture(10, 1, 64'h3FF);
    wait_displayed(34, 20000);
    dispatch_check = 1'b0;

    // Pictures of seven rows put the boundary on every port in turn, each after a slow last row.
    change_width(5);
    for (int p = 0; p < 5; p++)
      queue_picture(7, 5, 64'h48);
    wait_displayed(69, 40000);

    // Full width, so that every port reads and writes every slot of every bank
    change_width(MAX_WIDTH);
    queue_picture(7, MAX_WIDTH);
    wait_displayed(76, 40000);
    wait_drained(2000);
    check_next_row();
  endtask

  task automatic test_links();
    int latency;
    int first;
    int rows;
    set_width(6);
    gap_percent = 8'd0;
    queue_picture(18, 6, 64'd0, 1'b1);
    enable(1'b1);
    wait_displayed(18, 40000);
    wait_drained(2000);

    // The probe row reads one word at a time on a quiet engine, once the row above is done.
    quiet = 1'b0;
    queue_row(1'b1, 6);
    queue_row(1'b1, 6, 1'b0, 1'b0, 1'b1);
    wait_finished(19, 20000);
    wait_core(50);
    quiet = 1'b1;
    wait_displayed(20, 20000);
    wait_drained(2000);

    // A full-width probe row on core 0 reaches every slot of every bank, the far tiles included.
    quiet = 1'b0;
    change_width(MAX_WIDTH);
    first = next_number;
    rows = finished_rows;
    for (int r = first; r == first || r % CORES != 0; r++) begin
      queue_row(1'b1, MAX_WIDTH);
      rows++;
    end
    queue_row(1'b1, MAX_WIDTH, 1'b0, 1'b0, 1'b1);
    wait_finished(rows, 40000);
    wait_core(50);
    quiet = 1'b1;
    wait_displayed(rows + 1, 80000);

    // Core 1 pauses inside column 144 until the independent row below it on core 2 offers that column, so the
    // first write of core 2 waits in bank 0 for the row above to complete the slot.
    queue_row(1'b1, MAX_WIDTH);
    queue_row(1'b0, MAX_WIDTH);
    for (int waited = 0; !(wr_valid[1] && wr_header[1][1:0] == KIND_BORDER && wr_header[1][21:14] == 8'd144);
         waited++) begin
      if (waited > 40000)
        fail("core 1 never wrote column 144");
      step();
    end
    hold_write[1] = 1'b1;
    for (int waited = 0; !(wr_valid[2] && wr_header[2][1:0] == KIND_BORDER && wr_header[2][21:14] == 8'd144);
         waited++) begin
      if (waited > 3000)
        fail("core 2 never offered column 144");
      step();
    end
    wait_core(50);
    hold_write[1] = 1'b0;
    wait_displayed(rows + 3, 40000);
    latency = 0;
    for (int k = 0; k < CORES; k++)
      if (int'(latency_max[k]) > latency)
        latency = int'(latency_max[k]);
    if (latency == 0)
      fail("latency probe measured nothing");
    $display("border read latency on a quiet engine: %0d cycles at most", latency);
    wait_drained(2000);
  endtask

  task automatic test_readahead();
    check_next_row();
    reg_expect(REG_STATUS, 32'h4, 32'h4, "STATUS.IDLE after reset");
    flush();
    set_width(12);
    gap_percent = 8'd8;
    queue_picture(18, 12);
    enable(1'b1);
    wait_displayed(18, 40000);
    wait_drained(2000);

    enter_core_reset(0.5);
    wait_core(10);
    leave_core_reset(0.5);
    check_defaults_after_reset();
    set_width(12);
    queue_picture(12, 12);
    enable(1'b1);
    wait_displayed(12, 40000);
    wait_drained(2000);
    check_next_row();
  endtask

  // Each core in the mask sends one error in its next suitable row, and only the bits of those ports may be set.
  task automatic inject_errors(input logic [4:0] code, input logic [5:0] cores, input logic depends_rows);
    logic [31:0] previous[6];
    for (int k = 0; k < CORES; k++) begin
      previous[k] = injected[k];
      if (cores[k]) begin
        inject[k] = code;
        inject_sequence[k]++;
      end
    end
    picture++;
    for (int r = 0; r < CORES; r++)
      queue_row(depends_rows, width_now);
    for (int k = 0; k < CORES; k++)
      if (cores[k]) begin
        wait_injected(k, previous[k], 20000);
        inject[k] = INJ_NONE;
      end
    wait_drained(20000);
    if (displayed != accepted)
      fail("rows lost after an injected error");
    check_port_errors(cores);
    clear_errors();
  endtask

  task automatic test_registers();
    logic [31:0] previous;
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(12'h014, 32'hFFFF_FFFF, 32'd0, "unused offset");
    reg_expect(12'hFFC, 32'hFFFF_FFFF, 32'd0, "unused offset");
    reg_write(12'h020, 32'hFFFF_FFFF);
    reg_expect(12'h020, 32'hFFFF_FFFF, 32'd0, "unused offset after a write");
    reg_expect(REG_CTRL, 32'h1, 32'd0, "CTRL reset value");
    reg_expect(REG_WIDTH, 32'hFF, MAX_WIDTH, "WIDTH reset value");
    reg_expect(REG_CMD, 32'hFFFF_FFFF, 32'd0, "CMD read");
    reg_expect(REG_STATUS, 32'h0FFF_3F07, 32'h0000_0004, "STATUS after reset");
    u_ahb.idle_transfer(REG_CTRL);
    u_ahb.idle_transfer(REG_WIDTH);
    u_ahb.idle_transfer(REG_CMD);
    reg_expect(REG_CTRL, 32'h1, 32'd0, "CTRL after IDLE transfers");
    reg_expect(REG_WIDTH, 32'hFF, MAX_WIDTH, "WIDTH after IDLE transfers");

    // WIDTH range
    reg_write(REG_WIDTH, 32'd0, RESP_ERROR);
    reg_write(REG_WIDTH, 32'd181, RESP_ERROR);
    reg_write(REG_WIDTH, 32'd255, RESP_ERROR);
    reg_expect(REG_WIDTH, 32'hFF, MAX_WIDTH, "WIDTH after refused writes");
    set_width(1);
    reg_expect(REG_WIDTH, 32'hFF, 32'd1, "WIDTH");
    set_width(180);
    reg_expect(REG_WIDTH, 32'hFF, 32'd180, "WIDTH");
    enable(1'b1);
    reg_expect(REG_CTRL, 32'h1, 32'h1, "CTRL");
    enable(1'b0);
    reg_expect(REG_CTRL, 32'h1, 32'h0, "CTRL");

    // Core reset with writes refused and reads answered at once
    enter_core_reset(0.25);
    check_core_reset_registers();
    leave_core_reset(0.8);
    check_defaults_after_reset();

    // Flush refused while rows are out
    set_width(4);
    queue_picture(6, 4, 64'h8);
    enable(1'b1);
    wait_dispatched(4, 20000);
    reg_expect(REG_STATUS, 32'h4, 32'h0, "STATUS.IDLE with rows out");
    reg_write(REG_CMD, 32'h1, RESP_ERROR);
    wait_displayed(6, 20000);
    wait_drained(2000);
    check_next_row();

    // Port checks, one error at a time
    inject_errors(INJ_READ_WRONG_ROW, 6'b000010, 1'b1);
    inject_errors(INJ_WRITE_WRONG_ROW, 6'b000100, 1'b1);
    inject_errors(INJ_DONE_TWICE, 6'b001000, 1'b1);
    inject_errors(INJ_READ_KIND, 6'b010000, 1'b1);
    inject_errors(INJ_WRITE_KIND, 6'b100000, 1'b1);
    inject_errors(INJ_READ_COLUMN, 6'b000001, 1'b1);
    for (int code = INJ_READ_WRONG_ROW; code <= INJ_CONTEXT_WRITE_WORD; code++)
      inject_errors(5'(code), 6'b111111, 1'b1);
    inject_errors(INJ_CONTEXT_READ_INDEPENDENT, 6'b111111, 1'b0);

    // Read from a first row
    enable(1'b0);
    wait_drained(2000);
    wait_idle();
    flush();
    enable(1'b1);
    inject_errors(INJ_READ_FIRST_ROW, 6'(1 << (next_number % CORES)), 1'b1);

    // Read and write with no row at the port
    enable(1'b0);
    wait_drained(2000);
    previous = injected[2];
    inject[2] = INJ_READ_IDLE;
    inject_sequence[2]++;
    wait_injected(2, previous, 2000);
    inject[2] = INJ_NONE;
    wait_drained(2000);
    check_port_errors(6'b000100);
    clear_errors();
    previous = injected[3];
    inject[3] = INJ_WRITE_IDLE;
    inject_sequence[3]++;
    wait_injected(3, previous, 2000);
    inject[3] = INJ_NONE;
    wait_core(20);
    check_port_errors(6'b001000);
    clear_errors();

    // Release behind a full read table
    // Core 4 sends idle reads until its read ready falls and holds their data, and then gets the first row of a
    // picture, so the context release of that row waits for a read entry. The later rows of the picture write
    // that context slot again, which hangs if the release was lost.
    hold_return[4] = 1'b1;
    for (int waited = 0; rd_ready[4]; waited++) begin
      if (waited > 16)
        fail("core 4 read ready stayed high with its returns held");
      previous = injected[4];
      inject[4] = INJ_READ_IDLE;
      inject_sequence[4]++;
      wait_injected(4, previous, 2000);
      inject[4] = INJ_NONE;
      wait_core(2);
    end
    for (int r = next_number; r % CORES != 4; r++)
      queue_row(1'b1, 4);
    enable(1'b1);
    queue_picture(12, 4);
    while (!(start_valid[4] && start_ready[4]))
      step();
    if (start_token[4][12] || start_token[4][13])
      fail("core 4 did not get an independent row that is not a first row");
    wait_core(60);
    hold_return[4] = 1'b0;
    wait_drained(20000);
    check_port_errors(6'b010000);
    clear_errors();

    // Everything still runs
    queue_picture(12, 4);
    wait_drained(20000);
    check_next_row();
    check_port_errors(6'd0);
  endtask

  task automatic test_ret_ready();
    int held;
    ret_mode = 2'd2;
    gap_percent = 8'd10;
    display_stall = 8'd20;
    set_width(10);
    queue_picture(24, 10);
    enable(1'b1);
    wait_displayed(24, 60000);
    wait_drained(2000);
    check_next_row();

    // With the display held off exactly 16 rows go out and the rest wait.
    display_stall = 8'd100;
    watchdog_pause = 1'b1;
    queue_picture(24, 2);
    wait_finished(40, 20000);
    wait_core(300);
    held = dispatched - displayed;
    if (held != 16)
      fail($sformatf("%0d rows handed out with the display held off, expected 16", held));
    display_stall = 8'd0;
    watchdog_pause = 1'b0;
    wait_displayed(48, 20000);
    wait_drained(2000);
  endtask

  task automatic test_corners();
    int core1_first_write;
    int core0_column_done;

    // Rows 0 and 1 both independent, row 1 fast and row 0 slow
    set_width(6);
    picture++;
    queue_row(1'b0, 6, 1'b1);
    queue_row(1'b0, 6);
    for (int r = 2; r < 12; r++)
      queue_row(1'b1, 6);
    enable(1'b1);
    core1_first_write = -1;
    core0_column_done = -1;
    while (displayed < 12) begin
      @(posedge clk_core);
      if (wr_valid[1] && core1_first_write < 0)
        core1_first_write = core_cycle;
      if (wr_valid[0] && wr_ready[0] && wr_header[0][26:22] == 5'd14 && wr_header[0][21:14] == 8'd0 &&
          wr_header[0][1:0] == KIND_BORDER && core0_column_done < 0)
        core0_column_done = core_cycle;
      if (core_cycle > 200000)
        fail("corner case rows not displayed");
    end
    if (core1_first_write < 0 || core0_column_done < 0 || core1_first_write >= core0_column_done)
      fail("row 1 did not offer column 0 previous row 0 finished it");
    $display("row 1 offered column 0 at cycle %0d, row 0 finished it at cycle %0d", core1_first_write,
             core0_column_done);

    // A first row, an independent row and dependent rows on every port after a flush
    gap_percent = 8'd10;
    change_width(6);
    picture++;
    queue_row(1'b1, 6);
    queue_row(1'b0, 6);
    for (int r = 2; r < 14; r++)
      queue_row(1'b1, 6);
    wait_displayed(26, 40000);
    wait_drained(2000);
    check_next_row();
  endtask

  task automatic test_wrap();
    int lead;
    int total;
    int wide_first;
    int wide_last;
    lead = 4060;
    total = 4100;
    wide_first = 520;
    wide_last = 526;
    set_width(1);
    picture++;
    for (int r = 0; r < wide_first; r++)
      queue_row(1'b0, 1);
    dispatch_check = 1'b1;
    enable(1'b1);
    wait_displayed(wide_first, 100000);

    // Wide rows with bit 9 of the row number set. Row 524 is slow, so the reads of row 525 wait in the banks.
    change_width(86);
    for (int r = wide_first; r < wide_last; r++)
      queue_row(1'b1, 86, r == 524);
    wait_displayed(wide_last, 40000);

    change_width(1);
    for (int r = wide_last; r < total; r++)
      queue_row(r >= lead, 1);
    wait_displayed(total, 400000);
    wait_drained(2000);
    check_next_row();
    $display("rows %0d to %0d depend on the row above, across row 4079 to 0", lead, total - ROWS - 1);
  endtask

  task automatic test_xcheck();
    set_width(2);
    queue_picture(8, 2);
    enable(1'b1);
    wait_displayed(8, 20000);
    wait_drained(2000);
  endtask

  `include "tb/rde_tb_read_path.svh"
  `include "tb/rde_tb_fairness.svh"
  `include "tb/rde_tb_arbitration.svh"
  `include "tb/rde_tb_progress.svh"

  // SETTINGS
  task automatic settings_default();
    gap_percent = 8'd0;
    display_stall = 8'd0;
    display_hold = 1'b0;
    ret_mode = 2'd0;
    quiet = 1'b1;
    measure = 1'b0;
    hold_row_start = 1'b0;
    watchdog_pause = 1'b0;
    enabled = 1'b0;
    enable_allowed = 1'b0;
    dispatch_check = 1'b0;
    hold_idle_read = 6'd0;
    hold_return = 6'd0;
    hold_write = 6'd0;
    hold_read = 6'd0;
    context_only = 6'd0;
    direct_valid = 6'd0;
    write_stop_on = 6'd0;
    for (int k = 0; k < CORES; k++) begin
      read_limit[k] = 9'h1FF;
      write_stop[k] = 32'd0;
      direct_header[k] = 32'd0;
      inject[k] = INJ_NONE;
    end
  endtask

  // RESTART
  // A further directed test in the same run starts from a core reset with the
  // engine idle and the testbench's settings at their defaults.
  task automatic restart_idle();
    wait_drained(20000);
    enter_core_reset(0.3);
    wait_core(10);
    leave_core_reset(0.7);
    wait_core(4);
    reg_write(REG_STATUS, 32'h2);
    settings_default();
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    width_now = MAX_WIDTH;
    settings_default();
    picture = 0;
    for (int k = 0; k < CORES; k++)
      inject_sequence[k] = 8'd0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;

    power_on();
    case (test)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_async": test_reset_async();
      "pictures": begin
        test_pictures();
        restart_idle();
        test_width_change();
      end
      "links": begin
        test_links();
        test_row_alone();
        test_shared_banks();
      end
      "readahead": begin
        test_readahead();
        test_bank_rounds();
      end
      "registers": begin
        test_registers();
        test_flush_enabled();
        test_read_checks();
      end
      "ret_ready": begin
        test_ret_ready();
        test_return_bound();
        test_display_hold();
        restart_idle();
        test_release_wait();
      end
      "corners": begin
        test_corners();
        test_release_credit();
        test_follow_writes();
        test_bank_fairness();
        test_late_column();
        test_column_counts();
      end
      "wrap": test_wrap();
      "release_wait": test_release_wait();
      "width_change": test_width_change();
      "xcheck": test_xcheck();
      "shared_banks": test_shared_banks();
      "release_credit": test_release_credit();
      "return_bound": test_return_bound();
      "flush_enabled": test_flush_enabled();
      "read_checks": test_read_checks();
      "follow_writes": test_follow_writes();
      "bank_fairness": test_bank_fairness();
      "bank_rounds": test_bank_rounds();
      "display_hold", "late_column", "column_counts": begin
        set_width(6);
        enable(1'b1);
        case (test)
          "display_hold": test_display_hold();
          "late_column": test_late_column();
          default: test_column_counts();
        endcase
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_drained(2000);
    if (!failed) begin
      $display("%s: %0d rows displayed since the last core reset, %0d core cycles", test, displayed, core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  // State at a failure
  final begin
    if (failed)
      $display("rows: %0d taken, %0d handed out, %0d done, %0d displayed; cores busy %b; parser empty %b",
               accepted, dispatched, finished_rows, displayed, core_busy, parser_empty);
  end

  // Limit on simulated time, far above the longest run.
  initial begin
    #2ms;
    fail("run did not finish in 2 ms of simulated time");
  end
endmodule
