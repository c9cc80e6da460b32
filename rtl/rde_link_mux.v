// One-hot select of one of six link payloads, as one balanced AND-OR level.
module rde_link_mux #(
    parameter WIDTH = 32
) (
    input  wire [5:0]         select,
    input  wire [6*WIDTH-1:0] data_in,
    output wire [WIDTH-1:0]   data_out
);

    // PAIRS
    // The pairs are kept because synthesis otherwise folds them into a chain
    // of three AO cells, which it sees no reason to avoid before the wires
    // between the tiles exist.
    (* keep *) wire [WIDTH-1:0] pair [0:2];

    genvar k;

    generate
        for (k = 0; k < 3; k = k + 1) begin : pair_select
            assign pair[k] = (data_in[WIDTH*(2*k) +: WIDTH]   & {WIDTH{select[2*k]}}) |
                             (data_in[WIDTH*(2*k+1) +: WIDTH] & {WIDTH{select[2*k+1]}});
        end
    endgenerate

    // OUTPUT
    assign data_out = pair[0] | pair[1] | pair[2];

endmodule
