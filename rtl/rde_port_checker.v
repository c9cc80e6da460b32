// Request check against the active row and the bank and slot address map.
module rde_port_checker (
    input  wire [26:0] header,
    input  wire [2:0]  context_bank,
    input  wire [7:0]  width,
    input  wire        active_valid,
    input  wire [11:0] expected_row,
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
// Kinds 2 and 3 fail, so bit 0 alone tells a border from a context word
// here and in the map below.
wire row_ok;
wire column_ok;
wire border_ok;
wire context_ok;
wire field_ok;

assign row_ok = (row == expected_row);
assign column_ok = (column[7:4] < width[7:4]) || ((column[7:4] == width[7:4]) && (column[3:0] < width[3:0]));
assign border_ok = column_ok && (word <= 5'd18);
assign context_ok = (word <= 5'd7) && context_allowed;
assign field_ok = !kind[1] && (kind[0] ? context_ok : border_ok);
assign error = !(active_valid && row_ok && field_ok);

// ADDRESS MAP
// Column pairs go round the six banks, so a bank holds 15 pairs of slots.
// The bank of pair p is p mod 6. Bit 0 is the pair's own bit 0, and bits
// 2:1 are (p / 2) mod 3, summed one-hot from the 2-bit digits of p / 2.
// Columns from 180 up fail the width check, so their bank and slot do not
// matter.
wire [5:0] pair_half;
wire [2:0] digit_residue [0:2];    // one-hot: 0, 1, 2
wire [2:0] half_residue;           // one-hot
wire [2:0] pair_bank;
wire [3:0] pair_index;
wire [4:0] slot;
wire [3:0] index_map [0:63];

assign pair_half = column[7:2];

genvar d;
generate
for (d = 0; d < 3; d = d + 1) begin : g_digit
    wire [1:0] digit;
    assign digit = pair_half[2*d +: 2];
    assign digit_residue[d] = {digit == 2'd2, digit == 2'd1, (digit == 2'd0) || (digit == 2'd3)};
end
endgenerate

genvar k;
generate
for (k = 0; k < 3; k = k + 1) begin : g_residue
    wire [8:0] terms;
    genvar i;
    genvar j;
    for (i = 0; i < 3; i = i + 1) begin : g_first
        for (j = 0; j < 3; j = j + 1) begin : g_second
            localparam integer LAST = (k + 6 - i - j) % 3;
            assign terms[3*i + j] = digit_residue[0][i] && digit_residue[1][j] && digit_residue[2][LAST];
        end
    end
    assign half_residue[k] = (terms != 9'd0);
end
endgenerate

assign pair_bank = {half_residue[2], half_residue[1], column[1]};

genvar p;
generate
for (p = 0; p < 64; p = p + 1) begin : g_pair
    localparam integer INDEX = p / 3;
    assign index_map[p] = INDEX[3:0];
end
endgenerate

assign pair_index = index_map[pair_half];
assign slot = {pair_index, column[0]};
assign bank = kind[0] ? context_bank : pair_bank;
assign request = {word, kind[0] ? 5'd0 : slot, row, kind};
assign column_end = (kind == 2'd0) && (word == 5'd14);

endmodule
