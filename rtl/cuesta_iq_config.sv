// Core side of the configuration transfer.
// A request from the ring is synchronized on the free-running clock and
// acknowledged, and its fields are captured if it answers the core's current
// fetch token. The token flips in the first cycle out of each core reset, so
// a transfer that the reset held up is acknowledged and dropped, and the ring
// sends the fields it holds by then. The handshake itself takes the ring's
// reset, so it keeps running through a core reset.
module cuesta_iq_config (
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic handshake_reset,

  input  logic transfer_request,
  input  logic transfer_spec_disable,
  input  logic transfer_fma_bind,
  input  logic transfer_answer,
  output logic transfer_acknowledge,
  output logic transfer_token,

  output logic spec_disable,
  output logic fma_bind,
  output logic transfer_active
);

  logic request_synced;
  logic reset_seen;
  logic capture;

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

  // fetch token
  always_ff @(posedge gated_clk) begin
    reset_seen <= reset;
  end

  always_ff @(posedge gated_clk) begin
    if (handshake_reset) begin
      transfer_token <= 1'b0;
    end else if (reset_seen && !reset) begin
      transfer_token <= !transfer_token;
    end
  end

  // fields, held stable by the ring while its request is high
  assign capture = request_synced & !transfer_acknowledge & !reset_seen
                 & (transfer_answer == transfer_token);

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
