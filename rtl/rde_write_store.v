// Write data entries of one port queue, loaded through clock gates.
module rde_write_store #(
    parameter DEPTH = 6
) (
    input  wire               clk,
    input  wire               scan_enable,
    input  wire               push,
    input  wire [DEPTH-1:0]   tail_select,
    input  wire [255:0]       push_data,
    output wire [DEPTH*256-1:0] entries
);

genvar e;
generate
for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
    wire      entry_clk;
    reg [255:0] data;

    rde_clock_gate u_gate (
        .clk        (clk),
        .enable     (push && tail_select[e]),
        .test_enable(scan_enable),
        .gated_clk  (entry_clk)
    );

    always @(posedge entry_clk) begin
        data <= push_data;
    end

    assign entries[e*256 +: 256] = data;
end
endgenerate

endmodule
