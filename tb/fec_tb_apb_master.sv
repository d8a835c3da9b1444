// APB3 master of the testbench
`timescale 1ns / 1ps
module fec_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import fec_tb_pkg::*;

  int errors = 0;
  string first_error = "";
  realtime first_time = 0;
  logic quiet = 0;
  int accesses = 0;
  int abandoned = 0;
  int timeout_cycles = 400;
  logic busy = 0;
  logic checks_on = 0;
  logic abort = 0;
  logic start_now = 0;
  longint pclk_cycle = 0;
  logic [3:0] presetn_history = '0;

  initial begin
    paddr = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = '0;
  end

  task automatic error(string message);
    if (quiet) return;
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      first_time = $realtime;
    end
    $display("%0.3f ns apb error: %s", $realtime, message);
  endtask

  // outputs while presetn is low
  always @(posedge pclk) begin
    pclk_cycle++;
    if (checks_on && presetn_history[2:0] == 3'b000) begin
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'h0) begin
        error($sformatf("pready %b pslverr %b prdata %h while presetn is low", pready, pslverr, prdata));
      end
    end
    if (checks_on && presetn_history[0] && $isunknown({pready, pslverr, prdata})) begin
      error("unknown value on an APB output");
    end
    presetn_history = {presetn_history[2:0], presetn};
  end

  // One access. done is 0 when presetn cut it.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic slave_error, output logic done);
    int cycles;
    while (busy) @(negedge pclk);
    busy = 1;
    done = 0;
    read_data = '0;
    slave_error = 0;
    if (!start_now) @(negedge pclk);
    start_now = 0;
    if (!presetn || abort) begin
      busy = 0;
      abandoned++;
      return;
    end
    paddr = address;
    pwrite = write;
    pwdata = write ? data : $urandom;
    psel = 1;
    penable = 0;
    cycles = 1;
    @(negedge pclk);
    penable = 1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn || abort) break;
      if (pready === 1'b1) begin
        read_data = prdata;
        slave_error = pslverr;
        done = 1;
        break;
      end
      if (cycles > timeout_cycles) begin
        error($sformatf("access to %h took over %0d pclk cycles", address, timeout_cycles));
        break;
      end
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
    if (done) begin
      accesses++;
      if (cycles < 3) error($sformatf("access to %h ended after %0d pclk cycles", address, cycles));
    end else begin
      abandoned++;
    end
    busy = 0;
  endtask

  // Drives an access for a number of pclk cycles whatever pready does, then leaves the bus idle. The
  // testbench uses it to offer an access while presetn is low.
  task automatic offer(input logic write, input logic [11:0] address, input logic [31:0] data, input int cycles);
    while (busy) @(negedge pclk);
    busy = 1;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1;
    penable = 0;
    @(negedge pclk);
    penable = 1;
    repeat (cycles - 1) @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
    busy = 0;
  endtask

  // Read with the map's rules on pslverr and reserved bits.
  task automatic read(input logic [11:0] address, output logic [31:0] value);
    logic slave_error;
    logic done;
    access(0, address, 32'h0, value, slave_error, done);
    if (!done) return;
    if (slave_error !== !reg_mapped(address)) begin
      error($sformatf("read of %h: pslverr %b", address, slave_error));
    end
    if (reg_mapped(address) && (value & ~reg_defined_bits(address)) != 0) begin
      error($sformatf("read of %h: reserved bits set in %h", address, value));
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic slave_error;
    logic done;
    access(1, address, value, unused, slave_error, done);
    if (!done) return;
    if (slave_error !== !(reg_mapped(address) && reg_writable(address))) begin
      error($sformatf("write of %h to %h: pslverr %b", value, address, slave_error));
    end
  endtask

endmodule
