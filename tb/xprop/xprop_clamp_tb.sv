// Clamps on, every engine output unknown: nothing unknown may reach the top's state or ports
`timescale 1ns / 1ps
module xprop_clamp_tb;
  import fec_pkg::*;

  localparam realtime CLK_HALF = 0.3545;
  localparam realtime PCLK_HALF = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 2000;
  localparam logic [3:0] UP_WAIT = 4'd1;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #CLK_HALF clk = !clk;
  always #PCLK_HALF pclk = !pclk;

  logic [STREAM_BITS-1:0] s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic                   s_axis_tready;
  logic [STREAM_BITS-1:0] m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready;
  logic [11:0]            apb_paddr;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   pmu_vdds_req;
  logic                   pmu_vdds_ack;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  fec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .pmu_vdds_req(pmu_vdds_req),
    .pmu_vdds_ack(pmu_vdds_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  xprop_apb_master u_apb (
    .pclk(pclk),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // The VCD checker looks at every top signal from the time this flag rises.
  logic checking = 1'b0;
  int   clk_checks = 0;

  // ports and spine state, every cycle
  always @(posedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(s_axis_tready)) $error("s_axis_tready unknown");
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) $error("m_axis_tvalid or m_axis_tlast unknown");
      if ($isunknown(m_axis_tdata)) $error("m_axis_tdata unknown");
      if ($isunknown(pmu_vdds_req)) $error("pmu_vdds_req unknown");
      if ($isunknown(scan_out)) $error("scan_out unknown: %b", scan_out);
`ifndef XPROP_NETLIST
      if ($isunknown({dut.busy_chain, dut.done_chain, dut.sched_valid_chain, dut.error_chain}))
        $error("engine status chain unknown");
      if ($isunknown({dut.mbist_done_chain, dut.mbist_fail_chain, dut.replay_chain, dut.op_issue_chain}))
        $error("engine test or replay chain unknown");
      if ($isunknown({dut.egress_valid, dut.egress_last, dut.egress_data, dut.egress_done_chain}))
        $error("egress spine unknown");
      if ($isunknown({dut.announce_chain, dut.grant_chain, dut.ingress_ready}))
        $error("arbitration or ingress spine unknown");
      if ($isunknown({dut.sb_busy, dut.sb_valid, dut.outstanding, dut.seq_state}))
        $error("scoreboard or sequencer unknown");

      // The run proves nothing unless the clamps stay on and the engines stay unknown.
      if (dut.clamp_pass_chain !== '0) $error("a clamp opened: %b", dut.clamp_pass_chain);
      if (dut.engine_out_valid !== 'x || dut.engine_busy !== 'x || dut.engine_in_ready !== 'x)
        $error("engine outputs are not unknown");
`endif
    end
  end

  always @(posedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      $error("APB output unknown: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata);
    end
  end

  // stimulus
  string vcd_file;
  logic [31:0] read_data;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "xprop_clamp.vcd";
    $dumpfile(vcd_file);
`ifdef XPROP_NETLIST
    // Only the netlist's own nets are dumped, because the cell models' insides would swamp the file.
    $dumpvars(1, xprop_clamp_tb);
    $dumpvars(1, dut);
`else
    $dumpvars(0, xprop_clamp_tb);
`endif

    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    pmu_vdds_ack = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    fork
      repeat (RESET_CYCLES) @(posedge clk);
      repeat (RESET_CYCLES) @(posedge pclk);
    join
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    // A header beat waits at ingress, which stays closed while the engines are off.
    for (int word = 0; word < STREAM_BITS / 32; word++) begin
      s_axis_tdata[word * 32 +: 32] = $urandom;
    end
    s_axis_tdata[HDR_TYPE_HI:HDR_TYPE_LO] = PKT_BLOCK;
    s_axis_tvalid = 1'b1;

    // every register, then every command, then every register again
    for (int address = 0; address < 'h80; address += 4) begin
      u_apb.access(1'b0, 12'(address), '0, read_data);
    end
    for (int command = 0; command < 4; command++) begin
      u_apb.access(1'b1, 12'h008, 32'(1) << command, read_data);
    end
    for (int address = 0; address < 'h80; address += 4) begin
      u_apb.access(1'b0, 12'(address), '0, read_data);
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    // final state through the ports
    u_apb.access(1'b0, 12'h00C, '0, read_data);
    if (read_data[3:0] !== UP_WAIT) $error("sequencer left UP_WAIT: STATUS %h", read_data);
    if (read_data[7:5] !== 3'b011) $error("STATUS %h: clamps, request and acknowledge are not on, 1 and 0", read_data);
    if (pmu_vdds_req !== 1'b1) $error("pmu_vdds_req is %b in UP_WAIT", pmu_vdds_req);
    if (s_axis_tready !== 1'b0) $error("ingress opened with the engines off");
`ifndef XPROP_NETLIST
    if (dut.seq_state !== UP_WAIT) $error("sequencer left UP_WAIT: state %0d", dut.seq_state);
`endif
    $display("xprop clamp run: %0d clk cycles checked, STATUS %h", clk_checks, read_data);
    $finish;
  end

endmodule
