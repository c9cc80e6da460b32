// Reset synchronizer for both edges, bypassed in test mode.
module rde_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
