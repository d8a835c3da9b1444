// Scan shift bench of the top netlist with the engine netlist in each engine instance, which
// drives scan_in from a stimulus file and records scan_out
`timescale 1ns / 1ps
module scan_shift_top_tb;
  import fec_pkg::*;

  localparam realtime SHIFT_PERIOD = 10.0;

  // clk and pclk share the shift clock
  logic shift_clk = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // outputs left open
  logic                   s_axis_tready;
  logic [STREAM_BITS-1:0] m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   pmu_vdds_req;

  fec_top dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .pclk(shift_clk),
    .presetn(1'b1),
    .s_axis_tdata('0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b0),
    .apb_paddr('0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata('0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pmu_vdds_req(pmu_vdds_req),
    .pmu_vdds_ack(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift
  logic [SCAN_CHAINS-1:0] stimulus [];
  int cycles;
  string stimulus_path;
  string observed_path;
  int observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("observed=%s", observed_path)) begin
      $fatal(1, "scan shift: +cycles, +stimulus and +observed are needed");
    end
    stimulus = new[cycles];
    $readmemb(stimulus_path, stimulus);
    observed = $fopen(observed_path, "w");
    if (observed == 0) $fatal(1, "scan shift: cannot write %s", observed_path);

    // scan_out is read and scan_in changes a quarter period before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD / 4);
      $fwrite(observed, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      #(SHIFT_PERIOD / 4);
      shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      shift_clk = 1'b0;
    end
    $fclose(observed);
    $display("scan shift top: %0d cycles", cycles);
    $finish;
  end

endmodule
