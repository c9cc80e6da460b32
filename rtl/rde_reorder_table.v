// Reorder table: read data returns to the core in request order.
module rde_reorder_table #(
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         allocate,
    input  wire         zero_last,          // the read allocated at the last edge failed, returns zeros
    input  wire         allocate_release,   // context release, returns nothing
    output reg  [2:0]   allocate_tag,
    input  wire         pret_valid,
    input  wire [2:0]   pret_tag,
    input  wire [255:0] pret_data,
    output reg          ret_valid,
    input  wire         ret_ready,
    output reg  [255:0] ret_data,
    output wire         entry_free,         // an entry frees at this edge
    output wire         full,
    output wire         busy
);

localparam integer LAST_INDEX = DEPTH - 1;
localparam [2:0] LAST = LAST_INDEX[2:0];

reg  [DEPTH-1:0] entry_busy;
reg  [DEPTH-1:0] entry_ready;
reg  [DEPTH-1:0] entry_zero;
reg  [DEPTH-1:0] entry_release;
reg  [DEPTH-1:0] head_select;       // one-hot
reg  [DEPTH-1:0] allocate_select;   // one-hot, same entry as allocate_tag
reg  [DEPTH-1:0] tag_select;
wire [DEPTH*256-1:0] entry_data;

// LANDING REGISTER
// The return link lands in a plain register. It has no clock gate, because
// pret_valid arrives too late for a gate's enable.
reg         landing_valid;
reg [2:0]   landing_tag;
reg [255:0] landing_data;

always @(posedge clk) begin
    if (reset) begin
        landing_valid <= 1'b0;
    end else begin
        landing_valid <= pret_valid;
    end
end

always @(posedge clk) begin
    landing_tag <= pret_tag;
    landing_data <= pret_data;
end

// DATA ENTRIES
genvar e;
generate
for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
    localparam [2:0] INDEX = e;
    wire      entry_clk;
    reg [255:0] data;

    rde_clock_gate u_gate (
        .clk        (clk),
        .enable     (landing_valid && (landing_tag == INDEX)),
        .test_enable(scan_enable),
        .gated_clk  (entry_clk)
    );

    always @(posedge entry_clk) begin
        data <= landing_data;
    end

    assign entry_data[e*256 +: 256] = data;
end
endgenerate

// HEAD
// A landed word whose entry is the head goes straight to the return
// register, so the landing costs no cycle.
wire landing_head;
wire head_ready;
wire head_release;
wire head_zero;
wire return_free;
wire head_return;
wire head_skip;

integer t;
always @* begin
    for (t = 0; t < DEPTH; t = t + 1) begin
        tag_select[t] = (landing_tag == t[2:0]);
    end
end

assign landing_head = landing_valid && ((tag_select & head_select) != {DEPTH{1'b0}});
assign head_ready = ((entry_busy & entry_ready & head_select) != {DEPTH{1'b0}}) || landing_head;
assign head_release = ((entry_release & head_select) != {DEPTH{1'b0}});
assign head_zero = ((entry_zero & head_select) != {DEPTH{1'b0}});
assign return_free = !ret_valid || ret_ready;
assign head_return = head_ready && !head_release && return_free;
assign head_skip = head_ready && head_release;
assign entry_free = head_return || head_skip;
assign full = ((entry_busy & allocate_select) != {DEPTH{1'b0}});
assign busy = (entry_busy != {DEPTH{1'b0}}) || ret_valid || landing_valid;

// ENTRY STATE
// A failed read is marked in the cycle after its allocation, which keeps the
// read check off these flags. Its entry is the one behind the allocation
// pointer.
wire [DEPTH-1:0] last_select;
assign last_select = {allocate_select[0], allocate_select[DEPTH-1:1]};

integer i;
always @(posedge clk) begin
    if (reset) begin
        entry_busy <= {DEPTH{1'b0}};
        entry_ready <= {DEPTH{1'b0}};
        entry_zero <= {DEPTH{1'b0}};
        entry_release <= {DEPTH{1'b0}};
        head_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        allocate_select <= {{(DEPTH-1){1'b0}}, 1'b1};
        allocate_tag <= 3'd0;
    end else begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (entry_free && head_select[i]) begin
                entry_busy[i] <= 1'b0;
            end
            if (landing_valid && tag_select[i]) begin
                entry_ready[i] <= 1'b1;
            end
            if (zero_last && last_select[i]) begin
                entry_ready[i] <= 1'b1;
                entry_zero[i] <= 1'b1;
            end
            // A head that frees through the landing can be allocated again at once.
            if (allocate && allocate_select[i]) begin
                entry_busy[i] <= 1'b1;
                entry_ready[i] <= 1'b0;
                entry_zero[i] <= 1'b0;
                entry_release[i] <= allocate_release;
            end
        end
        if (entry_free) begin
            head_select <= {head_select[DEPTH-2:0], head_select[DEPTH-1]};
        end
        if (allocate) begin
            allocate_select <= {allocate_select[DEPTH-2:0], allocate_select[DEPTH-1]};
            allocate_tag <= (allocate_tag == LAST) ? 3'd0 : allocate_tag + 3'd1;
        end
    end
end

// RETURN REGISTER
wire return_clk;

rde_clock_gate u_return_gate (
    .clk        (clk),
    .enable     (head_return),
    .test_enable(scan_enable),
    .gated_clk  (return_clk)
);

reg [255:0] head_data;
integer h;
always @* begin
    head_data = 256'd0;
    for (h = 0; h < DEPTH; h = h + 1) begin
        head_data = head_data | (entry_data[h*256 +: 256] & {256{head_select[h]}});
    end
end

always @(posedge return_clk) begin
    ret_data <= head_zero ? 256'd0 : landing_head ? landing_data : head_data;
end

always @(posedge clk) begin
    if (reset) begin
        ret_valid <= 1'b0;
    end else if (return_free) begin
        ret_valid <= head_return;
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
        assert (!(allocate && full && !(entry_free && head_select == allocate_select)));
        assert (!(landing_valid && (tag_select & ~entry_busy) != {DEPTH{1'b0}}));
        assert (!(landing_valid && (tag_select & entry_ready) != {DEPTH{1'b0}}));
        assert (!(zero_last && !$past(allocate)));
    end
end
`endif

endmodule
