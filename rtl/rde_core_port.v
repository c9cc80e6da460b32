// Core port: landing of the core links, checks, address map, request issue and read reorder.
module rde_core_port #(
    parameter OUTSTANDING = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire [2:0]   tile_id,
    input  wire [7:0]   width,
    input  wire         clear_error,
    // core links
    input  wire         core_wr_valid,
    output reg          core_wr_ready,
    input  wire [26:0]  core_wr_header,   // bits 31:27 are reserved
    input  wire [255:0] core_wr_data,
    input  wire         core_rd_valid,
    output reg          core_rd_ready,
    input  wire [26:0]  core_rd_addr,
    output wire         core_ret_valid,
    input  wire         core_ret_ready,
    output wire [255:0] core_ret_data,
    output wire         core_start_valid,
    input  wire         core_start_ready,
    output wire [63:0]  core_start_token,
    input  wire         core_done_valid,
    output wire         core_done_ready,
    input  wire [63:0]  core_done_token,
    // requests to the banks
    output reg          pwr_valid,
    output reg  [2:0]   pwr_bank,
    output reg  [26:0]  pwr_req,
    output reg  [255:0] pwr_data,
    output reg          pwr_next_valid,
    output reg  [2:0]   pwr_next_bank,
    input  wire         pwr_grant,        // late, from the top's registered write grant
    output reg          prd_valid,
    output reg  [2:0]   prd_bank,
    output reg  [26:0]  prd_req,
    input  wire         pret_valid,
    input  wire [2:0]   pret_tag,
    input  wire [255:0] pret_data,
    input  wire [5:0]   pack,
    // tokens
    input  wire         tok_start_valid,
    input  wire [63:0]  tok_start_token,
    output wire         tok_done_valid,
    output wire [63:0]  tok_done_token,
    output reg          tok_progress,
    output reg          error,
    output wire         busy
);

localparam DEPTH = OUTSTANDING;
localparam [3:0] LIMIT = OUTSTANDING[3:0];

// TOKENS AND ACTIVE ROW
wire        active_valid;
wire [11:0] active_row;
wire [11:0] active_row_above;
wire        active_depends;
wire        reads_allowed;
wire        release_pending;
wire        release_start;
wire [11:0] release_row;
wire        release_taken;
wire        done_error;
wire        requests_drained;

rde_token_relay u_token_relay (
    .clk              (clk),
    .reset            (reset),
    .tok_start_valid  (tok_start_valid),
    .tok_start_token  (tok_start_token),
    .core_start_valid (core_start_valid),
    .core_start_ready (core_start_ready),
    .core_start_token (core_start_token),
    .core_done_valid  (core_done_valid),
    .core_done_ready  (core_done_ready),
    .core_done_token  (core_done_token),
    .requests_drained (requests_drained),
    .tok_done_valid   (tok_done_valid),
    .tok_done_token   (tok_done_token),
    .active_valid     (active_valid),
    .active_row       (active_row),
    .active_row_above (active_row_above),
    .active_depends   (active_depends),
    .reads_allowed    (reads_allowed),
    .release_pending  (release_pending),
    .release_start    (release_start),
    .release_row      (release_row),
    .release_taken    (release_taken),
    .done_error       (done_error)
);

// WRITE LANDING
wire         write_accept;
wire         write_head_valid;
wire [282:0] write_head;
wire [1:0]   write_buffer_count;
wire         write_pop;

assign write_accept = core_wr_valid && core_wr_ready;

rde_link_buffer #(.WIDTH(283)) u_write_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_enable(scan_enable),
    .push       (write_accept),
    .push_data  ({core_wr_header, core_wr_data}),
    .pop        (write_pop),
    .head_valid (write_head_valid),
    .head_data  (write_head),
    .count      (write_buffer_count)
);

// WRITE ISSUE
wire        write_error;
wire [2:0]  write_bank;
wire [23:0] write_request;
wire        write_column_end;
wire        write_issue;
wire        write_drop;
wire        pwr_load;
wire        next_load;

rde_port_checker u_write_checker (
    .header          (write_head[282:256]),
    .context_bank    (tile_id),
    .width           (width),
    .active_valid    (active_valid),
    .expected_row    (active_row),
    .context_allowed (1'b1),
    .error           (write_error),
    .bank            (write_bank),
    .request         (write_request),
    .column_end      (write_column_end)
);

// A checked write goes from the landing buffer to the announced register S
// and then to the output register O. The top predicts O from O, S and its
// own grant, so O loads S only when granted or empty, and S loads whenever
// it is empty or hands over.
assign pwr_load = pwr_grant || !pwr_full;
assign next_load = pwr_load || !pwr_next_valid;
assign write_drop = write_head_valid && write_error;
assign write_issue = write_head_valid && !write_error && next_load;
assign write_pop = write_drop || write_issue;

// pwr_full copies pwr_valid for the load enable, which keeps the output
// flop's load small.
reg pwr_full;

always @(posedge clk) begin
    if (reset) begin
        pwr_valid <= 1'b0;
        pwr_full <= 1'b0;
        pwr_next_valid <= 1'b0;
    end else begin
        if (pwr_load) begin
            pwr_valid <= pwr_next_valid;
            pwr_full <= pwr_next_valid;
        end
        if (next_load) begin
            pwr_next_valid <= write_issue;
        end
    end
end

// S and O hold with enable muxes, not clock gates, because the grant arrives
// too late for a gate's enable.
reg [26:0]  pwr_next_req;
reg [255:0] pwr_next_data;
reg         pwr_next_column_end;
reg         pwr_column_end;

always @(posedge clk) begin
    if (write_issue) begin
        pwr_next_bank <= write_bank;
        pwr_next_req <= {3'd0, write_request};
        pwr_next_data <= write_head[255:0];
        pwr_next_column_end <= write_column_end;
    end
end

always @(posedge clk) begin
    if (pwr_load) begin
        pwr_bank <= pwr_next_bank;
        pwr_req <= pwr_next_req;
        pwr_data <= pwr_next_data;
        pwr_column_end <= pwr_next_column_end;
    end
end

// WRITE CREDIT
// Writes count from acceptance until the bank acknowledges their grant.
reg  [5:0] pack_landed;
reg  [3:0] writes_open;
reg  [2:0] acks;
wire [3:0] writes_open_next;
integer a;

always @* begin
    acks = 3'd0;
    for (a = 0; a < 6; a = a + 1) begin
        acks = acks + {2'd0, pack_landed[a]};
    end
end

// Both outcomes of the write valid are prepared from registered state, so
// the valid only selects between them.
wire [3:0] writes_kept;
wire [3:0] writes_added;
wire [1:0] write_buffer_kept;
wire [1:0] write_buffer_added;
wire       write_ready_kept;
wire       write_ready_added;

assign writes_kept = writes_open - {3'd0, write_drop} - {1'b0, acks};
assign writes_added = writes_kept + 4'd1;
assign write_buffer_kept = write_buffer_count - {1'b0, write_pop};
assign write_buffer_added = write_buffer_kept + 2'd1;
assign write_ready_kept = (writes_kept < LIMIT) && (write_buffer_kept != 2'd2);
assign write_ready_added = (writes_added < LIMIT) && (write_buffer_added != 2'd2);
assign writes_open_next = write_accept ? writes_added : writes_kept;

always @(posedge clk) begin
    if (reset) begin
        pack_landed <= 6'd0;
        writes_open <= 4'd0;
        core_wr_ready <= 1'b0;
    end else begin
        pack_landed <= pack;
        writes_open <= writes_open_next;
        core_wr_ready <= write_accept ? write_ready_added : write_ready_kept;
    end
end

// COLUMN PROGRESS
// Acks from one bank come back in the order the writes left the port, so a
// flag per write tells which ack completes a column. Flags are taken from a
// copy of the output register one cycle after the grant, which keeps them
// off the grant path. The ack comes three cycles later at the earliest.
wire [5:0] column_done;
reg  [2:0] progress_count;
reg  [2:0] columns_done;
reg        pwr_handover;
reg  [2:0] pwr_handover_bank;
reg        pwr_handover_column_end;

always @(posedge clk) begin
    if (reset) begin
        pwr_handover <= 1'b0;
    end else begin
        pwr_handover <= pwr_grant;
    end
end

always @(posedge clk) begin
    pwr_handover_bank <= pwr_bank;
    pwr_handover_column_end <= pwr_column_end;
end

genvar k;
generate
for (k = 0; k < 6; k = k + 1) begin : g_bank_flags
    reg [DEPTH-1:0] column_end_flag;
    reg [DEPTH-1:0] flag_write;      // one-hot
    reg [DEPTH-1:0] flag_read;       // one-hot
    wire            handover_here;
    integer         f;

    assign handover_here = pwr_handover && (pwr_handover_bank == k);
    assign column_done[k] = pack_landed[k] && ((column_end_flag & flag_read) != {DEPTH{1'b0}});

    always @(posedge clk) begin
        for (f = 0; f < DEPTH; f = f + 1) begin
            if (handover_here && flag_write[f]) begin
                column_end_flag[f] <= pwr_handover_column_end;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            flag_write <= {{(DEPTH-1){1'b0}}, 1'b1};
            flag_read <= {{(DEPTH-1){1'b0}}, 1'b1};
        end else begin
            if (handover_here) begin
                flag_write <= {flag_write[DEPTH-2:0], flag_write[DEPTH-1]};
            end
            if (pack_landed[k]) begin
                flag_read <= {flag_read[DEPTH-2:0], flag_read[DEPTH-1]};
            end
        end
    end
end
endgenerate

integer b;
always @* begin
    columns_done = 3'd0;
    for (b = 0; b < 6; b = b + 1) begin
        columns_done = columns_done + {2'd0, column_done[b]};
    end
end

always @(posedge clk) begin
    if (reset) begin
        progress_count <= 3'd0;
        tok_progress <= 1'b0;
    end else begin
        progress_count <= progress_count + columns_done - {2'd0, progress_count != 3'd0};
        tok_progress <= (progress_count != 3'd0);
    end
end

// READ ISSUE
// A read is checked, mapped and given its reorder tag in the cycle it is
// accepted, and goes straight into the read request register. Every term of
// the check that depends on the active row comes from a register, so the
// header meets one row compare and the field checks. A pending
// context release takes that register ahead of the reads of the new row,
// and the read ready stays low while it waits.
wire        read_accept;
wire        read_error;
wire [2:0]  read_bank;
wire [23:0] read_request;
wire        read_issue;
wire        read_fail;
wire        release_issue;
wire [2:0]  allocate_tag;
wire [2:0]  bank_above;
wire        table_full;

assign read_accept = core_rd_valid && core_rd_ready;

rde_port_checker u_read_checker (
    .header          (core_rd_addr),
    .context_bank    (bank_above),
    .width           (width),
    .active_valid    (reads_allowed),
    .expected_row    (active_row_above),
    .context_allowed (active_depends),
    .error           (read_error),
    .bank            (read_bank),
    .request         (read_request),
    .column_end      ()
);

assign release_issue = release_pending && !table_full;
assign release_taken = release_issue;
assign read_fail = read_accept && read_error;
assign read_issue = read_accept && !read_error;
assign bank_above = (tile_id == 3'd0) ? 3'd5 : tile_id - 3'd1;

// A failed read sets its zero flag and the error flag a cycle later, so the
// check reaches only prd_valid and this register in the acceptance cycle.
reg read_failed;

always @(posedge clk) begin
    if (reset) begin
        read_failed <= 1'b0;
    end else begin
        read_failed <= read_fail;
    end
end

// The read link has no backpressure: a port holds at most OUTSTANDING reads
// and each bank queues that many for every port, so prd_valid is a one-cycle
// pulse per request.
always @(posedge clk) begin
    if (reset) begin
        prd_valid <= 1'b0;
    end else begin
        prd_valid <= read_issue || release_issue;
    end
end

// The gate enable leaves out the check, which keeps it off the core input
// path. A failing read loads the register with prd_valid low.
wire prd_clk;

rde_clock_gate u_prd_gate (
    .clk        (clk),
    .enable     (read_accept || release_issue),
    .test_enable(scan_enable),
    .gated_clk  (prd_clk)
);

always @(posedge prd_clk) begin
    if (release_pending) begin
        prd_bank <= bank_above;
        prd_req <= {allocate_tag, 5'd0, 5'd0, release_row, 2'd2};
    end else begin
        prd_bank <= read_bank;
        prd_req <= {allocate_tag, read_request};
    end
end

// REORDER TABLE
wire entry_free;
wire table_busy;

rde_reorder_table #(.DEPTH(DEPTH)) u_reorder_table (
    .clk             (clk),
    .reset           (reset),
    .scan_enable     (scan_enable),
    .allocate        (read_accept || release_issue),
    .zero_last       (read_failed),
    .allocate_release(release_issue),
    .allocate_tag    (allocate_tag),
    .pret_valid      (pret_valid),
    .pret_tag        (pret_tag),
    .pret_data       (pret_data),
    .ret_valid       (core_ret_valid),
    .ret_ready       (core_ret_ready),
    .ret_data        (core_ret_data),
    .entry_free      (entry_free),
    .full            (table_full),
    .busy            (table_busy)
);

// READ CREDIT
// Reads and releases count from acceptance until their entry frees. An entry
// that frees at this edge already counts for the ready of the next cycle.
// A release counts from its start token and holds the ready low until it
// has taken the request register.
reg  [3:0] reads_open;
wire [3:0] reads_open_next;
wire       release_pending_next;

// The three counts that an acceptance and a freed entry can leave are
// prepared from registered state, and the read valid and return ready only
// select one. An entry frees only while one is busy, so the count below
// the kept one is never taken from zero.
wire [3:0] reads_kept;
wire [3:0] reads_added;
wire [3:0] reads_freed;
wire       read_ready_kept;
wire       read_ready_added;
wire       read_ready_freed;
wire       read_ready_next;

assign reads_kept = reads_open + {3'd0, release_start};
assign reads_added = reads_kept + 4'd1;
assign reads_freed = reads_kept - 4'd1;
assign release_pending_next = release_start || (release_pending && !release_issue);
assign read_ready_kept = (reads_kept < LIMIT) && !release_pending_next;
assign read_ready_added = (reads_added < LIMIT) && !release_pending_next;
assign read_ready_freed = (reads_freed < LIMIT) && !release_pending_next;
assign reads_open_next = (read_accept == entry_free) ? reads_kept : read_accept ? reads_added : reads_freed;
assign read_ready_next = (read_accept == entry_free) ? read_ready_kept : read_accept ? read_ready_added : read_ready_freed;

always @(posedge clk) begin
    if (reset) begin
        reads_open <= 4'd0;
        core_rd_ready <= 1'b0;
    end else begin
        reads_open <= reads_open_next;
        core_rd_ready <= read_ready_next;
    end
end

// ERROR AND STATUS
// A done token is checked only once the row's context release has left, so
// that the dispatcher cannot hand this port its next row, and a new release,
// while the release still waits for a reorder entry.
assign requests_drained = !write_head_valid && !release_pending;

always @(posedge clk) begin
    if (reset) begin
        error <= 1'b0;
    end else if (write_drop || read_failed || done_error) begin
        error <= 1'b1;
    end else if (clear_error) begin
        error <= 1'b0;
    end
end

assign busy = active_valid || core_start_valid || release_pending || write_head_valid ||
              pwr_full || pwr_next_valid || prd_valid || (writes_open != 4'd0) || table_busy || (progress_count != 3'd0) || tok_progress;

// CHECKS
`ifndef SYNTHESIS
// Checks wait until reset has acted, because the state is unknown before.
// reset comes through unreset registers in the top and the tile, so from an
// unknown start it can read high for up to four cycles and then low again
// before the real reset. Reset counts as seen once it has been high for
// eight cycles in a row, the shortest core reset that the interface allows.
reg       reset_seen;
reg [3:0] reset_cycles;

initial begin
    reset_seen = 1'b0;
    reset_cycles = 4'd0;
end

always @(posedge clk) begin
    if (!reset) begin
        reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset && reset_cycles >= 4'd7) begin
        reset_seen <= 1'b1;
    end
end

always @(posedge clk) begin
    if (reset_seen && !reset) begin
        assert (writes_open <= LIMIT);
        assert (reads_open <= LIMIT + 4'd1);
        assert (!(write_accept && write_buffer_count == 2'd2));
        assert (!(read_accept && release_issue));
        assert (!(pwr_grant && !pwr_valid));
        assert (pwr_full == pwr_valid);
        assert (!(!$past(reset) && $past(pwr_valid && !pwr_grant) &&
                  ({pwr_valid, pwr_bank, pwr_req, pwr_data} != $past({pwr_valid, pwr_bank, pwr_req, pwr_data}))));
    end
end
`endif

endmodule
