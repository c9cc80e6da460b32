// Core-domain control registers behind the register crossing.
module rde_core_control (
    input  wire        clk_core,
    input  wire        run,

    // CROSSING
    input  wire        command,
    input  wire [10:0] command_word,
    output wire [32:0] response,

    // STATUS
    input  wire        idle_now,
    input  wire [5:0]  port_error,
    input  wire [11:0] next_row,

    // CONTROL
    output reg         enable,
    output reg  [7:0]  width,
    output reg         flush,
    output reg         clear_error
);

    localparam [1:0] INDEX_CTRL   = 2'd0;
    localparam [1:0] INDEX_WIDTH  = 2'd1;
    localparam [1:0] INDEX_CMD    = 2'd2;
    localparam [1:0] INDEX_STATUS = 2'd3;

    localparam [7:0] WIDTH_DEFAULT = 8'd180;

    // IDLE
    reg idle;

    always @(posedge clk_core) begin
        if (!run) begin
            idle <= 1'b0;
        end else begin
            idle <= idle_now;
        end
    end

    // COMMAND DECODE
    wire       write = command_word[10];
    wire [1:0] index = command_word[9:8];
    wire [7:0] data  = command_word[7:0];

    wire width_bad  = (data == 8'd0) || (data > WIDTH_DEFAULT);
    // A flush is refused while ENABLE is set, because a row start taken in
    // the cycle before it is applied would be handed out as it acts.
    wire flush_bad  = data[0] & (~idle | enable);
    wire error      = write & (((index == INDEX_WIDTH) & width_bad) | ((index == INDEX_CMD) & flush_bad));
    wire apply      = command & write & ~error;

    // SNAPSHOT
    reg [31:0] snapshot;

    always @(*) begin
        case (index)
            INDEX_CTRL:   snapshot = {31'd0, enable};
            INDEX_WIDTH:  snapshot = {24'd0, width};
            INDEX_STATUS: snapshot = {4'd0, next_row, 2'd0, port_error, 5'd0, idle, 2'd0};
            default:      snapshot = 32'd0;
        endcase
    end

    assign response = {error, write ? 32'd0 : snapshot};

    // REGISTERS
    always @(posedge clk_core) begin
        if (!run) begin
            enable <= 1'b0;
        end else if (apply && (index == INDEX_CTRL)) begin
            enable <= data[0];
        end
    end

    always @(posedge clk_core) begin
        if (!run) begin
            width <= WIDTH_DEFAULT;
        end else if (apply && (index == INDEX_WIDTH)) begin
            width <= data;
        end
    end

    // COMMANDS
    always @(posedge clk_core) begin
        if (!run) begin
            flush       <= 1'b0;
            clear_error <= 1'b0;
        end else begin
            flush       <= apply & (index == INDEX_CMD) & data[0];
            clear_error <= apply & (index == INDEX_CMD) & data[1];
        end
    end

endmodule
