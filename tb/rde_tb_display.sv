// Display sink that takes display tokens, with optional back pressure.
`timescale 1ns/1ps
module rde_tb_display
  import rde_tb_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] seed,
  input  logic [7:0]  stall_percent,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_token
);

  logic [31:0] random_state;
  logic        seeded;

  always @(posedge clk) begin
    if (!seeded) begin
      random_state = seed ^ 32'h85EB_CA77;
      seeded = 1'b1;
    end
    random_state = next_random(random_state);
    disp_ready <= stall_percent == 0 || (random_state % 100) >= stall_percent;
  end

  initial begin
    seeded = 1'b0;
    random_state = 32'd1;
    disp_ready = 1'b1;
  end

endmodule
