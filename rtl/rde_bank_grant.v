// Bank grant: one read and one write per cycle, round robin between ports, on different SRAMs.
module rde_bank_grant (
    input  wire        clk,
    input  wire        reset,
    input  wire [5:0]  read_request,          // queued heads, registered eligibility
    input  wire [5:0]  read_input,            // the port whose read waits in the input register
    input  wire [1:0]  read_input_group,
    input  wire        read_input_eligible,   // late, from the lookup of the input register
    input  wire [11:0] read_group,
    input  wire [5:0]  write_request,
    input  wire [11:0] write_group,
    output wire [5:0]  read_grant_without,
    output wire [5:0]  read_grant_with,
    output wire [5:0]  write_grant_without,
    output wire [5:0]  write_grant_with,
    output wire [5:0]  read_grant,
    output wire [5:0]  write_grant
);

reg [5:0] read_last;
reg [5:0] write_last;

// READ, WITHOUT AND WITH THE INPUT REGISTER
rde_round_robin u_read_without (
    .request(read_request),
    .last   (read_last),
    .grant  (read_grant_without)
);

rde_round_robin u_read_with (
    .request(read_request | read_input),
    .last   (read_last),
    .grant  (read_grant_with)
);

reg [1:0] group_without;
reg [1:0] group_with;
integer p;
always @* begin
    group_without = 2'd3;
    group_with = 2'd3;
    for (p = 0; p < 6; p = p + 1) begin
        if (read_grant_without[p]) begin
            group_without = read_group[p*2 +: 2];
        end
        if (read_grant_with[p]) begin
            group_with = read_input[p] ? read_input_group : read_group[p*2 +: 2];
        end
    end
end

// WRITE, ONE CHOICE PER READ GROUP
reg [5:0] write_in_group0;
reg [5:0] write_in_group1;
reg [5:0] write_in_group2;
integer q;
always @* begin
    for (q = 0; q < 6; q = q + 1) begin
        write_in_group0[q] = (write_group[q*2 +: 2] == 2'd0);
        write_in_group1[q] = (write_group[q*2 +: 2] == 2'd1);
        write_in_group2[q] = (write_group[q*2 +: 2] == 2'd2);
    end
end

wire [5:0] write_free;
wire [5:0] write_not0;
wire [5:0] write_not1;
wire [5:0] write_not2;

rde_round_robin u_write_free (
    .request(write_request),
    .last   (write_last),
    .grant  (write_free)
);

rde_round_robin u_write_not0 (
    .request(write_request & ~write_in_group0),
    .last   (write_last),
    .grant  (write_not0)
);

rde_round_robin u_write_not1 (
    .request(write_request & ~write_in_group1),
    .last   (write_last),
    .grant  (write_not1)
);

rde_round_robin u_write_not2 (
    .request(write_request & ~write_in_group2),
    .last   (write_last),
    .grant  (write_not2)
);

function [5:0] write_beside;
    input [1:0] group;
    input [5:0] free;
    input [5:0] not0;
    input [5:0] not1;
    input [5:0] not2;
    begin
        case (group)
            2'd0:    write_beside = not0;
            2'd1:    write_beside = not1;
            2'd2:    write_beside = not2;
            default: write_beside = free;
        endcase
    end
endfunction

assign write_grant_without = write_beside(group_without, write_free, write_not0, write_not1, write_not2);
assign write_grant_with = write_beside(group_with, write_free, write_not0, write_not1, write_not2);

// LATE SELECT
assign read_grant = read_input_eligible ? read_grant_with : read_grant_without;
assign write_grant = read_input_eligible ? write_grant_with : write_grant_without;

// POINTERS
always @(posedge clk) begin
    if (reset) begin
        read_last <= 6'b100000;
        write_last <= 6'b100000;
    end else begin
        if (read_grant != 6'd0) begin
            read_last <= read_grant;
        end
        if (write_grant != 6'd0) begin
            write_last <= write_grant;
        end
    end
end

// CHECKS
always @(posedge clk) begin
    if (!reset) begin
        assert ((read_grant & (read_grant - 6'd1)) == 6'd0);
        assert ((write_grant & (write_grant - 6'd1)) == 6'd0);
        assert ((read_grant & ~(read_request | read_input)) == 6'd0);
        assert ((write_grant & ~write_request) == 6'd0);
        assert ((read_request & read_input) == 6'd0);
    end
end

endmodule
