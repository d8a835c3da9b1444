// Scan shift bench of the top netlist with the engine netlist in each engine instance. It drives
// scan_in from stimulus files and records scan_out through a shift, then the captures and unloads
`timescale 1ns / 1ps
module scan_shift_top_tb;
  import fec_pkg::*;

  localparam realtime SHIFT_PERIOD = 10.0;

  // clk and pclk share the shift clock
  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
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
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // every flop's scan output, written by the task that the trace generates
  `include "capture.svh"

  // scan_out is read and scan_in changes a quarter period before each rising edge
  task automatic shift(string stimulus_path, string observed_path, int cycles);
    logic [SCAN_CHAINS-1:0] stimulus [];
    int observed;
    stimulus = new[cycles];
    $readmemb(stimulus_path, stimulus);
    observed = $fopen(observed_path, "w");
    if (observed == 0) $fatal(1, "scan shift: cannot write %s", observed_path);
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
  endtask

  // scan_en falls three quarters of a period after the last shift edge. scan_out is read with
  // scan_en low before and after the capture edge, and every flop right after it. scan_en rises
  // again a quarter period before the unload's first read, so that read shows the last flop of
  // each chain before any shift edge.
  task automatic capture(string captured_path);
    int captured;
    captured = $fopen(captured_path, "w");
    if (captured == 0) $fatal(1, "scan shift: cannot write %s", captured_path);
    #(SHIFT_PERIOD / 4);
    scan_en = 1'b0;
    #(SHIFT_PERIOD / 8);
    $fwrite(captured, "%b\n", scan_out);
    #(SHIFT_PERIOD / 8);
    shift_clk = 1'b1;
    #(SHIFT_PERIOD / 4);
    $fwrite(captured, "%b\n", scan_out);
    write_capture(captured);
    $fclose(captured);
    #(SHIFT_PERIOD / 4);
    shift_clk = 1'b0;
    #(SHIFT_PERIOD / 4);
    scan_en = 1'b1;
  endtask

  int cycles;
  int captures;
  int unload_cycles;
  string stimulus_path;
  string observed_path;
  string folder;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path)
        || !$value$plusargs("observed=%s", observed_path) || !$value$plusargs("captures=%d", captures)
        || !$value$plusargs("unload_cycles=%d", unload_cycles)
        || !$value$plusargs("capture_folder=%s", folder)) begin
      $fatal(1, "scan shift: the plusargs of the bench.f that the trace writes are needed");
    end

    shift(stimulus_path, observed_path, cycles);

    // Each unload shifts in the state of the next capture.
    for (int number = 1; number <= captures; number++) begin
      capture($sformatf("%s/captured_%0d.txt", folder, number));
      shift($sformatf("%s/unload_%0d.txt", folder, number), $sformatf("%s/unloaded_%0d.txt", folder, number),
            unload_cycles);
    end
    $display("scan shift top: %0d cycles, then %0d captures of %0d cycles of unload each", cycles, captures,
             unload_cycles);
    $finish;
  end

endmodule
