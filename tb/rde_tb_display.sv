// Display sink that takes display tokens, with optional back pressure.
`timescale 1ns/1ps
module rde_tb_display
  import rde_tb_pkg::*;
(
  input  logic        clk,
  input  logic        in_reset,
  input  logic [31:0] seed,
  input  logic [7:0]  stall_percent,
  input  logic        hold,             // disp_ready low while set
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [63:0] disp_token,
  output int          stalls            // edges with a token offered and disp_ready low
);

  logic [31:0] random_state;
  logic        seeded;
  logic        offered;
  logic [63:0] offered_token;

  always @(posedge clk) begin
    if (!seeded) begin
      random_state = seed ^ 32'h85EB_CA77;
      seeded = 1'b1;
    end
    random_state = next_random(random_state);
    disp_ready <= !hold && (stall_percent == 0 || (random_state % 100) >= stall_percent);
  end

  // HANDSHAKE
  // A token that was offered and not taken must stay offered, unchanged.
  always @(posedge clk) begin
    if (in_reset) begin
      offered <= 1'b0;
    end else begin
      if (offered && disp_valid !== 1'b1)
        fail("disp_valid fell before its token was taken");
      if (offered && disp_token !== offered_token)
        fail($sformatf("disp_token changed from %h to %h while disp_ready was low", offered_token, disp_token));
      if (disp_valid && !disp_ready)
        stalls <= stalls + 1;
      offered <= disp_valid && !disp_ready;
      offered_token <= disp_token;
    end
  end

  initial begin
    seeded = 1'b0;
    random_state = 32'd1;
    disp_ready = 1'b1;
    offered = 1'b0;
    stalls = 0;
  end

endmodule
