// Row tokens: start token to the core, done token to the reorder buffer, and the active row.
module rde_token_relay (
    input  wire        clk,
    input  wire        reset,
    input  wire        tok_start_valid,
    input  wire [63:0] tok_start_token,
    output reg         core_start_valid,
    input  wire        core_start_ready,
    output reg  [63:0] core_start_token,
    input  wire        core_done_valid,
    output reg         core_done_ready,
    input  wire [63:0] core_done_token,
    input  wire        requests_drained,    // no request accepted before the done, and no release, waits
    output reg         tok_done_valid,
    output reg  [63:0] tok_done_token,
    output reg         active_valid,
    output reg  [11:0] active_row,
    output reg  [11:0] active_row_above,
    output reg         active_depends,
    output reg         reads_allowed,       // active and not a first row
    output reg         release_pending,
    output wire        release_start,
    output reg  [11:0] release_row,
    input  wire        release_taken,
    output wire        done_error
);

function [11:0] row_above;
    input [11:0] row;
    begin
        row_above = (row == 12'd0) ? 12'd4079 : row - 12'd1;
    end
endfunction

// START
reg start_new;

always @(posedge clk) begin
    if (reset) begin
        core_start_valid <= 1'b0;
        start_new <= 1'b0;
    end else begin
        start_new <= tok_start_valid;
        if (tok_start_valid) begin
            core_start_valid <= 1'b1;
        end else if (core_start_ready) begin
            core_start_valid <= 1'b0;
        end
    end
end

always @(posedge clk) begin
    if (tok_start_valid) begin
        core_start_token <= tok_start_token;
    end
end

// RELEASE
// A row that does not depend on the row above and is not a first row
// releases the context set of the row above.
assign release_start = start_new && !core_start_token[12] && !core_start_token[13];

always @(posedge clk) begin
    if (reset) begin
        release_pending <= 1'b0;
    end else if (release_start) begin
        release_pending <= 1'b1;
    end else if (release_taken) begin
        release_pending <= 1'b0;
    end
end

always @(posedge clk) begin
    if (start_new) begin
        release_row <= row_above(core_start_token[11:0]);
    end
end

// DONE
reg        done_held;
reg [63:0] done_token;
wire       done_check;
wire       done_match;

assign done_check = done_held && requests_drained;
assign done_match = active_valid && (done_token[11:0] == active_row);
assign done_error = done_check && !done_match;

always @(posedge clk) begin
    if (reset) begin
        done_held <= 1'b0;
        core_done_ready <= 1'b0;
        tok_done_valid <= 1'b0;
    end else begin
        if (core_done_valid && core_done_ready) begin
            done_held <= 1'b1;
        end else if (done_check) begin
            done_held <= 1'b0;
        end
        core_done_ready <= !(done_held && !done_check) && !(core_done_valid && core_done_ready);
        tok_done_valid <= done_check && done_match;
    end
end

// The token register loads whenever it is free, so that its 64 enables
// take a register and not the core's valid pin.
always @(posedge clk) begin
    if (core_done_ready) begin
        done_token <= core_done_token;
    end
end

always @(posedge clk) begin
    if (done_check && done_match) begin
        tok_done_token <= done_token;
    end
end

// ACTIVE ROW
always @(posedge clk) begin
    if (reset) begin
        active_valid <= 1'b0;
        reads_allowed <= 1'b0;
    end else if (core_start_valid && core_start_ready) begin
        active_valid <= 1'b1;
        reads_allowed <= !core_start_token[13];
    end else if (done_check && done_match) begin
        active_valid <= 1'b0;
        reads_allowed <= 1'b0;
    end
end

always @(posedge clk) begin
    if (core_start_valid && core_start_ready) begin
        active_row <= core_start_token[11:0];
        active_row_above <= row_above(core_start_token[11:0]);
        active_depends <= core_start_token[12];
    end
end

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
        assert (!(tok_start_valid && core_start_valid));
        assert (!(start_new && release_pending && !release_taken));
    end
end
`endif

endmodule
