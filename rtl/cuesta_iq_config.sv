// Core side of the configuration transfer.
// A request from the ring is synchronized on the free-running clock and
// acknowledged. When a core reset ends, a fetch request asks the ring for the
// fields it holds, and stays high until the core has taken a transfer. The
// handshake itself takes the ring's reset, so it keeps running through a core
// reset.
module cuesta_iq_config (
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic handshake_reset,

  input  logic transfer_request,
  input  logic transfer_spec_disable,
  input  logic transfer_fma_bind,
  output logic transfer_acknowledge,
  output logic fetch_request,

  output logic spec_disable,
  output logic fma_bind,
  output logic transfer_active
);

  logic       request_synced;
  logic [2:0] out_of_reset;
  logic       capture;

  // request from ring_clk
  cuesta_iq_sync2 u_request_sync (
    .clk      (clk),
    .reset    (handshake_reset),
    .data_in  (transfer_request),
    .data_out (request_synced)
  );

  // keeps the root clock gate open until both ends are low again
  assign transfer_active = request_synced ^ transfer_acknowledge;

  // handshake
  always_ff @(posedge gated_clk) begin
    if (handshake_reset) begin
      transfer_acknowledge <= 1'b0;
    end else begin
      transfer_acknowledge <= request_synced;
    end
  end

  // cycles out of reset, on the free-running clock
  always_ff @(posedge clk) begin
    if (reset) begin
      out_of_reset <= '0;
    end else begin
      out_of_reset <= {out_of_reset[1:0], 1'b1};
    end
  end

  // fetch request
  // A level rather than a toggle, so that core resets closer together than a
  // ring_clk period still leave it high until a transfer is taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_request <= 1'b0;
    end else if (!out_of_reset[0]) begin
      fetch_request <= 1'b1;
    end else if (capture) begin
      fetch_request <= 1'b0;
    end
  end

  // fields, held stable by the ring while its request is high
  // A request first seen in the fourth cycle out of reset or later was raised
  // after the reset ended, even if its first synchronizer flop resolved late,
  // so its fields include every update made during the reset. One seen
  // earlier may have been raised before the end, so it is acknowledged and
  // dropped, and the fetch request brings another.
  assign capture = request_synced & !transfer_acknowledge & out_of_reset[2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      spec_disable <= 1'b0;
      fma_bind <= 1'b0;
    end else if (capture) begin
      spec_disable <= transfer_spec_disable;
      fma_bind <= transfer_fma_bind;
    end
  end

endmodule
