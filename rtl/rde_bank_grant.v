// Bank grant: one read and one write per cycle, round robin between ports, on different SRAMs.
module rde_bank_grant (
    input  wire        clk,
    input  wire        reset,
    input  wire [5:0]  read_request,          // queued heads, registered eligibility
    input  wire [5:0]  read_input,            // ports whose read waits in their input register
    input  wire [11:0] read_input_group,
    input  wire [5:0]  read_input_eligible,   // late, from the lookups of the input registers
    input  wire [11:0] read_group,
    input  wire [5:0]  write_request,
    input  wire [11:0] write_group,
    output wire [5:0]  read_grant_without,
    output wire [5:0]  read_grant_with,
    output wire [5:0]  read_grant,
    output wire        read_input_won,        // the read comes from an input register
    output wire [5:0]  write_grant
);

reg       [5:0] read_last;
reg       [5:0] write_last;
reg             hold_valid;
reg       [1:0] hold_group;

function [5:0] in_group;
    input [11:0] groups;
    input [1:0]  group;
    integer q;
    begin
        for (q = 0; q < 6; q = q + 1) begin
            in_group[q] = (groups[q*2 +: 2] == group);
        end
    end
endfunction

// WRITE
// The write is chosen first, so it never waits for the input lookup. A read
// that lost its SRAM group to a write holds that group back from the writes
// of the next cycle.
wire [5:0] write_candidates;
wire [1:0] write_winner_group;
wire       write_granted;

assign write_candidates = write_request & ~(in_group(write_group, hold_group) & {6{hold_valid}});

rde_round_robin u_write (
    .request(write_candidates),
    .last   (write_last),
    .grant  (write_grant)
);

reg [1:0] winner_group;
integer p;
always @* begin
    winner_group = 2'd0;
    for (p = 0; p < 6; p = p + 1) begin
        winner_group = winner_group | (write_group[p*2 +: 2] & {2{write_grant[p]}});
    end
end

assign write_granted = (write_grant != 6'd0);
assign write_winner_group = winner_group;

// READ, WITHOUT AND WITH THE INPUT REGISTER
// Reads are arbitrated once for each group that the write may take, beside
// the write arbitration, and the write's group then picks one outcome.
wire [5:0] read_in_group0;
wire [5:0] read_in_group1;
wire [5:0] read_in_group2;
wire [5:0] input_in_group0;
wire [5:0] input_in_group1;
wire [5:0] input_in_group2;
wire [5:0] read_free_without;
wire [5:0] read_free_with;
wire [5:0] read_not0_without;
wire [5:0] read_not0_with;
wire [5:0] read_not1_without;
wire [5:0] read_not1_with;
wire [5:0] read_not2_without;
wire [5:0] read_not2_with;

assign read_in_group0 = in_group(read_group, 2'd0);
assign read_in_group1 = in_group(read_group, 2'd1);
assign read_in_group2 = in_group(read_group, 2'd2);
assign input_in_group0 = in_group(read_input_group, 2'd0);
assign input_in_group1 = in_group(read_input_group, 2'd1);
assign input_in_group2 = in_group(read_input_group, 2'd2);

rde_round_robin u_read_free_without (
    .request(read_request),
    .last   (read_last),
    .grant  (read_free_without)
);

rde_round_robin u_read_free_with (
    .request(read_request | read_input),
    .last   (read_last),
    .grant  (read_free_with)
);

rde_round_robin u_read_not0_without (
    .request(read_request & ~read_in_group0),
    .last   (read_last),
    .grant  (read_not0_without)
);

rde_round_robin u_read_not0_with (
    .request((read_request & ~read_in_group0) | (read_input & ~input_in_group0)),
    .last   (read_last),
    .grant  (read_not0_with)
);

rde_round_robin u_read_not1_without (
    .request(read_request & ~read_in_group1),
    .last   (read_last),
    .grant  (read_not1_without)
);

rde_round_robin u_read_not1_with (
    .request((read_request & ~read_in_group1) | (read_input & ~input_in_group1)),
    .last   (read_last),
    .grant  (read_not1_with)
);

rde_round_robin u_read_not2_without (
    .request(read_request & ~read_in_group2),
    .last   (read_last),
    .grant  (read_not2_without)
);

rde_round_robin u_read_not2_with (
    .request((read_request & ~read_in_group2) | (read_input & ~input_in_group2)),
    .last   (read_last),
    .grant  (read_not2_with)
);

function [5:0] read_beside;
    input       granted;
    input [1:0] group;
    input [5:0] free;
    input [5:0] not0;
    input [5:0] not1;
    input [5:0] not2;
    begin
        if (!granted) begin
            read_beside = free;
        end else begin
            case (group)
                2'd0:    read_beside = not0;
                2'd1:    read_beside = not1;
                default: read_beside = not2;
            endcase
        end
    end
endfunction

assign read_grant_without = read_beside(write_granted, write_winner_group, read_free_without, read_not0_without, read_not1_without, read_not2_without);
assign read_grant_with = read_beside(write_granted, write_winner_group, read_free_with, read_not0_with, read_not1_with, read_not2_with);

// The outcome with the input registers is taken when its winner is an
// input register whose lookup passed. The lookups arrive late and only pick
// one of the two finished outcomes.
assign read_input_won = ((read_grant_with & read_input & read_input_eligible) != 6'd0);
assign read_grant = read_input_won ? read_grant_with : read_grant_without;

// POINTERS
wire [5:0] read_blocked;
wire [5:0] input_blocked;
wire       hold;
assign read_blocked = in_group(read_group, write_winner_group) & {6{write_granted}};
assign input_blocked = in_group(read_input_group, write_winner_group) & {6{write_granted}};
assign hold = ((read_request & read_blocked) != 6'd0) || ((read_input & read_input_eligible & input_blocked) != 6'd0);

always @(posedge clk) begin
    if (reset) begin
        read_last <= 6'b100000;
        write_last <= 6'b100000;
        hold_valid <= 1'b0;
    end else begin
        if (read_grant != 6'd0) begin
            read_last <= read_grant;
        end
        if (write_granted) begin
            write_last <= write_grant;
        end
        hold_valid <= hold;
    end
end

always @(posedge clk) begin
    hold_group <= write_winner_group;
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
        assert ((read_grant & (read_grant - 6'd1)) == 6'd0);
        assert ((write_grant & (write_grant - 6'd1)) == 6'd0);
        assert ((read_grant & ~(read_request | read_input)) == 6'd0);
        assert ((write_grant & ~write_request) == 6'd0);
        assert ((read_request & read_input) == 6'd0);
    end
end
`endif

endmodule
