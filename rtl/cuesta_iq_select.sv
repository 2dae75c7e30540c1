// Oldest request of each port, one-hot within a port
module cuesta_iq_select #(
  parameter int ENTRIES = 48
) (
  input  logic [ENTRIES-1:0]                request,
  input  logic [ENTRIES-1:0]                eligible,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   older_than,
  output logic [ENTRIES-1:0]                grant
);

  // Bit [i][j] of older_than is set when entry j is older than entry i and
  // on the same port. The oldest request wins, and it is granted only when
  // eligible. The grant is never encoded here, because it drives the
  // producer columns of the wakeup loop directly.

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = request[i] && eligible[i] && !(|(request & older_than[i]));
    end
  end

endmodule
