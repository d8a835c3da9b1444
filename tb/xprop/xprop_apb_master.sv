// APB master for the four-state benches
`timescale 1ns / 1ps
module xprop_apb_master (
  input  logic        pclk,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 400;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;

    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : '0;
    psel = 1'b1;
    penable = 1'b0;
    @(negedge pclk);
    penable = 1'b1;

    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
    end while (pready !== 1'b1 && cycles < TIMEOUT_CYCLES);
    if (pready !== 1'b1) begin
      $error("APB access to %h got no pready in %0d pclk cycles", address, TIMEOUT_CYCLES);
    end
    read_data = prdata;

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    paddr = '0;
    pwrite = 1'b0;
    pwdata = '0;
  endtask

endmodule
