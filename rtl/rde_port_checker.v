// Request check against the active row and the bank and slot address map.
module rde_port_checker (
    input  wire [26:0] header,
    input  wire [2:0]  context_bank,
    input  wire [7:0]  width,
    input  wire        active_valid,
    input  wire [11:0] expected_row,
    input  wire        row_refused,     // a first row reads nothing
    input  wire        context_allowed,
    output wire        error,
    output wire [2:0]  bank,
    output wire [23:0] request,         // kind, row, slot, word
    output wire        column_end       // border word 14
);

wire [1:0]  kind;
wire [11:0] row;
wire [7:0]  column;
wire [4:0]  word;
assign kind = header[1:0];
assign row = header[13:2];
assign column = header[21:14];
assign word = header[26:22];

// CHECKS
wire bad_kind;
wire bad_row;
wire bad_border;
wire bad_context;

assign bad_kind = kind[1];
assign bad_row = (row != expected_row) || row_refused;
assign bad_border = (kind == 2'd0) && ((column >= width) || (word > 5'd18));
assign bad_context = (kind == 2'd1) && ((word > 5'd7) || !context_allowed);
assign error = bad_kind || !active_valid || bad_row || bad_border || bad_context;

// ADDRESS MAP
// Column pairs go round the six banks, so a bank holds 15 pairs of slots.
// The map is a table rather than a division, which keeps it shallow on the
// read path from the core pins. Columns from 180 up fail the width check,
// so their bank and slot do not matter.
wire [6:0] column_pair;
wire [4:0] slot;
wire [2:0] pair_bank;
wire [3:0] pair_index;
wire [6:0] pair_map [0:127];

assign column_pair = column[7:1];

genvar p;
generate
for (p = 0; p < 128; p = p + 1) begin : g_pair
    localparam integer INDEX = (p < 90) ? p / 6 : 0;
    localparam integer BANK = (p < 90) ? p % 6 : 0;
    assign pair_map[p] = {INDEX[3:0], BANK[2:0]};
end
endgenerate

assign {pair_index, pair_bank} = pair_map[column_pair];
assign slot = {pair_index, column[0]};
assign bank = (kind == 2'd0) ? pair_bank : context_bank;
assign request = {word, (kind == 2'd0) ? slot : 5'd0, row, kind};
assign column_end = (kind == 2'd0) && (word == 5'd14);

endmodule
