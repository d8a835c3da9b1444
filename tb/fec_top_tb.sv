// Self-checking testbench of fec_top
`timescale 1ns / 1ps
module fec_top_tb;

  import fec_pkg::*;
  import fec_tb_pkg::*;

  localparam int SCHEDULES = 16;
  localparam int MAX_ERRORS = 10;
  localparam int BLOCK_ROWS = MAX_ROWS + 8;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam longint OUTSTANDING_LAG = 16;

  // clocks and resets
  real clk_period_ns = 0.709;
  real pclk_period_ns = 5.0;
  real clk_high_ns = 0.354;
  real clk_low_ns = 0.355;
  real pclk_phase_ns = 1.0;
  realtime pclk_origin = 0;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;

  // design ports
  logic [255:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic pmu_vdds_req;
  logic pmu_vdds_ack;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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

  // Faults of the bench's own making, for showing that its checks fail. With no +bench_fault or
  // +egress_fault plusarg every helper sees the ports unchanged.
  string bench_fault = "";
  string egress_fault = "";
  logic force_ingress_ready = 0;
  logic force_request = 0;
  logic force_pready = 0;
  logic s_axis_tready_seen;
  logic pmu_vdds_req_seen;
  logic apb_pready_seen;
  assign s_axis_tready_seen = s_axis_tready | force_ingress_ready;
  assign pmu_vdds_req_seen = pmu_vdds_req | force_request;
  assign apb_pready_seen = apb_pready | force_pready;

  // egress fault stage
  localparam int FAULT_NONE = 0;
  localparam int FAULT_VALID_DROP = 1;
  localparam int FAULT_DATA_CHANGE = 2;
  localparam int FAULT_LAST_CHANGE = 3;
  localparam int FAULT_STRIPE_DROP = 4;
  localparam int FAULT_STRIPE_REPEAT = 5;
  localparam int FAULT_STRIPE_SWAP = 6;
  localparam int FAULT_PACKET_REPEAT = 7;
  localparam int FAULT_PACKET_DROP = 8;
  localparam int FAULT_BEATS = 400;

  logic [255:0] egress_tdata;
  logic egress_tvalid;
  logic egress_tlast;
  logic egress_tready;
  int fault_kind = FAULT_NONE;
  logic fault_hide;
  logic fault_hold;
  logic fault_take;
  logic fault_replay;
  logic fault_flip_data;
  logic fault_flip_last;
  logic fault_header_target;
  int fault_phase = 0;
  int fault_stalled = 0;
  int fault_position = 0;
  int fault_packets = 0;
  int fault_stored = 0;
  int fault_replay_index = 0;
  logic fault_target = 0;
  logic [255:0] fault_beats[FAULT_BEATS];
  logic fault_lasts[FAULT_BEATS];

  // The faulty packet is the second one of at least five stripes (the first for packet_repeat).
  assign fault_header_target = fault_position == 0 && m_axis_tvalid === 1'b1 &&
                               m_axis_tdata[HDR_COUNT_HI:HDR_COUNT_LO] >= 16'd5 &&
                               fault_packets == (fault_kind == FAULT_PACKET_REPEAT ? 0 : 1);

  always @(*) begin
    fault_hide = 0;
    fault_hold = 0;
    fault_take = 0;
    fault_replay = 0;
    fault_flip_data = 0;
    fault_flip_last = 0;
    if (fault_phase == 0 && fault_stalled == 2 && m_axis_tvalid === 1'b1) begin
      if (fault_kind == FAULT_VALID_DROP) begin
        fault_hide = 1;
        fault_hold = 1;
      end
      fault_flip_data = fault_kind == FAULT_DATA_CHANGE;
      fault_flip_last = fault_kind == FAULT_LAST_CHANGE;
    end
    if (fault_phase == 0 && fault_target && fault_position == 3 && m_axis_tvalid === 1'b1) begin
      fault_hide = fault_kind == FAULT_STRIPE_DROP || fault_kind == FAULT_STRIPE_SWAP;
      fault_take = fault_hide;
      fault_hold = fault_kind == FAULT_STRIPE_REPEAT;
    end
    if (fault_kind == FAULT_PACKET_DROP && ((fault_phase == 0 && fault_header_target) || fault_phase == 1)) begin
      fault_hide = 1;
      fault_take = 1;
    end
    if (fault_phase == 2) begin
      fault_replay = 1;
      fault_hold = 1;
    end
  end

  assign egress_tvalid = fault_replay ? 1'b1 : fault_hide ? 1'b0 : m_axis_tvalid;
  assign egress_tdata = fault_replay ? fault_beats[fault_replay_index] : m_axis_tdata ^ 256'(fault_flip_data);
  assign egress_tlast = fault_replay ? fault_lasts[fault_replay_index] : m_axis_tlast ^ fault_flip_last;
  assign m_axis_tready = fault_hold ? 1'b0 : fault_take ? 1'b1 : egress_tready;

  always @(posedge clk) begin
    if (fault_kind != FAULT_NONE) begin
      fault_stalled <= m_axis_tvalid === 1'b1 && !m_axis_tready ? fault_stalled + 1 : 0;
      if (fault_flip_data || fault_flip_last || (fault_kind == FAULT_VALID_DROP && fault_hide)) fault_phase <= 3;
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (fault_position == 0) begin
          if (fault_header_target) begin
            fault_target <= 1;
            if (fault_phase == 0 && (fault_kind == FAULT_PACKET_DROP || fault_kind == FAULT_PACKET_REPEAT)) begin
              fault_phase <= 1;
            end
          end else begin
            fault_target <= 0;
          end
          if (m_axis_tdata[HDR_COUNT_HI:HDR_COUNT_LO] >= 16'd5) fault_packets <= fault_packets + 1;
        end
        fault_position <= m_axis_tlast ? 0 : fault_position + 1;

        // capture for the replays
        if ((fault_kind == FAULT_PACKET_REPEAT && ((fault_phase == 0 && fault_header_target) || fault_phase == 1)) ||
            (fault_kind == FAULT_STRIPE_SWAP && fault_take)) begin
          if (fault_stored < FAULT_BEATS) begin
            fault_beats[fault_stored] <= m_axis_tdata;
            fault_lasts[fault_stored] <= m_axis_tlast;
          end
          fault_stored <= fault_stored + 1;
        end
        if (fault_kind == FAULT_PACKET_REPEAT && fault_phase == 1 && m_axis_tlast) fault_phase <= 2;
        if (fault_kind == FAULT_PACKET_DROP && fault_phase == 1 && m_axis_tlast) fault_phase <= 3;
        if (fault_kind == FAULT_STRIPE_DROP && fault_take) fault_phase <= 3;
        if (fault_kind == FAULT_STRIPE_SWAP && fault_take) fault_phase <= 1;
        if (fault_kind == FAULT_STRIPE_SWAP && fault_phase == 1) fault_phase <= 2;
      end
      if (fault_kind == FAULT_STRIPE_REPEAT && fault_hold && egress_tvalid && egress_tready) fault_phase <= 3;
      if (fault_replay && egress_tready) begin
        if (fault_replay_index + 1 >= fault_stored) fault_phase <= 3;
        else fault_replay_index <= fault_replay_index + 1;
      end
    end
  end

  fec_tb_stream_source ingress (
    .clk(clk),
    .rst_n(rst_n),
    .powered(pmu_vdds_ack),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast(s_axis_tlast),
    .tready(s_axis_tready_seen)
  );

  fec_tb_stream_sink egress (
    .clk(clk),
    .rst_n(rst_n),
    .powered(pmu_vdds_ack),
    .tdata(egress_tdata),
    .tvalid(egress_tvalid),
    .tlast(egress_tlast),
    .tready(egress_tready)
  );

  fec_tb_apb_master apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready_seen),
    .pslverr(apb_pslverr)
  );

  fec_tb_power_model power (
    .clk(clk),
    .rst_n(rst_n),
    .req(pmu_vdds_req_seen),
    .ack(pmu_vdds_ack)
  );

  // run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  string first_error = "";
  realtime first_time = 0;
  logic checks_on = 0;
  logic finished = 0;
  longint run_start_cycle = 0;
  longint watchdog_limit = 40000;
  int max_pending = 16;

  // what the engines hold, in ingress order
  int engine_kprime[ENGINES];
  logic engine_valid[ENGINES];

  // schedules
  int schedule_total = 0;
  int sched_kprime[SCHEDULES];
  int sched_rows[SCHEDULES];
  int sched_count[SCHEDULES];
  int sched_stripes[SCHEDULES];
  int sched_row_ops[SCHEDULES];
  logic sched_from_file[SCHEDULES];
  logic [31:0] sched_ops[SCHEDULES][MAX_OPS];
  logic [255:0] sched_src[SCHEDULES][MAX_ROWS];
  logic [255:0] sched_out[SCHEDULES][MAX_ROWS];
  int file_kprimes[$];
  logic [31:0] build_ops[$];

  // file buffers
  logic [31:0] file_meta[5];
  logic [31:0] file_ops[MAX_OPS];
  logic [255:0] file_rows[MAX_ROWS];

  // reference model
  logic [255:0] block_data[BLOCK_ROWS];
  logic [255:0] model_rows[MAX_ROWS];
  logic [255:0] model_out[MAX_ROWS];
  logic [255:0] stuck_out[MAX_ROWS];
  int model_emitted = 0;

  // a stuck memory cell, as the row that holds it sees it
  int stuck_row = -1;
  int stuck_bit = 0;
  logic stuck_value = 0;
  logic stuck_shows = 0;

  // counts for register checks
  longint unmatched_sent = 0;
  logic traffic_on = 0;
  logic register_checks_on = 0;
  logic traffic_pause = 0;
  int traffic_pool[$];
  int traffic_blocks = 0;

  // reset and power-up observation
  longint reset_low_cycle = -100;
  longint ready_allowed_cycle = 0;
  logic last_ack = 0;
  logic [3:0] rst_history = '0;
  longint stopped_in_run_cycle = -1;
  int core_resets = 0;
  longint scan_in_checks = 0;
  longint scan_in_fails = 0;
  longint test_inputs_checks = 0;
  longint test_inputs_fails = 0;
  longint scan_out_checks = 0;
  longint scan_out_fails = 0;
  longint ready_closed_checks = 0;
  longint ready_closed_fails = 0;

  function automatic int total_errors();
    return errors + apb.errors + ingress.errors + egress.errors + power.errors;
  endfunction

  // The earliest error of the bench and its helpers.
  function automatic string any_first_error();
    string message;
    realtime earliest;
    message = first_error;
    earliest = first_error != "" ? first_time : 1.0e18;
    if (egress.first_error != "" && egress.first_time < earliest) begin
      message = egress.first_error;
      earliest = egress.first_time;
    end
    if (ingress.first_error != "" && ingress.first_time < earliest) begin
      message = ingress.first_error;
      earliest = ingress.first_time;
    end
    if (apb.first_error != "" && apb.first_time < earliest) begin
      message = apb.first_error;
      earliest = apb.first_time;
    end
    if (power.first_error != "" && power.first_time < earliest) begin
      message = power.first_error;
      earliest = power.first_time;
    end
    return message;
  endfunction

  task automatic fail(string message);
    if (finished) return;
    errors++;
    if (first_error == "") begin
      first_error = $sformatf("%0.3f ns: %s", $realtime, message);
      first_time = $realtime;
    end
    $display("%0.3f ns error: %s", $realtime, message);
  endtask

  task automatic note(string message);
    if (finished) return;
    $display("%0.3f ns note: %s", $realtime, message);
  endtask

  task automatic verdict();
    if (finished) return;
    finished = 1;
    apb.quiet = 1;
    ingress.quiet = 1;
    egress.quiet = 1;
    power.quiet = 1;
    egress.report();
    ingress.report();
    power.report();
    $display("assertion ingress_closed: %0d checked, %0d failed", ready_closed_checks, ready_closed_fails);
    $display("assertion scan_in_static: %0d checked, %0d failed", scan_in_checks, scan_in_fails);
    $display("assertion test_inputs_low: %0d checked, %0d failed", test_inputs_checks, test_inputs_fails);
    $display("assertion scan_out_low: %0d checked, %0d failed", scan_out_checks, scan_out_fails);
    report_resets();
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    $display("summary: test %s seed %0d, %0d result packets, %0d stripes, %0d APB accesses, %0d errors",
             test_name, seed, egress.packets_done, egress.stripes_done, apb.accesses, total_errors());
    if (ingress.beats_unpowered > 0) begin
      $display("note: %0d ingress beats were taken while VDDS was off", ingress.beats_unpowered);
    end
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %s", any_first_error());
    $finish;
  endtask

  task automatic budget(longint cycles);
    watchdog_limit += cycles;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // scan_in static while scan_en is low, which the 14-cycle multicycle on scan_in rests on
  logic scan_watch = 0;
  logic [SCAN_CHAINS-1:0] scan_in_held = '0;

  always @(scan_in or scan_en) begin
    if (scan_watch && scan_in !== scan_in_held) begin
      if (scan_en === 1'b0) begin
        scan_in_fails++;
        fail("scan_in_static: scan_in changed while scan_en was low");
      end
      scan_in_held = scan_in;
    end
  end

  // scan_out low while scan_en is low
  // scan_out is held at 0 whatever the chains hold, so the rule applies from the first clk edge
  // on, in reset and with the engines off as well. Between edges only failures are counted.
  logic scan_out_watch = 0;

  always @(scan_out) begin
    if (scan_out_watch && scan_en === 1'b0 && scan_out !== '0) begin
      scan_out_fails++;
      fail($sformatf("scan_out_low: scan_out changed to %h while scan_en was low", scan_out));
    end
  end

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
    void'($value$plusargs("bench_fault=%s", bench_fault));
    void'($value$plusargs("egress_fault=%s", egress_fault));
    case (egress_fault)
      "": fault_kind = FAULT_NONE;
      "valid_drop": fault_kind = FAULT_VALID_DROP;
      "data_change": fault_kind = FAULT_DATA_CHANGE;
      "last_change": fault_kind = FAULT_LAST_CHANGE;
      "stripe_drop": fault_kind = FAULT_STRIPE_DROP;
      "stripe_repeat": fault_kind = FAULT_STRIPE_REPEAT;
      "stripe_swap": fault_kind = FAULT_STRIPE_SWAP;
      "packet_repeat": fault_kind = FAULT_PACKET_REPEAT;
      "packet_drop": fault_kind = FAULT_PACKET_DROP;
      default: $display("error: no egress fault named %s", egress_fault);
    endcase
    void'($urandom(seed));

    // scan_in takes a random value and keeps it, as a tester would leave it outside shift
    scan_in = {$urandom, $urandom};
    scan_in_held = scan_in;
    scan_watch = 1;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    pclk_phase_ns = 0.05 + $urandom_range(4900) / 1000.0;
    fork
      forever begin
        #(clk_low_ns) clk = 1;
        #(clk_high_ns) clk = 0;
      end
      begin
        #(pclk_phase_ns);
        pclk_origin = $realtime;
        forever begin
          pclk = 1;
          #(pclk_period_ns / 2.0) pclk = 0;
          #(pclk_period_ns / 2.0);
        end
      end
    join_none
  end

  // Time of the next rising pclk edge at or after a given time.
  function automatic realtime next_pclk_edge(realtime at);
    real periods;
    periods = $ceil((at - pclk_origin) / pclk_period_ns);
    return pclk_origin + periods * pclk_period_ns;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_low_cycle = cycle;
      ready_allowed_cycle = NEVER;
    end
    if (pmu_vdds_ack && !last_ack && ready_allowed_cycle == NEVER) begin
      ready_allowed_cycle = cycle + ENGINE_RESET_CYCLES + UP_RELEASE_CYCLES;
    end
    last_ack = pmu_vdds_ack;
    if (checks_on && cycle > reset_low_cycle + 3 && cycle < ready_allowed_cycle) begin
      ready_closed_checks++;
      if (s_axis_tready_seen !== 1'b0) begin
        ready_closed_fails++;
        fail("ingress_closed: s_axis_tready rose before the power-up after rst_n could have ended");
      end
    end
    if (checks_on && rst_history[0] && $isunknown(scan_out)) fail("scan_out is unknown");
    test_inputs_checks++;
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      test_inputs_fails++;
      fail($sformatf("test_inputs_low: scan_en %b, test_mode %b in a functional run", scan_en, test_mode));
    end
    scan_in_checks++;
    if (scan_in !== scan_in_held) begin
      scan_in_fails++;
      fail("scan_in_static: scan_in changed since the last clk edge");
    end
    if (scan_en === 1'b0) begin
      scan_out_checks++;
      if (scan_out !== '0) begin
        scan_out_fails++;
        fail($sformatf("scan_out_low: scan_out %h at a clk edge with scan_en low", scan_out));
      end
    end
    scan_out_watch = 1;
    rst_history = {rst_history[2:0], rst_n};
    if (checks_on && cycle - run_start_cycle > watchdog_limit) begin
      if (egress.pending > 0) begin
        fail($sformatf("packet_arrives: %0d results never arrived, tags%s", egress.pending, egress.missing_tags()));
      end
      fail($sformatf("watchdog: no end after %0d cycles", watchdog_limit));
      verdict();
    end
    if (total_errors() >= MAX_ERRORS) verdict();
  end

  always @(posedge pclk) pclk_cycle++;

  // registers
  // Every register access goes through one process, so the simulator builds the APB sequence once.
  logic apb_write_queue[$];
  logic [11:0] apb_address_queue[$];
  logic [31:0] apb_data_queue[$];
  longint apb_requests = 0;
  longint apb_served = 0;
  logic [31:0] apb_results[longint];

  task automatic apb_call(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] value);
    longint id;
    apb_write_queue.push_back(write);
    apb_address_queue.push_back(address);
    apb_data_queue.push_back(data);
    apb_requests++;
    id = apb_requests;
    wait (apb_served >= id);
    value = apb_results[id];
    apb_results.delete(id);
  endtask

  initial begin
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    forever begin
      wait (apb_requests > apb_served);
      write = apb_write_queue.pop_front();
      address = apb_address_queue.pop_front();
      data = apb_data_queue.pop_front();
      value = '0;
      if (write) apb.write(address, data);
      else apb.read(address, value);
      apb_results[apb_served + 1] = value;
      apb_served++;
    end
  end

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    apb_call(0, address, 32'h0, value);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_call(1, address, value, unused);
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  function automatic logic [31:0] config_value();
    return 32'(ENGINES) | (32'(ROW_UNITS) << 4) | (32'(WINDOW) << 8);
  endfunction

  // Checks the STATUS bits that the state table fixes.
  task automatic read_status(output int state, output logic [31:0] value);
    logic req_expected;
    logic clamps_expected;
    logic off_before;
    longint start;
    off_before = !pmu_vdds_ack;
    start = cycle;
    read_reg(REG_STATUS, value);
    state = int'(value[3:0]);
    if (off_before && !pmu_vdds_ack && power.ack_rise_cycle < start &&
        !(state == SEQ_OFF || state == SEQ_UP_WAIT || state == SEQ_DOWN_WAIT)) begin
      fail($sformatf("STATUS %h: state %0d while VDDS is off", value, state));
    end
    if (state > SEQ_DOWN_WAIT) begin
      fail($sformatf("STATUS %h holds no sequencer state", value));
      return;
    end
    req_expected = !(state == SEQ_OFF || state == SEQ_DOWN_WAIT);
    clamps_expected = !(state == SEQ_RUN || state == SEQ_STOP || state == SEQ_MBIST);
    if (value[6] !== req_expected || value[5] !== clamps_expected) begin
      fail($sformatf("STATUS %h: request or clamp bit does not match state %0d", value, state));
    end

    // Bit 4 follows the dispatcher, which stops and restarts only between packets, so it may trail the
    // state for a while. It must agree in MBIST and may not stay set long in RUN.
    if (state == SEQ_MBIST && value[4] !== 1'b1) fail($sformatf("STATUS %h: dealing not stopped in MBIST", value));
    if (state == SEQ_RUN && value[4] === 1'b1) begin
      if (stopped_in_run_cycle < 0) stopped_in_run_cycle = start;
      else if (start - stopped_in_run_cycle > 500) fail($sformatf("STATUS %h: dealing stopped in RUN for 500 cycles", value));
    end else begin
      stopped_in_run_cycle = -1;
    end
  endtask

  // Polls STATUS until the state is reached; fails after the bound.
  task automatic wait_state(input int target, input longint bound, input string what);
    int state;
    logic [31:0] value;
    longint deadline;
    deadline = cycle + bound;
    forever begin
      read_status(state, value);
      if (state == target) return;
      if (cycle > deadline) begin
        fail($sformatf("%s: state %0d not reached in %0d cycles, STATUS %h", what, target, bound, value));
        return;
      end
    end
  endtask

  task automatic wait_results(input longint bound, input string what);
    longint deadline;
    deadline = cycle + bound;
    while (egress.pending > 0 && cycle < deadline) @(posedge clk);

    // A result that never comes leaves nothing later to check, so the run ends here.
    if (egress.pending > 0) begin
      fail($sformatf("packet_arrives: %s: %0d results missing after %0d cycles, tags%s", what, egress.pending, bound,
                     egress.missing_tags()));
      verdict();
    end
  endtask

  task automatic wait_ingress_idle(input longint bound);
    longint deadline;
    deadline = cycle + bound;
    while (!ingress.idle() && cycle < deadline) @(posedge clk);
    if (!ingress.idle()) fail($sformatf("ingress not taken after %0d cycles", bound));
  endtask

  // Values after rst_n and the power-up that follows it.
  task automatic check_reset_values(input string what, input int dropped = 0);
    check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    check_reg(REG_CONFIG, 32'hFFFF_FFFF, config_value(), what);
    check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_00C4, what);
    check_reg(REG_COMMAND, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'(dropped), what);
    if (dropped == 0) check_reg(REG_ERROR_TAG, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, what);
    check_reg(REG_ENGINE_ERROR, 32'hFFFF_FFFF, 32'h0, what);
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_reg(REG_ENGINE_STATE + 12'(4 * engine), 32'hFFFF_FFFF, 32'h0, what);
      check_reg(REG_REPLAY_CYCLES + 12'(8 * engine), 32'hFFFF_FFFF, 32'h0, what);
      check_reg(REG_REPLAY_OPS + 12'(8 * engine), 32'hFFFF_FFFF, 32'h0, what);
    end
  endtask

  // Engine scoreboard as the dispatcher must see it.
  function automatic logic [5:0] holders(int kprime);
    logic [5:0] engines;
    engines = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_valid[engine] && engine_kprime[engine] == kprime) engines[engine] = 1;
    end
    return engines;
  endfunction

  task automatic invalidate_all();
    for (int engine = 0; engine < ENGINES; engine++) engine_valid[engine] = 0;
  endtask

  // The row model against the bytewise product, for every coefficient.
  task automatic check_field_model();
    logic [255:0] row;
    logic [255:0] product;
    for (int coef = 0; coef < 256; coef++) begin
      row = random_stripe();
      product = gf_scale(8'(coef), row);
      for (int lane = 0; lane < 32; lane++) begin
        if (product[8 * lane +: 8] != gf_mul(row[8 * lane +: 8], 8'(coef))) begin
          fail($sformatf("bench GF(256) model: %h times %h", row[8 * lane +: 8], coef));
          return;
        end
      end
    end
  endtask

  // schedule files
  function automatic string case_name(int kprime, string kind);
    return $sformatf("tests/cases/k%04d_%s.hex", kprime, kind);
  endfunction

  task automatic discover_cases();
    int handle;
    file_kprimes.delete();
    for (int kprime = 1; kprime <= MAX_ROWS; kprime++) begin
      handle = $fopen(case_name(kprime, "meta"), "r");
      if (handle != 0) begin
        $fclose(handle);
        file_kprimes.push_back(kprime);
      end
    end
    $display("schedule files: %0d K' values", file_kprimes.size());
  endtask

  function automatic int count_row_ops(int sched);
    int total;
    logic [2:0] code;
    total = 0;
    for (int index = 0; index < sched_count[sched]; index++) begin
      code = sched_ops[sched][index][OP_CODE_HI:OP_CODE_LO];
      if (code == OP_XOR || code == OP_SCALE || code == OP_SCALE_ADD) total++;
      else if (code != OP_EMIT) break;
    end
    return total;
  endfunction

  // 1 where no row operation that the replay reaches comes after an EMIT
  function automatic bit emits_last(int sched);
    logic [2:0] code;
    bit emitted;
    emitted = 0;
    for (int index = 0; index < sched_count[sched]; index++) begin
      code = sched_ops[sched][index][OP_CODE_HI:OP_CODE_LO];
      if (code == OP_EMIT) emitted = 1;
      else if (code == OP_XOR || code == OP_SCALE || code == OP_SCALE_ADD) begin
        if (emitted) return 0;
      end else break;
    end
    return 1;
  endfunction

  task automatic load_case(input int kprime, output int sched);
    sched = schedule_total;
    schedule_total++;
    for (int index = 0; index < 5; index++) file_meta[index] = '0;
    for (int index = 0; index < MAX_OPS; index++) file_ops[index] = '0;
    $readmemh(case_name(kprime, "meta"), file_meta);
    $readmemh(case_name(kprime, "ops"), file_ops);
    sched_kprime[sched] = int'(file_meta[0]);
    sched_stripes[sched] = int'(file_meta[1]);
    sched_rows[sched] = int'(file_meta[2]);
    sched_count[sched] = int'(file_meta[3]);
    sched_from_file[sched] = 1;
    if (sched_kprime[sched] != kprime || sched_rows[sched] < 1 || sched_rows[sched] > MAX_ROWS ||
        sched_count[sched] > MAX_OPS || sched_stripes[sched] > kprime ||
        int'(file_meta[4]) != (sched_count[sched] + 7) / 8) begin
      fail($sformatf("%s holds %h %h %h %h %h", case_name(kprime, "meta"), file_meta[0], file_meta[1],
                     file_meta[2], file_meta[3], file_meta[4]));
      sched_count[sched] = 0;
      return;
    end
    for (int index = 0; index < MAX_OPS; index++) sched_ops[sched][index] = file_ops[index];
    for (int index = 0; index < MAX_ROWS; index++) file_rows[index] = '0;
    $readmemh(case_name(kprime, "src"), file_rows);
    for (int index = 0; index < MAX_ROWS; index++) sched_src[sched][index] = file_rows[index];
    for (int index = 0; index < MAX_ROWS; index++) file_rows[index] = '0;
    $readmemh(case_name(kprime, "out"), file_rows);
    for (int index = 0; index < MAX_ROWS; index++) sched_out[sched][index] = file_rows[index];
    sched_row_ops[sched] = count_row_ops(sched);

    // The bench model must agree with the reference model on the file's own data.
    for (int index = 0; index < sched_stripes[sched]; index++) block_data[index] = sched_src[sched][index];
    model_run(sched, sched_stripes[sched]);
    if (model_emitted != sched_rows[sched]) begin
      fail($sformatf("schedule of K' %0d emits %0d rows, L is %0d", kprime, model_emitted, sched_rows[sched]));
    end
    for (int index = 0; index < sched_rows[sched]; index++) begin
      if (model_out[index] !== sched_out[sched][index]) begin
        fail($sformatf("bench model and %s differ at C[%0d]", case_name(kprime, "out"), index));
        break;
      end
    end
    $display("schedule K'=%0d: K %0d, L %0d, %0d operations, %0d row operations", kprime,
             sched_stripes[sched], sched_rows[sched], sched_count[sched], sched_row_ops[sched]);
  endtask

  // schedules that the bench builds
  function automatic bit kprime_taken(int kprime);
    foreach (file_kprimes[index]) if (file_kprimes[index] == kprime) return 1;
    for (int sched = 0; sched < schedule_total; sched++) if (sched_kprime[sched] == kprime) return 1;
    return 0;
  endfunction

  function automatic int free_kprime(int wish);
    int kprime;
    kprime = wish;
    while (kprime_taken(kprime)) kprime = kprime + 1;
    return kprime;
  endfunction

  task automatic add_op(logic [2:0] code, int src, int dst, logic [7:0] coef);
    build_ops.push_back(op_word(code, src, dst, coef));
  endtask

  task automatic add_emits_in_order(int rows);
    for (int row = 0; row < rows; row++) add_op(OP_EMIT, 0, row, 8'h0);
  endtask

  // Commits build_ops as a schedule of the given K' and L.
  task automatic commit_schedule(input int kprime, input int rows, output int sched);
    sched = schedule_total;
    schedule_total++;
    sched_kprime[sched] = kprime;
    sched_rows[sched] = rows;
    sched_count[sched] = build_ops.size();
    sched_stripes[sched] = kprime;
    sched_from_file[sched] = 0;
    for (int index = 0; index < MAX_OPS; index++) begin
      sched_ops[sched][index] = index < build_ops.size() ? build_ops[index] : 32'h0;
    end
    sched_row_ops[sched] = count_row_ops(sched);
    if (build_ops.size() > MAX_OPS || rows > MAX_ROWS || kprime > rows) begin
      fail($sformatf("bench schedule of K' %0d is out of bounds", kprime));
    end
    build_ops.delete();
  endtask

  function automatic int random_row(int rows);
    return $urandom_range(rows - 1);
  endfunction

  function automatic logic [7:0] random_coef();
    return 8'($urandom_range(254) + 1);
  endfunction

  task automatic add_random_op(int rows);
    int src;
    int dst;
    int pick;
    dst = random_row(rows);
    src = random_row(rows);
    if (rows > 1) while (src == dst) src = random_row(rows);
    pick = $urandom_range(99);
    if (pick < 35) add_op(OP_XOR, src, dst, 8'h0);
    else if (pick < 50) add_op(OP_SCALE, 0, dst, random_coef());
    else add_op(OP_SCALE_ADD, src, dst, random_coef());
  endtask

  // Random row operations, then L EMITs in a random order.
  task automatic make_random_schedule(input int kprime, input int rows, input int row_ops, output int sched);
    int order[$];
    for (int index = 0; index < row_ops; index++) add_random_op(rows);
    for (int row = 0; row < rows; row++) order.push_back(row);
    order.shuffle();
    foreach (order[index]) add_op(OP_EMIT, 0, order[index], 8'h0);
    commit_schedule(kprime, rows, sched);
  endtask

  // reference model: the operations one after another in list order
  task automatic model_run(input int sched, input int stripes);
    int rows;
    int base;
    int src;
    int dst;
    logic [2:0] code;
    logic [7:0] coef;
    logic [31:0] word;
    rows = sched_rows[sched];
    base = rows - sched_kprime[sched];
    for (int row = 0; row < MAX_ROWS; row++) model_rows[row] = '0;
    for (int index = 0; index < stripes && index < sched_kprime[sched]; index++) begin
      model_rows[base + index] = block_data[index];
    end
    if (stuck_row >= 0) model_rows[stuck_row][stuck_bit] = stuck_value;
    model_emitted = 0;
    for (int index = 0; index < sched_count[sched]; index++) begin
      word = sched_ops[sched][index];
      code = word[OP_CODE_HI:OP_CODE_LO];
      src = int'(word[OP_SRC_HI:OP_SRC_LO]);
      dst = int'(word[OP_DST_HI:OP_DST_LO]);
      coef = word[OP_COEF_HI:OP_COEF_LO];
      if (code == OP_END || code > OP_EMIT) break;
      if (src >= MAX_ROWS || dst >= MAX_ROWS) begin
        fail($sformatf("schedule of K' %0d names row %0d or %0d", sched_kprime[sched], src, dst));
        break;
      end
      case (code)
        OP_XOR: model_rows[dst] = model_rows[dst] ^ model_rows[src];
        OP_SCALE: model_rows[dst] = gf_scale(coef, model_rows[dst]);
        OP_SCALE_ADD: model_rows[dst] = model_rows[dst] ^ gf_scale(coef, model_rows[src]);
        default: begin
          if (model_emitted < MAX_ROWS) model_out[model_emitted] = model_rows[dst];
          model_emitted++;
        end
      endcase
      if (dst == stuck_row) model_rows[dst][stuck_bit] = stuck_value;
    end
  endtask

  // traffic
  function automatic logic [255:0] random_stripe();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] new_tag();
    logic [15:0] tag;
    tag = 16'($urandom);
    while (egress.tag_in_flight(tag)) tag = 16'($urandom);
    return tag;
  endfunction

  function automatic longint egress_factor();
    longint factor;
    factor = 1 + 100 / (egress.ready_percent > 0 ? egress.ready_percent : 1);
    factor += egress.long_stall_per_mille * egress.long_stall_cycles / 500;
    return factor;
  endfunction

  task automatic do_load(input int sched, input logic [5:0] mask);
    int beats;
    logic [255:0] beat;
    int index;
    beats = (sched_count[sched] + 7) / 8;
    ingress.push(load_header(sched_kprime[sched], sched_count[sched], sched_rows[sched], mask), beats == 0);
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      beat = '0;
      for (int word = 0; word < 8; word++) begin
        index = 8 * beat_index + word;
        if (index < sched_count[sched]) beat[32 * word +: 32] = sched_ops[sched][index];
      end
      ingress.push(beat, beat_index == beats - 1);
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (mask[engine]) begin
        engine_kprime[engine] = sched_kprime[sched];
        engine_valid[engine] = 1;
      end
    end
    budget(4 * beats + 200);
  endtask

  // Queues a block and its expected result; file_data takes the file's stripes.
  task automatic do_block(input int sched, input int stripes, input bit file_data, output logic [15:0] tag);
    logic [5:0] engines;
    logic [3:0] status;
    int count;
    int slot;
    if (stripes > BLOCK_ROWS) stripes = BLOCK_ROWS;
    tag = new_tag();
    for (int index = 0; index < stripes; index++) begin
      block_data[index] = file_data && index < sched_stripes[sched] ? sched_src[sched][index] : random_stripe();
    end
    engines = holders(sched_kprime[sched]);
    if (engines != 0) begin
      status = STATUS_OK;
      count = sched_rows[sched];
      if (stuck_row < 0 && file_data && sched_from_file[sched] && stripes == sched_stripes[sched]) begin
        for (int index = 0; index < count; index++) model_out[index] = sched_out[sched][index];
      end else begin
        model_run(sched, stripes);
        if (model_emitted != count) fail($sformatf("bench schedule emits %0d of %0d rows", model_emitted, count));
      end

      // With a stuck cell, the run must see a result that differs from the clean one.
      if (stuck_row >= 0) begin
        int held_row;
        held_row = stuck_row;
        for (int index = 0; index < count; index++) stuck_out[index] = model_out[index];
        stuck_row = -1;
        model_run(sched, stripes);
        stuck_row = held_row;
        stuck_shows = 0;
        for (int index = 0; index < count; index++) begin
          if (model_out[index] != stuck_out[index]) stuck_shows = 1;
          model_out[index] = stuck_out[index];
        end
      end
    end else begin
      status = STATUS_NO_SCHEDULE;
      count = 0;
      unmatched_sent++;
    end
    slot = egress.expect_result(tag, status, sched_kprime[sched], count, engines != 0 ? {2'b00, engines} : 8'h80);
    for (int index = 0; index < count; index++) egress.slot_data[slot][index] = model_out[index];
    if (slot >= 0) egress.slot_gap_rule[slot] = emits_last(sched);
    ingress.push(block_header(sched_kprime[sched], stripes, tag), stripes == 0);
    for (int index = 0; index < stripes; index++) ingress.push(block_data[index], index == stripes - 1);
    budget(8 * sched_row_ops[sched] + 4 * stripes + 2 * count * egress_factor() + 300);
  endtask

  // A block of a K' that no engine holds.
  task automatic do_unmatched(input int kprime, input int stripes, output logic [15:0] tag);
    int slot;
    if (holders(kprime) != 0) fail("bench error: the unmatched K' is held");
    tag = new_tag();
    slot = egress.expect_result(tag, STATUS_NO_SCHEDULE, kprime, 0, 8'h80);
    unmatched_sent++;
    ingress.push(block_header(kprime, stripes, tag), stripes == 0);
    for (int index = 0; index < stripes; index++) ingress.push(random_stripe(), index == stripes - 1);
    budget(4 * stripes + 300);
  endtask

  // A packet of a type that the dispatcher drops. Given a schedule, the header is that of a load (odd
  // types) or of a block (even types) of it, so that a type taken for another shows.
  task automatic do_other(input logic [3:0] kind, input int beats, input int like);
    logic [255:0] header;
    header = random_stripe();
    if (like > 0 && kind[0]) begin
      header = load_header(sched_kprime[like - 1], sched_count[like - 1], sched_rows[like - 1], 6'h3F);
    end else if (like > 0) begin
      header = block_header(sched_kprime[like - 1], beats, new_tag());
    end
    header[HDR_TYPE_HI:HDR_TYPE_LO] = kind;
    ingress.push(header, beats == 0);
    for (int index = 0; index < beats; index++) ingress.push(random_stripe(), index == beats - 1);
    budget(4 * beats + 100);
  endtask

  // Packets are built by one process in call order, so the simulator builds each sequence once.
  int packet_kind_queue[$];
  int packet_first_queue[$];
  int packet_second_queue[$];
  int packet_third_queue[$];
  longint packet_requests = 0;
  longint packet_served = 0;
  logic [15:0] packet_tags[longint];

  task automatic post_packet(input int kind, input int first, input int second, input int third,
                             output logic [15:0] tag);
    longint id;
    if (kind == 1 || kind == 2) begin
      while (egress.pending >= max_pending) @(posedge clk);
    end
    packet_kind_queue.push_back(kind);
    packet_first_queue.push_back(first);
    packet_second_queue.push_back(second);
    packet_third_queue.push_back(third);
    packet_requests++;
    id = packet_requests;
    wait (packet_served >= id);
    tag = packet_tags[id];
    packet_tags.delete(id);
  endtask

  initial begin
    int kind;
    int first;
    int second;
    int third;
    logic [15:0] tag;
    forever begin
      wait (packet_requests > packet_served);
      kind = packet_kind_queue.pop_front();
      first = packet_first_queue.pop_front();
      second = packet_second_queue.pop_front();
      third = packet_third_queue.pop_front();
      tag = '0;
      case (kind)
        0: do_load(first, 6'(second));
        1: do_block(first, second, third != 0, tag);
        2: do_unmatched(first, second, tag);
        default: do_other(4'(first), second, third);
      endcase
      packet_tags[packet_served + 1] = tag;
      packet_served++;
    end
  end

  task automatic send_load(input int sched, input logic [5:0] mask);
    logic [15:0] unused;
    post_packet(0, sched, int'(mask), 0, unused);
  endtask

  task automatic send_block(input int sched, input int stripes, input bit file_data, output logic [15:0] tag);
    post_packet(1, sched, stripes, int'(file_data), tag);
  endtask

  task automatic send_unmatched(input int kprime, input int stripes, output logic [15:0] tag);
    post_packet(2, kprime, stripes, 0, tag);
  endtask

  task automatic send_other(input logic [3:0] kind, input int beats, input int like = -1);
    logic [15:0] unused;
    post_packet(3, int'(kind), beats, like + 1, unused);
  endtask

  // Keeps blocks of the pool flowing while traffic_on is set.
  task automatic traffic();
    logic [15:0] tag;
    int sched;
    while (traffic_on) begin
      if (traffic_pause || traffic_pool.size() == 0 || !ingress.idle() || egress.pending >= max_pending) begin
        @(posedge clk);
      end else begin
        sched = traffic_pool[$urandom_range(traffic_pool.size() - 1)];
        send_block(sched, $urandom_range(3) == 0 ? $urandom_range(sched_kprime[sched]) + 1 : sched_kprime[sched],
                   0, tag);
        traffic_blocks++;
      end
    end
  endtask

  // resets
  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 0;
    traffic_on = 0;
    egress.clear_all();
    invalidate_all();
    core_resets++;
    if (core_resets == 2 && (bench_fault == "ready_in_reset" || bench_fault == "request_in_reset")) begin
      fork
        begin
          repeat (3) @(negedge clk);
          if (bench_fault == "ready_in_reset") force_ingress_ready = 1;
          else force_request = 1;
          @(negedge clk);
          force_ingress_ready = 0;
          force_request = 0;
        end
      join_none
    end
  endtask

  // Holds rst_n low for the given number of rising edges and releases it on a falling edge.
  task automatic core_reset(input int cycles);
    core_reset_begin();
    ingress.drop_all();
    repeat (cycles - 2) @(negedge clk);
    rst_n = 1;
    budget(2 * power.delay_max + 400);
  endtask

  // Drops presetn at a time clear of pclk edges and keeps it low for the given number of edges.
  task automatic apb_reset_at(input realtime at, input int edges);
    realtime next_edge;
    realtime now;
    now = $realtime;
    if (at < now) at = now;
    next_edge = next_pclk_edge(at);
    if (next_edge - at < 0.1) at = next_edge + 0.1;
    #(at - now);
    presetn = 0;
    repeat (edges) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
  endtask

  task automatic checks_start();
    checks_on = 1;
    ingress.checks_on = 1;
    egress.checks_on = 1;
    apb.checks_on = 1;
    power.checks_on = 1;
  endtask

  // Brings the design out of its first reset and into RUN. By default both resets are long and
  // overlap. With first_reset "alone" the design runs from its start state with both resets high,
  // then gets presetn and later rst_n at their minimum lengths, one after the other. With "together"
  // both start low and rise at their minimum lengths.
  task automatic power_on();
    string first_reset;
    first_reset = test_name == "reset_core" ? "alone" : test_name == "reset_both" ? "together" : "long";
    void'($value$plusargs("first_reset=%s", first_reset));
    if (first_reset == "alone") begin
      rst_n = 1;
      presetn = 1;
      repeat (20) @(negedge clk);
      $display("outputs before any reset: s_axis_tready %b m_axis_tvalid %b m_axis_tdata %h pmu_vdds_req %b",
               s_axis_tready, m_axis_tvalid, m_axis_tdata[63:0], pmu_vdds_req);
      apb_reset_at($realtime, 4);
      repeat (3 + $urandom_range(5)) @(negedge pclk);
      core_resets++;
      @(negedge clk);
      rst_n = 0;
      checks_start();
      repeat (4) @(negedge clk);
      rst_n = 1;
    end else if (first_reset == "together") begin
      rst_n = 0;
      presetn = 0;
      $display("outputs before the first clock edge: s_axis_tready %b m_axis_tvalid %b m_axis_tdata %h pmu_vdds_req %b",
               s_axis_tready, m_axis_tvalid, m_axis_tdata[63:0], pmu_vdds_req);
      fork
        begin
          repeat (4) @(posedge clk);
          @(negedge clk);
          rst_n = 1;
        end
        begin
          repeat (4) @(posedge pclk);
          @(negedge pclk);
          presetn = 1;
        end
      join
      checks_start();
    end else begin
      rst_n = 0;
      presetn = 0;
      repeat (8) @(negedge clk);
      repeat (4) @(negedge pclk);
      repeat (4) @(negedge clk);
      checks_start();
      @(negedge pclk);
      presetn = 1;
      repeat ($urandom_range(20)) @(negedge clk);
      rst_n = 1;
    end
    $display("first reset: %s", first_reset);
    run_start_cycle = cycle;
    wait_state(SEQ_RUN, 4 * power.delay_max + 2000, "power-up after rst_n");
    check_reset_values("after rst_n");
  endtask

  // Power-up by command from OFF, with the checks of its states.
  task automatic command_power_up(input string what);
    write_reg(REG_COMMAND, CMD_POWER_UP);
    wait_state(SEQ_RUN, 4 * power.delay_max + 2000, what);
    invalidate_all();
    check_reg(REG_STATUS, 32'h003F_00FF, 32'h0000_00C4, what);
  endtask

  task automatic command_power_down(input string what);
    write_reg(REG_COMMAND, CMD_POWER_DOWN);
    wait_state(SEQ_OFF, 4 * power.delay_max + 40000, what);
  endtask

  // Reads every engine's replay counters and returns the lowest rate.
  task automatic check_replay_counters(input int sched, input logic [5:0] engines, output int lowest);
    logic [31:0] operations;
    logic [31:0] cycles;
    int rate;
    lowest = 1 << 30;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (!engines[engine]) continue;
      read_reg(REG_REPLAY_OPS + 12'(8 * engine), operations);
      read_reg(REG_REPLAY_CYCLES + 12'(8 * engine), cycles);
      if (operations != 32'(sched_row_ops[sched])) begin
        fail($sformatf("engine %0d: REPLAY_OPS %0d, the schedule has %0d row operations", engine, operations,
                       sched_row_ops[sched]));
      end
      if (cycles == 0) begin
        fail($sformatf("engine %0d: REPLAY_CYCLES is 0 after a block", engine));
        continue;
      end
      rate = int'(64'(operations) * 1000 / 64'(cycles));
      $display("engine %0d: %0d row operations in %0d cycles, %0d per 1000 cycles", engine, operations, cycles, rate);
      if (rate > 250 * ROW_UNITS) begin
        fail($sformatf("engine %0d: %0d operations per 1000 cycles is above the peak of %0d", engine, rate,
                       250 * ROW_UNITS));
      end
      if (rate < lowest) lowest = rate;
    end
  endtask

  // REPLAY_CYCLES of every engine, read in turn while the engines replay. A read returns one cycle's
  // value, so the counter never goes back and never rises faster than the clock. The replay is one
  // stretch of cycles, so between a read that found it started and one after which it still rose, the
  // counter must have risen with every cycle that surely lay between the two reads.
  task automatic watch_replay_cycles();
    logic [31:0] values[$];
    longint starts[$];
    longint ends[$];
    int engines[$];
    logic [31:0] value;
    longint start;
    int engine;
    int reads[$];
    int first;
    int last;
    engine = 0;
    while (egress.pending > 0 && !finished) begin
      start = cycle;
      read_reg(REG_REPLAY_CYCLES + 12'(8 * engine), value);
      values.push_back(value);
      starts.push_back(start);
      ends.push_back(cycle);
      engines.push_back(engine);
      engine = (engine + 1) % ENGINES;
    end
    for (engine = 0; engine < ENGINES; engine++) begin
      reads.delete();
      foreach (engines[index]) if (engines[index] == engine) reads.push_back(index);
      first = -1;
      last = -1;
      for (int position = 0; position + 1 < reads.size(); position++) begin
        int now;
        int next;
        now = reads[position];
        next = reads[position + 1];
        if (values[next] < values[now]) begin
          fail($sformatf("engine %0d: REPLAY_CYCLES went back from %0d to %0d", engine, values[now], values[next]));
        end else if (64'(values[next] - values[now]) > ends[next] - starts[now]) begin
          fail($sformatf("engine %0d: REPLAY_CYCLES rose by %0d in %0d cycles", engine, values[next] - values[now],
                         ends[next] - starts[now]));
        end
        if (first < 0 && values[now] != 0) first = now;
        if (values[next] > values[now]) last = now;
      end
      if (first < 0 || last <= first) begin
        fail($sformatf("engine %0d: no two reads of REPLAY_CYCLES fell inside its replay", engine));
      end else if (64'(values[last] - values[first]) < starts[last] - ends[first]) begin
        fail($sformatf("engine %0d: REPLAY_CYCLES rose by %0d over at least %0d cycles of replay", engine,
                       values[last] - values[first], starts[last] - ends[first]));
      end
    end
  endtask

  // Once the engines are idle, their counters must stay as they are.
  task automatic check_counters_still(input string what);
    logic [31:0] earlier[2 * ENGINES];
    logic [31:0] value;
    for (int index = 0; index < 2 * ENGINES; index++) read_reg(REG_REPLAY_CYCLES + 12'(4 * index), earlier[index]);
    wait_cycles(300);
    for (int index = 0; index < 2 * ENGINES; index++) begin
      read_reg(REG_REPLAY_CYCLES + 12'(4 * index), value);
      if (value != earlier[index]) begin
        fail($sformatf("%s: %s of engine %0d went from %0d to %0d while idle", what,
                       index % 2 ? "REPLAY_OPS" : "REPLAY_CYCLES", index / 2, earlier[index], value));
      end
    end
  endtask

  // run: workload
  task automatic run_workload();
    int sched;
    logic [15:0] tag;
    int lowest;
    int rate;
    logic [7:0] seen;
    longint start_ns;
    if (file_kprimes.size() == 0) begin
      fail("no schedule files in tests/cases");
      return;
    end
    load_case(file_kprimes[file_kprimes.size() - 1], sched);
    send_load(sched, 6'h3F);
    rate = 1 << 30;
    for (int round = 0; round < 2; round++) begin
      egress.done_source.delete();
      if (round == 1) start_ns = longint'($realtime);
      for (int block = 0; block < ENGINES; block++) send_block(sched, sched_stripes[sched], 1, tag);
      if (round == 1) begin
        wait_ingress_idle(100000);
        watch_replay_cycles();
      end
      wait_results(watchdog_limit, "workload");
      if (round == 1) begin
        $display("FIGURE sustained_start_ns %0d", start_ns);
        $display("FIGURE sustained_end_ns %0d", longint'($realtime));
      end
      seen = '0;
      foreach (egress.done_source[key]) seen[egress.done_source[key]] = 1;
      if (seen != 8'h3F) fail($sformatf("round %0d: results came from engines %b, not from all six", round, seen));
      check_replay_counters(sched, 6'h3F, lowest);
      if (lowest < rate) rate = lowest;
      check_counters_still($sformatf("workload, round %0d", round));
    end
    $display("FIGURE engine_ops_per_kcycle %0d", rate);
    $display("FIGURE row_units %0d", ROW_UNITS);
    if (rate < 125 * ROW_UNITS) begin
      note($sformatf("%0d operations per 1000 cycles is below the goal of %0d (U/8)", rate, 125 * ROW_UNITS));
    end else begin
      note($sformatf("%0d operations per 1000 cycles meets the goal of %0d (U/8)", rate, 125 * ROW_UNITS));
    end
  endtask

  // Picks file schedules up to an operation count, spread over K'.
  task automatic pick_cases(input int wanted, input int max_ops, output int picks[$]);
    int candidates[$];
    int sched;
    int available;
    picks.delete();
    foreach (file_kprimes[index]) begin
      for (int entry = 0; entry < 5; entry++) file_meta[entry] = '0;
      $readmemh(case_name(file_kprimes[index], "meta"), file_meta);
      if (int'(file_meta[3]) <= max_ops) candidates.push_back(file_kprimes[index]);
    end
    available = candidates.size();
    for (int pick = 0; pick < wanted && pick < available; pick++) begin
      load_case(candidates[available == 1 ? 0 : pick * (available - 1) / (wanted > 1 ? wanted - 1 : 1)], sched);
      if (picks.size() == 0 || sched_kprime[picks[picks.size() - 1]] != sched_kprime[sched]) begin
        picks.push_back(sched);
      end
    end
  endtask

  // Fills the pick list up to the wanted size with random schedules.
  task automatic add_random_picks(input int wanted, input int rows, input int row_ops, inout int picks[$]);
    int sched;
    while (picks.size() < wanted) begin
      make_random_schedule(free_kprime(rows / 2 + picks.size()), rows + 4 * picks.size(),
                           row_ops + 40 * picks.size(), sched);
      picks.push_back(sched);
    end
  endtask

  // run: mixed K'
  task automatic run_mixed();
    int picks[$];
    logic [5:0] masks[4];
    logic [15:0] tag;
    longint start_cycle;
    longint start_stripes;
    int sched;
    int extra;
    masks[0] = 6'h03;
    masks[1] = 6'h0C;
    masks[2] = 6'h10;
    masks[3] = 6'h20;
    pick_cases(4, 2400, picks);
    add_random_picks(4, 40, 300, picks);
    foreach (picks[index]) send_load(picks[index], masks[index]);
    wait_ingress_idle(40000);
    start_cycle = cycle;
    start_stripes = egress.stripes_done;
    for (int block = 0; block < 30; block++) begin
      if (block == 18) begin
        make_random_schedule(free_kprime(60), 64, 500, extra);
        send_load(extra, 6'h30);
        picks.push_back(extra);
      end
      sched = picks[$urandom_range(picks.size() - 1)];
      send_block(sched, $urandom_range(4) == 0 ? $urandom_range(sched_kprime[sched]) + 1 : sched_stripes[sched], 0,
                 tag);
    end
    wait_results(watchdog_limit, "mixed");
    $display("FIGURE mixed_stripes_per_kcycle %0d",
             (egress.stripes_done - start_stripes) * 1000 / (egress.last_packet_cycle - start_cycle + 1));
  endtask

  // run: egress stalls in the EMIT phase and ingress gaps
  logic stalling = 0;

  task automatic run_stalls();
    int picks[$];
    logic [15:0] tag;
    int longest;
    int sched;
    int ordered[ENGINES];
    logic [15:0] order_tags[ENGINES];
    logic [15:0] unmatched_tag;
    int first_packet;
    pick_cases(2, 1600, picks);
    add_random_picks(2, 48, 400, picks);
    send_load(picks[0], 6'h07);
    send_load(picks[1], 6'h38);
    longest = sched_row_ops[picks[0]] > sched_row_ops[picks[1]] ? sched_row_ops[picks[0]] : sched_row_ops[picks[1]];

    // every engine reaches its EMITs against a stalled port
    egress.hold_off = 1;
    for (int block = 0; block < ENGINES; block++) send_block(picks[block / 3], sched_stripes[picks[block / 3]], 0, tag);
    wait_ingress_idle(40000);
    wait_cycles(8 * longest + 1000);
    budget(8 * longest + 1000);
    egress.ready_percent = 60;
    egress.long_stall_per_mille = 10;
    egress.long_stall_cycles = 300;
    egress.hold_off = 0;
    wait_results(watchdog_limit, "stalls, first round");

    // random gaps on ingress
    ingress.gap_percent = 40;
    ingress.long_gap_percent = 2;
    ingress.long_gap_cycles = 100;
    egress.ready_percent = 50;
    for (int block = 0; block < 12; block++) begin
      sched = picks[$urandom_range(1)];
      send_block(sched, $urandom_range(2) == 0 ? 1 + $urandom_range(10) : sched_stripes[sched], 0, tag);
    end
    wait_results(watchdog_limit, "stalls, second round");

    // long stalls at random points of the stream
    egress.ready_percent = 90;
    stalling = 1;
    fork
      begin
        while (egress.pending > 0 || !ingress.idle()) begin
          wait_cycles(100 + $urandom_range(1000));
          egress.hold_off = 1;
          wait_cycles(200 + $urandom_range(1500));
          budget(1700);
          egress.hold_off = 0;
        end
        stalling = 0;
      end
    join_none
    for (int block = 0; block < 12; block++) begin
      sched = picks[$urandom_range(1)];
      send_block(sched, sched_stripes[sched], 0, tag);
    end
    wait_results(watchdog_limit, "stalls, third round");
    wait (!stalling);

    // Completion order. Engine e replays 300 row operations fewer than engine e-1, so even at the peak
    // rate the engines finish in the order 5 to 0, hundreds of cycles apart. Egress is held until the
    // last can have finished, and the packets must then leave in that order, not in engine order.
    egress.ready_percent = 100;
    egress.long_stall_per_mille = 0;
    ingress.gap_percent = 0;
    ingress.long_gap_percent = 0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int index = 0; index < 100 + 300 * (ENGINES - 1 - engine); index++) add_random_op(24);
      add_op(OP_SCALE_ADD, 1, 0, random_coef());
      add_emits_in_order(24);
      commit_schedule(free_kprime(12), 24, ordered[engine]);
      send_load(ordered[engine], 6'(1 << engine));
    end
    longest = sched_row_ops[ordered[0]];
    wait_ingress_idle(40000);
    egress.hold_off = 1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      send_block(ordered[engine], sched_stripes[ordered[engine]], 0, order_tags[engine]);
    end
    wait_ingress_idle(40000);
    wait_cycles(8 * longest + 1000);
    budget(8 * longest + 1000);

    // A status-1 packet queued after all six are ready must leave after them.
    send_unmatched(free_kprime(450), 2, unmatched_tag);
    wait_ingress_idle(2000);
    wait_cycles(100);
    first_packet = egress.done_tags.size();
    egress.hold_off = 0;
    wait_results(4000 + 8 * 24 * ENGINES, "completion order");
    for (int place = 0; place < ENGINES; place++) begin
      if (egress.done_tags[first_packet + place] != order_tags[ENGINES - 1 - place]) begin
        fail($sformatf("completion order: packet %0d has tag %h, expected the one of engine %0d", place,
                       egress.done_tags[first_packet + place], ENGINES - 1 - place));
      end
    end
    if (egress.done_tags[first_packet + ENGINES] != unmatched_tag) begin
      fail("completion order: the status-1 packet queued last did not leave last");
    end
  endtask

  // run: long egress stalls inside the result packet of every engine
  task automatic run_emit_stalls();
    int picks[$];
    int sched;
    logic [15:0] tag;
    logic [7:0] seen;
    pick_cases(2, 1400, picks);
    if (picks.size() == 0) add_random_picks(1, 64, 400, picks);
    sched = picks[picks.size() - 1];
    send_load(sched, 6'h3F);

    // Every packet with stripes gets one stall of 200 to 500 cycles at a random stripe, on top of
    // random backpressure, so each engine's EMITs are held back while its packet is on the port.
    egress.ready_percent = 60;
    egress.packet_stall_percent = 100;
    egress.packet_stall_min = 200;
    egress.packet_stall_max = 500;
    if (bench_fault == "stall_skip") egress.packet_stall_skip = 3;
    seen = '0;
    for (int round = 0; round < 2; round++) begin
      egress.done_source.delete();
      if (round == 1) ingress.gap_percent = 30;
      for (int block = 0; block < ENGINES; block++) begin
        send_block(sched, sched_stripes[sched], round == 0, tag);
        budget(egress.packet_stall_max);
      end
      wait_results(watchdog_limit, $sformatf("emit stalls, round %0d", round));
      foreach (egress.done_source[key]) seen[egress.done_source[key]] = 1;
    end
    egress.ready_percent = 100;
    egress.packet_stall_percent = 0;
    egress.packet_stall_skip = -1;
    ingress.gap_percent = 0;
    if (seen != 8'h3F) fail($sformatf("emit_stalls: results came from engines %b, not from all six", seen));
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("emit_stalls: engine %0d had %0d long stalls inside its packets, %0d cycles", engine,
               egress.packet_stalls[engine], egress.packet_stall_cycles[engine]);
      if (egress.packet_stalls[engine] == 0) begin
        fail($sformatf("emit_stalls: engine %0d had no long stall while its packet was on the port", engine));
      end
    end
  endtask

  // Polls ENGINE_STATE until the engine has written a load's last word.
  task automatic wait_load_end(input int engine, input string what);
    logic [31:0] value;
    longint deadline;
    deadline = cycle + 8000;
    forever begin
      read_reg(REG_ENGINE_STATE + 12'(4 * engine), value);
      if (!value[17]) break;
      if (cycle > deadline) begin
        fail($sformatf("%s: engine %0d still busy with its load, ENGINE_STATE %h", what, engine, value));
        return;
      end
    end
    if (!value[16]) fail($sformatf("%s: engine %0d holds no valid schedule after its load", what, engine));
  endtask

  // run: an EMIT right behind the last row operation
  // Row 107 takes the last of the 72 row operations and is emitted second, behind row 0, which takes
  // none. The packet must still stream at the full rate from its header on.
  task automatic run_emit_gaps();
    int sched;
    logic [15:0] tag;
    for (int index = 0; index < 40; index++) begin
      add_op(OP_SCALE_ADD, 60 + (2 * index + 1) % 40, 60 + (2 * index) % 40, 8'h03);
    end
    for (int index = 0; index < 32; index++) add_op(OP_SCALE_ADD, 26, 100 + index % 24, 8'h07);
    add_op(OP_EMIT, 0, 0, 8'h0);
    add_op(OP_EMIT, 0, 107, 8'h0);
    for (int row = 1; row < 128; row++) if (row != 107) add_op(OP_EMIT, 0, row, 8'h0);
    commit_schedule(100, 128, sched);

    send_load(sched, 6'h20);
    wait_ingress_idle(4000);
    wait_load_end(5, "emit_gaps");
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_results(20000, "emit_gaps");

    // The rule must have watched the whole packet, header to last stripe.
    if (!egress.gap_checked.exists(int'(tag)) || egress.gap_checked[int'(tag)] != sched_rows[sched]) begin
      fail($sformatf("emit_gaps: stripe_gap watched %0d of the %0d beats after the header",
                     egress.gap_checked.exists(int'(tag)) ? egress.gap_checked[int'(tag)] : 0, sched_rows[sched]));
    end
  endtask

  // Both resets, and every helper back to its start settings, between the tests of a list.
  task automatic restart();
    egress.ready_percent = 100;
    egress.long_stall_per_mille = 0;
    egress.packet_stall_percent = 0;
    egress.hold_off = 0;
    ingress.gap_percent = 0;
    ingress.long_gap_percent = 0;
    ingress.hold = 0;
    power.delay_min = 2;
    power.delay_max = 40;
    traffic_on = 0;
    fork
      core_reset(8);
      apb_reset_at($realtime, 4);
    join
    wait_state(SEQ_RUN, 4 * power.delay_max + 4000, "power-up between tests");
    check_reset_values("after the resets between tests");
  endtask

  // run: dispatch cases
  task automatic run_dispatch();
    int picks[$];
    int short_sched;
    int other;
    int single;
    int big;
    int unloaded;
    logic [15:0] tag;
    logic [15:0] first_tag;
    logic [15:0] second_tag;
    logic [15:0] lost_tag;
    logic [31:0] value;
    int unmatched_kprime;
    logic [11:0] unmapped[8];
    logic [11:0] read_only[11];

    // APB errors
    unmapped = '{12'h038, 12'h03C, 12'h074, 12'h078, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    read_only = '{REG_ID, REG_CONFIG, REG_STATUS, REG_OUTSTANDING, REG_ERROR_COUNT, REG_ERROR_TAG, REG_MBIST,
                  REG_ENGINE_STATE, REG_REPLAY_CYCLES, REG_REPLAY_OPS, REG_ENGINE_ERROR};
    foreach (unmapped[index]) read_reg(unmapped[index], value);
    write_reg(12'h074, CMD_POWER_DOWN);
    write_reg(12'hFFC, CMD_POWER_DOWN);
    foreach (read_only[index]) write_reg(read_only[index], 32'hFFFF_FFFF);
    check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after writes to read-only registers");
    check_reg(REG_CONFIG, 32'hFFFF_FFFF, config_value(), "after writes to read-only registers");
    check_reg(REG_STATUS, 32'hFFFF_FFFF, 32'h0000_00C4, "after writes to read-only registers");
    check_reg(REG_REPLAY_OPS, 32'hFFFF_FFFF, 32'h0, "after writes to read-only registers");
    check_reg(REG_ID | 12'h3, 32'hFFFF_FFFF, ID_VALUE, "byte address bits ignored");
    check_reg(REG_CONFIG | 12'h2, 32'hFFFF_FFFF, config_value(), "byte address bits ignored");

    pick_cases(1, 800, picks);
    add_random_picks(1, 24, 120, picks);
    short_sched = picks[0];
    make_random_schedule(free_kprime(30), 40, 260, other);
    make_random_schedule(free_kprime(8), 12, 60, single);
    make_random_schedule(free_kprime(200), 240, 3000, big);
    make_random_schedule(free_kprime(20), 24, 80, unloaded);

    // an unmatched block, and the packets behind it
    unmatched_kprime = free_kprime(250);
    send_unmatched(unmatched_kprime, 3, lost_tag);
    send_load(short_sched, 6'h01);
    send_block(short_sched, sched_stripes[short_sched], 1, tag);
    wait_results(20000, "unmatched block");
    check_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'h1, "one unmatched block");
    check_reg(REG_ERROR_TAG, 32'hFFFF_FFFF, {16'(unmatched_kprime), lost_tag}, "one unmatched block");

    // load then block back to back
    send_load(other, 6'h02);
    send_block(other, sched_stripes[other], 0, tag);
    wait_results(20000, "load then block");
    if (egress.done_source[int'(tag)] != 1) fail("block after the load went to another engine");

    // K=1 blocks back to back
    send_load(short_sched, 6'h06);
    for (int block = 0; block < 8; block++) send_block(short_sched, 1, 0, tag);
    send_load(other, 6'h08);
    for (int block = 0; block < 6; block++) send_block(other, 1, 0, tag);
    wait_results(40000, "blocks of one stripe");

    // a load waits for its busy engine
    send_load(big, 6'h10);
    send_block(big, sched_stripes[big], 0, first_tag);
    send_load(single, 6'h30);
    send_block(single, sched_stripes[single], 0, second_tag);
    wait_results(80000, "load while busy");
    if (egress.done_tags.size() >= 2 && egress.done_tags[egress.done_tags.size() - 2] != first_tag) begin
      fail("the block behind a waiting load left before the busy engine's result");
    end

    // two blocks for the one engine that holds a K'
    send_load(single, 6'h20);
    send_load(other, 6'h10);
    send_block(single, sched_stripes[single], 0, first_tag);
    send_block(single, 3, 0, second_tag);
    wait_results(20000, "two blocks for one engine");
    if (egress.done_source[int'(first_tag)] != 5 || egress.done_source[int'(second_tag)] != 5) begin
      fail("blocks of the K' held by engine 5 alone came from another engine");
    end

    // packets of every other type, a load with no engine, more and fewer stripes than K'
    for (int kind = 0; kind < 16; kind++) begin
      if (kind != int'(PKT_LOAD) && kind != int'(PKT_BLOCK)) send_other(4'(kind), kind % 4, short_sched);
    end
    send_other(4'hF, 5);
    send_block(short_sched, sched_stripes[short_sched], 1, tag);
    send_load(unloaded, 6'h00);
    send_block(unloaded, sched_stripes[unloaded], 0, tag);
    send_block(other, sched_kprime[other] + 3, 0, tag);
    send_block(other, sched_kprime[other] / 2, 0, tag);

    // Stripes beyond the K'-th must not reach past row 319 into the schedule.
    send_block(other, BLOCK_ROWS, 0, tag);
    send_block(other, sched_stripes[other], 0, tag);
    wait_results(40000, "dropped packets");
    check_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'h2, "after the load with no engine");

    // scoreboard as the registers show it
    wait_cycles(100);
    check_reg(REG_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, "idle");
    check_reg(REG_STATUS, 32'h003F_3FFF, 32'h003F_00C4, "every engine loaded and idle");
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_reg(REG_ENGINE_STATE + 12'(4 * engine), 32'h0003_FFFF, 32'h0001_0000 | 32'(engine_kprime[engine]),
                $sformatf("engine %0d", engine));
    end
    write_reg(REG_COMMAND, CMD_CLEAR_ERRORS);
    check_reg(REG_ENGINE_ERROR, 32'hFFFF_FFFF, 32'h0, "after CLEAR_ERRORS");
    check_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'h2, "ERROR_COUNT after CLEAR_ERRORS");

    // a block with no stripes
    send_block(short_sched, 0, 0, tag);
    wait_results(20000, "block with no stripes");
  endtask

  // run: directed hazard schedules
  task automatic hazard_filler(int rows, int low, int high, int avoid_a, int avoid_b, int avoid_c);
    int src;
    int dst;
    dst = low + $urandom_range(high - low);
    while (dst == avoid_a || dst == avoid_b || dst == avoid_c) dst = low + $urandom_range(high - low);
    src = low + $urandom_range(high - low);
    while (src == dst || src == avoid_a || src == avoid_b || src == avoid_c) src = low + $urandom_range(high - low);
    if ($urandom_range(1)) add_op(OP_XOR, src, dst, 8'h0);
    else add_op(OP_SCALE_ADD, src, dst, random_coef());
  endtask

  // A producer and its reader with 0 to 12 independent operations between, at every fetch alignment.
  task automatic build_raw_schedule(input int kprime, output int sched);
    int rows;
    int producer;
    int reader;
    int source;
    rows = 128;
    for (int row = 0; row < rows - kprime; row++) add_op(OP_SCALE_ADD, rows - 1 - row, row, random_coef());
    for (int gap = 0; gap <= 12; gap++) begin
      for (int align = 0; align < 4; align++) begin
        for (int kind = 0; kind < 3; kind++) begin
          producer = $urandom_range(63);
          reader = $urandom_range(63);
          while (reader == producer) reader = $urandom_range(63);
          source = $urandom_range(63);
          while (source == producer || source == reader) source = $urandom_range(63);
          for (int index = 0; index < align; index++) hazard_filler(rows, 64, 127, -1, -1, -1);
          add_op(OP_SCALE_ADD, source, producer, random_coef());
          for (int index = 0; index < gap; index++) hazard_filler(rows, 64, 127, -1, -1, -1);
          case (kind)
            0: add_op(OP_XOR, producer, reader, 8'h0);
            1: add_op(OP_SCALE_ADD, producer, reader, random_coef());
            default: add_op(OP_SCALE, 0, producer, random_coef());
          endcase
        end
      end
    end
    add_emits_in_order(rows);
    commit_schedule(kprime, rows, sched);
  endtask

  // Write-after-read and write-after-write at every distance, then dense chains on six rows.
  task automatic build_chain_schedule(input int kprime, output int sched);
    int rows;
    int target;
    int other;
    rows = 96;
    for (int row = 0; row < rows - kprime; row++) add_op(OP_XOR, rows - 1 - row, row, 8'h0);
    for (int gap = 0; gap <= 10; gap++) begin
      for (int align = 0; align < 4; align++) begin
        target = $urandom_range(47);
        other = $urandom_range(47);
        while (other == target) other = $urandom_range(47);
        for (int index = 0; index < align; index++) hazard_filler(rows, 48, 95, -1, -1, -1);
        add_op(OP_SCALE_ADD, target, other, random_coef());
        for (int index = 0; index < gap; index++) hazard_filler(rows, 48, 95, -1, -1, -1);
        add_op(OP_SCALE, 0, target, random_coef());
        for (int index = 0; index < gap; index++) hazard_filler(rows, 48, 95, -1, -1, -1);
        add_op(OP_XOR, other, target, 8'h0);
      end
    end
    for (int index = 0; index < 500; index++) begin
      target = $urandom_range(5);
      other = $urandom_range(5);
      while (other == target) other = $urandom_range(5);
      case ($urandom_range(2))
        0: add_op(OP_XOR, other, target, 8'h0);
        1: add_op(OP_SCALE, 0, target, random_coef());
        default: add_op(OP_SCALE_ADD, other, target, random_coef());
      endcase
    end
    add_emits_in_order(rows);
    commit_schedule(kprime, rows, sched);
  endtask

  // EMITs of late rows ahead of early ones, right behind their last writes.
  task automatic build_emit_order_schedule(input int kprime, output int sched);
    int rows;
    int order[$];
    rows = 40;
    for (int row = 0; row < rows - kprime; row++) add_op(OP_SCALE_ADD, rows - 1 - row, row, random_coef());
    add_op(OP_XOR, 20, 3, 8'h0);
    for (int index = 0; index < 40; index++) begin
      add_op(OP_SCALE_ADD, 10 + index % 8, 7, random_coef());
      add_op(OP_SCALE, 0, 7, random_coef());
    end
    for (int row = 8; row < 16; row++) add_op(OP_SCALE_ADD, row + 16, row, random_coef());
    add_op(OP_EMIT, 0, 7, 8'h0);
    add_op(OP_EMIT, 0, 15, 8'h0);
    add_op(OP_EMIT, 0, 3, 8'h0);
    add_op(OP_EMIT, 0, 14, 8'h0);
    add_op(OP_EMIT, 0, 7, 8'h0);
    for (int row = 0; row < rows; row++) if (row != 7 && row != 15 && row != 3 && row != 14) order.push_back(row);
    order.shuffle();
    while (order.size() > rows - 5) void'(order.pop_back());
    foreach (order[index]) add_op(OP_EMIT, 0, order[index], 8'h0);

    // A reserved opcode ends the replay, and the operations behind it must not issue.
    add_op(3'd6, 1, 2, 8'h5);
    for (int index = 0; index < 6; index++) add_op(OP_SCALE_ADD, index, 7, random_coef());
    commit_schedule(kprime, rows, sched);
  endtask

  // Back-to-back operations whose rows share a bank pair, with and without dependencies.
  task automatic build_bank_schedule(input int kprime, output int sched);
    int rows;
    int bank;
    int src;
    int dst;
    rows = 64;
    for (int row = 0; row < rows - kprime; row++) add_op(OP_SCALE_ADD, rows - 1 - row, row, random_coef());
    for (int index = 0; index < 400; index++) begin
      bank = index < 200 ? 0 : $urandom_range(3);
      dst = bank + 4 * $urandom_range(15);
      src = bank + 4 * $urandom_range(15);
      while (src == dst) src = bank + 4 * $urandom_range(15);
      case ($urandom_range(2))
        0: add_op(OP_XOR, src, dst, 8'h0);
        1: add_op(OP_SCALE, 0, dst, random_coef());
        default: add_op(OP_SCALE_ADD, src, dst, random_coef());
      endcase
    end
    add_emits_in_order(rows);
    commit_schedule(kprime, rows, sched);
  endtask

  // Coefficients 0 and 1, and one row as both operands.
  task automatic build_corner_schedule(input int kprime, output int sched);
    int rows;
    rows = 6;
    add_op(OP_SCALE_ADD, 5, 0, 8'h01);
    add_op(OP_SCALE_ADD, 4, 1, 8'h00);
    add_op(OP_SCALE, 0, 2, 8'h01);
    add_op(OP_SCALE_ADD, 3, 3, 8'h02);
    add_op(OP_XOR, 4, 4, 8'h0);
    add_op(OP_SCALE, 0, 5, 8'h00);
    add_op(OP_SCALE_ADD, 0, 5, 8'hFF);
    add_emits_in_order(rows);

    // END inside the count ends the replay.
    add_op(OP_END, 0, 0, 8'h0);
    add_op(OP_XOR, 1, 0, 8'h0);
    add_op(OP_SCALE, 0, 2, 8'h3);
    add_op(OP_EMIT, 0, 0, 8'h0);
    commit_schedule(kprime, rows, sched);
  endtask

  task automatic run_hazards();
    int schedules[6];
    int counted;
    int lowest;
    logic [7:0] seen;
    logic [15:0] tag;
    build_raw_schedule(free_kprime(100), schedules[0]);
    build_chain_schedule(free_kprime(80), schedules[1]);
    build_emit_order_schedule(free_kprime(30), schedules[2]);
    build_bank_schedule(free_kprime(50), schedules[3]);
    make_random_schedule(free_kprime(300), MAX_ROWS, MAX_OPS - MAX_ROWS, schedules[4]);
    build_corner_schedule(free_kprime(4), schedules[5]);
    for (int engine = 0; engine < ENGINES; engine++) send_load(schedules[engine], 6'(1 << engine));
    egress.ready_percent = 80;
    for (int round = 0; round < 2; round++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        send_block(schedules[engine], sched_stripes[schedules[engine]], 0, tag);
      end
    end
    wait_results(watchdog_limit, "hazards");
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine_kprime[engine] != sched_kprime[schedules[engine]]) fail("bench error: hazard schedule moved");
      check_reg(REG_REPLAY_OPS + 12'(8 * engine), 32'hFFFF_FFFF, 32'(sched_row_ops[schedules[engine]]),
                $sformatf("REPLAY_OPS of engine %0d", engine));
    end

    // The operation count alone ends a replay. The full schedule, loaded first, leaves row operations
    // beyond the count of the next one. That count (2,560) has bit 11 set and fills its last word.
    make_random_schedule(free_kprime(60), 64, 2560 - 64, counted);
    send_load(schedules[4], 6'h3F);
    send_load(counted, 6'h3F);
    egress.done_source.delete();
    for (int block = 0; block < ENGINES; block++) send_block(counted, sched_stripes[counted], 0, tag);
    wait_results(8 * sched_row_ops[counted] + 20000, "replays ended by the count");
    seen = '0;
    foreach (egress.done_source[key]) seen[egress.done_source[key]] = 1;
    if (seen != 8'h3F) fail($sformatf("replays ended by the count came from engines %b, not from all six", seen));
    check_replay_counters(counted, 6'h3F, lowest);
  endtask

  // run: random traffic
  task automatic random_register_check();
    logic [31:0] value;
    longint done_before;
    longint start_cycle;
    start_cycle = egress.cycle;
    done_before = egress.status_count[1];
    case ($urandom_range(5))
      0: check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "random read");
      1: check_reg(REG_CONFIG, 32'hFFFF_FFFF, config_value(), "random read");
      2: begin
        longint bound;
        read_reg(REG_OUTSTANDING, value);
        // Traffic goes on during the read, and a packet leaves the count only when the end of it has
        // travelled back to the west end, so the bound is what is in flight now plus what ended lately.
        bound = egress.pending + egress.recent_ends(egress.cycle - start_cycle + OUTSTANDING_LAG);
        if (value > 32'(bound)) fail($sformatf("OUTSTANDING %0d with at most %0d packets in flight", value, bound));
      end
      3: begin
        read_reg(REG_ERROR_COUNT, value);
        if (value > 32'(unmatched_sent) || value < 32'(done_before)) begin
          fail($sformatf("ERROR_COUNT %0d outside %0d to %0d", value, done_before, unmatched_sent));
        end
      end
      4: begin
        int state;
        read_status(state, value);
        if (state != SEQ_RUN) fail($sformatf("STATUS %h outside RUN", value));
      end
      default: read_reg(12'(4 * $urandom_range(31)), value);
    endcase
  endtask

  task automatic run_random();
    int pool[$];
    int picks[$];
    int sched;
    logic [15:0] tag;
    int steps;
    int passes;
    passes = 1;
    void'($value$plusargs("passes=%d", passes));
    pick_cases(3, 1200, picks);
    foreach (picks[index]) pool.push_back(picks[index]);
    for (int index = 0; index < 5; index++) begin
      make_random_schedule(free_kprime(2 + 7 * index), 4 + 10 * index + $urandom_range(8),
                           10 + $urandom_range(200), sched);
      pool.push_back(sched);
    end
    steps = 60 * passes;
    fork
      begin
        while (!finished && register_checks_on) begin
          random_register_check();
          wait_cycles($urandom_range(200));
        end
      end
    join_none
    register_checks_on = 1;
    for (int step = 0; step < steps; step++) begin
      // Each further pass of 60 steps draws from the next seed.
      if (step > 0 && step % 60 == 0) void'($urandom(seed + step / 60));
      case ($urandom_range(19))
        0, 1, 2: send_load(pool[$urandom_range(pool.size() - 1)], 6'($urandom));
        3: send_unmatched(free_kprime(400 + $urandom_range(100)), $urandom_range(4), tag);
        4: send_other(4'($urandom_range(1) ? 0 : 4 + $urandom_range(11)), $urandom_range(3));
        5: begin
          egress.ready_percent = 20 + $urandom_range(80);
          egress.long_stall_per_mille = $urandom_range(1) ? 0 : $urandom_range(10);
          ingress.gap_percent = $urandom_range(50);
        end
        6: check_reg(REG_ENGINE_ERROR, 32'hFFFF_FFFF, 32'h0, "random read");
        default: begin
          sched = pool[$urandom_range(pool.size() - 1)];
          send_block(sched, $urandom_range(5) == 0 ? $urandom_range(sched_kprime[sched] + 2) : sched_stripes[sched], 0,
                     tag);
        end
      endcase
      if ($urandom_range(9) == 0) wait_cycles($urandom_range(2000));
    end
    wait_results(watchdog_limit, "random");
    register_checks_on = 0;
  endtask

  // Measures one APB access in clk cycles, from its setup phase to pready.
  task automatic measure_access(output int clk_cycles);
    logic [31:0] value;
    longint start;
    @(negedge pclk);
    start = cycle;
    read_reg(REG_ID, value);
    clk_cycles = int'(cycle - start);
  endtask

  // An access with a reset that starts a number of clk cycles after its setup phase. Where presetn is
  // part of the reset, a read of follow_address starts in the first pclk cycle after presetn rises.
  task automatic cut_access(input bit core, input bit apb_side, input int offset, input logic write,
                            input logic [11:0] address, input logic [31:0] data, input logic [11:0] follow_address,
                            output logic [31:0] value, output logic slave_error, output logic done,
                            output logic [31:0] follow_value, output logic follow_error, output logic follow_done);
    value = '0;
    slave_error = 0;
    done = 0;
    follow_value = '0;
    follow_error = 0;
    follow_done = 0;
    while (apb.busy) @(negedge pclk);
    @(posedge pclk);
    fork
      apb.access(write, address, data, value, slave_error, done);
      begin
        #(pclk_period_ns / 2.0 + offset * clk_period_ns);
        if (core && apb_side) begin
          fork
            core_reset(4);
            apb_reset_at($realtime, 4);
          join
        end else if (core) begin
          core_reset(4);
        end else begin
          apb_reset_at($realtime, 4);
        end
        if (apb_side) begin
          apb.start_now = 1;
          apb.access(0, follow_address, 32'h0, follow_value, follow_error, follow_done);
          if (!follow_done) fail("the first access after presetn did not end");
          else if (follow_error !== !reg_mapped(follow_address)) fail("pslverr on the first access after presetn");
        end
      end
    join
  endtask

  // The four-phase handshake goes on after pready: the request falls, crosses to clk, and the
  // acknowledge falls and crosses back. A sweep covers that too, two pclk periods and four clk cycles.
  function automatic int handshake_cycles(int access_cycles);
    return access_cycles + int'($ceil(2.0 * pclk_period_ns / clk_period_ns)) + 4;
  endfunction

  longint apb_wait_checks = 0;
  longint apb_wait_fails = 0;
  longint apb_closed_checks = 0;
  longint apb_closed_fails = 0;
  longint down_wait_checks = 0;
  longint down_wait_fails = 0;
  longint up_order_checks = 0;
  longint mbist_poll_checks = 0;
  longint mbist_poll_fails = 0;

  task automatic report_resets();
    $display("assertion apb_wait_in_reset: %0d checked, %0d failed", apb_wait_checks, apb_wait_fails);
    $display("assertion apb_closed_in_reset: %0d checked, %0d failed", apb_closed_checks, apb_closed_fails);
    $display("assertion down_wait_after_reset: %0d checked, %0d failed", down_wait_checks, down_wait_fails);
    $display("assertion power_up_order: %0d checked", up_order_checks);
    $display("assertion mbist_poll: %0d checked, %0d failed", mbist_poll_checks, mbist_poll_fails);
  endtask

  // An APB access that starts while the clk domain is in reset must wait until it has left it.
  task automatic apb_during_core_reset();
    logic [31:0] value;
    logic slave_error;
    logic done;
    longint end_cycle;
    longint rise_cycle;
    while (apb.busy) @(negedge pclk);
    core_reset_begin();
    ingress.drop_all();
    rise_cycle = NEVER;
    end_cycle = -1;
    fork
      begin
        apb.access(0, REG_ID, 32'h0, value, slave_error, done);
        end_cycle = cycle;
      end
      begin
        if (bench_fault == "pready_in_reset") begin
          wait (apb_penable);
          @(posedge pclk);
          #0.1 force_pready = 1;
          @(posedge pclk);
          #0.1 force_pready = 0;
        end
      end
      begin
        repeat (60) @(negedge clk);
        rst_n = 1;
        rise_cycle = cycle;
      end
    join
    budget(2 * power.delay_max + 400);
    apb_wait_checks++;
    if (!done || end_cycle < rise_cycle + 2) begin
      apb_wait_fails++;
      fail($sformatf("apb_wait_in_reset: an access begun in rst_n ended at cycle %0d, rst_n rose at %0d", end_cycle,
                     rise_cycle));
    end else if (value !== ID_VALUE || slave_error) begin
      fail($sformatf("apb_wait_in_reset: ID read %h, pslverr %b after rst_n", value, slave_error));
    end
    wait_state(SEQ_RUN, 4 * power.delay_max + 4000, "power-up after an access in rst_n");
  endtask

  // A COMMAND write offered while presetn is seen low must not be taken. The bus carries a POWER_DOWN
  // from the third pclk edge of a reset of ten for six cycles, and the state must stay RUN. The
  // synchronizer sees presetn two edges late, so an access begun before the third edge may be taken.
  task automatic apb_offered_in_reset();
    int state;
    logic [31:0] status;
    while (apb.busy) @(negedge pclk);
    fork
      apb_reset_at($realtime, 10);
      begin
        wait (!presetn);
        repeat (3) @(posedge pclk);
        apb.offer(1, REG_COMMAND, CMD_POWER_DOWN, bench_fault == "apb_in_reset" ? 14 : 6);
      end
    join
    wait_cycles(100);
    read_status(state, status);
    apb_closed_checks++;
    if (state != SEQ_RUN) begin
      apb_closed_fails++;
      fail($sformatf("apb_closed_in_reset: a POWER_DOWN offered in presetn was taken, state %0d", state));
    end
  endtask

  task automatic recover_after_core_reset(input int sched, input string what);
    logic [15:0] tag;
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_state(SEQ_RUN, 4 * power.delay_max + 4000, what);
    wait_results(20000, what);
  endtask

  task automatic reload_and_check(input int sched, input logic [5:0] mask, input string what);
    logic [15:0] tag;
    send_load(sched, mask);
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_results(40000, what);
  endtask

  // run: rst_n alone
  task automatic run_reset_core();
    int picks[$];
    int short_sched;
    int middle_sched;
    int access_cycles;
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] follow_value;
    logic slave_error;
    logic done;
    logic follow_error;
    logic follow_done;
    logic [15:0] tag;
    power.delay_min = 2;
    power.delay_max = 20;
    make_random_schedule(free_kprime(6), 16, 50, short_sched);
    pick_cases(1, 1200, picks);
    add_random_picks(1, 48, 500, picks);
    middle_sched = picks[0];
    traffic_pool.delete();
    traffic_pool.push_back(short_sched);
    traffic_pool.push_back(middle_sched);

    // at random points of traffic, with a block offered and an APB access right after
    for (int iteration = 0; iteration < 5; iteration++) begin
      send_load(middle_sched, 6'h3F);
      send_load(short_sched, 6'h21);
      egress.ready_percent = 50 + $urandom_range(50);
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_cycles(100 + $urandom_range(3000));
      core_reset_begin();
      ingress.drop_all();
      send_block(short_sched, sched_stripes[short_sched], 0, tag);
      @(negedge clk);
      fork
        begin
          @(negedge clk);
          rst_n = 1;
        end
        begin
          wait (rst_n);
          check_reg(REG_REPLAY_OPS, 32'hFFFF_FFFF, 32'h0, "first access after rst_n");
          check_reg(REG_ENGINE_STATE, 32'h0003_0000, 32'h0, "second access after rst_n");
        end
      join
      budget(2 * power.delay_max + 400);
      wait_state(SEQ_RUN, 4 * power.delay_max + 4000, "power-up after rst_n in traffic");
      wait_results(20000, "block offered during rst_n");
      if (iteration == 0) check_reset_values("after rst_n in traffic", 1);
      reload_and_check(short_sched, 6'h01, "block after rst_n");
    end

    apb_during_core_reset();

    // in every clk cycle of an APB access and of the handshake's return to idle
    measure_access(access_cycles);
    $display("an APB access takes %0d clk cycles", access_cycles);
    for (int offset = 0; offset <= handshake_cycles(access_cycles); offset++) begin
      send_unmatched(free_kprime(500), 1, tag);
      wait_results(4000, "unmatched block before the cut");
      read_reg(REG_ERROR_COUNT, count_before);
      cut_access(1, 0, offset, offset % 2, offset % 2 ? REG_COMMAND : REG_ERROR_COUNT,
                 offset % 2 ? CMD_CLEAR_ERRORS : 32'h0, REG_ID, value, slave_error, done, follow_value, follow_error,
                 follow_done);
      if (!done) fail($sformatf("offset %0d: the access cut by rst_n never ended", offset));
      else if (slave_error) fail($sformatf("offset %0d: pslverr on the access cut by rst_n", offset));
      else if (offset % 2 == 0 && value != count_before && value != 0) begin
        fail($sformatf("offset %0d: ERROR_COUNT read %0d, neither %0d nor 0", offset, value, count_before));
      end
      recover_after_core_reset(short_sched, $sformatf("rst_n at offset %0d", offset));
    end
    reload_and_check(middle_sched, 6'h3F, "block after the rst_n sweep");
  endtask

  // run: presetn alone
  task automatic run_reset_apb();
    int picks[$];
    int access_cycles;
    int state;
    int taken_count;
    bit cut_power_down;
    logic [31:0] value;
    logic [31:0] status;
    logic slave_error;
    logic done;
    logic follow_error;
    logic follow_done;
    logic [15:0] tag;
    pick_cases(2, 1200, picks);
    add_random_picks(2, 40, 300, picks);
    send_load(picks[0], 6'h07);
    send_load(picks[1], 6'h38);
    traffic_pool.delete();
    traffic_pool.push_back(picks[0]);
    traffic_pool.push_back(picks[1]);
    egress.ready_percent = 70;
    traffic_on = 1;
    fork
      traffic();
    join_none
    measure_access(access_cycles);
    $display("an APB access takes %0d clk cycles", access_cycles);

    // Odd offsets cut a POWER_DOWN with the stream paused; even ones cut a CLEAR_ERRORS in traffic.
    // A decoy write before each leaves other command bits in pwdata, so a mixed write would show.
    taken_count = 0;
    for (int offset = 0; offset <= handshake_cycles(access_cycles); offset++) begin
      cut_power_down = offset % 2 == 1 && offset <= access_cycles + 8;
      if (cut_power_down) begin
        traffic_pause = 1;
        wait_ingress_idle(20000);
        write_reg(REG_ID, CMD_MBIST_START);
        cut_access(0, 1, offset, 1, REG_COMMAND, CMD_POWER_DOWN, REG_STATUS, value, slave_error, done, status,
                   follow_error, follow_done);
      end else begin
        write_reg(REG_ID, CMD_POWER_DOWN | CMD_MBIST_START);
        cut_access(0, 1, offset, 1, REG_COMMAND, CMD_CLEAR_ERRORS, REG_STATUS, value, slave_error, done, status,
                   follow_error, follow_done);
      end
      if (done && slave_error) fail($sformatf("offset %0d: pslverr on a whole COMMAND write", offset));
      state = int'(status[3:0]);
      if (!cut_power_down && state != SEQ_RUN) begin
        fail($sformatf("offset %0d: state %0d after a cut CLEAR_ERRORS", offset, state));
      end
      if (state == SEQ_MBIST) fail($sformatf("offset %0d: the cut write started MBIST", offset));
      wait_cycles(60);
      read_status(state, status);
      check_reg(REG_MBIST, 32'h0001_3F3F, 32'h0, "after a cut write");
      if (!cut_power_down && state != SEQ_RUN) fail($sformatf("offset %0d: state %0d after a cut CLEAR_ERRORS", offset, state));
      if (cut_power_down) begin
        if (state != SEQ_RUN) begin
          taken_count++;
          wait_state(SEQ_OFF, 4 * power.delay_max + 40000, "cut POWER_DOWN");
          command_power_up("power-up after a cut POWER_DOWN");
          send_load(picks[0], 6'h07);
          send_load(picks[1], 6'h38);
        end
        traffic_pause = 0;
      end
    end
    $display("cut POWER_DOWN writes carried out: %0d of %0d", taken_count, (access_cycles + 9) / 2);
    apb_offered_in_reset();

    // at random points of traffic
    for (int iteration = 0; iteration < 8; iteration++) begin
      fork
        begin
          logic [31:0] unused;
          read_reg(12'(4 * $urandom_range(28)), unused);
        end
        begin
          wait_cycles($urandom_range(200));
          apb_reset_at($realtime, 4 + $urandom_range(3));
        end
      join
      check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after presetn");
      wait_cycles($urandom_range(500));
    end
    traffic_on = 0;
    wait_results(watchdog_limit, "presetn");
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_reg(REG_ENGINE_STATE + 12'(4 * engine), 32'h0001_0000, 32'h0001_0000, "schedules kept over presetn");
    end
    send_block(picks[0], sched_stripes[picks[0]], 0, tag);
    wait_results(40000, "block after presetn");
  endtask

  // run: both resets
  task automatic run_reset_both();
    int short_sched;
    int access_cycles;
    logic [31:0] value;
    logic [31:0] follow_value;
    logic slave_error;
    logic done;
    logic follow_error;
    logic follow_done;
    logic [15:0] tag;
    power.delay_min = 2;
    power.delay_max = 20;
    make_random_schedule(free_kprime(6), 16, 60, short_sched);
    traffic_pool.delete();
    traffic_pool.push_back(short_sched);
    measure_access(access_cycles);
    for (int offset = 0; offset <= handshake_cycles(access_cycles); offset++) begin
      send_load(short_sched, 6'h3F);
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_cycles($urandom_range(300));
      cut_access(1, 1, offset, offset % 2, offset % 2 ? REG_COMMAND : REG_ERROR_COUNT,
                 offset % 2 ? CMD_CLEAR_ERRORS : 32'h0, REG_REPLAY_OPS, value, slave_error, done, follow_value,
                 follow_error, follow_done);
      if (follow_done && follow_value != 0) fail($sformatf("offset %0d: REPLAY_OPS %0d after rst_n", offset, follow_value));
      send_block(short_sched, sched_stripes[short_sched], 0, tag);
      check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after both resets");
      recover_after_core_reset(short_sched, $sformatf("both resets at offset %0d", offset));
      if (offset % 8 == 0) reload_and_check(short_sched, 6'h3F, "block after both resets");
    end

    // overlapping resets of random lengths
    for (int iteration = 0; iteration < 4; iteration++) begin
      send_load(short_sched, 6'h3F);
      traffic_on = 1;
      fork
        traffic();
      join_none
      wait_cycles(100 + $urandom_range(1000));
      fork
        begin
          wait_cycles($urandom_range(10));
          core_reset(4 + $urandom_range(20));
        end
        apb_reset_at($realtime + $urandom_range(20), 4 + $urandom_range(4));
      join
      send_block(short_sched, sched_stripes[short_sched], 0, tag);
      check_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "after overlapping resets");
      recover_after_core_reset(short_sched, "overlapping resets");
    end
    reload_and_check(short_sched, 6'h3F, "block after the resets");
  endtask

  // run: power sequencing
  task automatic expect_states(input int states[$], input longint bound, input string what);
    int state;
    logic [31:0] value;
    int position;
    longint deadline;
    position = 0;
    deadline = cycle + bound;
    while (position < states.size() - 1) begin
      read_status(state, value);
      while (position < states.size() && states[position] != state) position++;
      if (position >= states.size()) begin
        fail($sformatf("%s: state %0d out of order", what, state));
        return;
      end
      if ((state == SEQ_DOWN_CLAMP || state == SEQ_DOWN_WAIT || state == SEQ_OFF) && egress.pending != 0) begin
        fail($sformatf("%s: state %0d with a result still in flight", what, state));
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: state %0d after %0d cycles", what, state, bound));
        return;
      end
    end
  endtask

  // Polls STATUS until it shows the target state (hit) or a later one of the list (miss).
  task automatic poll_for_state(input int target, input int later[$], input longint bound, output bit hit);
    int state;
    logic [31:0] value;
    longint deadline;
    deadline = cycle + bound;
    hit = 0;
    forever begin
      read_status(state, value);
      if (state == target) begin
        hit = 1;
        return;
      end
      foreach (later[index]) if (state == later[index]) return;
      if (cycle > deadline) begin
        fail($sformatf("state %0d not reached in %0d cycles", target, bound));
        return;
      end
    end
  endtask

  // Resets the clk domain in one sequencer state and checks the power-up by itself.
  task automatic reset_in_state(input int target, input int sched);
    logic [15:0] tag;
    longint reset_cycle;
    longint write_cycle;
    longint clamp_delay;
    bit hit;
    int attempts;
    int later[$];
    int after_reset[$];
    int first_state;
    logic [31:0] status;
    logic reset_ack;
    attempts = 0;
    clamp_delay = -1;
    power.delay_min = 2;
    power.delay_max = 30;
    forever begin
      attempts++;
      hit = 1;
      case (target)
        SEQ_RUN: begin
          send_block(sched, sched_stripes[sched], 0, tag);
          wait_cycles($urandom_range(400));
        end
        SEQ_STOP: begin
          send_block(sched, sched_stripes[sched], 0, tag);
          wait_ingress_idle(20000);
          write_reg(REG_COMMAND, CMD_POWER_DOWN);
          later = '{SEQ_DOWN_CLAMP, SEQ_DOWN_WAIT, SEQ_OFF};
          poll_for_state(SEQ_STOP, later, 2000, hit);
        end
        SEQ_MBIST: begin
          write_reg(REG_COMMAND, CMD_MBIST_START);
          later = '{SEQ_RUN};
          poll_for_state(SEQ_MBIST, later, 2000, hit);
          wait_cycles($urandom_range(1000));
        end
        SEQ_DOWN_CLAMP: begin
          // The first try polls; a later one resets at the middle of the window that the first try measured.
          write_reg(REG_COMMAND, CMD_POWER_DOWN);
          write_cycle = cycle;
          if (clamp_delay < 0) begin
            later = '{SEQ_DOWN_WAIT, SEQ_OFF};
            poll_for_state(SEQ_DOWN_CLAMP, later, 2000, hit);
          end else begin
            wait_cycles(int'(clamp_delay) - UP_RELEASE_CYCLES / 2);
          end
        end
        SEQ_DOWN_WAIT: begin
          power.delay_min = 300;
          power.delay_max = 400;
          write_reg(REG_COMMAND, CMD_POWER_DOWN);
          wait (!pmu_vdds_req);
          wait_cycles(20);
          if (!pmu_vdds_ack) fail("bench: the acknowledge fell too early for the DOWN_WAIT case");
        end
        SEQ_OFF: command_power_down("OFF");
        SEQ_UP_WAIT: begin
          command_power_down("OFF before UP_WAIT");
          power.delay_min = 200;
          power.delay_max = 300;
          write_reg(REG_COMMAND, CMD_POWER_UP);
          wait_state(SEQ_UP_WAIT, 2000, "UP_WAIT");
        end
        SEQ_UP_RESET, SEQ_UP_RELEASE: begin
          command_power_down("OFF before UP_RESET");
          power.delay_min = 40;
          power.delay_max = 60;
          write_reg(REG_COMMAND, CMD_POWER_UP);
          wait (pmu_vdds_ack);
          wait_cycles(target == SEQ_UP_RESET ? 3 + $urandom_range(10) : 3 + ENGINE_RESET_CYCLES + 4 + $urandom_range(20));
        end
        default: ;
      endcase
      reset_cycle = cycle;
      // The first read must find DOWN_WAIT where the controller still has its long answer ahead, that
      // is where the reset itself drops the request, or in DOWN_WAIT with its slow acknowledge.
      reset_ack = pmu_vdds_ack && (pmu_vdds_req || target == SEQ_DOWN_WAIT);
      if (reset_ack) begin
        power.delay_min = bench_fault == "early_ack" ? 0 : 200;
        power.delay_max = bench_fault == "early_ack" ? 0 : 300;
      end
      core_reset(4);
      after_reset = '{SEQ_DOWN_WAIT, SEQ_OFF, SEQ_UP_WAIT, SEQ_UP_RESET, SEQ_UP_RELEASE, SEQ_RUN};
      read_status(first_state, status);
      if (reset_ack) begin
        down_wait_checks++;
        if (first_state != SEQ_DOWN_WAIT || status[6:5] != 2'b01) begin
          down_wait_fails++;
          fail($sformatf("down_wait_after_reset: STATUS %h after rst_n in state %0d with the acknowledge at 1",
                         status, target));
        end
      end
      up_order_checks++;
      expect_states(after_reset, 4 * power.delay_max + 4000, $sformatf("power-up after rst_n in state %0d", target));
      power.delay_min = 2;
      power.delay_max = 30;
      if (target == SEQ_DOWN_CLAMP) begin
        hit = hit && power.req_fall_cycle > reset_cycle + 1;
        if (!hit && power.req_fall_cycle > write_cycle) clamp_delay = power.req_fall_cycle - write_cycle;
      end
      if (hit || attempts >= 4) break;
      note($sformatf("state %0d ended before the reset; trying again", target));
      recover_after_core_reset(sched, "retry");
      reload_and_check(sched, 6'h3F, "retry");
    end
    if (!hit) fail($sformatf("bench: no reset landed in state %0d", target));
    $display("rst_n in state %0d at cycle %0d, acknowledge %b", target, reset_cycle, pmu_vdds_ack);
    recover_after_core_reset(sched, $sformatf("power-up after rst_n in state %0d", target));
    power.delay_min = 2;
    power.delay_max = 30;
    check_reg(REG_STATUS, 32'h003F_3FFF, 32'h0000_00C4, "after rst_n");
    check_reg(REG_ERROR_COUNT, 32'hFFFF_FFFF, 32'h1, "after rst_n and one block");
    reload_and_check(sched, 6'h3F, $sformatf("block after rst_n in state %0d", target));
  endtask

  task automatic run_power();
    int picks[$];
    int sched;
    int short_sched;
    int states[$];
    logic [15:0] tag;
    pick_cases(1, 1600, picks);
    add_random_picks(1, 48, 600, picks);
    sched = picks[0];
    make_random_schedule(free_kprime(6), 16, 50, short_sched);
    power.delay_min = 5;
    power.delay_max = 200;
    send_load(sched, 6'h3F);

    // power-down right after a block is dealt
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_ingress_idle(20000);
    write_reg(REG_COMMAND, CMD_POWER_DOWN);
    states = '{SEQ_RUN, SEQ_STOP, SEQ_DOWN_CLAMP, SEQ_DOWN_WAIT, SEQ_OFF};
    expect_states(states, 60000, "power-down");
    check_reg(REG_STATUS, 32'h0000_3FEF, 32'h0000_0020, "OFF");
    invalidate_all();

    // commands that do not apply in OFF, and a block offered meanwhile
    send_block(sched, sched_stripes[sched], 0, tag);
    write_reg(REG_COMMAND, CMD_POWER_DOWN);
    write_reg(REG_COMMAND, CMD_MBIST_START);
    wait_cycles(200);
    check_reg(REG_STATUS, 32'h0000_000F, SEQ_OFF, "commands in OFF");
    check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, "MBIST_START in OFF");

    // power-up by command
    write_reg(REG_COMMAND, CMD_POWER_UP);
    states = '{SEQ_OFF, SEQ_UP_WAIT, SEQ_UP_RESET, SEQ_UP_RELEASE, SEQ_RUN};
    expect_states(states, 4 * power.delay_max + 4000, "power-up");
    wait_results(20000, "block offered in OFF");
    check_reg(REG_STATUS, 32'h003F_3FFF, 32'h0000_00C4, "after power-up");
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_results(20000, "block after power-up");
    reload_and_check(sched, 6'h3F, "block after reload");

    // POWER_UP in RUN, then POWER_DOWN with MBIST_START in one write
    write_reg(REG_COMMAND, CMD_POWER_UP);
    wait_cycles(100);
    check_reg(REG_STATUS, 32'h0000_000F, SEQ_RUN, "POWER_UP in RUN");
    write_reg(REG_COMMAND, CMD_POWER_DOWN | CMD_MBIST_START);
    states = '{SEQ_RUN, SEQ_STOP, SEQ_DOWN_CLAMP, SEQ_DOWN_WAIT, SEQ_OFF};
    expect_states(states, 4 * power.delay_max + 4000, "POWER_DOWN with MBIST_START");
    check_reg(REG_MBIST, 32'hFFFF_FFFF, 32'h0, "POWER_DOWN with MBIST_START");
    command_power_up("power-up after POWER_DOWN with MBIST_START");
    send_load(sched, 6'h3F);

    // rst_n in every sequencer state
    for (int target = 0; target <= SEQ_DOWN_WAIT; target++) reset_in_state(target, short_sched);
  endtask

  // run: MBIST
  task automatic mbist_complete(input string what, input logic [5:0] failing = '0);
    logic [31:0] value;
    int state;
    longint deadline;
    deadline = cycle + 3 * MBIST_CYCLES + 40000;
    budget(3 * MBIST_CYCLES + 2000);
    forever begin
      read_status(state, value);
      if (state == SEQ_MBIST) break;
      if (cycle > deadline) begin
        fail($sformatf("%s: the sequencer never entered MBIST", what));
        return;
      end
    end
    forever begin
      read_status(state, value);
      if (state == SEQ_RUN) begin
        read_reg(REG_MBIST, value);
        if (value[5:0] == 6'h3F) break;
      end
      if (cycle > deadline) begin
        fail($sformatf("%s: MBIST not done, MBIST register %h", what, value));
        return;
      end
    end
    if (value != {18'h0, failing, 8'h3F}) begin
      fail($sformatf("%s: MBIST register %h after the test, expected %h", what, value, {18'h0, failing, 8'h3F}));
    end
    invalidate_all();
    check_reg(REG_STATUS, 32'h003F_00FF, 32'h0000_00C4, what);
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_reg(REG_ENGINE_STATE + 12'(4 * engine), 32'h0003_0000, 32'h0, what);
    end
  endtask

  task automatic run_mbist();
    int picks[$];
    int sched;
    int full_sched;
    logic [15:0] tag;
    logic [15:0] waiting_tag;
    logic running_seen;
    logic [31:0] value;
    int state;
    int rate;
    pick_cases(1, 1600, picks);
    add_random_picks(1, 48, 600, picks);
    sched = picks[0];

    // load, MBIST, block, reload, block
    reload_and_check(sched, 6'h3F, "block before MBIST");
    write_reg(REG_COMMAND, CMD_MBIST_START);
    running_seen = 0;
    fork
      begin
        for (int poll = 0; poll < 40 && !running_seen; poll++) begin
          read_reg(REG_MBIST, value);
          if (value[16]) running_seen = 1;
        end
      end
    join
    if (!running_seen) fail("MBIST running bit never seen");
    mbist_complete("MBIST after a load");
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_results(20000, "block after MBIST");
    reload_and_check(sched, 6'h3F, "block after MBIST and reload");
    egress.ready_percent = 70;
    egress.long_stall_per_mille = 5;
    for (int block = 0; block < 2 * ENGINES; block++) send_block(sched, sched_stripes[sched], 0, tag);
    wait_results(watchdog_limit, "traffic after MBIST and reload");
    check_replay_counters(sched, 6'h3F, rate);
    egress.ready_percent = 100;
    egress.long_stall_per_mille = 0;

    // MBIST against blocks in flight
    for (int block = 0; block < ENGINES; block++) send_block(sched, sched_stripes[sched], 0, tag);
    wait_ingress_idle(40000);
    write_reg(REG_COMMAND, CMD_MBIST_START);
    wait_state(SEQ_STOP, 2000, "MBIST against traffic");
    invalidate_all();
    send_block(sched, sched_stripes[sched], 0, waiting_tag);
    write_reg(REG_COMMAND, CMD_MBIST_START);
    fork
      begin
        forever begin
          read_status(state, value);
          if (state == SEQ_MBIST || finished) break;
        end
        if (egress.pending > 1) fail("MBIST started before the blocks in flight were out");
      end
    join
    mbist_complete("MBIST against traffic");
    wait_results(20000, "block offered during MBIST");
    if (egress.done_status.exists(int'(waiting_tag)) && egress.done_status[int'(waiting_tag)] != 1) begin
      fail("block offered during MBIST did not return status 1");
    end
    reload_and_check(sched, 6'h3F, "block after the second MBIST");

    // MBIST_START right behind a full load. The load has left ingress but not yet reached the banks,
    // and only the engines' busy state keeps the test from starting on top of it.
    make_random_schedule(free_kprime(300), MAX_ROWS, MAX_OPS - MAX_ROWS, full_sched);
    send_load(full_sched, 6'h3F);
    wait_ingress_idle(40000);
    write_reg(REG_COMMAND, CMD_MBIST_START);
    mbist_complete("MBIST behind a load");
    reload_and_check(sched, 6'h3F, "block after MBIST behind a load");
  endtask

  // Random row operations, a third of them on one row, then the EMITs in order.
  task automatic build_focus_schedule(input int kprime, input int rows, input int focus, input int row_ops,
                                      output int sched);
    int other;
    for (int index = 0; index < row_ops; index++) begin
      if (index % 3 != 0) begin
        add_random_op(rows);
      end else begin
        other = random_row(rows);
        while (other == focus) other = random_row(rows);
        if ($urandom_range(1)) add_op(OP_SCALE_ADD, other, focus, random_coef());
        else add_op(OP_XOR, focus, other, 8'h0);
      end
    end
    add_emits_in_order(rows);
    commit_schedule(kprime, rows, sched);
  endtask

  // run: MBIST against a stuck cell
  // The MBIST register names the failing engine alone. The cell's bank, word and bit are confirmed by
  // replays: the faulty engine's result must carry the stuck bit where that cell lies in its row, and the
  // other engines' results must be clean.
  task automatic run_mbist_fault();
    string spec;
    int fault_engine;
    int fault_bank;
    int fault_word;
    int fault_bit;
    int fault_value;
    int rows;
    int faulty_sched;
    int clean_sched;
    logic [5:0] others;
    logic [15:0] tag;
    logic [7:0] seen;
    if (!$value$plusargs("sram_fault=%s", spec)
        || $sscanf(spec, "%d,%d,%d,%d,%d", fault_engine, fault_bank, fault_word, fault_bit, fault_value) != 5
        || fault_engine < 0 || fault_engine >= ENGINES || fault_bank < 0 || fault_bank >= BANKS
        || fault_word < 0 || fault_word >= SCHED_BASE || fault_bit < 0 || fault_bit >= WORD_BITS
        || fault_value < 0 || fault_value > 1) begin
      fail("this run needs +sram_fault=ENGINE,BANK,WORD,BIT,VALUE with a word below 80");
      return;
    end

    // MBIST flags the faulty engine and no other
    write_reg(REG_COMMAND, CMD_MBIST_START);
    mbist_complete("MBIST with a stuck cell", 6'(1 << fault_engine));

    // the faulty engine, with the cell's row in use
    stuck_row = 4 * fault_word + fault_bank / 2;
    stuck_bit = WORD_BITS * (fault_bank % 2) + fault_bit;
    stuck_value = fault_value[0];
    rows = stuck_row + 24 < MAX_ROWS ? stuck_row + 24 : MAX_ROWS;
    build_focus_schedule(free_kprime(rows / 2), rows, stuck_row, 600, faulty_sched);
    build_focus_schedule(free_kprime(rows / 2), rows, stuck_row, 1500, clean_sched);
    send_load(faulty_sched, 6'(1 << fault_engine));
    stuck_shows = 0;
    for (int block = 0; block < 8 && !stuck_shows; block++) begin
      send_block(faulty_sched, sched_stripes[faulty_sched], 0, tag);
    end
    if (!stuck_shows) fail("bench: eight blocks left the stuck bit as it would have been");
    wait_results(watchdog_limit, "replay on the faulty engine");
    stuck_row = -1;

    // the same row and bank of every other engine
    egress.done_source.delete();
    others = ~6'(1 << fault_engine);
    send_load(clean_sched, others);
    for (int block = 0; block < ENGINES - 1; block++) send_block(clean_sched, sched_stripes[clean_sched], 0, tag);
    wait_results(watchdog_limit, "replays on the other engines");
    seen = '0;
    foreach (egress.done_source[key]) seen[egress.done_source[key]] = 1;
    if (seen != {2'b00, others}) fail($sformatf("clean results came from engines %b, not %b", seen, others));
  endtask

  // run: MBIST_START again while a long block replays
  // Software polls the MBIST register until bit 16 falls. From the write of the second start on, no
  // done or fail bit of the first test may show, and bit 16 stays 1 until the new test ends. While
  // the block is in flight the test cannot have begun, so every read then must be exactly 0x00010000.
  task automatic run_mbist_repeat();
    string spec;
    int fault_engine;
    int sched;
    int reads;
    logic [5:0] failing;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] seen;
    logic [15:0] tag;
    logic in_flight;
    longint deadline;

    // With +sram_fault the first test leaves a fail bit that the second must not show early.
    failing = '0;
    if ($value$plusargs("sram_fault=%s", spec) && $sscanf(spec, "%d", fault_engine) == 1 && fault_engine >= 0 &&
        fault_engine < ENGINES) begin
      failing = 6'(1 << fault_engine);
    end
    expected = {18'h0, failing, 8'h3F};

    // first test
    write_reg(REG_COMMAND, CMD_MBIST_START);
    mbist_complete("first MBIST", failing);

    // a chain of 800 row operations on engine 0, each reading the row that the one before wrote
    for (int index = 0; index < 800; index++) begin
      add_op(OP_SCALE_ADD, index % 40, (index + 1) % 40, 8'(2 + index % 250));
    end
    add_emits_in_order(40);
    commit_schedule(30, 40, sched);
    send_load(sched, 6'h01);
    wait_ingress_idle(4000);
    wait_load_end(0, "mbist_repeat");
    send_block(sched, sched_stripes[sched], 0, tag);
    wait_ingress_idle(4000);
    while (ingress.cycle < ingress.last_beat_cycle + 200) @(posedge clk);

    // second test, polled from the end of the write
    write_reg(REG_COMMAND, CMD_MBIST_START);
    budget(3 * MBIST_CYCLES + 2000);
    deadline = cycle + 8 * sched_row_ops[sched] + 3 * MBIST_CYCLES + 4000;
    seen = 32'h0;
    reads = 0;
    forever begin
      read_reg(REG_MBIST, value);
      in_flight = egress.pending > 0;
      reads++;
      if (reads == 1 && !in_flight) fail("mbist_repeat: the block had left before the first MBIST read");
      mbist_poll_checks++;
      if (in_flight && value != 32'h0001_0000) begin
        mbist_poll_fails++;
        fail($sformatf("mbist_poll: read %0d gives MBIST %h with the block still in flight, expected 00010000", reads,
                       value));
      end else if (value[16] && (seen & ~value) != 0) begin
        mbist_poll_fails++;
        fail($sformatf("mbist_poll: read %0d gives MBIST %h, bits %h of an earlier read fell", reads, value,
                       seen & ~value));
      end else if (!value[16] && value != expected) begin
        mbist_poll_fails++;
        fail($sformatf("mbist_poll: the poll ended on MBIST %h after %0d reads, expected %h", value, reads, expected));
      end
      if (!value[16]) break;
      seen = value & 32'h0000_3F3F;
      if (cycle > deadline) begin
        fail($sformatf("mbist_repeat: MBIST %h, bit 16 still 1 after %0d reads", value, reads));
        return;
      end
    end

    // The test is over only once every schedule is invalid and the sequencer is back in RUN.
    wait_results(20000, "block in flight at the second MBIST_START");
    wait_state(SEQ_RUN, 3 * MBIST_CYCLES + 8 * sched_row_ops[sched], "RUN after the second MBIST");
    invalidate_all();
    check_reg(REG_STATUS, 32'h003F_00FF, 32'h0000_00C4, "after the second MBIST");
    check_reg(REG_MBIST, 32'hFFFF_FFFF, expected, "after the second MBIST");
  endtask

  string test_list[$];

  task automatic split_tests(input string text);
    int start;
    test_list.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        test_list.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  initial begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_kprime[engine] = 0;
      engine_valid[engine] = 0;
    end
    #0.001;
    if (test_name == "reset_core" || test_name == "reset_both" || test_name == "power") power.ack = 1'($urandom);
    check_field_model();
    discover_cases();
    power_on();
    if (bench_fault == "scan_in" || bench_fault == "scan_en") begin
      fork
        begin
          wait_cycles(2000);
          @(negedge clk);
          if (bench_fault == "scan_in") begin
            scan_in[0] = !scan_in[0];
          end else begin
            scan_en = 1;
            @(negedge clk);
            scan_en = 0;
          end
        end
      join_none
    end

    // A comma list runs its tests one after another, with both resets between them.
    split_tests(test_name);
    foreach (test_list[index]) begin
      if (index > 0) restart();
      $display("test %s", test_list[index]);
      case (test_list[index])
        "workload": run_workload();
        "mixed": run_mixed();
        "stalls": run_stalls();
        "emit_stalls": run_emit_stalls();
        "dispatch": run_dispatch();
        "hazards": run_hazards();
        "random": run_random();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "power": run_power();
        "mbist": run_mbist();
        "mbist_fault": run_mbist_fault();
        "emit_gaps": run_emit_gaps();
        "mbist_repeat": run_mbist_repeat();
        default: fail($sformatf("no test named %s", test_list[index]));
      endcase
    end
    wait_results(watchdog_limit, "end of run");
    wait_cycles(200);
    if (egress.pending == 0 && !finished) begin
      int state;
      logic [31:0] value;
      read_status(state, value);
      if (state == SEQ_RUN) begin
        check_reg(REG_OUTSTANDING, 32'hFFFF_FFFF, 32'h0, "end of run");
        check_counters_still("end of run");
      end
    end
    verdict();
  end

endmodule
