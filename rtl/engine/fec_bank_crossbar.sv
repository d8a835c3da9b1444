// Address and write crossbar in front of the eight banks
//
// Every requester's bank select (one-hot, or multi-hot for zero-fill) comes
// from registers, so each bank input is a plain AND-OR of the requesters.
// The issue unit's reservations keep the replay requesters apart, and the
// loader and the self-test own the banks alone while they run.
module fec_bank_crossbar
  import fec_pkg::*;
#(
  parameter int UNITS = ROW_UNITS
) (
  input  logic                                       clk,
  input  logic                                       rst,

  input  logic [UNITS-1:0][BANKS-1:0]                unit_read_bank,
  input  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]       unit_read_addr,
  input  logic [UNITS-1:0][BANKS-1:0]                unit_write_bank,
  input  logic [UNITS-1:0][BANK_ADDR_BITS-1:0]       unit_write_addr,
  input  logic [UNITS-1:0][WORD_BITS-1:0]            unit_write_data,

  input  logic [BANKS-1:0]                           drain_read_bank,
  input  logic [BANK_ADDR_BITS-1:0]                  drain_read_addr,
  input  logic [BANKS-1:0]                           fetch_read_bank,
  input  logic [BANK_ADDR_BITS-1:0]                  fetch_read_addr,

  input  logic [BANKS-1:0]                           load_bank,
  input  logic [BANK_ADDR_BITS-1:0]                  load_addr,
  input  logic [WORD_BITS-1:0]                       load_wdata,

  input  logic                                       mbist_active,
  input  logic [BANKS-1:0]                           mbist_bank,
  input  logic                                       mbist_write,
  input  logic [BANK_ADDR_BITS-1:0]                  mbist_addr,
  input  logic [WORD_BITS-1:0]                       mbist_wdata,

  output logic [BANKS-1:0]                           bank_enable,
  output logic [BANKS-1:0]                           bank_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0]       bank_addr,
  output logic [BANKS-1:0][WORD_BITS-1:0]            bank_wdata
);

  logic [BANKS-1:0] test_bank;
  logic [BANKS-1:0] function_mask;

  assign test_bank = mbist_bank & {BANKS{mbist_active}};
  assign function_mask = {BANKS{!mbist_active}};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic                      any;
      logic                      writes;
      logic [BANK_ADDR_BITS-1:0] addr;
      logic [WORD_BITS-1:0]      data;
      any = test_bank[bank];
      writes = test_bank[bank] & mbist_write;
      addr = mbist_addr & {BANK_ADDR_BITS{test_bank[bank]}};
      data = mbist_wdata & {WORD_BITS{test_bank[bank]}};
      for (int unit = 0; unit < UNITS; unit++) begin
        any = any | (unit_read_bank[unit][bank] & function_mask[bank]) | (unit_write_bank[unit][bank] & function_mask[bank]);
        writes = writes | (unit_write_bank[unit][bank] & function_mask[bank]);
        addr = addr | (unit_read_addr[unit] & {BANK_ADDR_BITS{unit_read_bank[unit][bank]}});
        addr = addr | (unit_write_addr[unit] & {BANK_ADDR_BITS{unit_write_bank[unit][bank]}});
        data = data | (unit_write_data[unit] & {WORD_BITS{unit_write_bank[unit][bank]}});
      end
      any = any | ((drain_read_bank[bank] | fetch_read_bank[bank] | load_bank[bank]) & function_mask[bank]);
      writes = writes | (load_bank[bank] & function_mask[bank]);
      addr = addr | (drain_read_addr & {BANK_ADDR_BITS{drain_read_bank[bank]}});
      addr = addr | (fetch_read_addr & {BANK_ADDR_BITS{fetch_read_bank[bank]}});
      addr = addr | (load_addr & {BANK_ADDR_BITS{load_bank[bank]}});
      data = data | (load_wdata & {WORD_BITS{load_bank[bank]}});
      bank_enable[bank] = any;
      bank_write[bank] = writes;
      bank_addr[bank] = addr;
      bank_wdata[bank] = data;
    end
  end

  // Checks start after the first reset, because a random power-up state can break them before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // one requester per bank and cycle
  always_ff @(posedge clk) begin
    if (checks_on && !rst) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        int users;
        users = 32'(test_bank[bank]) + 32'(drain_read_bank[bank]) + 32'(fetch_read_bank[bank]) + 32'(load_bank[bank]);
        for (int unit = 0; unit < UNITS; unit++) begin
          users = users + 32'(unit_read_bank[unit][bank]) + 32'(unit_write_bank[unit][bank]);
        end
        assert (users <= 1);
      end
    end
  end

endmodule
