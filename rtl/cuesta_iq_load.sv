// Load channels: east-edge registers, load broadcasts and the shadow masks
//
// A load wake is registered beside the east edge and broadcast in the next
// cycle with the mask bit of its channel and the current phase. With
// spec_disable set, the wake instead waits two more cycles and goes out
// without a mask, and only if its cancel did not come. A free-running mod-3
// phase counter names the three cycles of a wake's shadow, and the retire and
// cancel masks are taken straight from it.
module cuesta_iq_load
  import cuesta_iq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                spec_disable,

  input  logic [LOAD_CHANNELS-1:0]            load_wake_valid,
  input  logic [LOAD_CHANNELS*2-1:0]          load_wake_kind,
  input  logic [LOAD_CHANNELS*TAG_BITS-1:0]   load_wake_tag,
  input  logic [LOAD_CHANNELS-1:0]            load_cancel,

  output logic [LOAD_CHANNELS-1:0]            bc_valid,
  output logic [LOAD_CHANNELS-1:0][1:0]       bc_kind,
  output logic [LOAD_CHANNELS-1:0][TAG_BITS-1:0] bc_tag,
  output logic [LOAD_CHANNELS-1:0][MASK_BITS-1:0] bc_mask,
  output logic [MASK_BITS-1:0]                cancel_mask,
  output logic [MASK_BITS-1:0]                port_cancel,
  output logic [MASK_BITS-1:0]                history_cancel,
  output logic [CANCEL_COPIES-1:0][LOAD_CHANNELS-1:0] request_cancel,
  output logic [GROUPS-1:0][MASK_BITS-1:0]    group_cancel,
  output logic [2:0]                          exposed_phase,
  output logic [MASK_BITS-1:0]                retire_mask,
  output logic                                busy
);

  logic [2:0] phase;
  logic [2:0] retire_phase;
  logic [2:0] cancel_phase;

  logic [LOAD_CHANNELS-1:0]                wake_valid;
  logic [LOAD_CHANNELS-1:0]                wake_deferred;
  logic [LOAD_CHANNELS-1:0][1:0]           wake_kind;
  logic [LOAD_CHANNELS-1:0][TAG_BITS-1:0]  wake_tag;
  logic [LOAD_CHANNELS-1:0]                defer;

  logic [LOAD_CHANNELS-1:0]                wait_valid;
  logic [LOAD_CHANNELS-1:0][1:0]           wait_kind;
  logic [LOAD_CHANNELS-1:0][TAG_BITS-1:0]  wait_tag;

  logic [LOAD_CHANNELS-1:0]                final_valid;
  logic [LOAD_CHANNELS-1:0][1:0]           final_kind;
  logic [LOAD_CHANNELS-1:0][TAG_BITS-1:0]  final_tag;

  logic [LOAD_CHANNELS-1:0]                cancelled;
  logic [LOAD_CHANNELS-1:0]                speculative;

  // one-hot phase counter, bit k set in cycles t with t mod 3 = k
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'b001;
    end else begin
      phase <= {phase[1:0], phase[2]};
    end
  end

  // The bits that retire at the end of cycle t are those of the broadcasts
  // of cycle t-2, which is the phase of cycle t+1. A cancel seen on the port
  // in cycle t acts in t+1 on the broadcast of t-1, whose phase is that of
  // t+2, so the cancel register is loaded with the phase two steps ahead.
  assign retire_phase = {phase[1], phase[0], phase[2]};
  assign cancel_phase = {phase[0], phase[2], phase[1]};

  // The bits that a cancel of the next cycle can hit are those of the
  // previous cycle's broadcasts, so the entries take them from this phase.
  assign exposed_phase = cancel_phase;

  always_comb begin
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      retire_mask[3*c +: 3] = retire_phase;
    end
  end

  // Every entry's request is masked by the cancel in the loop's first gate,
  // and one register fanning out to all entries cost about 250 ps at
  // placement. Each group of entries therefore reads its own copy, which
  // holds the cancel of each channel alone, because the entries keep the
  // mask bits that it can hit in flops of their own. The copies are module
  // instances so that synthesis, which maps modules one at a time, keeps
  // them apart.
  logic [MASK_BITS-1:0] cancel_next;

  always_comb begin
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      cancel_next[3*c +: 3] = {3{load_cancel[c]}} & cancel_phase;
    end
  end

  for (genvar copy = 0; copy < CANCEL_COPIES; copy++) begin : g_cancel_copy
    cuesta_iq_cancel_copy #(
      .WIDTH (LOAD_CHANNELS)
    ) u_copy (
      .clk         (clk),
      .reset       (reset),
      .cancel_next (load_cancel),
      .cancel_mask (request_cancel[copy])
    );
  end

  cuesta_iq_cancel_copy #(
    .WIDTH (MASK_BITS)
  ) u_cancel (
    .clk         (clk),
    .reset       (reset),
    .cancel_next (cancel_next),
    .cancel_mask (cancel_mask)
  );

  // Each group of entries takes its own copy of the mask cancel as well,
  // since the one register reached the far columns' masks too late (run
  // 027). The register above stays for the load channels.
  for (genvar group = 0; group < GROUPS; group++) begin : g_mask_copy
    cuesta_iq_cancel_copy #(
      .WIDTH (MASK_BITS)
    ) u_copy (
      .clk         (clk),
      .reset       (reset),
      .cancel_next (cancel_next),
      .cancel_mask (group_cancel[group])
    );
  end

  // The ports' read stages and the history take copies of their own, so
  // that the kill and the history's cancel start at a local flop rather
  // than at the end of the entries' wide tree.
  cuesta_iq_cancel_copy #(
    .WIDTH (MASK_BITS)
  ) u_port_cancel (
    .clk         (clk),
    .reset       (reset),
    .cancel_next (cancel_next),
    .cancel_mask (port_cancel)
  );

  cuesta_iq_cancel_copy #(
    .WIDTH (MASK_BITS)
  ) u_history_cancel (
    .clk         (clk),
    .reset       (reset),
    .cancel_next (cancel_next),
    .cancel_mask (history_cancel)
  );

  always_comb begin
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      cancelled[c] = |cancel_mask[3*c +: 3];
    end
  end

  // A wake is held back while speculation is disabled, and also while a held
  // wake from two cycles earlier is still waiting. Without the second term a
  // speculative wake could meet that held wake on the channel's one broadcast
  // in the cycle after spec_disable falls.
  assign defer = {LOAD_CHANNELS{spec_disable}} | wait_valid;

  // wake registers
  always_ff @(posedge clk) begin
    if (reset) begin
      wake_valid <= '0;
    end else begin
      wake_valid <= load_wake_valid;
    end
  end

  // The kind and tag registers load with a wake only and hold in between,
  // so that the broadcast tag that every entry compares stays still while
  // the channel is idle.
  always_ff @(posedge clk) begin
    wake_deferred <= defer;
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      if (load_wake_valid[c]) begin
        wake_kind[c] <= load_wake_kind[2*c +: 2];
        wake_tag[c] <= load_wake_tag[TAG_BITS*c +: TAG_BITS];
      end
    end
  end

  // held wakes, two more cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= '0;
      final_valid <= '0;
    end else begin
      wait_valid <= wake_valid & wake_deferred;
      final_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      if (wake_valid[c] && wake_deferred[c]) begin
        wait_kind[c] <= wake_kind[c];
        wait_tag[c] <= wake_tag[c];
      end
      if (wait_valid[c]) begin
        final_kind[c] <= wait_kind[c];
        final_tag[c] <= wait_tag[c];
      end
    end
  end

  // load broadcasts
  assign speculative = wake_valid & ~wake_deferred;

  for (genvar c = 0; c < LOAD_CHANNELS; c++) begin : g_channel
    assign bc_valid[c] = speculative[c] | (final_valid[c] & ~cancelled[c]);
    assign bc_kind[c] = final_valid[c] ? final_kind[c] : wake_kind[c];
    assign bc_tag[c] = final_valid[c] ? final_tag[c] : wake_tag[c];
    assign bc_mask[c] = MASK_BITS'({3{speculative[c]}} & phase) << (3 * c);
  end

  assign busy = |wake_valid | |wait_valid | |final_valid;

endmodule
