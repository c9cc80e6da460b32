// One-hot select of one of six link payloads.
module rde_link_mux #(
    parameter WIDTH = 32
) (
    input  wire [5:0]         select,
    input  wire [6*WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0]   data_out
);

    integer i;

    always @(*) begin
        data_out = {WIDTH{1'b0}};
        for (i = 0; i < 6; i = i + 1) begin
            data_out = data_out | (data_in[WIDTH*i +: WIDTH] & {WIDTH{select[i]}});
        end
    end

endmodule
