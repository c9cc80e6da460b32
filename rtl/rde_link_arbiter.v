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
    // The grant register is the last winner, and the sources after it rank
    // first. The ranks depend on that register alone, so they are settled
    // before the requests arrive from the far tiles and leave one AND-OR level
    // behind them. An idle cycle clears the register, which starves nobody
    // because nobody was waiting.
    wire [5:0] winner;

    genvar i;
    genvar j;
    genvar last;

    generate
        for (i = 0; i < 6; i = i + 1) begin : rank
            wire [5:0] above;                  // sources that rank above source i

            for (j = 0; j < 6; j = j + 1) begin : other
                wire [5:0] after_last;         // j ranks above i when bit last wins

                for (last = 0; last < 6; last = last + 1) begin : winner_before
                    assign after_last[last] = ((j + 5 - last) % 6) < ((i + 5 - last) % 6);
                end

                assign above[j] = (|(grant & after_last)) | (~|grant & (j < i));
            end

            assign winner[i] = request[i] & ~|(request & above);
        end
    endgenerate

    // GRANT REGISTER
    always @(posedge clk_core) begin
        if (!run) begin
            grant <= 6'd0;
        end else begin
            grant <= winner;
        end
    end

endmodule
