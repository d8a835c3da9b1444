// One 256 x 128 engine memory bank behind its own clock gate
module fec_sram_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic bank_clk;

  fec_clock_gate u_gate (
    .clk      (clk),
    .enable   (enable),
    .test_mode(test_mode),
    .gated_clk(bank_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (bank_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
