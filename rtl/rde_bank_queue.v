// Request queue of one source port in a bank, in arrival order.
module rde_bank_queue #(
    parameter DEPTH = 6,
    parameter WIDTH = 30
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_enable,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output reg  [3:0]       count,
    output reg  [DEPTH-1:0] head_select,     // one-hot head entry
    output reg  [DEPTH-1:0] tail_select,     // one-hot next free entry
    output wire [WIDTH-1:0] head_data,
    output wire [WIDTH-1:0] next_data,       // entry behind the head
    output wire [18:0]      last_data        // kind, row and slot of the entry pushed last
);

localparam [3:0] FULL = DEPTH[3:0];

wire [WIDTH*DEPTH-1:0] entries;
wire [DEPTH-1:0] next_select;
wire [DEPTH-1:0] last_select;

assign next_select = {head_select[DEPTH-2:0], head_select[DEPTH-1]};
assign last_select = {tail_select[0], tail_select[DEPTH-1:1]};

// ENTRIES
genvar e;
generate
for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
    wire entry_clk;
    reg [WIDTH-1:0] data;

    rde_clock_gate u_gate (
        .clk        (clk),
        .enable     (push && tail_select[e]),
        .test_enable(scan_enable),
        .gated_clk  (entry_clk)
    );

    always @(posedge entry_clk) begin
        data <= push_data;
    end

    assign entries[e*WIDTH +: WIDTH] = data;
end
endgenerate

// HEAD MUXES
reg [WIDTH-1:0] head_mux;
reg [WIDTH-1:0] next_mux;
reg [18:0]      last_mux;
integer i;
always @* begin
    head_mux = {WIDTH{1'b0}};
    next_mux = {WIDTH{1'b0}};
    last_mux = 19'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
        head_mux = head_mux | (entries[i*WIDTH +: WIDTH] & {WIDTH{head_select[i]}});
        next_mux = next_mux | (entries[i*WIDTH +: WIDTH] & {WIDTH{next_select[i]}});
        last_mux = last_mux | (entries[i*WIDTH +: 19] & {19{last_select[i]}});
    end
end

assign head_data = head_mux;
assign next_data = next_mux;
assign last_data = last_mux;

// POINTERS
always @(posedge clk) begin
    if (reset) begin
        head_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        tail_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        count <= 4'd0;
    end else begin
        if (push) begin
            tail_select <= {tail_select[DEPTH-2:0], tail_select[DEPTH-1]};
        end
        if (pop) begin
            head_select <= next_select;
        end
        count <= count + {3'd0, push} - {3'd0, pop};
    end
end

// CHECKS
`ifndef SYNTHESIS
// Checks wait until reset has acted, because the state is unknown before.
// reset comes through unreset registers in the top and the tile, so from an
// unknown start it can read high for up to four cycles and then low again
// before the real reset. Reset counts as seen once it has been high for
// eight cycles in a row, the shortest core reset that the interface allows.
reg       reset_seen;
reg [3:0] reset_cycles;

initial begin
    reset_seen = 1'b0;
    reset_cycles = 4'd0;
end

always @(posedge clk) begin
    if (!reset) begin
        reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
        reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset && reset_cycles >= 4'd7) begin
        reset_seen <= 1'b1;
    end
end

always @(posedge clk) begin
    if (reset_seen && !reset) begin
        assert (!(push && !pop && count == FULL));
        assert (!(pop && !push && count == 4'd0));
    end
end
`endif

endmodule
