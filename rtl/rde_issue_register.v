// Output register of a request link with a skid entry, so that issue never waits for the grant.
module rde_issue_register #(
    parameter WIDTH = 30
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_enable,
    input  wire             issue,
    input  wire [WIDTH-1:0] issue_data,
    output wire             room,          // registered: the skid entry is free
    output reg              out_valid,
    input  wire             out_ready,     // late, the crossbar grant
    output reg  [WIDTH-1:0] out_data,
    output wire             busy
);

reg             skid_valid;
reg [WIDTH-1:0] skid_data;
wire            take;
wire            out_load;
wire            skid_load;

assign take = !out_valid || out_ready;
assign out_load = take && (skid_valid || issue);
assign skid_load = issue && !take;
assign room = !skid_valid;
assign busy = out_valid || skid_valid;

// OUTPUT REGISTER
wire out_clk;

rde_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_enable),
    .gated_clk  (out_clk)
);

always @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : issue_data;
end

// SKID ENTRY
wire skid_clk;

rde_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_enable),
    .gated_clk  (skid_clk)
);

always @(posedge skid_clk) begin
    skid_data <= issue_data;
end

always @(posedge clk) begin
    if (reset) begin
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
    end else begin
        if (take) begin
            out_valid <= skid_valid || issue;
        end
        skid_valid <= take ? 1'b0 : (skid_valid || issue);
    end
end

// CHECKS
always @(posedge clk) begin
    if (!reset) begin
        assert (!(issue && skid_valid));
    end
end

endmodule
