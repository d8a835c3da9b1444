// March C- self-test of the eight engine banks. All banks are tested in
// parallel with one address and one data pattern, two accesses per address in
// the four middle elements, 2,560 accesses in all. Every read is compared
// against its expected pattern in three stages (16-bit groups, banks, fail
// flag), carried along a valid pipeline of READ_LATENCY plus three cycles.
module fec_mbist
  import fec_pkg::*;
#(
  parameter int READ_LATENCY = 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  start,
  output logic                                  active,
  output logic                                  done,
  output logic                                  fail,
  output logic [BANKS-1:0]                      bank_enable,
  output logic                                  bank_write,
  output logic [BANK_ADDR_BITS-1:0]             bank_addr,
  output logic [WORD_BITS-1:0]                  bank_wdata,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       bank_rdata
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = WORD_BITS / GROUP_BITS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [BANK_ADDR_BITS-1:0] LAST_COUNT = '1;

  // march state: element 0 {up w0}, 1 {up r0 w1}, 2 {up r1 w0},
  // 3 {down r0 w1}, 4 {down r1 w0}, 5 {r0}
  logic                      running;
  logic [2:0]                element;
  logic [BANK_ADDR_BITS-1:0] count;
  logic                      second;

  logic single_access;
  logic access_write;
  logic element_end;
  logic march_end;

  assign single_access = (element == 3'd0) || (element == LAST_ELEMENT);
  assign access_write = (element == 3'd0) || second;
  assign element_end = (count == LAST_COUNT) && (single_access || second);
  assign march_end = element_end && (element == LAST_ELEMENT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      count <= '0;
      second <= 1'b0;
    end else if (start && !active) begin
      running <= 1'b1;
      element <= 3'd0;
      count <= '0;
      second <= 1'b0;
    end else if (running) begin
      second <= !single_access && !second;
      if (single_access || second) begin
        count <= count + 1'b1;
      end
      if (element_end) begin
        element <= element + 1'b1;
      end
      if (march_end) begin
        running <= 1'b0;
      end
    end
  end

  // bank access registers
  logic access_valid;
  logic access_read;
  logic access_expect;
  logic access_last;
  logic write_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_read <= 1'b0;
      access_last <= 1'b0;
    end else begin
      access_valid <= running;
      access_read <= running && !access_write;
      access_last <= running && march_end;
    end
  end

  // Odd elements write ones and even ones zeros, and every read expects the
  // complement of its element's own write pattern.
  always_ff @(posedge clk) begin
    bank_write <= access_write;
    bank_addr <= (element == 3'd3 || element == 3'd4) ? ~count : count;
    write_pattern <= element[0];
    access_expect <= !element[0];
  end

  assign bank_enable = {BANKS{access_valid}};
  assign bank_wdata = {WORD_BITS{write_pattern}};

  // read data valid READ_LATENCY cycles after the access
  logic [READ_LATENCY-1:0] check_valid;
  logic [READ_LATENCY-1:0] check_last;
  logic [READ_LATENCY-1:0] check_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_last <= '0;
    end else begin
      check_valid[0] <= access_read;
      check_last[0] <= access_last;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        check_valid[stage] <= check_valid[stage-1];
        check_last[stage] <= check_last[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    check_expect[0] <= access_expect;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      check_expect[stage] <= check_expect[stage-1];
    end
  end

  // compare per 16-bit group, straight off the bank outputs
  logic [BANKS-1:0][GROUPS-1:0] group_error;
  logic                         group_valid;
  logic                         group_last;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_error[bank][group] <= |(bank_rdata[bank][group*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{check_expect[READ_LATENCY-1]}});
      end
    end
  end

  // fold groups into banks
  logic [BANKS-1:0] bank_error;
  logic             bank_valid;
  logic             bank_last;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_error[bank] <= |group_error[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_last <= 1'b0;
      bank_valid <= 1'b0;
      bank_last <= 1'b0;
    end else begin
      group_valid <= check_valid[READ_LATENCY-1];
      group_last <= check_last[READ_LATENCY-1];
      bank_valid <= group_valid;
      bank_last <= group_last;
    end
  end

  // result flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start && !active) begin
      active <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (bank_valid && (|bank_error)) begin
        fail <= 1'b1;
      end
      if (bank_last) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
