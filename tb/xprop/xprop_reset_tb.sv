// From an unknown state through the shortest resets: the top's control outputs must be known after them
`timescale 1ns / 1ps
module xprop_reset_tb;
  import fec_pkg::*;

  localparam realtime CLK_HALF = 0.3545;
  localparam realtime PCLK_HALF = 2.5;
  localparam int UNKNOWN_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int ACK_DELAY = 20;
  localparam int STATE_TIMEOUT = 10000;
  localparam logic [3:0] OFF = 4'd0;
  localparam logic [3:0] UP_RELEASE = 4'd3;
  localparam logic [3:0] RUN = 4'd4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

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

  // power controller: the acknowledge follows the request after a fixed delay
  logic [ACK_DELAY-1:0] ack_delay = '0;

  always @(negedge clk) begin
    if (!$isunknown(pmu_vdds_req)) begin
      ack_delay <= {ack_delay[ACK_DELAY-2:0], pmu_vdds_req};
      pmu_vdds_ack <= ack_delay[ACK_DELAY-1];
    end
  end

  // control outputs after each reset
  logic clk_checking = 1'b0;
  logic pclk_checking = 1'b0;
  logic engines_started = 1'b0;
  int   clk_checks = 0;
  int   pclk_checks = 0;
  int   engine_checks = 0;

  // The synchronized reset reaches the egress port up to ten cycles after rst_n falls, so
  // m_axis_tvalid is defined only from then on, even after a reset of the minimum length.
  int cycles_since_reset = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) cycles_since_reset = 0;
    else if (rst_n === 1'b1) cycles_since_reset++;
  end

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_checks++;
      if ($isunknown(s_axis_tready)) $error("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid) && cycles_since_reset + RESET_CYCLES > 10) $error("m_axis_tvalid unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tdata})) $error("egress beat unknown");
      if ($isunknown(pmu_vdds_req)) $error("pmu_vdds_req unknown");
      if ($isunknown(scan_out)) $error("scan_out unknown: %b", scan_out);
      if ($isunknown({dut.seq_state, dut.clamp_pass_chain, dut.engine_rst_n_chain}))
        $error("sequencer or clamp control unknown");
      if (dut.seq_state === UP_RELEASE) engines_started = 1'b1;
    end
    if (engines_started) begin
      engine_checks++;
      if ($isunknown({dut.engine_in_ready, dut.engine_out_valid, dut.engine_busy, dut.engine_done}))
        $error("engine handshake or status unknown");
      if ($isunknown({dut.engine_sched_valid, dut.engine_error, dut.engine_mbist_done, dut.engine_mbist_fail}))
        $error("engine status unknown");
      if ($isunknown({dut.engine_replay, dut.engine_op_issue, dut.engine_scan_out}))
        $error("engine replay or scan output unknown");
    end
  end

  always @(posedge pclk) begin
    if (pclk_checking) begin
      pclk_checks++;
      if ($isunknown({apb_pready, apb_pslverr})) $error("apb_pready or apb_pslverr unknown");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) $error("apb_prdata unknown");
    end
  end

  task automatic wait_state(input logic [3:0] state);
    int cycles = 0;
    while (dut.seq_state !== state && cycles < STATE_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (dut.seq_state !== state) $error("sequencer did not reach state %0d", state);
  endtask

  // stimulus
  logic [31:0] read_data;

  initial begin
    s_axis_tdata = 'x;
    s_axis_tvalid = 1'bx;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'bx;
    pmu_vdds_ack = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    if (!$isunknown({dut.seq_state, s_axis_tready, m_axis_tvalid}) || !$isunknown(dut.u_engine0.sts_busy))
      $error("the run does not start from an unknown state");

    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    pmu_vdds_ack = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // both resets at their minimum length
    fork
      begin
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        clk_checking = 1'b1;
      end
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        pclk_checking = 1'b1;
      end
    join

    // power-up after reset, registers, power-down, power-up and the March test
    wait_state(RUN);
    for (int address = 0; address < 'h80; address += 4) begin
      u_apb.access(1'b0, 12'(address), '0, read_data);
    end
    u_apb.access(1'b1, 12'h008, 32'h1, read_data);
    wait_state(OFF);
    u_apb.access(1'b1, 12'h008, 32'h2, read_data);
    wait_state(RUN);
    u_apb.access(1'b1, 12'h008, 32'h4, read_data);
    repeat (100) @(posedge clk);
    wait_state(RUN);
    u_apb.access(1'b0, 12'h01C, '0, read_data);
    if (read_data[5:0] !== 6'h3f || read_data[13:8] !== 6'h00) $error("MBIST register %h", read_data);
    for (int address = 0; address < 'h80; address += 4) begin
      u_apb.access(1'b0, 12'(address), '0, read_data);
    end

    $display("xprop reset run: %0d clk and %0d pclk cycles checked, engines checked for %0d cycles, state %0d",
             clk_checks, pclk_checks, engine_checks, dut.seq_state);
    $finish;
  end

endmodule
