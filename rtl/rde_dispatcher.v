// Row numbering and wavefront hand-out of rows to the six cores.
module rde_dispatcher (
    input  wire        clk_core,
    input  wire        run,
    input  wire        scan_en,

    // ROW STARTS
    // Token bits 15:1 are reserved.
    input  wire        row_start_valid,
    output wire        row_start_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] row_start_token,
    /* verilator lint_on UNUSEDSIGNAL */

    // CONTROL
    input  wire        enable,
    input  wire [7:0]  width,
    input  wire        flush,

    // TILES
    output reg  [5:0]  tok_start_valid,
    output wire [63:0] tok_start_token,
    input  wire [5:0]  tok_progress,
    input  wire [5:0]  tok_done_valid,

    // DISPLAY
    input  wire        display_taken,

    // STATUS
    output wire [11:0] next_row,
    output wire        quiet
);

    localparam [11:0] LAST_ROW = 12'd4079;

    // INPUT REGISTER
    reg         input_full;
    reg  [47:0] input_payload;
    reg         input_depends;
    wire        input_capture = row_start_valid & ~input_full & run;
    wire        input_clock;

    assign row_start_ready = ~input_full & run;

    rde_clock_gate u_input_gate (
        .clk         (clk_core),
        .enable      (input_capture),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    always @(posedge input_clock) begin
        input_payload <= row_start_token[63:16];
        input_depends <= row_start_token[0];
    end

    // TILE EVENTS
    reg [5:0] done_seen;
    reg [5:0] progress_seen;
    reg       display_seen;

    always @(posedge clk_core) begin
        if (!run) begin
            done_seen     <= 6'd0;
            progress_seen <= 6'd0;
            display_seen  <= 1'b0;
        end else begin
            done_seen     <= tok_done_valid;
            progress_seen <= tok_progress;
            display_seen  <= display_taken;
        end
    end

    // ROW STATE
    reg [11:0] row_number;
    reg [5:0]  row_port;       // one-hot core of row_number
    reg [5:0]  above_port;     // one-hot core of the row above
    reg        first_pending;
    reg [5:0]  port_busy;      // row handed out, done not yet seen
    reg [4:0]  rows_out;       // handed out and not displayed
    reg [5:0]  progress_ok;
    reg [1:0]  progress_need;   // min(2, width)

    // DECISION
    // The decision is registered and acted on one cycle later, so that the
    // hand-out reaches the counters from a flop. The input register must
    // refill before the next decision, which is therefore two cycles after a
    // hand-out at the earliest, and state that lags the hand-out by one
    // cycle (progress_ok) is current again by then.
    reg  dispatch;
    wire depends        = input_depends;
    wire port_free      = ~|(port_busy & row_port);
    wire window_open    = ~rows_out[4];
    wire above_done     = ~|(port_busy & above_port);
    wire above_progress = |(progress_ok & above_port);
    wire above_clear    = first_pending | ~depends | above_done | above_progress;
    wire ready          = input_full & enable & port_free & window_open & above_clear & ~dispatch;

    always @(posedge clk_core) begin
        if (!run) begin
            dispatch <= 1'b0;
        end else begin
            dispatch <= ready;
        end
    end

    assign quiet = (rows_out == 5'd0) & ~dispatch & ~(input_full & enable);

    always @(posedge clk_core) begin
        if (!run) begin
            input_full <= 1'b0;
        end else if (input_capture) begin
            input_full <= 1'b1;
        end else if (dispatch) begin
            input_full <= 1'b0;
        end
    end

    // ROW COUNTER
    always @(posedge clk_core) begin
        if (!run) begin
            row_number <= 12'd0;
            row_port   <= 6'b000001;
            above_port <= 6'b100000;
        end else if (dispatch) begin
            row_number <= (row_number == LAST_ROW) ? 12'd0 : row_number + 12'd1;
            row_port   <= {row_port[4:0], row_port[5]};
            above_port <= {above_port[4:0], above_port[5]};
        end
    end

    assign next_row = row_number;

    always @(posedge clk_core) begin
        if (!run) begin
            first_pending <= 1'b1;
        end else if (flush) begin
            first_pending <= 1'b1;
        end else if (dispatch) begin
            first_pending <= 1'b0;
        end
    end

    // START TOKEN
    reg [11:0] start_row;
    reg        start_first;
    reg        start_depends;

    always @(posedge clk_core) begin
        if (!run) begin
            tok_start_valid <= 6'd0;
        end else begin
            tok_start_valid <= row_port & {6{dispatch}};
        end
    end

    always @(posedge clk_core) begin
        if (!run) begin
            start_row     <= 12'd0;
            start_first   <= 1'b0;
            start_depends <= 1'b0;
        end else if (dispatch) begin
            start_row     <= row_number;
            start_first   <= first_pending;
            start_depends <= depends & ~first_pending;
        end
    end

    // The payload is read straight from the input register, which cannot
    // reload before the edge at which the tile takes the token.
    assign tok_start_token = {input_payload, 2'b00, start_first, start_depends, start_row};

    // ROWS OUTSTANDING
    always @(posedge clk_core) begin
        if (!run) begin
            rows_out <= 5'd0;
        end else if (dispatch && !display_seen) begin
            rows_out <= rows_out + 5'd1;
        end else if (display_seen && !dispatch) begin
            rows_out <= rows_out - 5'd1;
        end
    end

    // PORT BUSY
    always @(posedge clk_core) begin
        if (!run) begin
            port_busy <= 6'd0;
        end else begin
            port_busy <= (port_busy & ~done_seen) | (row_port & {6{dispatch}});
        end
    end

    // COLUMN PROGRESS
    // A port reports a column when its word 14 write is granted, which can
    // be after the row's done token. Each port counts the completed columns
    // of its current row and compares them with min(2, WIDTH) of the width
    // as it stands, so a width written while the row is out takes effect at
    // once. At a hand-out, the columns that the previous row still owes
    // under the current width join the pulses owed by earlier rows (at most
    // 15 are kept), and owed pulses are counted off before the new row's.
    // After a reset or a flush the count stands full, because no earlier
    // row of the port owes a column.
    reg [7:0] width_seen;       // local copy for the owed counts

    always @(posedge clk_core) begin
        if (!run) begin
            progress_need <= 2'd0;
            width_seen    <= 8'd0;
        end else begin
            progress_need <= (width > 8'd2) ? 2'd2 : width[1:0];
            width_seen    <= width;
        end
    end

    genvar k;

    generate
        for (k = 0; k < 6; k = k + 1) begin : port
            reg  [3:0] owed;
            reg  [7:0] completed;
            reg  [3:0] left;    // columns still owed by the current row, at most 15
            reg  [7:0] completed_next;
            wire       handout    = dispatch & row_port[k];
            wire       pulse      = progress_seen[k];
            wire [7:0] left_next  = (width_seen > completed_next) ? width_seen - completed_next : 8'd0;
            wire [4:0] owed_sum   = {1'b0, owed} + {1'b0, left};
            wire [4:0] owed_taken = (pulse && (owed_sum != 5'd0)) ? owed_sum - 5'd1 : owed_sum;

            always @* begin
                if (!run || flush) begin
                    completed_next = 8'd255;
                end else if (handout) begin
                    completed_next = 8'd0;
                end else if (pulse && (owed == 4'd0) && (completed != 8'd255)) begin
                    completed_next = completed + 8'd1;
                end else begin
                    completed_next = completed;
                end
            end

            always @(posedge clk_core) begin
                completed <= completed_next;
                left      <= (|left_next[7:4]) ? 4'd15 : left_next[3:0];
                if (!run || flush) begin
                    owed <= 4'd0;
                end else if (handout) begin
                    owed <= owed_taken[4] ? 4'd15 : owed_taken[3:0];
                end else if (pulse && (owed != 4'd0)) begin
                    owed <= owed - 4'd1;
                end
            end

            always @(posedge clk_core) begin
                if (!run) begin
                    progress_ok[k] <= 1'b0;
                end else begin
                    progress_ok[k] <= (completed >= {6'd0, progress_need});
                end
            end
        end
    endgenerate

endmodule
