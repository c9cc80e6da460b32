// Bank decode of one port's read request, broadcast to all six banks.
module rde_read_decode (
    input  wire       prd_valid,
    input  wire [2:0] prd_bank,
    output wire [5:0] bank_valid
);

    genvar b;

    generate
        for (b = 0; b < 6; b = b + 1) begin : bank
            assign bank_valid[b] = prd_valid & (prd_bank == b);
        end
    endgenerate

endmodule
