// Round-robin arbiter for one crossbar link.
module rde_link_arbiter #(
    parameter REQUESTERS = 6
) (
    input  wire                  clk_core,
    input  wire                  run,
    input  wire [REQUESTERS-1:0] request,
    input  wire                  advance,
    output wire [REQUESTERS-1:0] grant
);

    // STATE
    // Bit i is set when requester i ranks above the last winner.
    reg [REQUESTERS-1:0] priority_mask;

    // GRANT
    wire [REQUESTERS-1:0] masked_request = request & priority_mask;
    wire                  use_masked     = |masked_request;
    wire [REQUESTERS-1:0] candidates     = use_masked ? masked_request : request;

    reg [REQUESTERS-1:0] lowest;
    reg [REQUESTERS-1:0] below;
    integer i;

    always @(*) begin
        below[0] = 1'b0;
        for (i = 1; i < REQUESTERS; i = i + 1) begin
            below[i] = below[i-1] | candidates[i-1];
        end
        for (i = 0; i < REQUESTERS; i = i + 1) begin
            lowest[i] = candidates[i] & ~below[i];
        end
    end

    assign grant = lowest;

    // UPDATE
    reg [REQUESTERS-1:0] mask_next;

    always @(*) begin
        mask_next[0] = 1'b0;
        for (i = 1; i < REQUESTERS; i = i + 1) begin
            mask_next[i] = mask_next[i-1] | lowest[i-1];
        end
    end

    always @(posedge clk_core) begin
        if (!run) begin
            priority_mask <= {REQUESTERS{1'b0}};
        end else if (advance && (|request)) begin
            priority_mask <= mask_next;
        end
    end

endmodule
