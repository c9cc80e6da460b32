// Reset state of both domains as the edge counts define it, with output checks.
`timescale 1ns/1ps
module rde_tb_reset_monitor
  import rde_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        test_mode,        // the resets act directly, so the edge counts are not checked
  input  logic [31:0] core_controls,    // every core-side ready and valid output
  input  logic        hreadyout,
  input  logic        hresp,
  output logic        core_in_reset,
  output logic        fabric_in_reset,
  output logic        core_acted,
  output logic        fabric_acted,
  output int          core_cycle,
  output int          core_release_cycle
);

  int      core_count;
  int      fabric_count;
  realtime core_edge_time;

  // A core-side ready or valid output that changes between clk_core edges was gated by the raw reset.
  always @(core_controls)
    if (core_acted && !test_mode && $realtime != core_edge_time)
      fail($sformatf("core-side ready or valid output changed between clk_core edges: %b", core_controls));

  // CORE DOMAIN
  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    core_cycle <= core_cycle + 1;
    if (core_acted && !test_mode) begin
      if ($isunknown(core_controls))
        fail($sformatf("core-side ready or valid output unknown after reset: %b", core_controls));
      if (core_in_reset && core_controls != 32'd0)
        fail($sformatf("core-side ready or valid output high in reset: %b", core_controls));
    end
    if ($isunknown(rst_core_n))
      fail("rst_core_n unknown");
    if (core_in_reset == rst_core_n) begin
      core_count = core_count + 1;
      if (core_count == 4) begin
        core_in_reset <= !core_in_reset;
        core_acted <= 1'b1;
        core_count = 0;
        if (core_in_reset)
          core_release_cycle <= core_cycle + 1;
      end
    end else begin
      core_count = 0;
    end
  end

  // FABRIC DOMAIN
  always @(posedge clk_fabric) begin
    if (fabric_acted && !test_mode) begin
      if ($isunknown({hreadyout, hresp}))
        fail("hreadyout or hresp unknown after reset");
      if (fabric_in_reset && (hreadyout != 1'b1 || hresp != 1'b0))
        fail("AHB slave not ready and OKAY in fabric reset");
    end
    if ($isunknown(rst_fabric_n))
      fail("rst_fabric_n unknown");
    if (fabric_in_reset == rst_fabric_n) begin
      fabric_count = fabric_count + 1;
      if (fabric_count == 3) begin
        fabric_in_reset <= !fabric_in_reset;
        fabric_acted <= 1'b1;
        fabric_count = 0;
      end
    end else begin
      fabric_count = 0;
    end
  end

  // The domains start out of reset with nothing checked, so the first reset is counted like any other.
  initial begin
    core_in_reset = 1'b0;
    fabric_in_reset = 1'b0;
    core_acted = 1'b0;
    fabric_acted = 1'b0;
    core_count = 0;
    fabric_count = 0;
    core_edge_time = 0.0;
    core_cycle = 0;
    core_release_cycle = 0;
  end

endmodule
