// Simulation model of the 256 x 128 single-port memory macro
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];
  realtime rise_time = 0;
  realtime high_time = 0;

  // read the old word, then write the new one whole
  always @(posedge clk) begin
    rise_time = $realtime;
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  always @(negedge clk) begin
    high_time = $realtime - rise_time;
  end

  // The bank's clock stops with ce_in, so the macro sees no edge in an idle
  // cycle. We spoil rd_out a quarter period into the cycle after the idle
  // one, which catches any reader that counts on the output holding.
  always @(negedge ce_in) begin
    realtime wait_time;
    wait_time = rise_time + 2.5 * high_time - $realtime;
    if (wait_time > 0) begin
      #(wait_time);
    end
    rd_out <= {$urandom, $urandom, $urandom, $urandom};
  end

endmodule
