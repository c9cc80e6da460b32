// Top level of the row-distribution engine: six tiles and the spine logic.
module birzai_rde (
    // CLOCKS AND RESETS
    input  wire          clk_core,
    input  wire          rst_core_n,
    input  wire          clk_fabric,
    input  wire          rst_fabric_n,

    // CORE PORT 0
    input  wire          core0_wr_valid,
    output wire          core0_wr_ready,
    input  wire [31:0]   core0_wr_header,
    input  wire [255:0]  core0_wr_data,
    input  wire          core0_rd_valid,
    output wire          core0_rd_ready,
    input  wire [31:0]   core0_rd_addr,
    output wire          core0_ret_valid,
    input  wire          core0_ret_ready,
    output wire [255:0]  core0_ret_data,
    output wire          core0_start_valid,
    input  wire          core0_start_ready,
    output wire [63:0]   core0_start_token,
    input  wire          core0_done_valid,
    output wire          core0_done_ready,
    input  wire [63:0]   core0_done_token,

    // CORE PORT 1
    input  wire          core1_wr_valid,
    output wire          core1_wr_ready,
    input  wire [31:0]   core1_wr_header,
    input  wire [255:0]  core1_wr_data,
    input  wire          core1_rd_valid,
    output wire          core1_rd_ready,
    input  wire [31:0]   core1_rd_addr,
    output wire          core1_ret_valid,
    input  wire          core1_ret_ready,
    output wire [255:0]  core1_ret_data,
    output wire          core1_start_valid,
    input  wire          core1_start_ready,
    output wire [63:0]   core1_start_token,
    input  wire          core1_done_valid,
    output wire          core1_done_ready,
    input  wire [63:0]   core1_done_token,

    // CORE PORT 2
    input  wire          core2_wr_valid,
    output wire          core2_wr_ready,
    input  wire [31:0]   core2_wr_header,
    input  wire [255:0]  core2_wr_data,
    input  wire          core2_rd_valid,
    output wire          core2_rd_ready,
    input  wire [31:0]   core2_rd_addr,
    output wire          core2_ret_valid,
    input  wire          core2_ret_ready,
    output wire [255:0]  core2_ret_data,
    output wire          core2_start_valid,
    input  wire          core2_start_ready,
    output wire [63:0]   core2_start_token,
    input  wire          core2_done_valid,
    output wire          core2_done_ready,
    input  wire [63:0]   core2_done_token,

    // CORE PORT 3
    input  wire          core3_wr_valid,
    output wire          core3_wr_ready,
    input  wire [31:0]   core3_wr_header,
    input  wire [255:0]  core3_wr_data,
    input  wire          core3_rd_valid,
    output wire          core3_rd_ready,
    input  wire [31:0]   core3_rd_addr,
    output wire          core3_ret_valid,
    input  wire          core3_ret_ready,
    output wire [255:0]  core3_ret_data,
    output wire          core3_start_valid,
    input  wire          core3_start_ready,
    output wire [63:0]   core3_start_token,
    input  wire          core3_done_valid,
    output wire          core3_done_ready,
    input  wire [63:0]   core3_done_token,

    // CORE PORT 4
    input  wire          core4_wr_valid,
    output wire          core4_wr_ready,
    input  wire [31:0]   core4_wr_header,
    input  wire [255:0]  core4_wr_data,
    input  wire          core4_rd_valid,
    output wire          core4_rd_ready,
    input  wire [31:0]   core4_rd_addr,
    output wire          core4_ret_valid,
    input  wire          core4_ret_ready,
    output wire [255:0]  core4_ret_data,
    output wire          core4_start_valid,
    input  wire          core4_start_ready,
    output wire [63:0]   core4_start_token,
    input  wire          core4_done_valid,
    output wire          core4_done_ready,
    input  wire [63:0]   core4_done_token,

    // CORE PORT 5
    input  wire          core5_wr_valid,
    output wire          core5_wr_ready,
    input  wire [31:0]   core5_wr_header,
    input  wire [255:0]  core5_wr_data,
    input  wire          core5_rd_valid,
    output wire          core5_rd_ready,
    input  wire [31:0]   core5_rd_addr,
    output wire          core5_ret_valid,
    input  wire          core5_ret_ready,
    output wire [255:0]  core5_ret_data,
    output wire          core5_start_valid,
    input  wire          core5_start_ready,
    output wire [63:0]   core5_start_token,
    input  wire          core5_done_valid,
    output wire          core5_done_ready,
    input  wire [63:0]   core5_done_token,

    // ROW AND DISPLAY TOKENS
    input  wire          row_start_valid,
    output wire          row_start_ready,
    input  wire [63:0]   row_start_token,
    output wire          disp_valid,
    input  wire          disp_ready,
    output wire [63:0]   disp_token,

    // REGISTERS
    input  wire          ahb_hsel,
    input  wire          ahb_hwrite,
    input  wire          ahb_hready,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    // Size, burst and protection are ignored: every access is one word.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]    ahb_hsize,
    input  wire [2:0]    ahb_hburst,
    input  wire [3:0]    ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]   ahb_hwdata,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire [31:0]   ahb_hrdata,

    // TEST
    input  wire          scan_en,
    input  wire          test_mode,
    // Bits 3:0 feed the top's own chains, which are stitched in layout.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [99:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [99:0]   scan_out
);

    // RESETS
    // Each reset is synchronized on both edges, then a distribution register
    // feeds a landing register at every user. The landing register's output
    // is the synchronous reset of its logic and gates its ready and valid
    // outputs, so the core side is in reset from the 4th edge and the fabric
    // side from the 3rd.
    wire core_reset_synced_n;
    wire fabric_reset_synced_n;
    reg  core_reset_distributed_n;
    reg  core_run;
    reg  fabric_run;

    rde_reset_sync u_core_reset_sync (
        .clk         (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_synced_n)
    );

    rde_reset_sync u_fabric_reset_sync (
        .clk         (clk_fabric),
        .reset_n_in  (rst_fabric_n),
        .test_mode   (test_mode),
        .reset_n_out (fabric_reset_synced_n)
    );

    always @(posedge clk_core) begin
        core_reset_distributed_n <= core_reset_synced_n;
        core_run                 <= core_reset_distributed_n;
    end

    always @(posedge clk_fabric) begin
        fabric_run <= fabric_reset_synced_n;
    end

    // TILE SPINE SIGNALS
    wire [5:0]    pwr_valid;
    wire [17:0]   pwr_bank;
    wire [161:0]  pwr_req;
    wire [1535:0] pwr_data;
    wire [5:0]    pwr_next_valid;
    wire [17:0]   pwr_next_bank;
    wire [5:0]    pwr_grant;
    wire [5:0]    prd_valid;
    wire [17:0]   prd_bank;
    wire [161:0]  prd_req;
    wire [5:0]    pret_valid;
    wire [17:0]   pret_tag;
    wire [1535:0] pret_data;
    wire [35:0]   pack;
    wire [5:0]    bwr_valid;
    wire [17:0]   bwr_port;
    wire [161:0]  bwr_req;
    wire [1535:0] bwr_data;
    wire [35:0]   brd_valid;
    wire [971:0]  brd_req;
    wire [5:0]    bret_valid;
    wire [17:0]   bret_port;
    wire [17:0]   bret_tag;
    wire [1535:0] bret_data;
    wire [5:0]    bret_next_valid;
    wire [17:0]   bret_next_port;
    wire [5:0]    bret_grant;
    wire [35:0]   back;
    wire [5:0]    tok_start_valid;
    wire [63:0]   tok_start_token;
    wire [5:0]    tok_done_valid;
    wire [383:0]  tok_done_token;
    wire [5:0]    tok_progress;
    wire [5:0]    stat_error;
    wire [5:0]    stat_busy;

    // CONTROL
    wire        ctl_enable;
    wire [7:0]  ctl_width;
    wire        ctl_flush;
    wire        ctl_clear_error;
    wire [11:0] next_row;

    // TILE 0
    rde_tile u_tile0 (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_distributed_n),
        .tile_id          (3'd0),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[19:4]),
        .scan_out         (scan_out[19:4]),
        .core_wr_valid    (core0_wr_valid),
        .core_wr_ready    (core0_wr_ready),
        .core_wr_header   (core0_wr_header),
        .core_wr_data     (core0_wr_data),
        .core_rd_valid    (core0_rd_valid),
        .core_rd_ready    (core0_rd_ready),
        .core_rd_addr     (core0_rd_addr),
        .core_ret_valid   (core0_ret_valid),
        .core_ret_ready   (core0_ret_ready),
        .core_ret_data    (core0_ret_data),
        .core_start_valid (core0_start_valid),
        .core_start_ready (core0_start_ready),
        .core_start_token (core0_start_token),
        .core_done_valid  (core0_done_valid),
        .core_done_ready  (core0_done_ready),
        .core_done_token  (core0_done_token),
        .pwr_valid        (pwr_valid[0]),
        .pwr_bank         (pwr_bank[2:0]),
        .pwr_req          (pwr_req[26:0]),
        .pwr_data         (pwr_data[255:0]),
        .pwr_next_valid   (pwr_next_valid[0]),
        .pwr_next_bank    (pwr_next_bank[2:0]),
        .pwr_grant        (pwr_grant[0]),
        .prd_valid        (prd_valid[0]),
        .prd_bank         (prd_bank[2:0]),
        .prd_req          (prd_req[26:0]),
        .pret_valid       (pret_valid[0]),
        .pret_tag         (pret_tag[2:0]),
        .pret_data        (pret_data[255:0]),
        .pack             (pack[5:0]),
        .bwr_valid        (bwr_valid[0]),
        .bwr_port         (bwr_port[2:0]),
        .bwr_req          (bwr_req[26:0]),
        .bwr_data         (bwr_data[255:0]),
        .brd_valid        (brd_valid[5:0]),
        .brd_req          (brd_req[161:0]),
        .bret_valid       (bret_valid[0]),
        .bret_port        (bret_port[2:0]),
        .bret_tag         (bret_tag[2:0]),
        .bret_data        (bret_data[255:0]),
        .bret_next_valid  (bret_next_valid[0]),
        .bret_next_port   (bret_next_port[2:0]),
        .bret_grant       (bret_grant[0]),
        .back             (back[5:0]),
        .tok_start_valid  (tok_start_valid[0]),
        .tok_start_token  (tok_start_token),
        .tok_done_valid   (tok_done_valid[0]),
        .tok_done_token   (tok_done_token[63:0]),
        .tok_progress     (tok_progress[0]),
        .ctl_width        (ctl_width),
        .ctl_flush        (ctl_flush),
        .ctl_flush_row    (next_row),
        .ctl_clear_error  (ctl_clear_error),
        .stat_error       (stat_error[0]),
        .stat_busy        (stat_busy[0])
    );

    // TILE 1
    rde_tile u_tile1 (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_distributed_n),
        .tile_id          (3'd1),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[35:20]),
        .scan_out         (scan_out[35:20]),
        .core_wr_valid    (core1_wr_valid),
        .core_wr_ready    (core1_wr_ready),
        .core_wr_header   (core1_wr_header),
        .core_wr_data     (core1_wr_data),
        .core_rd_valid    (core1_rd_valid),
        .core_rd_ready    (core1_rd_ready),
        .core_rd_addr     (core1_rd_addr),
        .core_ret_valid   (core1_ret_valid),
        .core_ret_ready   (core1_ret_ready),
        .core_ret_data    (core1_ret_data),
        .core_start_valid (core1_start_valid),
        .core_start_ready (core1_start_ready),
        .core_start_token (core1_start_token),
        .core_done_valid  (core1_done_valid),
        .core_done_ready  (core1_done_ready),
        .core_done_token  (core1_done_token),
        .pwr_valid        (pwr_valid[1]),
        .pwr_bank         (pwr_bank[5:3]),
        .pwr_req          (pwr_req[53:27]),
        .pwr_data         (pwr_data[511:256]),
        .pwr_next_valid   (pwr_next_valid[1]),
        .pwr_next_bank    (pwr_next_bank[5:3]),
        .pwr_grant        (pwr_grant[1]),
        .prd_valid        (prd_valid[1]),
        .prd_bank         (prd_bank[5:3]),
        .prd_req          (prd_req[53:27]),
        .pret_valid       (pret_valid[1]),
        .pret_tag         (pret_tag[5:3]),
        .pret_data        (pret_data[511:256]),
        .pack             (pack[11:6]),
        .bwr_valid        (bwr_valid[1]),
        .bwr_port         (bwr_port[5:3]),
        .bwr_req          (bwr_req[53:27]),
        .bwr_data         (bwr_data[511:256]),
        .brd_valid        (brd_valid[11:6]),
        .brd_req          (brd_req[323:162]),
        .bret_valid       (bret_valid[1]),
        .bret_port        (bret_port[5:3]),
        .bret_tag         (bret_tag[5:3]),
        .bret_data        (bret_data[511:256]),
        .bret_next_valid  (bret_next_valid[1]),
        .bret_next_port   (bret_next_port[5:3]),
        .bret_grant       (bret_grant[1]),
        .back             (back[11:6]),
        .tok_start_valid  (tok_start_valid[1]),
        .tok_start_token  (tok_start_token),
        .tok_done_valid   (tok_done_valid[1]),
        .tok_done_token   (tok_done_token[127:64]),
        .tok_progress     (tok_progress[1]),
        .ctl_width        (ctl_width),
        .ctl_flush        (ctl_flush),
        .ctl_flush_row    (next_row),
        .ctl_clear_error  (ctl_clear_error),
        .stat_error       (stat_error[1]),
        .stat_busy        (stat_busy[1])
    );

    // TILE 2
    rde_tile u_tile2 (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_distributed_n),
        .tile_id          (3'd2),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[51:36]),
        .scan_out         (scan_out[51:36]),
        .core_wr_valid    (core2_wr_valid),
        .core_wr_ready    (core2_wr_ready),
        .core_wr_header   (core2_wr_header),
        .core_wr_data     (core2_wr_data),
        .core_rd_valid    (core2_rd_valid),
        .core_rd_ready    (core2_rd_ready),
        .core_rd_addr     (core2_rd_addr),
        .core_ret_valid   (core2_ret_valid),
        .core_ret_ready   (core2_ret_ready),
        .core_ret_data    (core2_ret_data),
        .core_start_valid (core2_start_valid),
        .core_start_ready (core2_start_ready),
        .core_start_token (core2_start_token),
        .core_done_valid  (core2_done_valid),
        .core_done_ready  (core2_done_ready),
        .core_done_token  (core2_done_token),
        .pwr_valid        (pwr_valid[2]),
        .pwr_bank         (pwr_bank[8:6]),
        .pwr_req          (pwr_req[80:54]),
        .pwr_data         (pwr_data[767:512]),
        .pwr_next_valid   (pwr_next_valid[2]),
        .pwr_next_bank    (pwr_next_bank[8:6]),
        .pwr_grant        (pwr_grant[2]),
        .prd_valid        (prd_valid[2]),
        .prd_bank         (prd_bank[8:6]),
        .prd_req          (prd_req[80:54]),
        .pret_valid       (pret_valid[2]),
        .pret_tag         (pret_tag[8:6]),
        .pret_data        (pret_data[767:512]),
        .pack             (pack[17:12]),
        .bwr_valid        (bwr_valid[2]),
        .bwr_port         (bwr_port[8:6]),
        .bwr_req          (bwr_req[80:54]),
        .bwr_data         (bwr_data[767:512]),
        .brd_valid        (brd_valid[17:12]),
        .brd_req          (brd_req[485:324]),
        .bret_valid       (bret_valid[2]),
        .bret_port        (bret_port[8:6]),
        .bret_tag         (bret_tag[8:6]),
        .bret_data        (bret_data[767:512]),
        .bret_next_valid  (bret_next_valid[2]),
        .bret_next_port   (bret_next_port[8:6]),
        .bret_grant       (bret_grant[2]),
        .back             (back[17:12]),
        .tok_start_valid  (tok_start_valid[2]),
        .tok_start_token  (tok_start_token),
        .tok_done_valid   (tok_done_valid[2]),
        .tok_done_token   (tok_done_token[191:128]),
        .tok_progress     (tok_progress[2]),
        .ctl_width        (ctl_width),
        .ctl_flush        (ctl_flush),
        .ctl_flush_row    (next_row),
        .ctl_clear_error  (ctl_clear_error),
        .stat_error       (stat_error[2]),
        .stat_busy        (stat_busy[2])
    );

    // TILE 3
    rde_tile u_tile3 (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_distributed_n),
        .tile_id          (3'd3),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[67:52]),
        .scan_out         (scan_out[67:52]),
        .core_wr_valid    (core3_wr_valid),
        .core_wr_ready    (core3_wr_ready),
        .core_wr_header   (core3_wr_header),
        .core_wr_data     (core3_wr_data),
        .core_rd_valid    (core3_rd_valid),
        .core_rd_ready    (core3_rd_ready),
        .core_rd_addr     (core3_rd_addr),
        .core_ret_valid   (core3_ret_valid),
        .core_ret_ready   (core3_ret_ready),
        .core_ret_data    (core3_ret_data),
        .core_start_valid (core3_start_valid),
        .core_start_ready (core3_start_ready),
        .core_start_token (core3_start_token),
        .core_done_valid  (core3_done_valid),
        .core_done_ready  (core3_done_ready),
        .core_done_token  (core3_done_token),
        .pwr_valid        (pwr_valid[3]),
        .pwr_bank         (pwr_bank[11:9]),
        .pwr_req          (pwr_req[107:81]),
        .pwr_data         (pwr_data[1023:768]),
        .pwr_next_valid   (pwr_next_valid[3]),
        .pwr_next_bank    (pwr_next_bank[11:9]),
        .pwr_grant        (pwr_grant[3]),
        .prd_valid        (prd_valid[3]),
        .prd_bank         (prd_bank[11:9]),
        .prd_req          (prd_req[107:81]),
        .pret_valid       (pret_valid[3]),
        .pret_tag         (pret_tag[11:9]),
        .pret_data        (pret_data[1023:768]),
        .pack             (pack[23:18]),
        .bwr_valid        (bwr_valid[3]),
        .bwr_port         (bwr_port[11:9]),
        .bwr_req          (bwr_req[107:81]),
        .bwr_data         (bwr_data[1023:768]),
        .brd_valid        (brd_valid[23:18]),
        .brd_req          (brd_req[647:486]),
        .bret_valid       (bret_valid[3]),
        .bret_port        (bret_port[11:9]),
        .bret_tag         (bret_tag[11:9]),
        .bret_data        (bret_data[1023:768]),
        .bret_next_valid  (bret_next_valid[3]),
        .bret_next_port   (bret_next_port[11:9]),
        .bret_grant       (bret_grant[3]),
        .back             (back[23:18]),
        .tok_start_valid  (tok_start_valid[3]),
        .tok_start_token  (tok_start_token),
        .tok_done_valid   (tok_done_valid[3]),
        .tok_done_token   (tok_done_token[255:192]),
        .tok_progress     (tok_progress[3]),
        .ctl_width        (ctl_width),
        .ctl_flush        (ctl_flush),
        .ctl_flush_row    (next_row),
        .ctl_clear_error  (ctl_clear_error),
        .stat_error       (stat_error[3]),
        .stat_busy        (stat_busy[3])
    );

    // TILE 4
    rde_tile u_tile4 (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_distributed_n),
        .tile_id          (3'd4),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[83:68]),
        .scan_out         (scan_out[83:68]),
        .core_wr_valid    (core4_wr_valid),
        .core_wr_ready    (core4_wr_ready),
        .core_wr_header   (core4_wr_header),
        .core_wr_data     (core4_wr_data),
        .core_rd_valid    (core4_rd_valid),
        .core_rd_ready    (core4_rd_ready),
        .core_rd_addr     (core4_rd_addr),
        .core_ret_valid   (core4_ret_valid),
        .core_ret_ready   (core4_ret_ready),
        .core_ret_data    (core4_ret_data),
        .core_start_valid (core4_start_valid),
        .core_start_ready (core4_start_ready),
        .core_start_token (core4_start_token),
        .core_done_valid  (core4_done_valid),
        .core_done_ready  (core4_done_ready),
        .core_done_token  (core4_done_token),
        .pwr_valid        (pwr_valid[4]),
        .pwr_bank         (pwr_bank[14:12]),
        .pwr_req          (pwr_req[134:108]),
        .pwr_data         (pwr_data[1279:1024]),
        .pwr_next_valid   (pwr_next_valid[4]),
        .pwr_next_bank    (pwr_next_bank[14:12]),
        .pwr_grant        (pwr_grant[4]),
        .prd_valid        (prd_valid[4]),
        .prd_bank         (prd_bank[14:12]),
        .prd_req          (prd_req[134:108]),
        .pret_valid       (pret_valid[4]),
        .pret_tag         (pret_tag[14:12]),
        .pret_data        (pret_data[1279:1024]),
        .pack             (pack[29:24]),
        .bwr_valid        (bwr_valid[4]),
        .bwr_port         (bwr_port[14:12]),
        .bwr_req          (bwr_req[134:108]),
        .bwr_data         (bwr_data[1279:1024]),
        .brd_valid        (brd_valid[29:24]),
        .brd_req          (brd_req[809:648]),
        .bret_valid       (bret_valid[4]),
        .bret_port        (bret_port[14:12]),
        .bret_tag         (bret_tag[14:12]),
        .bret_data        (bret_data[1279:1024]),
        .bret_next_valid  (bret_next_valid[4]),
        .bret_next_port   (bret_next_port[14:12]),
        .bret_grant       (bret_grant[4]),
        .back             (back[29:24]),
        .tok_start_valid  (tok_start_valid[4]),
        .tok_start_token  (tok_start_token),
        .tok_done_valid   (tok_done_valid[4]),
        .tok_done_token   (tok_done_token[319:256]),
        .tok_progress     (tok_progress[4]),
        .ctl_width        (ctl_width),
        .ctl_flush        (ctl_flush),
        .ctl_flush_row    (next_row),
        .ctl_clear_error  (ctl_clear_error),
        .stat_error       (stat_error[4]),
        .stat_busy        (stat_busy[4])
    );

    // TILE 5
    rde_tile u_tile5 (
        .clk_core         (clk_core),
        .rst_core_n       (core_reset_distributed_n),
        .tile_id          (3'd5),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[99:84]),
        .scan_out         (scan_out[99:84]),
        .core_wr_valid    (core5_wr_valid),
        .core_wr_ready    (core5_wr_ready),
        .core_wr_header   (core5_wr_header),
        .core_wr_data     (core5_wr_data),
        .core_rd_valid    (core5_rd_valid),
        .core_rd_ready    (core5_rd_ready),
        .core_rd_addr     (core5_rd_addr),
        .core_ret_valid   (core5_ret_valid),
        .core_ret_ready   (core5_ret_ready),
        .core_ret_data    (core5_ret_data),
        .core_start_valid (core5_start_valid),
        .core_start_ready (core5_start_ready),
        .core_start_token (core5_start_token),
        .core_done_valid  (core5_done_valid),
        .core_done_ready  (core5_done_ready),
        .core_done_token  (core5_done_token),
        .pwr_valid        (pwr_valid[5]),
        .pwr_bank         (pwr_bank[17:15]),
        .pwr_req          (pwr_req[161:135]),
        .pwr_data         (pwr_data[1535:1280]),
        .pwr_next_valid   (pwr_next_valid[5]),
        .pwr_next_bank    (pwr_next_bank[17:15]),
        .pwr_grant        (pwr_grant[5]),
        .prd_valid        (prd_valid[5]),
        .prd_bank         (prd_bank[17:15]),
        .prd_req          (prd_req[161:135]),
        .pret_valid       (pret_valid[5]),
        .pret_tag         (pret_tag[17:15]),
        .pret_data        (pret_data[1535:1280]),
        .pack             (pack[35:30]),
        .bwr_valid        (bwr_valid[5]),
        .bwr_port         (bwr_port[17:15]),
        .bwr_req          (bwr_req[161:135]),
        .bwr_data         (bwr_data[1535:1280]),
        .brd_valid        (brd_valid[35:30]),
        .brd_req          (brd_req[971:810]),
        .bret_valid       (bret_valid[5]),
        .bret_port        (bret_port[17:15]),
        .bret_tag         (bret_tag[17:15]),
        .bret_data        (bret_data[1535:1280]),
        .bret_next_valid  (bret_next_valid[5]),
        .bret_next_port   (bret_next_port[17:15]),
        .bret_grant       (bret_grant[5]),
        .back             (back[35:30]),
        .tok_start_valid  (tok_start_valid[5]),
        .tok_start_token  (tok_start_token),
        .tok_done_valid   (tok_done_valid[5]),
        .tok_done_token   (tok_done_token[383:320]),
        .tok_progress     (tok_progress[5]),
        .ctl_width        (ctl_width),
        .ctl_flush        (ctl_flush),
        .ctl_flush_row    (next_row),
        .ctl_clear_error  (ctl_clear_error),
        .stat_error       (stat_error[5]),
        .stat_busy        (stat_busy[5])
    );

    // CROSSBAR
    rde_crossbar u_crossbar (
        .clk_core        (clk_core),
        .run             (core_run),
        .pwr_valid       (pwr_valid),
        .pwr_bank        (pwr_bank),
        .pwr_req         (pwr_req),
        .pwr_data        (pwr_data),
        .pwr_next_valid  (pwr_next_valid),
        .pwr_next_bank   (pwr_next_bank),
        .pwr_grant       (pwr_grant),
        .prd_valid       (prd_valid),
        .prd_bank        (prd_bank),
        .prd_req         (prd_req),
        .pret_valid      (pret_valid),
        .pret_tag        (pret_tag),
        .pret_data       (pret_data),
        .pack            (pack),
        .bwr_valid       (bwr_valid),
        .bwr_port        (bwr_port),
        .bwr_req         (bwr_req),
        .bwr_data        (bwr_data),
        .brd_valid       (brd_valid),
        .brd_req         (brd_req),
        .bret_valid      (bret_valid),
        .bret_port       (bret_port),
        .bret_tag        (bret_tag),
        .bret_data       (bret_data),
        .bret_next_valid (bret_next_valid),
        .bret_next_port  (bret_next_port),
        .bret_grant      (bret_grant),
        .back            (back)
    );

    // DISPATCHER
    wire display_taken;
    wire dispatcher_quiet;

    rde_dispatcher u_dispatcher (
        .clk_core        (clk_core),
        .run             (core_run),
        .scan_en         (scan_en),
        .row_start_valid (row_start_valid),
        .row_start_ready (row_start_ready),
        .row_start_token (row_start_token),
        .enable          (ctl_enable),
        .width           (ctl_width),
        .flush           (ctl_flush),
        .tok_start_valid (tok_start_valid),
        .tok_start_token (tok_start_token),
        .tok_progress    (tok_progress),
        .tok_done_valid  (tok_done_valid),
        .display_taken   (display_taken),
        .next_row        (next_row),
        .quiet           (dispatcher_quiet)
    );

    // REORDER BUFFER
    wire reorder_empty;

    rde_reorder_buffer u_reorder_buffer (
        .clk_core       (clk_core),
        .run            (core_run),
        .scan_en        (scan_en),
        .tok_done_valid (tok_done_valid),
        .tok_done_token (tok_done_token),
        .disp_valid     (disp_valid),
        .disp_ready     (disp_ready),
        .disp_token     (disp_token),
        .display_taken  (display_taken),
        .empty          (reorder_empty)
    );

    // REGISTERS
    wire        crossing_start;
    wire        crossing_cancel;
    wire [10:0] crossing_word;
    wire        crossing_idle;
    wire        crossing_done;
    wire [32:0] crossing_response;
    wire        core_command;
    wire [10:0] core_word;
    wire [32:0] core_response;

    rde_registers u_registers (
        .clk_fabric        (clk_fabric),
        .fabric_run        (fabric_run),
        .core_run          (core_run),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .crossing_start    (crossing_start),
        .crossing_cancel   (crossing_cancel),
        .crossing_word     (crossing_word),
        .crossing_idle     (crossing_idle),
        .crossing_done     (crossing_done),
        .crossing_response (crossing_response)
    );

    rde_reg_crossing u_reg_crossing (
        .clk_fabric      (clk_fabric),
        .fabric_run      (fabric_run),
        .fabric_start    (crossing_start),
        .fabric_cancel   (crossing_cancel),
        .fabric_word     (crossing_word),
        .fabric_idle     (crossing_idle),
        .fabric_done     (crossing_done),
        .fabric_response (crossing_response),
        .clk_core        (clk_core),
        .core_run        (core_run),
        .core_command    (core_command),
        .core_word       (core_word),
        .core_response   (core_response)
    );

    rde_core_control u_core_control (
        .clk_core     (clk_core),
        .run          (core_run),
        .command      (core_command),
        .command_word (core_word),
        .response     (core_response),
        .idle_now     (dispatcher_quiet & reorder_empty & ~|stat_busy),
        .port_error   (stat_error),
        .next_row     (next_row),
        .enable       (ctl_enable),
        .width        (ctl_width),
        .flush        (ctl_flush),
        .clear_error  (ctl_clear_error)
    );

    // SCAN
    // The top's own chains are stitched in layout.
    assign scan_out[3:0] = 4'd0;

endmodule
