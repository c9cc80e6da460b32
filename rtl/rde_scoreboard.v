// Row and word count of every border slot and of the context slot of a bank.
module rde_scoreboard (
    input  wire         clk,
    input  wire         reset,
    input  wire         flush,
    input  wire [11:0]  flush_row,
    input  wire [29:0]  write_slot,          // one-hot border slot of a granted write
    input  wire         write_set,           // a granted context write
    input  wire [11:0]  write_row,
    input  wire [4:0]   write_after_count,
    input  wire         read_consume,
    output wire [359:0] border_row,
    output wire [149:0] border_count,
    output wire [29:0]  border_complete,
    output wire         context_valid,
    output wire [11:0]  context_row,
    output wire [3:0]   context_count,
    output wire         context_complete,
    output wire         context_consumed,
    output wire [359:0] stored_row,          // slots without the pending grant
    output wire [29:0]  stored_complete,
    output wire [29:0]  pending_select,
    output wire [11:0]  pending_border_row,
    output wire         pending_complete
);

// PENDING UPDATE
// A grant is written into the slots one cycle later, to keep the update out
// of the grant cycle. Until then the outputs show it through a bypass, so a
// lookup sees every earlier grant.
// Each slot has its own pending flag, so the bypass select leaves a flop.
reg [29:0] pending_slot;
reg        pending_set;
reg [11:0] pending_row;
reg [4:0]  pending_after_count;
reg        pending_consume;

always @(posedge clk) begin
    if (reset || flush) begin
        pending_slot <= 30'd0;
        pending_set <= 1'b0;
        pending_consume <= 1'b0;
    end else begin
        pending_slot <= write_slot;
        pending_set <= write_set;
        pending_consume <= read_consume;
    end
end

always @(posedge clk) begin
    pending_row <= write_row;
    pending_after_count <= write_after_count;
end

// Reset and flush leave every slot holding the row before the restart row complete.
wire [11:0] restart_row;
wire [11:0] held_row;
assign restart_row = reset ? 12'd0 : flush_row;
assign held_row = (restart_row == 12'd0) ? 12'd4079 : restart_row - 12'd1;

// BORDER SLOTS
genvar s;
generate
for (s = 0; s < 30; s = s + 1) begin : g_slot
    reg [11:0] row;
    reg [4:0]  count;
    reg        complete;
    wire       update;

    assign update = pending_slot[s];

    always @(posedge clk) begin
        if (reset || flush) begin
            row <= held_row;
            count <= 5'd19;
            complete <= 1'b1;
        end else if (update) begin
            row <= pending_row;
            count <= pending_after_count;
            complete <= (pending_after_count == 5'd19);
        end
    end

    assign stored_row[s*12 +: 12] = row;
    assign stored_complete[s] = complete;
    assign border_row[s*12 +: 12] = update ? pending_row : row;
    assign border_count[s*5 +: 5] = update ? pending_after_count : count;
    assign border_complete[s] = update ? (pending_after_count == 5'd19) : complete;
end
endgenerate

assign pending_select = pending_slot;
assign pending_border_row = pending_row;
assign pending_complete = (pending_after_count == 5'd19);

// CONTEXT SLOT
reg        set_valid;
reg [11:0] set_row;
reg [3:0]  set_count;
reg        set_complete;
reg        set_consumed;

always @(posedge clk) begin
    if (reset || flush) begin
        set_valid <= 1'b0;
        set_row <= 12'd0;
        set_count <= 4'd0;
        set_complete <= 1'b0;
        set_consumed <= 1'b0;
    end else if (pending_set) begin
        set_valid <= 1'b1;
        set_row <= pending_row;
        set_count <= pending_after_count[3:0];
        set_complete <= (pending_after_count == 5'd8);
        set_consumed <= 1'b0;
    end else if (pending_consume) begin
        set_consumed <= 1'b1;
    end
end

assign context_valid = pending_set || set_valid;
assign context_row = pending_set ? pending_row : set_row;
assign context_count = pending_set ? pending_after_count[3:0] : set_count;
assign context_complete = pending_set ? (pending_after_count == 5'd8) : set_complete;
assign context_consumed = pending_set ? 1'b0 : (pending_consume || set_consumed);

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
        assert (!(write_set && read_consume));
        assert (!(write_set && write_slot != 30'd0));
        assert ((write_slot & (write_slot - 30'd1)) == 30'd0);
        assert (!(write_slot != 30'd0 && write_after_count > 5'd19));
        assert (!(flush && (pending_slot != 30'd0 || pending_set || pending_consume)));
    end
end
`endif

endmodule
