// Request and acknowledge crossing of a register access into the core domain.
module rde_reg_crossing (
    // FABRIC SIDE
    input  wire        clk_fabric,
    input  wire        fabric_run,
    input  wire        fabric_start,
    input  wire        fabric_cancel,
    input  wire [10:0] fabric_word,
    output wire        fabric_idle,
    output wire        fabric_done,
    output wire [32:0] fabric_response,

    // CORE SIDE
    input  wire        clk_core,
    input  wire        core_run,
    output wire        core_command,
    output wire [10:0] core_word,
    input  wire [32:0] core_response
);

    // FABRIC REQUEST
    // The held word has no reset, so a fabric reset in mid-transfer leaves
    // the core side to take the word that was offered, whole.
    reg        request;
    reg [10:0] held_word;
    wire       ack_seen;
    reg        ack;
    reg        armed;
    reg [32:0] response;
    wire       request_seen;

    always @(posedge clk_fabric) begin
        if (fabric_start) begin
            held_word <= fabric_word;
        end
    end

    always @(posedge clk_fabric) begin
        if (!fabric_run) begin
            request <= 1'b0;
        end else if (fabric_start) begin
            request <= 1'b1;
        end else if (fabric_cancel || ack_seen) begin
            request <= 1'b0;
        end
    end

    rde_sync u_ack_sync (
        .clk      (clk_fabric),
        .data_in  (ack),
        .data_out (ack_seen)
    );

    assign fabric_idle     = ~request & ~ack_seen;
    assign fabric_done     = request & ack_seen;
    assign fabric_response = response;

    // CORE ACKNOWLEDGE
    // After a core reset the side is armed only once the request has been
    // seen low, so a request raised before the reset is never applied late.
    rde_sync u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_seen)
    );

    assign core_command = core_run & request_seen & armed;
    assign core_word    = held_word;

    always @(posedge clk_core) begin
        if (!core_run) begin
            ack   <= 1'b0;
            armed <= 1'b0;
        end else if (!request_seen) begin
            ack   <= 1'b0;
            armed <= 1'b1;
        end else if (armed) begin
            ack   <= 1'b1;
            armed <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (core_command) begin
            response <= core_response;
        end
    end

endmodule
