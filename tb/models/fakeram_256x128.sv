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

  // stuck cell
  logic fault_on = 0;
  int fault_word = 0;
  int fault_bit = 0;
  logic fault_value = 0;

  // The number that follows key in an instance path, as in u_engine4 or
  // g_bank[5]; -1 where the key is missing.
  function automatic int number_after(string path, string key);
    int position;
    int value;
    position = -1;
    for (int index = 0; index + key.len() <= path.len(); index++) begin
      if (path.substr(index, index + key.len() - 1) == key) begin
        position = index + key.len();
        break;
      end
    end
    if (position < 0) return -1;
    while (position < path.len() && (path[position] < "0" || path[position] > "9")) begin
      if (path[position] != "[" && path[position] != "_") return -1;
      position++;
    end
    if (position >= path.len()) return -1;
    value = 0;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = 10 * value + int'(path[position] - "0");
      position++;
    end
    return value;
  endfunction

  // +sram_fault=ENGINE,BANK,WORD,BIT,VALUE makes one cell of one bank hold
  // VALUE whatever is written. Each macro finds its engine and bank in its
  // own path, because the testbench may not reach inside the design.
  initial begin
    string spec;
    string path;
    int engine;
    int bank;
    int word;
    int bit_index;
    int value;
    path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", spec)
        && $sscanf(spec, "%d,%d,%d,%d,%d", engine, bank, word, bit_index, value) == 5
        && number_after(path, "u_engine") == engine && number_after(path, "g_bank") == bank) begin
      fault_on = 1;
      fault_word = word;
      fault_bit = bit_index;
      fault_value = value[0];
      $display("%s: word %0d bit %0d stuck at %0d", path, word, bit_index, value);
    end
  end

  function automatic logic [127:0] stored(logic [7:0] address);
    logic [127:0] word;
    word = mem[address];
    if (fault_on && int'(address) == fault_word) word[fault_bit] = fault_value;
    return word;
  endfunction

  // read the old word, then write the new one whole
  always @(posedge clk) begin
    rise_time = $realtime;
    if (ce_in) begin
      rd_out <= stored(addr_in);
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
