// Read eligibility of the bank input register, comparing every slot at once.
module rde_read_match (
    input  wire [1:0]   kind,
    input  wire [11:0]  row,
    input  wire [4:0]   slot,
    input  wire [359:0] stored_row,
    input  wire [29:0]  stored_complete,
    input  wire [29:0]  pending_select,
    input  wire [11:0]  pending_row,
    input  wire         pending_complete,
    input  wire         context_valid,
    input  wire [11:0]  context_row,
    input  wire         context_complete,
    input  wire         context_consumed,
    output wire         eligible
);

// The row compare of each slot runs beside the slot decode, and the grant
// of the last cycle, not yet in the slots, is compared on its own. This keeps
// the grant cycle short for a read that finds its queue empty.
wire       pending_hit;
reg [29:0] slot_hit;
integer s;

assign pending_hit = pending_complete && (pending_row == row);

always @* begin
    for (s = 0; s < 30; s = s + 1) begin
        slot_hit[s] = (slot == s[4:0]) && (pending_select[s] ? pending_hit : (stored_complete[s] && (stored_row[s*12 +: 12] == row)));
    end
end

wire border_eligible;
wire context_eligible;
assign border_eligible = (slot_hit != 30'd0);
assign context_eligible = context_valid && !context_consumed && context_complete && (context_row == row);
assign eligible = (kind == 2'd0) ? border_eligible : context_eligible;

endmodule
