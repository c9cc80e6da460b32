// One tile of the engine: the core port and the bank of one decoder core.
module rde_tile #(
    parameter OUTSTANDING = 4
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire [2:0]   tile_id,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         test_mode,      // tile has no reset synchronizer to bypass
    input  wire [15:0]  scan_in,        // chains are stitched in layout
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out,
    // core links
    input  wire         core_wr_valid,
    output wire         core_wr_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  core_wr_header,     // bits 31:27 are reserved
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [255:0] core_wr_data,
    input  wire         core_rd_valid,
    output wire         core_rd_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  core_rd_addr,       // bits 31:27 are reserved
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         core_ret_valid,
    input  wire         core_ret_ready,
    output wire [255:0] core_ret_data,
    output wire         core_start_valid,
    input  wire         core_start_ready,
    output wire [63:0]  core_start_token,
    input  wire         core_done_valid,
    output wire         core_done_ready,
    input  wire [63:0]  core_done_token,
    // port requests
    output wire         pwr_valid,
    output wire [2:0]   pwr_bank,
    output wire [26:0]  pwr_req,
    output wire [255:0] pwr_data,
    output wire         pwr_next_valid,
    output wire [2:0]   pwr_next_bank,
    input  wire         pwr_grant,
    output wire         prd_valid,
    output wire [2:0]   prd_bank,
    output wire [26:0]  prd_req,
    input  wire         pret_valid,
    input  wire [2:0]   pret_tag,
    input  wire [255:0] pret_data,
    input  wire [5:0]   pack,
    // bank requests
    input  wire         bwr_valid,
    input  wire [2:0]   bwr_port,
    input  wire [26:0]  bwr_req,
    input  wire [255:0] bwr_data,
    input  wire [5:0]   brd_valid,      // one per source port
    input  wire [161:0] brd_req,        // 27 bits per source port
    output wire         bret_valid,
    output wire         bret_next_valid,
    output wire [2:0]   bret_next_port,
    input  wire         bret_grant,
    output wire [2:0]   bret_port,
    output wire [2:0]   bret_tag,
    output wire [255:0] bret_data,
    output wire [5:0]   back,
    // tokens, control and status
    input  wire         tok_start_valid,
    input  wire [63:0]  tok_start_token,
    output wire         tok_done_valid,
    output wire [63:0]  tok_done_token,
    output wire         tok_progress,
    input  wire [7:0]   ctl_width,
    input  wire         ctl_flush,
    input  wire [11:0]  ctl_flush_row,
    input  wire         ctl_clear_error,
    output wire         stat_error,
    output wire         stat_busy
);

// RESET LANDING
// The landing register resets the tile, and a copy of it gates the core-side
// ready and valid outputs, so no transfer completes in the cycle that reset
// arrives. The copy keeps these outputs off the reset tree.
reg  run;
reg  run_core_side;
wire reset;

always @(posedge clk_core) begin
    run <= rst_core_n;
    run_core_side <= rst_core_n;
end

assign reset = !run;

// CONTROL LANDING
reg [7:0]  width;
reg        flush;
reg [11:0] flush_row;
reg        clear_error;

always @(posedge clk_core) begin
    if (reset) begin
        width <= 8'd180;
        flush <= 1'b0;
        clear_error <= 1'b0;
    end else begin
        width <= ctl_width;
        flush <= ctl_flush;
        clear_error <= ctl_clear_error;
    end
end

always @(posedge clk_core) begin
    flush_row <= ctl_flush_row;
end

// CORE PORT
wire port_wr_ready;
wire port_rd_ready;
wire port_ret_valid;
wire port_start_valid;
wire port_done_ready;
wire port_busy;

rde_core_port #(.OUTSTANDING(OUTSTANDING)) u_core_port (
    .clk             (clk_core),
    .reset           (reset),
    .scan_enable     (scan_en),
    .tile_id         (tile_id),
    .width           (width),
    .clear_error     (clear_error),
    .core_wr_valid   (core_wr_valid),
    .core_wr_ready   (port_wr_ready),
    .core_wr_header  (core_wr_header[26:0]),
    .core_wr_data    (core_wr_data),
    .core_rd_valid   (core_rd_valid),
    .core_rd_ready   (port_rd_ready),
    .core_rd_addr    (core_rd_addr[26:0]),
    .core_ret_valid  (port_ret_valid),
    .core_ret_ready  (core_ret_ready),
    .core_ret_data   (core_ret_data),
    .core_start_valid(port_start_valid),
    .core_start_ready(core_start_ready),
    .core_start_token(core_start_token),
    .core_done_valid (core_done_valid),
    .core_done_ready (port_done_ready),
    .core_done_token (core_done_token),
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
    .tok_start_valid (tok_start_valid),
    .tok_start_token (tok_start_token),
    .tok_done_valid  (tok_done_valid),
    .tok_done_token  (tok_done_token),
    .tok_progress    (tok_progress),
    .error           (stat_error),
    .busy            (port_busy)
);

assign core_wr_ready = port_wr_ready && run_core_side;
assign core_rd_ready = port_rd_ready && run_core_side;
assign core_ret_valid = port_ret_valid && run_core_side;
assign core_start_valid = port_start_valid && run_core_side;
assign core_done_ready = port_done_ready && run_core_side;

// BANK
wire bank_busy;

rde_bank #(.OUTSTANDING(OUTSTANDING)) u_bank (
    .clk        (clk_core),
    .reset      (reset),
    .scan_enable(scan_en),
    .bwr_valid  (bwr_valid),
    .bwr_port   (bwr_port),
    .bwr_req    (bwr_req),
    .bwr_data   (bwr_data),
    .brd_valid  (brd_valid),
    .brd_req    (brd_req),
    .bret_valid (bret_valid),
    .bret_next_valid(bret_next_valid),
    .bret_next_port (bret_next_port),
    .bret_grant (bret_grant),
    .bret_port  (bret_port),
    .bret_tag   (bret_tag),
    .bret_data  (bret_data),
    .back       (back),
    .flush      (flush),
    .flush_row  (flush_row),
    .busy       (bank_busy)
);

// STATUS
reg busy;

always @(posedge clk_core) begin
    if (reset) begin
        busy <= 1'b0;
    end else begin
        busy <= port_busy || bank_busy;
    end
end

assign stat_busy = busy;

// SCAN
// Chains are stitched in layout.
assign scan_out = 16'd0;

endmodule
