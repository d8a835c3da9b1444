// Two-entry output stage for a port whose ready comes from outside the block. Beats are written
// into the entry under the write pointer, and the output is selected by a registered read
// pointer. The outside ready therefore moves only the read pointer, the two entry flags and the
// registered ready toward the source, and never the data flops, which keeps the port's input
// budget free of a buffer tree.
module fec_output_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;

  assign push = in_valid && in_ready;
  assign out_valid = entry_valid[read_pointer];
  assign pop = out_valid && out_ready;
  assign out_data = read_pointer ? entry1_data : entry0_data;

  // The entry under the write pointer is always free while in_ready is high.
  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      in_ready <= !(&entry_valid_next);
    end
  end

  // data
  // Both entries also load in reset, to leave no unknown on a port that stays closed.
  always_ff @(posedge clk) begin
    if ((push && !write_pointer) || !rst_n) begin
      entry0_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if ((push && write_pointer) || !rst_n) begin
      entry1_data <= in_data;
    end
  end

endmodule
