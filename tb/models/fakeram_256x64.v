// Single-port 256x64 SRAM with a synchronous read of the old word and a plain write.
`timescale 1ns/1ps
module fakeram_256x64 (
  output reg  [63:0]  rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [63:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [63:0] mem [0:255];
  integer i;

  // An unknown enable, write enable or address corrupts the whole array, because any word may have been written.
  always @(posedge clk) begin
    if (^ce_in === 1'bx && we_in !== 1'b0) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
