// Encoder top level: streams, dispatcher, spine stations, egress, registers and power control
module fec_top
  import fec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pclk,
  input  logic                     presetn,

  input  logic [STREAM_BITS-1:0]   s_axis_tdata,
  input  logic                     s_axis_tvalid,
  input  logic                     s_axis_tlast,
  output logic                     s_axis_tready,

  output logic [STREAM_BITS-1:0]   m_axis_tdata,
  output logic                     m_axis_tvalid,
  output logic                     m_axis_tlast,
  input  logic                     m_axis_tready,

  input  logic [11:0]              apb_paddr,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  output logic                     pmu_vdds_req,
  input  logic                     pmu_vdds_ack,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  fec_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  fec_reset_sync u_reset_sync_apb (
    .clk(pclk),
    .rst_n_in(presetn),
    .rst_n_out(apb_rst_n)
  );

  // register bus
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  fec_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(apb_rst_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // status as it arrives at the west end
  logic [ENGINES:0][ENGINES-1:0] busy_chain;
  logic [ENGINES:0][ENGINES-1:0] done_chain;
  logic [ENGINES:0][ENGINES-1:0] sched_valid_chain;
  logic [ENGINES:0][ENGINES-1:0] error_chain;
  logic [ENGINES:0][ENGINES-1:0] mbist_done_chain;
  logic [ENGINES:0][ENGINES-1:0] mbist_fail_chain;
  logic [ENGINES:0][ENGINES-1:0] replay_chain;
  logic [ENGINES:0][ENGINES-1:0] op_issue_chain;
  logic [ENGINES:0]              egress_done_chain;

  // registers and power sequencing
  logic                     cmd_power_down;
  logic                     cmd_power_up;
  logic                     cmd_mbist_start;
  logic [3:0]               seq_state;
  logic                     stop_dealing;
  logic                     clamp_pass;
  logic                     sequencer_engine_rst_n;
  logic                     mbist_start;
  logic                     invalidate_schedules;
  logic                     mbist_running;
  logic                     mbist_clearing;
  logic                     vdds_req;
  logic                     vdds_ack_sync;
  logic                     dispatcher_stopped;
  logic                     engines_idle;
  logic [ENGINES-1:0]       sb_busy;
  logic [ENGINES-1:0]       sb_valid;
  logic [ENGINES-1:0][15:0] sb_kprime;
  logic [7:0]               outstanding;
  logic                     drop_event;
  logic [15:0]              drop_tag;
  logic [15:0]              drop_kprime;
  logic [ENGINES-1:0]       deal_event;

  fec_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .cmd_power_down(cmd_power_down),
    .cmd_power_up(cmd_power_up),
    .cmd_mbist_start(cmd_mbist_start),
    .cmd_clear_errors(),
    .seq_state(seq_state),
    .dealing_stopped(dispatcher_stopped),
    .clamps_on(!clamp_pass),
    .vdds_req(vdds_req),
    .vdds_ack_sync(vdds_ack_sync),
    .mbist_running(mbist_running),
    .mbist_clearing(mbist_clearing),
    .sb_busy(sb_busy),
    .sb_valid(sb_valid),
    .sb_kprime(sb_kprime),
    .outstanding(outstanding),
    .drop_event(drop_event),
    .drop_tag(drop_tag),
    .drop_kprime(drop_kprime),
    .deal_event(deal_event),
    .engine_replay(replay_chain[0]),
    .engine_op_issue(op_issue_chain[0]),
    .engine_error(error_chain[0]),
    .mbist_done(mbist_done_chain[0]),
    .mbist_fail(mbist_fail_chain[0])
  );

  fec_power_seq u_power_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .pmu_vdds_ack(pmu_vdds_ack),
    .cmd_power_down(cmd_power_down),
    .cmd_power_up(cmd_power_up),
    .cmd_mbist_start(cmd_mbist_start),
    .dispatcher_stopped(dispatcher_stopped),
    .engines_idle(engines_idle),
    .mbist_done(mbist_done_chain[0]),
    .mbist_fail(mbist_fail_chain[0]),
    .pmu_vdds_req(pmu_vdds_req),
    .stop_dealing(stop_dealing),
    .clamp_pass(clamp_pass),
    .engine_rst_n(sequencer_engine_rst_n),
    .mbist_start(mbist_start),
    .invalidate_schedules(invalidate_schedules),
    .mbist_running(mbist_running),
    .mbist_clearing(mbist_clearing),
    .seq_state(seq_state),
    .vdds_req(vdds_req),
    .vdds_ack_sync(vdds_ack_sync)
  );

  // ingress port and dispatcher
  logic                   beat_valid;
  logic                   beat_ready;
  logic [STREAM_BITS-1:0] beat_data;
  logic                   beat_last;
  logic                   beat_first;
  logic                   header_valid;
  logic [3:0]             header_type;
  logic [15:0]            header_kprime;
  logic [ENGINES-1:0]     header_mask;
  logic [15:0]            header_tag;

  fec_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .seq_state(seq_state),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .header_valid(header_valid),
    .header_type(header_type),
    .header_kprime(header_kprime),
    .header_mask(header_mask),
    .header_tag(header_tag)
  );

  logic [ENGINES:0]                  ingress_valid;
  logic [ENGINES:0]                  ingress_ready;
  logic [ENGINES:0][STREAM_BITS-1:0] ingress_data;
  logic [ENGINES:0]                  ingress_last;
  logic [ENGINES:0]                  ingress_first;
  logic [ENGINES:0][ENGINES-1:0]     ingress_mask;

  logic        error_push;
  logic [15:0] error_tag;
  logic [15:0] error_kprime;
  logic        error_room;

  fec_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_first(beat_first),
    .header_valid(header_valid),
    .header_type(header_type),
    .header_kprime(header_kprime),
    .header_mask(header_mask),
    .header_tag(header_tag),
    .spine_valid(ingress_valid[0]),
    .spine_ready(ingress_ready[0]),
    .spine_data(ingress_data[0]),
    .spine_last(ingress_last[0]),
    .spine_first(ingress_first[0]),
    .spine_mask(ingress_mask[0]),
    .stop_dealing(stop_dealing),
    .invalidate_schedules(invalidate_schedules),
    .engine_done(done_chain[0]),
    .engine_busy(busy_chain[0]),
    .egress_done(egress_done_chain[0]),
    .dispatcher_stopped(dispatcher_stopped),
    .engines_idle(engines_idle),
    .error_push(error_push),
    .error_tag(error_tag),
    .error_kprime(error_kprime),
    .error_room(error_room),
    .sb_busy(sb_busy),
    .sb_valid(sb_valid),
    .sb_kprime(sb_kprime),
    .outstanding(outstanding),
    .drop_event(drop_event),
    .drop_tag(drop_tag),
    .drop_kprime(drop_kprime),
    .deal_event(deal_event)
  );

  // error source, the west end of the egress spine
  logic [ENGINES:0]                  egress_valid;
  logic [ENGINES:0]                  egress_ready;
  logic [ENGINES:0][STREAM_BITS-1:0] egress_data;
  logic [ENGINES:0]                  egress_last;
  logic [ENGINES:0][ENGINES:0]       announce_chain;
  logic [ENGINES:0][ENGINES:0]       grant_chain;
  logic                              error_announce;

  fec_error_source u_error_source (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(error_push),
    .push_tag(error_tag),
    .push_kprime(error_kprime),
    .room(error_room),
    .announce(error_announce),
    .grant(grant_chain[0][ENGINES]),
    .out_valid(egress_valid[0]),
    .out_ready(egress_ready[0]),
    .out_data(egress_data[0]),
    .out_last(egress_last[0])
  );

  assign announce_chain[0] = {error_announce, {ENGINES{1'b0}}};

  // spine stations
  logic [ENGINES:0] reset_chain;
  logic [ENGINES:0] clamp_pass_chain;
  logic [ENGINES:0] engine_rst_n_chain;
  logic [ENGINES:0] mbist_start_chain;

  logic [ENGINES-1:0][PORT_BITS-1:0]     engine_in_data;
  logic [ENGINES-1:0]                    engine_in_valid;
  logic [ENGINES-1:0]                    engine_in_last;
  logic [ENGINES-1:0]                    engine_in_ready;
  logic [ENGINES-1:0][PORT_BITS-1:0]     engine_out_data;
  logic [ENGINES-1:0]                    engine_out_valid;
  logic [ENGINES-1:0]                    engine_out_last;
  logic [ENGINES-1:0]                    engine_out_ready;
  logic [ENGINES-1:0]                    engine_rst_n;
  logic [ENGINES-1:0]                    engine_mbist_start;
  logic [ENGINES-1:0]                    engine_busy;
  logic [ENGINES-1:0]                    engine_done;
  logic [ENGINES-1:0]                    engine_sched_valid;
  logic [ENGINES-1:0]                    engine_error;
  logic [ENGINES-1:0]                    engine_mbist_done;
  logic [ENGINES-1:0]                    engine_mbist_fail;
  logic [ENGINES-1:0]                    engine_replay;
  logic [ENGINES-1:0]                    engine_op_issue;
  logic [ENGINES-1:0][ENGINE_CHAINS-1:0] engine_scan_out;
  logic [ENGINES-1:0][ENGINE_CHAINS-1:0] clamped_scan_out;

  // the east end of the ingress spine takes nothing
  assign ingress_ready[ENGINES] = 1'b0;

  assign reset_chain[0] = core_rst_n;
  assign clamp_pass_chain[0] = clamp_pass;
  assign engine_rst_n_chain[0] = sequencer_engine_rst_n;
  assign mbist_start_chain[0] = mbist_start;

  assign busy_chain[ENGINES] = '0;
  assign done_chain[ENGINES] = '0;
  assign sched_valid_chain[ENGINES] = '0;
  assign error_chain[ENGINES] = '0;
  assign mbist_done_chain[ENGINES] = '0;
  assign mbist_fail_chain[ENGINES] = '0;
  assign replay_chain[ENGINES] = '0;
  assign op_issue_chain[ENGINES] = '0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_station
    fec_station #(
      .INDEX(e)
    ) u_station (
      .clk(clk),
      .rst_n_in(reset_chain[e]),
      .rst_n_out(reset_chain[e+1]),
      .test_mode(test_mode),
      .west_valid(ingress_valid[e]),
      .west_ready(ingress_ready[e]),
      .west_data(ingress_data[e]),
      .west_last(ingress_last[e]),
      .west_first(ingress_first[e]),
      .west_mask(ingress_mask[e]),
      .east_valid(ingress_valid[e+1]),
      .east_ready(ingress_ready[e+1]),
      .east_data(ingress_data[e+1]),
      .east_last(ingress_last[e+1]),
      .east_first(ingress_first[e+1]),
      .east_mask(ingress_mask[e+1]),
      .upstream_valid(egress_valid[e]),
      .upstream_ready(egress_ready[e]),
      .upstream_data(egress_data[e]),
      .upstream_last(egress_last[e]),
      .downstream_valid(egress_valid[e+1]),
      .downstream_ready(egress_ready[e+1]),
      .downstream_data(egress_data[e+1]),
      .downstream_last(egress_last[e+1]),
      .announce_in(announce_chain[e]),
      .announce_out(announce_chain[e+1]),
      .grant_in(grant_chain[e+1]),
      .grant_out(grant_chain[e]),
      .clamp_pass_in(clamp_pass_chain[e]),
      .clamp_pass_out(clamp_pass_chain[e+1]),
      .engine_rst_n_in(engine_rst_n_chain[e]),
      .engine_rst_n_out(engine_rst_n_chain[e+1]),
      .mbist_start_in(mbist_start_chain[e]),
      .mbist_start_out(mbist_start_chain[e+1]),
      .egress_done_in(egress_done_chain[e+1]),
      .egress_done_out(egress_done_chain[e]),
      .busy_in(busy_chain[e+1]),
      .busy_out(busy_chain[e]),
      .done_in(done_chain[e+1]),
      .done_out(done_chain[e]),
      .sched_valid_in(sched_valid_chain[e+1]),
      .sched_valid_out(sched_valid_chain[e]),
      .error_in(error_chain[e+1]),
      .error_out(error_chain[e]),
      .mbist_done_in(mbist_done_chain[e+1]),
      .mbist_done_out(mbist_done_chain[e]),
      .mbist_fail_in(mbist_fail_chain[e+1]),
      .mbist_fail_out(mbist_fail_chain[e]),
      .replay_in(replay_chain[e+1]),
      .replay_out(replay_chain[e]),
      .op_issue_in(op_issue_chain[e+1]),
      .op_issue_out(op_issue_chain[e]),
      .engine_in_data(engine_in_data[e]),
      .engine_in_valid(engine_in_valid[e]),
      .engine_in_last(engine_in_last[e]),
      .engine_in_ready(engine_in_ready[e]),
      .engine_out_data(engine_out_data[e]),
      .engine_out_valid(engine_out_valid[e]),
      .engine_out_last(engine_out_last[e]),
      .engine_out_ready(engine_out_ready[e]),
      .engine_rst_n(engine_rst_n[e]),
      .engine_mbist_start(engine_mbist_start[e]),
      .engine_busy(engine_busy[e]),
      .engine_done(engine_done[e]),
      .engine_sched_valid(engine_sched_valid[e]),
      .engine_error(engine_error[e]),
      .engine_mbist_done(engine_mbist_done[e]),
      .engine_mbist_fail(engine_mbist_fail[e]),
      .engine_replay(engine_replay[e]),
      .engine_op_issue(engine_op_issue[e]),
      .engine_scan_out(engine_scan_out[e]),
      .scan_out(clamped_scan_out[e])
    );
  end

  // engines
  fec_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .in_data(engine_in_data[0]),
    .in_valid(engine_in_valid[0]),
    .in_last(engine_in_last[0]),
    .in_ready(engine_in_ready[0]),
    .out_data(engine_out_data[0]),
    .out_valid(engine_out_valid[0]),
    .out_last(engine_out_last[0]),
    .out_ready(engine_out_ready[0]),
    .ctl_mbist_start(engine_mbist_start[0]),
    .sts_busy(engine_busy[0]),
    .sts_done(engine_done[0]),
    .sts_sched_valid(engine_sched_valid[0]),
    .sts_error(engine_error[0]),
    .sts_mbist_done(engine_mbist_done[0]),
    .sts_mbist_fail(engine_mbist_fail[0]),
    .sts_replay(engine_replay[0]),
    .sts_op_issue(engine_op_issue[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(engine_scan_out[0])
  );

  fec_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .in_data(engine_in_data[1]),
    .in_valid(engine_in_valid[1]),
    .in_last(engine_in_last[1]),
    .in_ready(engine_in_ready[1]),
    .out_data(engine_out_data[1]),
    .out_valid(engine_out_valid[1]),
    .out_last(engine_out_last[1]),
    .out_ready(engine_out_ready[1]),
    .ctl_mbist_start(engine_mbist_start[1]),
    .sts_busy(engine_busy[1]),
    .sts_done(engine_done[1]),
    .sts_sched_valid(engine_sched_valid[1]),
    .sts_error(engine_error[1]),
    .sts_mbist_done(engine_mbist_done[1]),
    .sts_mbist_fail(engine_mbist_fail[1]),
    .sts_replay(engine_replay[1]),
    .sts_op_issue(engine_op_issue[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(engine_scan_out[1])
  );

  fec_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .in_data(engine_in_data[2]),
    .in_valid(engine_in_valid[2]),
    .in_last(engine_in_last[2]),
    .in_ready(engine_in_ready[2]),
    .out_data(engine_out_data[2]),
    .out_valid(engine_out_valid[2]),
    .out_last(engine_out_last[2]),
    .out_ready(engine_out_ready[2]),
    .ctl_mbist_start(engine_mbist_start[2]),
    .sts_busy(engine_busy[2]),
    .sts_done(engine_done[2]),
    .sts_sched_valid(engine_sched_valid[2]),
    .sts_error(engine_error[2]),
    .sts_mbist_done(engine_mbist_done[2]),
    .sts_mbist_fail(engine_mbist_fail[2]),
    .sts_replay(engine_replay[2]),
    .sts_op_issue(engine_op_issue[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(engine_scan_out[2])
  );

  fec_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .in_data(engine_in_data[3]),
    .in_valid(engine_in_valid[3]),
    .in_last(engine_in_last[3]),
    .in_ready(engine_in_ready[3]),
    .out_data(engine_out_data[3]),
    .out_valid(engine_out_valid[3]),
    .out_last(engine_out_last[3]),
    .out_ready(engine_out_ready[3]),
    .ctl_mbist_start(engine_mbist_start[3]),
    .sts_busy(engine_busy[3]),
    .sts_done(engine_done[3]),
    .sts_sched_valid(engine_sched_valid[3]),
    .sts_error(engine_error[3]),
    .sts_mbist_done(engine_mbist_done[3]),
    .sts_mbist_fail(engine_mbist_fail[3]),
    .sts_replay(engine_replay[3]),
    .sts_op_issue(engine_op_issue[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(engine_scan_out[3])
  );

  fec_engine u_engine4 (
    .clk(clk),
    .rst_n(engine_rst_n[4]),
    .in_data(engine_in_data[4]),
    .in_valid(engine_in_valid[4]),
    .in_last(engine_in_last[4]),
    .in_ready(engine_in_ready[4]),
    .out_data(engine_out_data[4]),
    .out_valid(engine_out_valid[4]),
    .out_last(engine_out_last[4]),
    .out_ready(engine_out_ready[4]),
    .ctl_mbist_start(engine_mbist_start[4]),
    .sts_busy(engine_busy[4]),
    .sts_done(engine_done[4]),
    .sts_sched_valid(engine_sched_valid[4]),
    .sts_error(engine_error[4]),
    .sts_mbist_done(engine_mbist_done[4]),
    .sts_mbist_fail(engine_mbist_fail[4]),
    .sts_replay(engine_replay[4]),
    .sts_op_issue(engine_op_issue[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(engine_scan_out[4])
  );

  fec_engine u_engine5 (
    .clk(clk),
    .rst_n(engine_rst_n[5]),
    .in_data(engine_in_data[5]),
    .in_valid(engine_in_valid[5]),
    .in_last(engine_in_last[5]),
    .in_ready(engine_in_ready[5]),
    .out_data(engine_out_data[5]),
    .out_valid(engine_out_valid[5]),
    .out_last(engine_out_last[5]),
    .out_ready(engine_out_ready[5]),
    .ctl_mbist_start(engine_mbist_start[5]),
    .sts_busy(engine_busy[5]),
    .sts_done(engine_done[5]),
    .sts_sched_valid(engine_sched_valid[5]),
    .sts_error(engine_error[5]),
    .sts_mbist_done(engine_mbist_done[5]),
    .sts_mbist_fail(engine_mbist_fail[5]),
    .sts_replay(engine_replay[5]),
    .sts_op_issue(engine_op_issue[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(engine_scan_out[5])
  );

  // east end reset
  // This register takes the core reset nine cycles after rst_n falls, so m_axis_tvalid is 0 from
  // the tenth cycle on.
  logic east_rst_n;

  always_ff @(posedge clk) begin
    east_rst_n <= reset_chain[ENGINES];
  end

  // egress arbiter and port
  logic packet_end;

  fec_egress_arbiter u_egress_arbiter (
    .clk(clk),
    .rst_n(east_rst_n),
    .announce(announce_chain[ENGINES]),
    .grant(grant_chain[ENGINES]),
    .packet_end(packet_end)
  );

  fec_egress_port u_egress_port (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(egress_valid[ENGINES]),
    .in_ready(egress_ready[ENGINES]),
    .in_data(egress_data[ENGINES]),
    .in_last(egress_last[ENGINES]),
    .packet_end(packet_end),
    .packet_sent(egress_done_chain[ENGINES]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // scan outputs
  // Every scan output is held low while scan_en is low, so that no chain's last flop toggles a
  // port in functional operation. The top's own chains are stitched in the layout, which puts
  // their last flops on the first inputs of these gates.
  fec_clamp #(
    .WIDTH(SCAN_CHAINS)
  ) u_scan_gate (
    .pass(scan_en),
    .data_in({{TOP_CHAINS{1'b0}}, clamped_scan_out}),
    .data_out(scan_out)
  );

endmodule
