// Scoreboard lookup of one request: eligibility and the count after its grant.
module rde_slot_lookup (
    input  wire [1:0]   kind,
    input  wire [11:0]  row,
    input  wire [4:0]   slot,
    input  wire [359:0] border_row,
    input  wire [149:0] border_count,
    input  wire [29:0]  border_complete,
    input  wire         context_valid,
    input  wire [11:0]  context_row,
    input  wire [3:0]   context_count,
    input  wire         context_complete,
    input  wire         context_consumed,
    output wire         read_eligible,
    output wire         write_eligible,
    output wire [4:0]   after_count      // words written once a write is granted
);

// SLOT SELECT
reg [29:0] slot_select;
reg [11:0] slot_row;
reg [4:0]  slot_count;
reg        slot_complete;
integer s;
always @* begin
    slot_row = 12'd0;
    slot_count = 5'd0;
    slot_complete = 1'b0;
    for (s = 0; s < 30; s = s + 1) begin
        slot_select[s] = (slot == s[4:0]);
        slot_row = slot_row | (border_row[s*12 +: 12] & {12{slot_select[s]}});
        slot_count = slot_count | (border_count[s*5 +: 5] & {5{slot_select[s]}});
        slot_complete = slot_complete | (border_complete[s] & slot_select[s]);
    end
end

// ROW ABOVE
wire [11:0] row_above;
assign row_above = (row == 12'd0) ? 12'd4079 : row - 12'd1;

// BORDER
wire border_same;
wire border_previous;
assign border_same = (slot_row == row);
assign border_previous = (slot_row == row_above);

// CONTEXT
wire context_same;
wire context_free;
assign context_same = context_valid && !context_consumed && (context_row == row);
assign context_free = !context_valid || context_consumed;

// READ
assign read_eligible = (kind == 2'd0) ? (border_same && slot_complete) : (context_same && context_complete);

// WRITE
wire border_restart;
wire border_more;
wire context_more;
wire restart;

assign border_restart = border_previous && slot_complete;
assign border_more = border_same && !slot_complete;
assign context_more = context_same && !context_complete;
assign write_eligible = (kind == 2'd0) ? (border_restart || border_more) : (context_free || context_more);
assign restart = (kind == 2'd0) ? border_restart : context_free;
assign after_count = restart ? 5'd1 : ((kind == 2'd0) ? slot_count + 5'd1 : {1'b0, context_count} + 5'd1);

endmodule
