// Egress arbiter: grants the stream to one result source at a time, oldest announcement first.
// Sources 0 to 5 are the stations and source 6 is the error source. Announcements that arrive
// in one cycle are ordered by source number. The next grant waits until the last beat of the
// granted packet has entered the egress port, so no packet can overtake another on the spine.
module fec_egress_arbiter
  import fec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [ENGINES:0] announce,
  output logic [ENGINES:0] grant,
  input  logic             packet_end
);

  localparam int SOURCES = ENGINES + 1;

  logic [SOURCES-1:0]                pending;
  logic [SOURCES-1:0][SOURCES-1:0]   older;
  logic [SOURCES-1:0]                eligible;
  logic                              active;
  logic                              issue;

  // older[i][j] is set while pending source i was announced before source j
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      eligible[i] = pending[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && pending[j] && older[j][i]) begin
          eligible[i] = 1'b0;
        end
      end
    end
  end

  assign issue = !active && pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      older <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        if (issue && eligible[i]) begin
          pending[i] <= 1'b0;
        end else if (announce[i]) begin
          pending[i] <= 1'b1;
          for (int j = 0; j < SOURCES; j++) begin
            older[i][j] <= announce[j] && j > i;
            older[j][i] <= pending[j] || (announce[j] && j < i);
          end
        end
      end
    end
  end

  // grant and packet in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      active <= 1'b0;
    end else begin
      grant <= issue ? eligible : '0;
      if (issue) begin
        active <= 1'b1;
      end else if (packet_end) begin
        active <= 1'b0;
      end
    end
  end

endmodule
