// Configuration ring on ring_clk.
// A 16-bit shift register moves one bit per ring_shift cycle, and ring_update
// applies the writable fields and loads the BIST status for the next shifts.
// The applied fields reach the core by a four-phase request and acknowledge,
// sent after every update, after the ring reset and while the core's fetch
// request is high. A rise of bist_start flips a toggle that the BIST controller
// synchronizes and returns, and the status hides the last result until then.
module cuesta_iq_ring
  import cuesta_iq_pkg::*;
(
  input  logic       ring_clk,
  input  logic       reset,
  input  logic       ring_in,
  input  logic       ring_shift,
  input  logic       ring_update,
  output logic       ring_out,

  output logic       transfer_request,
  output logic       transfer_spec_disable,
  output logic       transfer_fma_bind,
  input  logic       transfer_acknowledge,
  input  logic       fetch_request,

  output logic       bist_start_toggle,
  input  logic       bist_start_seen,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic       bist_refused,
  input  logic       bist_fail,
  input  logic [2:0] bist_macro,
  input  logic [5:0] bist_address
);

  logic [RING_BITS-1:0] chain;
  logic                 spec_disable;
  logic                 fma_bind;
  logic                 bist_start;
  logic                 apply;
  logic                 start_rise;
  logic                 seen_synced;
  logic                 seen_delayed;
  logic                 start_outstanding;
  logic                 result_visible;
  logic                 busy_synced;
  logic                 done_synced;
  logic                 refused_synced;
  logic                 acknowledge_synced;
  logic                 fetch_synced;
  logic                 pending;
  logic                 start_transfer;
  logic [RING_BITS-1:RING_BIST_DONE] status;

  // clock-domain crossings from clk
  cuesta_iq_sync2 u_busy_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (bist_busy),
    .data_out (busy_synced)
  );

  cuesta_iq_sync2 u_done_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (bist_done),
    .data_out (done_synced)
  );

  cuesta_iq_sync2 u_refused_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (bist_refused),
    .data_out (refused_synced)
  );

  cuesta_iq_sync2 u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_synced)
  );

  cuesta_iq_sync2 u_fetch_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (fetch_request),
    .data_out (fetch_synced)
  );

  cuesta_iq_sync2 u_seen_sync (
    .clk      (ring_clk),
    .reset    (reset),
    .data_in  (bist_start_seen),
    .data_out (seen_synced)
  );

  // BIST start
  // A start stays outstanding until the controller's copy of the toggle has
  // crossed back and one more flop, so that every status synchronizer
  // already shows the edge on which the controller took it. A rise while a
  // start is outstanding joins that start.
  assign start_rise = apply & chain[RING_BIST_START] & !bist_start;
  assign start_outstanding = bist_start_toggle ^ seen_delayed;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      seen_delayed <= 1'b0;
    end else begin
      seen_delayed <= seen_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      bist_start_toggle <= 1'b0;
    end else if (start_rise && !start_outstanding) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // status fields
  // The result fields cross without a synchronizer. They are read only while
  // the synchronized done is set and no start is outstanding, because the
  // controller changes them only on taking a start and during the run.
  assign result_visible = done_synced & !start_outstanding;

  always_comb begin
    status = '0;
    status[RING_BIST_DONE] = result_visible;
    status[RING_BIST_FAIL] = result_visible & bist_fail;
    status[RING_BIST_REFUSED] = refused_synced & !start_outstanding;
    status[RING_BIST_MACRO_LSB +: 3] = result_visible ? bist_macro : 3'd0;
    status[RING_BIST_ADDR_LSB +: 6] = result_visible ? bist_address : 6'd0;
    status[RING_BIST_BUSY] = busy_synced;
  end

  // shift register
  assign apply = ring_update & !ring_shift;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      chain <= '0;
    end else if (ring_shift) begin
      chain <= {ring_in, chain[RING_BITS-1:1]};
    end else if (apply) begin
      chain[RING_BITS-1:RING_BIST_DONE] <= status;
    end
  end

  assign ring_out = chain[0];

  // configuration
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      spec_disable <= 1'b0;
      fma_bind <= 1'b0;
      bist_start <= 1'b0;
    end else if (apply) begin
      spec_disable <= chain[RING_SPEC_DISABLE];
      fma_bind <= chain[RING_FMA_BIND];
      bist_start <= chain[RING_BIST_START];
    end
  end

  // transfer to the core
  // pending is set by reset, so every ring reset ends with one transfer of the
  // reset values. An update during a transfer leaves pending set, and its
  // fields follow once the acknowledge has returned low. The core's fetch
  // request is a level that falls with the acknowledge of the transfer it
  // takes, so it has fallen here before that acknowledge does.
  assign start_transfer = (pending | fetch_synced) & !transfer_request & !acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      pending <= 1'b1;
    end else if (apply) begin
      pending <= 1'b1;
    end else if (start_transfer) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      transfer_request <= 1'b0;
    end else if (start_transfer) begin
      transfer_request <= 1'b1;
    end else if (acknowledge_synced) begin
      transfer_request <= 1'b0;
    end
  end

  // held while the request is high
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      transfer_spec_disable <= 1'b0;
      transfer_fma_bind <= 1'b0;
    end else if (start_transfer) begin
      transfer_spec_disable <= spec_disable;
      transfer_fma_bind <= fma_bind;
    end
  end

endmodule
