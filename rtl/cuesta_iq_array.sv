// Issue array of Cuesta-IQ: entries, wakeup, age-ordered select, port schedules and read stage
module cuesta_iq_array #(
  parameter int ENTRIES = 48
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // allocation
  input  logic [1:0]            alloc_valid,
  input  logic [1:0][5:0]       alloc_index,
  input  logic [1:0][1:0]       alloc_port,
  input  logic [1:0][1:0]       alloc_latency,
  input  logic [1:0][3:0]       alloc_occupancy,
  input  logic [1:0][4:0]       alloc_src_valid,
  input  logic [1:0][4:0]       alloc_src_ready,
  input  logic [1:0][4:0][5:0]  alloc_src_mask,
  input  logic [1:0][2:0][7:0]  alloc_seg_tag,
  input  logic [1:0][5:0]       alloc_pred_tag,
  input  logic [1:0][3:0]       alloc_vl_tag,
  input  logic [1:0]            alloc_dest_valid,
  input  logic [1:0][1:0]       alloc_dest_kind,
  input  logic [1:0][7:0]       alloc_dest_tag,

  // load broadcasts
  input  logic [1:0]            load_bc_valid,
  input  logic [1:0][1:0]       load_bc_kind,
  input  logic [1:0][7:0]       load_bc_tag,
  input  logic [1:0][5:0]       load_bc_mask,
  input  logic [5:0]            cancel_mask,
  input  logic [5:0]            port_cancel,
  input  logic [cuesta_iq_pkg::CANCEL_COPIES-1:0][1:0] request_cancel,
  input  logic [2:0]            exposed_phase,
  input  logic [5:0]            retire_mask,

  // port broadcasts
  output logic [3:0]            port_bc_valid,
  output logic [3:0]            port_bc_early,
  output logic [3:0][1:0]       port_bc_kind,
  output logic [3:0][7:0]       port_bc_tag,
  output logic [3:0][5:0]       port_bc_mask,

  // read stage
  output logic [3:0]            read_valid,
  output logic [3:0][5:0]       read_index,
  output logic [3:0]            read_bank,
  output logic [3:0][2:0]       read_seg_valid,
  output logic [3:0][2:0][7:0]  read_seg_tag,
  output logic [3:0]            read_pred_valid,
  output logic [3:0][5:0]       read_pred_tag,
  output logic [3:0]            read_vl_valid,
  output logic [3:0][3:0]       read_vl_tag,
  output logic [3:0]            read_dest_valid,
  output logic [3:0][1:0]       read_dest_kind,
  output logic [3:0][7:0]       read_dest_tag,
  output logic [ENTRIES-1:0]    entry_valid,
  output logic                  busy
);

  // Each port selects the oldest of its own requests through the age matrix.
  // A latency-1 grant wakes its consumers through their producer rows, which
  // allocation fills from a compare of the new sources with the queued
  // destinations, so the one-cycle loop runs from the request flops through
  // select and the grant's column to the request flops. Broadcasts of other
  // latencies and of loads come from registers and are compared by tag. The
  // read stage encodes the previous grant off the loop.

  import cuesta_iq_pkg::PORTS;
  import cuesta_iq_pkg::LOAD_CHANNELS;
  import cuesta_iq_pkg::KIND_SEGMENT;
  import cuesta_iq_pkg::KIND_PREDICATE;
  import cuesta_iq_pkg::KIND_LENGTH;

  // entry outputs
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] in_read;
  logic [ENTRIES-1:0] request;
  logic [ENTRIES-1:0] standing;
  logic [ENTRIES-1:0] masked;
  logic [ENTRIES-1:0] leaving;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0][3:0] port;
  logic [ENTRIES-1:0][4:0] issue_class;
  logic [ENTRIES-1:0][3:0] occupancy;
  logic [ENTRIES-1:0] broadcast_now;
  logic [ENTRIES-1:0] dest_valid;
  logic [ENTRIES-1:0][1:0] dest_kind;
  logic [ENTRIES-1:0][7:0] dest_tag;
  logic [ENTRIES-1:0][5:0] dependence;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] cancel_hit;
  logic [ENTRIES-1:0][4:0] src_valid;
  logic [ENTRIES-1:0][2:0][7:0] seg_tag;
  logic [ENTRIES-1:0][5:0] pred_tag;
  logic [ENTRIES-1:0][3:0] vl_tag;
  logic [ENTRIES-1:0] bank;

  // port schedule outputs
  logic [3:0][4:0] port_blocked;
  logic [3:0] guard;
  logic [3:0] port_kill;
  logic [3:0] port_busy;

  // all six broadcasts, kind decoded
  logic [5:0][7:0] bc_tag;
  logic [5:0][5:0] bc_mask;
  logic [5:0] bc_segment;
  logic [5:0] bc_predicate;
  logic [5:0] bc_length;

  // The entries compare only the ports' delayed broadcasts, kind decoded and
  // zero when idle. A latency-1 grant reaches its consumers through their
  // producer rows instead, and the ports' own outputs keep the muxed form.
  // A delayed broadcast comes at least one cycle after its grant, when the
  // last live bits of the grant's mask retire, so it sets no mask.
  logic [3:0][2:0] late_kind;
  logic [3:0][7:0] late_tag;
  logic [3:0][5:0] late_mask;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bc_tag[p] = late_tag[p];
      bc_mask[p] = '0;
      bc_segment[p] = late_kind[p][0];
      bc_predicate[p] = late_kind[p][1];
      bc_length[p] = late_kind[p][2];
    end
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      bc_tag[PORTS+c] = load_bc_tag[c];
      bc_segment[PORTS+c] = load_bc_valid[c] && (load_bc_kind[c] == KIND_SEGMENT);
      bc_predicate[PORTS+c] = load_bc_valid[c] && (load_bc_kind[c] == KIND_PREDICATE);
      bc_length[PORTS+c] = load_bc_valid[c] && (load_bc_kind[c] == KIND_LENGTH);
    end

    // A load wake sets only its own channel's mask bits, so the other
    // channel's bits are tied low to spare logic in every entry.
    bc_mask[PORTS] = {3'b000, load_bc_mask[0][2:0] & ~retire_mask[2:0]};
    bc_mask[PORTS+1] = {load_bc_mask[1][5:3] & ~retire_mask[5:3], 3'b000};
  end

  // Ready bits that are set with an empty mask may take a mask from a later
  // broadcast of the same tag, so the ready-bit gates of settled entries open
  // whenever a load broadcast of the cycle carries a mask.
  logic load_speculative;
  logic speculative;

  always_comb begin
    load_speculative = 1'b0;
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      load_speculative = load_speculative || (load_bc_valid[c] && (|load_bc_mask[c]));
    end
  end

  assign speculative = load_speculative || (|(valid & live));

  // allocation decode
  logic [ENTRIES-1:0][1:0] allocate_slot;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_allocate
    assign allocate_slot[e][0] = alloc_valid[0] && (alloc_index[0] == 6'(e));
    assign allocate_slot[e][1] = alloc_valid[1] && (alloc_index[1] == 6'(e));
  end

  // Incoming sources, per slot. A source that is not valid is ready. The
  // entry being written compares every valid source against this cycle's
  // broadcasts with its own comparators, without waiting for the history
  // match. A source that arrives ready with an empty mask (marked ready by
  // rename, or matched a final broadcast) sees no broadcast of its tag
  // before it leaves, so it keeps no dependence.
  logic [1:0][4:0] alloc_compare;
  logic [1:0][4:0] alloc_ready;
  logic [1:0][4:0][5:0] alloc_mask;

  for (genvar b = 0; b < 2; b++) begin : g_slot
    for (genvar s = 0; s < 5; s++) begin : g_source
      assign alloc_compare[b][s] = alloc_src_valid[b][s] && !(alloc_src_ready[b][s] && (alloc_src_mask[b][s] == '0));
      assign alloc_ready[b][s] = !alloc_src_valid[b][s] || alloc_src_ready[b][s];
      assign alloc_mask[b][s] = alloc_src_mask[b][s] & ~retire_mask & {6{alloc_src_valid[b][s]}};
    end
  end

  // Producer compare. A waiting source whose producer is a queued latency-1
  // micro-op with a destination, or the latency-1 micro-op of slot 0 in the
  // same cycle, takes that producer's column in its entry's row and is
  // written ready, so that only the row holds it back. A producer that
  // leaves the read stage now has broadcast already, and the history match
  // covers it. Its column is dropped in the row itself, so that the cancel
  // behind the read stage's kill never passes through this compare.
  logic [1:0][4:0][ENTRIES-1:0] producer_match;
  logic [4:0] pair_match;
  logic pair_now;
  logic [1:0][ENTRIES-1:0] alloc_producers;
  logic [1:0][4:0] fast_source;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_producer
    logic now;
    logic segment;
    logic predicate;
    logic length;

    assign now = valid[e] && broadcast_now[e];
    assign segment = now && (dest_kind[e] == KIND_SEGMENT);
    assign predicate = now && (dest_kind[e] == KIND_PREDICATE);
    assign length = now && (dest_kind[e] == KIND_LENGTH);

    for (genvar b = 0; b < 2; b++) begin : g_slot
      for (genvar s = 0; s < 3; s++) begin : g_segment
        assign producer_match[b][s][e] = alloc_src_valid[b][s] && segment && (dest_tag[e] == alloc_seg_tag[b][s]);
      end
      assign producer_match[b][3][e] = alloc_src_valid[b][3] && predicate && (dest_tag[e][5:0] == alloc_pred_tag[b]);
      assign producer_match[b][4][e] = alloc_src_valid[b][4] && length && (dest_tag[e][3:0] == alloc_vl_tag[b]);
    end

    assign alloc_producers[0][e] = |{producer_match[0][4][e], producer_match[0][3][e], producer_match[0][2][e], producer_match[0][1][e], producer_match[0][0][e]};
    assign alloc_producers[1][e] = |{producer_match[1][4][e], producer_match[1][3][e], producer_match[1][2][e], producer_match[1][1][e], producer_match[1][0][e]} || (allocate_slot[e][0] && (|pair_match));
  end

  assign pair_now = alloc_valid[0] && alloc_dest_valid[0] && (alloc_occupancy[0] == 4'd0) && (alloc_latency[0] == 2'd0);

  for (genvar s = 0; s < 3; s++) begin : g_pair_segment
    assign pair_match[s] = alloc_src_valid[1][s] && pair_now && (alloc_dest_kind[0] == KIND_SEGMENT) && (alloc_dest_tag[0] == alloc_seg_tag[1][s]);
  end
  assign pair_match[3] = alloc_src_valid[1][3] && pair_now && (alloc_dest_kind[0] == KIND_PREDICATE) && (alloc_dest_tag[0][5:0] == alloc_pred_tag[1]);
  assign pair_match[4] = alloc_src_valid[1][4] && pair_now && (alloc_dest_kind[0] == KIND_LENGTH) && (alloc_dest_tag[0][3:0] == alloc_vl_tag[1]);

  for (genvar s = 0; s < 5; s++) begin : g_fast_source
    assign fast_source[0][s] = |producer_match[0][s];
    assign fast_source[1][s] = (|producer_match[1][s]) || pair_match[s];
  end

  // Incoming sources as the entries take them. A source held by its row
  // keeps its compare and its mask, which the history leaves empty for it
  // because its producer's broadcasts were all cancelled or have retired.
  // The producer compare is not gated by the history match, which waits for
  // the cancel, because a source whose producer is still queued can never
  // arrive ready with an empty mask.
  logic [1:0][4:0] entry_ready;
  logic [1:0][4:0] held_source;

  for (genvar b = 0; b < 2; b++) begin : g_entry_source
    for (genvar s = 0; s < 5; s++) begin : g_source
      assign entry_ready[b][s] = alloc_ready[b][s] || fast_source[b][s];
      assign held_source[b][s] = (|(producer_match[b][s] & ~leaving)) || (b == 1 && pair_match[s]);

      always_ff @(posedge clk) begin
        if (!reset) begin
          assert (!(alloc_valid[b] && held_source[b][s] && (|alloc_mask[b][s])));
          assert (!(alloc_valid[b] && held_source[b][s] && !alloc_compare[b][s]));
        end
      end
    end
  end

  // Tags and enables seen by each entry's comparators, the incoming ones in
  // the allocation cycle. They are chosen here rather than in the entry so
  // that the entry's mapping sees them as early inputs and keeps its
  // comparators small.
  logic [ENTRIES-1:0][2:0][7:0] compare_seg_tag;
  logic [ENTRIES-1:0][5:0] compare_pred_tag;
  logic [ENTRIES-1:0][3:0] compare_vl_tag;
  logic [ENTRIES-1:0][4:0] compare_enable;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
    logic hold;

    assign hold = !(|allocate_slot[e]);
    assign compare_seg_tag[e] = (alloc_seg_tag[0] & {24{allocate_slot[e][0]}}) | (alloc_seg_tag[1] & {24{allocate_slot[e][1]}}) | (seg_tag[e] & {24{hold}});
    assign compare_pred_tag[e] = (alloc_pred_tag[0] & {6{allocate_slot[e][0]}}) | (alloc_pred_tag[1] & {6{allocate_slot[e][1]}}) | (pred_tag[e] & {6{hold}});
    assign compare_vl_tag[e] = (alloc_vl_tag[0] & {4{allocate_slot[e][0]}}) | (alloc_vl_tag[1] & {4{allocate_slot[e][1]}}) | (vl_tag[e] & {4{hold}});
    assign compare_enable[e] = (alloc_src_valid[0] & {5{allocate_slot[e][0]}}) | (alloc_src_valid[1] & {5{allocate_slot[e][1]}}) | (src_valid[e] & {5{hold}});
  end

  // Producer columns. A column stops its consumers waiting in the cycle of
  // the producer's grant, and the rows drop it as the producer leaves the
  // read stage unkilled. In the grant cycle it also passes on the mask bits
  // whose cancel comes in the next cycle.
  logic [ENTRIES-1:0] entry_grant;
  logic [ENTRIES-1:0] producer_pending;
  logic [ENTRIES-1:0] producer_keep;
  logic [1:0][ENTRIES-1:0] producer_shadow;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_column
    assign producer_pending[e] = !entry_grant[e];
    assign producer_keep[e] = !leaving[e] && !reset;
    for (genvar c = 0; c < LOAD_CHANNELS; c++) begin : g_channel
      assign producer_shadow[c][e] = entry_grant[e] && broadcast_now[e] && (|(dependence[e][3*c +: 3] & ~retire_mask[3*c +: 3]));
    end
  end

  // entries

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    cuesta_iq_entry #(
      .ENTRIES (ENTRIES)
    ) u_entry (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .allocate_slot    (allocate_slot[e]),
      .alloc_port       (alloc_port),
      .alloc_latency    (alloc_latency),
      .alloc_occupancy  (alloc_occupancy),
      .alloc_src_valid  (alloc_src_valid),
      .alloc_dest_valid (alloc_dest_valid),
      .alloc_dest_kind  (alloc_dest_kind),
      .alloc_dest_tag   (alloc_dest_tag),
      .compare_seg_tag  (compare_seg_tag[e]),
      .compare_pred_tag (compare_pred_tag[e]),
      .compare_vl_tag   (compare_vl_tag[e]),
      .compare_enable   (compare_enable[e]),
      .alloc_ready      (entry_ready),
      .alloc_mask       (alloc_mask),
      .alloc_producers  (alloc_producers),
      .bc_segment       (bc_segment),
      .bc_predicate     (bc_predicate),
      .bc_length        (bc_length),
      .bc_tag           (bc_tag),
      .bc_mask          (bc_mask),
      .cancel_mask      (cancel_mask),
      .request_cancel   (request_cancel[e * cuesta_iq_pkg::CANCEL_COPIES / ENTRIES]),
      .exposed_phase    (exposed_phase),
      .retire_mask      (retire_mask),
      .speculative      (speculative),
      .port_blocked     (port_blocked),
      .grant            (entry_grant[e]),
      .port_kill        (port_kill),
      .producer_pending (producer_pending),
      .producer_keep    (producer_keep),
      .producer_shadow  (producer_shadow),
      .valid            (valid[e]),
      .in_read          (in_read[e]),
      .request          (request[e]),
      .standing         (standing[e]),
      .leaving          (leaving[e]),
      .blocked          (blocked[e]),
      .port             (port[e]),
      .issue_class      (issue_class[e]),
      .occupancy        (occupancy[e]),
      .broadcast_now    (broadcast_now[e]),
      .dest_valid       (dest_valid[e]),
      .dest_kind        (dest_kind[e]),
      .dest_tag         (dest_tag[e]),
      .dependence       (dependence[e]),
      .live             (live[e]),
      .cancel_hit       (cancel_hit[e]),
      .src_valid        (src_valid[e]),
      .seg_tag          (seg_tag[e]),
      .pred_tag         (pred_tag[e]),
      .vl_tag           (vl_tag[e]),
      .bank             (bank[e])
    );
  end

  // age matrix
  logic [ENTRIES-1:0][ENTRIES-1:0] older_than;

  cuesta_iq_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk         (clk),
    .scan_en     (scan_en),
    .alloc_valid (alloc_valid),
    .alloc_index (alloc_index),
    .older_than  (older_than)
  );

  // fields read through a one-hot vector
  localparam int GRANT_BITS = 28;
  localparam int READ_BITS = 40;

  logic [ENTRIES-1:0][GRANT_BITS-1:0] grant_field;
  logic [ENTRIES-1:0][READ_BITS-1:0] read_field;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_field
    assign grant_field[e] = {issue_class[e], occupancy[e], cancel_hit[e], broadcast_now[e], dest_valid[e], dest_kind[e], dest_tag[e], dependence[e]};
    assign read_field[e] = {bank[e], src_valid[e], seg_tag[e], pred_tag[e], vl_tag[e]};
  end

  // Select. An entry competes only with the older entries of its own port,
  // so one matrix serves all four ports and each entry's grant comes out of
  // it directly, one-hot within each port. A guarded port offers its masked
  // requests as well, so the oldest one holds back every younger grant on
  // the port until it can go itself.
  logic [ENTRIES-1:0][ENTRIES-1:0] older_on_port;
  logic [ENTRIES-1:0] candidate;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
    assign candidate[e] = request[e] && ((|(guard & port[e])) || !blocked[e]);
    assign masked[e] = request[e] && blocked[e];
    assign older_on_port[e][e] = 1'b0;
    for (genvar k = 0; k < e; k++) begin : g_pair
      logic same;

      assign same = |(port[e] & port[k]);
      assign older_on_port[e][k] = older_than[e][k] && same;
      assign older_on_port[k][e] = older_than[k][e] && same;
    end
  end

  cuesta_iq_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .request    (candidate),
    .eligible   (~blocked),
    .older_than (older_on_port),
    .grant      (entry_grant)
  );

  // grant read and schedule per port
  logic [3:0] stage_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ENTRIES-1:0] on_port;
    logic [ENTRIES-1:0] port_grant;
    logic [ENTRIES-1:0] reading;
    logic any_request;
    logic masked_request;
    logic [GRANT_BITS-1:0] granted;
    logic [READ_BITS-1:0] read;
    logic [5:0] index;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_on_port
      assign on_port[e] = port[e][p];
    end

    // The schedule's gate opens for a request that a cancel masks too.
    assign any_request = |(standing & on_port);
    assign masked_request = |(masked & on_port);
    assign port_grant = entry_grant & on_port;

    always_comb begin
      granted = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        granted = granted | (grant_field[e] & {GRANT_BITS{port_grant[e]}});
      end
    end

    // The reservation masks a latency-1 request whenever the delay line or
    // the occupancy broadcasts in its cycle, so the consumers woken through
    // their rows never also see a delayed broadcast of the port.
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(granted[17] && (|late_kind[p])));
        assert ((late_mask[p] & ~retire_mask) == '0);
      end
    end

    cuesta_iq_port_schedule u_schedule (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .any_request         (any_request),
      .masked_request      (masked_request),
      .grant_valid         (|port_grant),
      .grant_class         (granted[27:23]),
      .grant_occupancy     (granted[22:19]),
      .grant_cancelled     (granted[18]),
      .grant_broadcast_now (granted[17]),
      .grant_dest_valid    (granted[16]),
      .grant_kind          (granted[15:14]),
      .grant_tag           (granted[13:6]),
      .grant_mask          (granted[5:0]),
      .cancel_mask         (port_cancel),
      .retire_mask         (retire_mask),
      .blocked             (port_blocked[p]),
      .guard               (guard[p]),
      .bc_valid            (port_bc_valid[p]),
      .bc_early            (port_bc_early[p]),
      .bc_kind             (port_bc_kind[p]),
      .bc_tag              (port_bc_tag[p]),
      .bc_mask             (port_bc_mask[p]),
      .late_kind           (late_kind[p]),
      .late_tag            (late_tag[p]),
      .late_mask           (late_mask[p]),
      .kill                (port_kill[p]),
      .read_valid          (stage_valid[p]),
      .read_dest_valid     (read_dest_valid[p]),
      .read_dest_kind      (read_dest_kind[p]),
      .read_dest_tag       (read_dest_tag[p]),
      .busy                (port_busy[p])
    );

    // read stage, the previous grant encoded and its sources read
    assign reading = in_read & on_port;

    always_comb begin
      read = '0;
      index = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        read = read | (read_field[e] & {READ_BITS{reading[e]}});
        index = index | (6'(e) & {6{reading[e]}});
      end
    end

    assign read_valid[p] = stage_valid[p];
    assign read_index[p] = index;
    assign read_bank[p] = read[39];
    assign read_seg_valid[p] = read[36:34];
    assign read_pred_valid[p] = read[37];
    assign read_vl_valid[p] = read[38];
    assign read_seg_tag[p] = read[33:10];
    assign read_pred_tag[p] = read[9:4];
    assign read_vl_tag[p] = read[3:0];
  end


  assign entry_valid = valid;

  // The root clock gate sits ahead of the whole tree, so its enable takes a
  // registered OR of the valid bits rather than 40 flops spread over the
  // array.
  logic any_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      any_valid <= 1'b0;
    end else begin
      any_valid <= (|alloc_valid) || (|(valid & ~leaving));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (any_valid == (|valid));
    end
  end

  assign busy = any_valid || (|port_busy);

endmodule
