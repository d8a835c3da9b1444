// APB to core-clock bridge. An access is captured into holding registers on
// pclk and passed over by a four-phase request/acknowledge handshake, and the
// read data and error come back in holding registers on clk. Holding registers
// change only while the handshake is idle, so every crossing is held data
// qualified by a synchronized control bit.
module fec_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request;
  logic        acknowledge;
  logic        request_sync;
  logic        acknowledge_sync;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;
  logic [31:0] hold_rdata;
  logic        hold_error;

  // pclk side
  logic capture;
  logic complete;

  fec_sync u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  // apb_penable is not needed because the address phase is held until pready
  assign capture = apb_psel && !request && !acknowledge_sync;
  assign complete = request && acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      if (capture) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      apb_pready <= complete;
      apb_prdata <= complete ? hold_rdata : '0;
      apb_pslverr <= complete && hold_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      hold_addr <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata;
    end
  end

  // clk side
  logic issue;
  logic answered;

  fec_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  assign issue = request_sync && !acknowledge && !reg_valid && !reg_done;
  assign answered = reg_done && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= issue;
    end
  end

  // The acknowledge is left alone by rst_n and falls only after the request
  // has fallen. Clearing it in reset could end a handshake on the pclk side
  // that the clk side would then carry out a second time.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || answered);
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reg_write <= hold_write;
      reg_addr <= hold_addr;
      reg_wdata <= hold_wdata;
    end
    if (answered) begin
      hold_rdata <= reg_rdata;
      hold_error <= reg_error;
    end
  end

endmodule
