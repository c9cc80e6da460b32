// AHB-Lite master for register accesses, one transfer at a time.
`timescale 1ns/1ps
module rde_tb_ahb
  import rde_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slave_in_reset,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // Inputs are sampled at the edge and outputs change 1 ps after it, because a simulator may run a task's
  // nonblocking assignments as blocking ones. The address phase starts in the first cycle in which the slave is
  // out of reset. A fabric reset in the data phase ends the transfer as aborted.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int response);
    logic error_first;
    response = RESP_ABORTED;
    read_data = 32'd0;
    #1ps;
    while (!hreadyout || !rst_n || slave_in_reset) begin
      @(posedge clk);
      #1ps;
    end
    // Size, burst, protection and the byte address bits must all be ignored.
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = {address[11:2], 2'($urandom)};
    hwrite = write;
    hsize = 3'($urandom_range(2, 0));
    hburst = 3'($urandom_range(1, 0));
    hprot = 4'($urandom);

    @(posedge clk);
    #1ps;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    if (!rst_n)
      return;

    error_first = 1'b0;
    forever begin
      @(posedge clk);
      if (!rst_n)
        break;
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("AHB: hreadyout or hresp unknown in the data phase of 0x%03h", address));
      if (error_first && !(hreadyout && hresp))
        fail($sformatf("AHB: ERROR response to 0x%03h did not finish with hresp and hreadyout high", address));
      if (hreadyout) begin
        if (hresp && !error_first)
          fail($sformatf("AHB: one-cycle ERROR response to 0x%03h", address));
        response = hresp ? RESP_ERROR : RESP_OKAY;
        read_data = hrdata;
        if (!write && !hresp && $isunknown(hrdata))
          fail($sformatf("AHB: read data of 0x%03h has X or Z", address));
        break;
      end
      error_first = hresp;
    end
  endtask

  // A selected IDLE transfer must be answered OKAY with no wait state and change nothing.
  task automatic idle_transfer(input logic [11:0] address);
    #1ps;
    while (!hreadyout || !rst_n || slave_in_reset) begin
      @(posedge clk);
      #1ps;
    end
    hsel = 1'b1;
    htrans = 2'b00;
    haddr = address;
    hwrite = 1'b1;
    @(posedge clk);
    #1ps;
    hsel = 1'b0;
    hwrite = 1'b0;
    hwdata = 32'hFFFF_FFFF;
    @(posedge clk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("AHB: IDLE transfer to 0x%03h not answered OKAY at once", address));
  endtask

  initial begin
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'd0;
  end

endmodule
