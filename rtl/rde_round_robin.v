// Round-robin choice among six requests, starting after the last winner.
module rde_round_robin (
    input  wire [5:0] request,
    input  wire [5:0] last,      // one-hot last winner
    output wire [5:0] grant      // one-hot, zero when nothing requests
);

wire [5:0] after_last;
wire [5:0] masked;
wire [5:0] first_masked;
wire [5:0] first_any;

assign after_last = ~(last | (last - 6'd1));
assign masked = request & after_last;
assign first_masked = masked & (~masked + 6'd1);
assign first_any = request & (~request + 6'd1);
assign grant = (masked != 6'd0) ? first_masked : first_any;

endmodule
