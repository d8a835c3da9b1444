// Engine partition: replays a loaded schedule over one block in eight banks
//
// The loader writes schedule words and stripes into the banks, fetch streams
// the schedule into the issue window, and the issue unit hands row operations
// to the row-operation units and EMITs to the drain, which sends the result
// packet. Every port is registered just inside the block, except out_ready,
// which enables the output register directly.
module fec_engine
  import fec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [PORT_BITS-1:0]     in_data,
  input  logic                     in_valid,
  input  logic                     in_last,
  output logic                     in_ready,

  output logic [PORT_BITS-1:0]     out_data,
  output logic                     out_valid,
  output logic                     out_last,
  input  logic                     out_ready,

  input  logic                     ctl_mbist_start,
  output logic                     sts_busy,
  output logic                     sts_done,
  output logic                     sts_sched_valid,
  output logic                     sts_error,
  output logic                     sts_mbist_done,
  output logic                     sts_mbist_fail,
  output logic                     sts_replay,
  output logic                     sts_op_issue,

  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  localparam int UNITS = ROW_UNITS;
  localparam int DRAIN_WORDS = 8;

  // input registers
  logic                 rst_n_q;
  logic                 rst;
  logic [PORT_BITS-1:0] in_data_q;
  logic                 in_valid_q;
  logic                 in_last_q;
  logic                 mbist_start_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
    in_last_q <= in_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      mbist_start_q <= ctl_mbist_start;
    end
  end

  // banks
  logic [BANKS-1:0]                     bank_enable;
  logic [BANKS-1:0]                     bank_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_wdata;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_rdata;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fec_sram_bank u_bank (
      .clk      (clk),
      .test_mode(test_mode),
      .enable   (bank_enable[bank]),
      .write    (bank_write[bank]),
      .addr     (bank_addr[bank]),
      .wdata    (bank_wdata[bank]),
      .rdata    (bank_rdata[bank])
    );
  end

  // loader
  logic                      mbist_go;
  logic                      mbist_active;
  logic                      mbist_done;
  logic                      mbist_fail;
  logic                      replay_idle;
  logic                      replay_start;
  logic [OP_COUNT_BITS-1:0]  op_count;
  logic [ROW_BITS-1:0]       rows;
  logic                      header_load;
  logic [WORD_BITS-1:0]      header_word;
  logic                      header_last;
  logic [BANKS-1:0]          load_bank;
  logic [BANK_ADDR_BITS-1:0] load_addr;
  logic [WORD_BITS-1:0]      load_wdata;
  logic                      packet_done;
  logic                      packet_error;
  logic                      busy;
  logic                      sched_valid;

  fec_loader u_loader (
    .clk         (clk),
    .rst         (rst),
    .in_data     (in_data_q),
    .in_valid    (in_valid_q),
    .in_last     (in_last_q),
    .in_ready    (in_ready),
    .mbist_start (mbist_start_q),
    .mbist_active(mbist_active),
    .mbist_go    (mbist_go),
    .replay_idle (replay_idle),
    .replay_start(replay_start),
    .op_count    (op_count),
    .rows        (rows),
    .header_load (header_load),
    .header_word (header_word),
    .header_last (header_last),
    .bank_enable (load_bank),
    .bank_addr   (load_addr),
    .bank_wdata  (load_wdata),
    .done        (packet_done),
    .error       (packet_error),
    .busy        (busy),
    .sched_valid (sched_valid)
  );

  // self-test
  logic [BANKS-1:0]          mbist_bank;
  logic                      mbist_write;
  logic [BANK_ADDR_BITS-1:0] mbist_addr;
  logic [WORD_BITS-1:0]      mbist_wdata;

  fec_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .start      (mbist_go),
    .active     (mbist_active),
    .done       (mbist_done),
    .fail       (mbist_fail),
    .bank_enable(mbist_bank),
    .bank_write (mbist_write),
    .bank_addr  (mbist_addr),
    .bank_wdata (mbist_wdata),
    .bank_rdata (bank_rdata)
  );

  // fetch
  logic [BANKS-1:0]          bank_busy;
  logic [BANKS-1:0]          fetch_bank;
  logic [BANK_ADDR_BITS-1:0] fetch_addr;
  logic                      op_valid;
  logic [31:0]               op_word;
  logic                      enter_ready;
  logic                      fetch_finished;
  logic                      emit_seen;

  fec_fetch u_fetch (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (replay_start),
    .op_count  (op_count),
    .bank_busy (bank_busy),
    .bank_rdata(bank_rdata),
    .read_bank (fetch_bank),
    .read_addr (fetch_addr),
    .op_valid  (op_valid),
    .op_word   (op_word),
    .op_taken  (op_valid && enter_ready),
    .finished  (fetch_finished),
    .emit_seen (emit_seen)
  );

  // issue
  logic [UNITS-1:0]          unit_start;
  logic                      emit_start;
  logic [3:0]                issue_a_pair;
  logic [BANK_ADDR_BITS-1:0] issue_a_word;
  logic [2:0]                late_code;
  logic [ROW_BITS-1:0]       late_dst;
  logic [7:0]                late_coef;
  logic                row_issue;
  logic                window_empty;
  logic                row_ops_waiting;
  logic                drain_pop;

  fec_issue #(
    .UNITS      (UNITS),
    .DRAIN_WORDS(DRAIN_WORDS)
  ) u_issue (
    .clk            (clk),
    .rst            (rst),
    .enter_valid    (op_valid),
    .enter_op       (op_word),
    .enter_ready    (enter_ready),
    .drain_pop      (drain_pop),
    .unit_start     (unit_start),
    .emit_start     (emit_start),
    .issue_a_pair   (issue_a_pair),
    .issue_a_word   (issue_a_word),
    .row_issue      (row_issue),
    .late_code      (late_code),
    .late_dst       (late_dst),
    .late_coef      (late_coef),
    .bank_busy      (bank_busy),
    .window_empty   (window_empty),
    .row_ops_waiting(row_ops_waiting)
  );

  // row-operation units
  logic [UNITS-1:0][BANKS-1:0]          unit_read_bank;
  logic [UNITS-1:0][BANK_ADDR_BITS-1:0] unit_read_addr;
  logic [UNITS-1:0][BANKS-1:0]          unit_write_bank;
  logic [UNITS-1:0][BANK_ADDR_BITS-1:0] unit_write_addr;
  logic [UNITS-1:0][WORD_BITS-1:0]      unit_write_data;
  logic [UNITS-1:0]                     unit_busy;
  logic [UNITS-1:0]                     unit_last_write;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    fec_row_unit u_unit (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .start     (unit_start[unit]),
      .a_pair    (issue_a_pair),
      .a_word    (issue_a_word),
      .late_code (late_code),
      .late_dst  (late_dst),
      .late_coef (late_coef),
      .bank_rdata(bank_rdata),
      .read_bank (unit_read_bank[unit]),
      .read_addr (unit_read_addr[unit]),
      .write_bank(unit_write_bank[unit]),
      .write_addr(unit_write_addr[unit]),
      .write_data(unit_write_data[unit]),
      .busy      (unit_busy[unit]),
      .last_write(unit_last_write[unit])
    );
  end

  // drain
  logic [BANKS-1:0]          drain_bank;
  logic [BANK_ADDR_BITS-1:0] drain_addr;
  logic                      drain_idle;

  fec_drain #(
    .DRAIN_WORDS(DRAIN_WORDS)
  ) u_drain (
    .clk          (clk),
    .rst          (rst),
    .emit_start   (emit_start),
    .late_row     (late_dst),
    .bank_rdata   (bank_rdata),
    .read_bank    (drain_bank),
    .read_addr    (drain_addr),
    .header_load  (header_load),
    .header_word  (header_word),
    .header_last  (header_last),
    .rows         (rows),
    .schedule_over(fetch_finished && window_empty),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .pop_done     (drain_pop),
    .idle         (drain_idle)
  );

  fec_bank_crossbar #(
    .UNITS(UNITS)
  ) u_crossbar (
    .clk            (clk),
    .rst            (rst),
    .unit_read_bank (unit_read_bank),
    .unit_read_addr (unit_read_addr),
    .unit_write_bank(unit_write_bank),
    .unit_write_addr(unit_write_addr),
    .unit_write_data(unit_write_data),
    .drain_read_bank(drain_bank),
    .drain_read_addr(drain_addr),
    .fetch_read_bank(fetch_bank),
    .fetch_read_addr(fetch_addr),
    .load_bank      (load_bank),
    .load_addr      (load_addr),
    .load_wdata     (load_wdata),
    .mbist_active   (mbist_active),
    .mbist_bank     (mbist_bank),
    .mbist_write    (mbist_write),
    .mbist_addr     (mbist_addr),
    .mbist_wdata    (mbist_wdata),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_addr      (bank_addr),
    .bank_wdata     (bank_wdata)
  );

  // replay state
  logic replay_active_q;
  logic replaying;

  assign replay_idle = fetch_finished && window_empty && !(|unit_busy) && drain_idle;
  assign replaying = row_issue
                  || (replay_active_q && ((|unit_busy) || row_ops_waiting || !(fetch_finished || emit_seen)));

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active_q <= 1'b0;
    end else begin
      replay_active_q <= replaying && !replay_start;
    end
  end

  // status registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_sched_valid <= 1'b0;
      sts_error <= 1'b0;
      sts_mbist_done <= 1'b0;
      sts_mbist_fail <= 1'b0;
      sts_replay <= 1'b0;
      sts_op_issue <= 1'b0;
    end else begin
      sts_busy <= busy || mbist_active;
      sts_done <= packet_done;
      sts_sched_valid <= sched_valid;
      sts_error <= packet_error;
      sts_mbist_done <= mbist_done;
      sts_mbist_fail <= mbist_fail;
      sts_replay <= replaying;
      sts_op_issue <= row_issue;
    end
  end

  // Scan chains are stitched in the layout, so the outputs are tied here.
  assign scan_out = '0;

  // Every row operation issued in a replay must write back before it ends.
  logic [OP_COUNT_BITS-1:0] issued_q;
  logic [OP_COUNT_BITS-1:0] written_q;
  logic [OP_COUNT_BITS-1:0] writes_now;

  always_comb begin
    writes_now = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      writes_now = writes_now + OP_COUNT_BITS'(unit_last_write[unit]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || replay_start) begin
      issued_q <= '0;
      written_q <= '0;
    end else begin
      issued_q <= issued_q + OP_COUNT_BITS'(row_issue);
      written_q <= written_q + writes_now;
    end
  end

  // Checks start after the first reset, because a random power-up state can break them before it.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !rst && packet_done) begin
      assert (issued_q == written_q);
    end
  end

endmodule
