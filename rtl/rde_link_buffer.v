// Two-entry landing buffer behind a core link with a registered ready.
module rde_link_buffer #(
    parameter WIDTH = 32
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_enable,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output reg  [1:0]       count
);

reg             write_pointer;
reg             read_pointer;
wire [WIDTH-1:0] entry_data [0:1];

// ENTRIES
genvar e;
generate
for (e = 0; e < 2; e = e + 1) begin : g_entry
    wire       load;
    wire       entry_clk;
    reg  [WIDTH-1:0] data;

    assign load = push && (write_pointer == e);

    rde_clock_gate u_gate (
        .clk        (clk),
        .enable     (load),
        .test_enable(scan_enable),
        .gated_clk  (entry_clk)
    );

    always @(posedge entry_clk) begin
        data <= push_data;
    end

    assign entry_data[e] = data;
end
endgenerate

// POINTERS
always @(posedge clk) begin
    if (reset) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= 2'd0;
    end else begin
        if (push) begin
            write_pointer <= ~write_pointer;
        end
        if (pop) begin
            read_pointer <= ~read_pointer;
        end
        count <= count + {1'b0, push} - {1'b0, pop};
    end
end

assign head_valid = (count != 2'd0);
assign head_data = entry_data[read_pointer];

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
        assert (!(push && !pop && count == 2'd2));
        assert (!(pop && count == 2'd0));
    end
end
`endif

endmodule
