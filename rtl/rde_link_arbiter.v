// Round-robin arbiter of one crossbar link that registers its grant a cycle ahead.
module rde_link_arbiter #(
    parameter TARGET = 0
) (
    input  wire        clk_core,
    input  wire        run,
    input  wire [5:0]  out_valid,      // source output registers
    input  wire [17:0] out_target,
    input  wire [5:0]  next_valid,     // announced items behind them
    input  wire [17:0] next_target,
    input  wire [5:0]  taken,          // output register taken this cycle
    output reg  [5:0]  grant
);

    // PREDICTED OUTPUT REGISTERS
    // A source loads its announced item when its output is taken or empty,
    // and holds otherwise, so its next output is known a cycle early.
    wire [5:0] request;

    genvar s;

    generate
        for (s = 0; s < 6; s = s + 1) begin : source
            wire holds_target = out_valid[s] & (out_target[3*s +: 3] == TARGET);
            wire next_holds_target = next_valid[s] & (next_target[3*s +: 3] == TARGET);
            wire loads = taken[s] | ~out_valid[s];

            assign request[s] = loads ? next_holds_target : holds_target;
        end
    endgenerate

    // ROUND ROBIN
    // The grant register is the last winner, so the sources above it rank first.
    // An idle cycle clears it, which starves nobody because nobody was waiting.
    reg [5:0] priority_mask;
    reg [5:0] below;
    reg [5:0] winner;
    integer i;

    wire [5:0] masked_request = request & priority_mask;
    wire [5:0] candidates     = (|masked_request) ? masked_request : request;

    always @(*) begin
        priority_mask[0] = 1'b0;
        below[0] = 1'b0;
        for (i = 1; i < 6; i = i + 1) begin
            priority_mask[i] = priority_mask[i-1] | grant[i-1];
            below[i] = below[i-1] | candidates[i-1];
        end
        winner = candidates & ~below;
    end

    // GRANT REGISTER
    always @(posedge clk_core) begin
        if (!run) begin
            grant <= 6'd0;
        end else begin
            grant <= winner;
        end
    end

endmodule
