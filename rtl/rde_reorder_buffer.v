// Reorder buffer that returns done tokens in row order for display.
module rde_reorder_buffer (
    input  wire         clk_core,
    input  wire         run,
    input  wire         scan_en,

    // DONE TOKENS
    input  wire [5:0]   tok_done_valid,
    input  wire [383:0] tok_done_token,

    // DISPLAY
    output wire         disp_valid,
    input  wire         disp_ready,
    output wire [63:0]  disp_token,
    output wire         display_taken,

    // STATUS
    output wire         empty
);

    genvar k;
    genvar e;

    // LANDING
    reg  [5:0]  landed_valid;
    wire [63:0] landed_token [0:5];

    always @(posedge clk_core) begin
        if (!run) begin
            landed_valid <= 6'd0;
        end else begin
            landed_valid <= tok_done_valid;
        end
    end

    generate
        for (k = 0; k < 6; k = k + 1) begin : landing
            reg  [63:0] token;
            wire        token_clock;

            rde_clock_gate u_gate (
                .clk         (clk_core),
                .enable      (tok_done_valid[k]),
                .test_enable (scan_en),
                .gated_clk   (token_clock)
            );

            always @(posedge token_clock) begin
                token <= tok_done_token[64*k +: 64];
            end

            assign landed_token[k] = token;
        end
    endgenerate

    // OUTPUT CONTROL
    // An entry leaves the head whenever the skid register is free, so the
    // head and the entries never wait on disp_ready. disp_ready reaches only
    // the two valid bits and the two clock gates, and disp_token comes
    // straight from the output register.
    reg  [15:0] entry_valid;
    reg  [15:0] head;          // one-hot entry of the next row to display
    reg         output_valid;
    reg         skid_valid;
    wire        head_ready   = |(entry_valid & head);
    wire        load         = head_ready & ~skid_valid;
    wire        take         = output_valid & disp_ready & run;
    wire        output_free  = ~output_valid | take;

    assign display_taken = take;
    assign disp_valid    = output_valid & run;

    // ENTRIES
    // Row r goes to core r mod 6 and entry r mod 16, so an entry is only
    // ever written by the three tiles of its own parity.
    wire [63:0] entry_token [0:15];
    wire [15:0] entry_write;

    generate
        for (e = 0; e < 16; e = e + 1) begin : entry
            wire [2:0] match;
            reg  [63:0] token;
            wire        token_clock;

            assign match[0] = landed_valid[(e % 2) + 0] & (landed_token[(e % 2) + 0][3:0] == e);
            assign match[1] = landed_valid[(e % 2) + 2] & (landed_token[(e % 2) + 2][3:0] == e);
            assign match[2] = landed_valid[(e % 2) + 4] & (landed_token[(e % 2) + 4][3:0] == e);
            assign entry_write[e] = |match;

            rde_clock_gate u_gate (
                .clk         (clk_core),
                .enable      (entry_write[e]),
                .test_enable (scan_en),
                .gated_clk   (token_clock)
            );

            always @(posedge token_clock) begin
                token <= (landed_token[(e % 2) + 0] & {64{match[0]}})
                       | (landed_token[(e % 2) + 2] & {64{match[1]}})
                       | (landed_token[(e % 2) + 4] & {64{match[2]}});
            end

            assign entry_token[e] = token;
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!run) begin
            entry_valid <= 16'd0;
        end else begin
            entry_valid <= (entry_valid & ~(head & {16{load}})) | entry_write;
        end
    end

    // HEAD
    always @(posedge clk_core) begin
        if (!run) begin
            head <= 16'd1;
        end else if (load) begin
            head <= {head[14:0], head[15]};
        end
    end

    // HEAD TOKEN
    reg [63:0] head_token;
    integer i;

    always @(*) begin
        head_token = 64'd0;
        for (i = 0; i < 16; i = i + 1) begin
            head_token = head_token | (entry_token[i] & {64{head[i]}});
        end
    end

    // OUTPUT REGISTERS
    reg  [63:0] skid_token;
    reg  [63:0] output_token;
    wire        skid_clock;
    wire        output_clock;

    rde_clock_gate u_skid_gate (
        .clk         (clk_core),
        .enable      (load & ~output_free),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_token <= head_token;
    end

    rde_clock_gate u_output_gate (
        .clk         (clk_core),
        .enable      (output_free & (skid_valid | load)),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        output_token <= skid_valid ? skid_token : head_token;
    end

    always @(posedge clk_core) begin
        if (!run) begin
            output_valid <= 1'b0;
            skid_valid   <= 1'b0;
        end else begin
            output_valid <= ~output_free | skid_valid | load;
            skid_valid   <= (skid_valid & ~output_free) | (load & ~output_free);
        end
    end

    assign disp_token = output_token;
    assign empty      = ~|entry_valid & ~output_valid & ~skid_valid & ~|landed_valid;

endmodule
