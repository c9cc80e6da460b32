// Fails a run that stops making progress while work is outstanding.
`timescale 1ns/1ps
module rde_tb_watchdog
  import rde_tb_pkg::*;
(
  input  logic clk,
  input  logic armed,
  input  logic progress,
  input  int   limit
);

  int idle;

  always @(posedge clk) begin
    if (!armed || progress)
      idle <= 0;
    else if (idle >= limit)
      fail($sformatf("hang: no transfer for %0d core cycles with work outstanding", limit));
    else
      idle <= idle + 1;
  end

  initial idle = 0;

endmodule
