// Issue array of Cuesta-IQ: four groups of entries, port schedules and read stage
module cuesta_iq_array #(
  parameter int ENTRIES = 48
) (
  input  logic                  clk,
  input  logic                  prepare_clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // allocation
  input  logic [1:0]            alloc_valid,
  input  logic [1:0][5:0]       alloc_index,
  input  logic [1:0][ENTRIES-1:0] alloc_select,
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
  input  logic [4:0]            alloc_pair_match,
  input  logic                  alloc_pair_same_port,
  input  logic [1:0]            prepare_valid,
  input  logic [1:0][1:0]       prepare_port,
  input  logic [1:0][cuesta_iq_pkg::UOP_SOURCE_BITS-1:0] prepare_sources,
  input  logic [cuesta_iq_pkg::GROUPS-1:0] alloc_awake,

  // load wakes and broadcasts
  input  logic [1:0]            load_wake_valid,
  input  logic [1:0]            load_bc_valid,
  input  logic [1:0][1:0]       load_bc_kind,
  input  logic [1:0][7:0]       load_bc_tag,
  input  logic [1:0][5:0]       load_bc_mask,
  input  logic [5:0]            cancel_mask,
  input  logic [cuesta_iq_pkg::GROUPS-1:0][5:0] group_cancel,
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

  // Each entry forms its own grant from the broadcast request vector and its
  // age row, which holds the older entries of its port. A latency-1 grant
  // wakes its consumers through their producer rows, which allocation fills
  // from a compare of the new sources with the queued destinations, so the
  // one-cycle loop runs from the request flops across the array to every
  // entry's grant and back on the grant's producer column. Broadcasts of
  // other latencies and of loads come from registers and are compared by
  // tag. The entries sit in four groups, one column of the die each, and the
  // ports OR the groups' partial reads.

  import cuesta_iq_pkg::PORTS;
  import cuesta_iq_pkg::LOAD_CHANNELS;
  import cuesta_iq_pkg::KIND_SEGMENT;
  import cuesta_iq_pkg::KIND_PREDICATE;
  import cuesta_iq_pkg::KIND_LENGTH;
  import cuesta_iq_pkg::GROUPS;
  import cuesta_iq_pkg::GRANT_FIELD_BITS;
  import cuesta_iq_pkg::READ_FIELD_BITS;

  localparam int GROUP_ENTRIES = ENTRIES / GROUPS;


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

  // The entries compare only the ports' delayed broadcasts, with the kind
  // decoded and zero when idle and the tag left at its last value. A
  // latency-1 grant reaches its consumers through their producer rows
  // instead, and the ports' own outputs keep the muxed form.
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

  // incoming sources
  logic [1:0][4:0] alloc_compare;
  logic [1:0][4:0] alloc_ready;
  logic [1:0][4:0][5:0] alloc_mask;

  // Incoming sources, per slot. A source that is not valid is ready. The
  // entry being written compares every valid source against this cycle's
  // broadcasts with its own comparators, without waiting for the history
  // match. A source that arrives ready with an empty mask (marked ready by
  // rename, or matched a final broadcast) sees no broadcast of its tag
  // before it leaves, so it keeps no dependence.
  for (genvar b = 0; b < 2; b++) begin : g_slot
    for (genvar s = 0; s < 5; s++) begin : g_source
      assign alloc_compare[b][s] = alloc_src_valid[b][s] && !(alloc_src_ready[b][s] && (alloc_src_mask[b][s] == '0));
      assign alloc_ready[b][s] = !alloc_src_valid[b][s] || alloc_src_ready[b][s];
      assign alloc_mask[b][s] = alloc_src_mask[b][s] & ~retire_mask & {6{alloc_src_valid[b][s]}};
    end
  end

  // Producers of the incoming sources. A waiting source whose producer is a
  // queued latency-1 micro-op with a destination, or the latency-1 micro-op
  // of slot 0 in the same cycle, takes that producer's column in its
  // entry's row and is written ready, so that only the row holds it back.
  // The producer table compares against the queued producers, and the
  // prepare stage compares slot 1 against slot 0. A producer that leaves
  // the read stage now has broadcast already, and the history match covers
  // it. Its column is dropped in the row itself, so that the cancel behind
  // the read stage's kill never passes through this compare.
  logic pair_producer;

  assign pair_producer = |alloc_pair_match;

  // incoming sources as the entries take them, formed below from the groups'
  // compare results
  logic [1:0][4:0] fast_source;
  logic [1:0][4:0] held_source;
  logic [1:0][4:0] entry_ready;

  // array-wide vectors, gathered from the groups
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] grants;
  logic [ENTRIES-1:0] producer_keep;
  logic [1:0][ENTRIES-1:0] producer_shadow;
  logic [1:0][ENTRIES-1:0] alloc_producers;
  logic [1:0][ENTRIES-1:0] alloc_older;
  logic [ENTRIES-1:0][ENTRIES-1:0] age_rows;
  logic [ENTRIES-1:0][3:0] entry_port;

  // producer table results, and the fields that it copies from the entries
  logic [1:0][4:0] table_fast;
  logic [1:0][4:0] table_held;
  logic [ENTRIES-1:0][10:0] table_copy;
  logic [ENTRIES-1:0][10:0] producer_fields;

  // per-group results
  logic [GROUPS-1:0][3:0] group_grant;
  logic [GROUPS-1:0][3:0][GRANT_FIELD_BITS-1:0] group_granted;
  logic [GROUPS-1:0][3:0][READ_FIELD_BITS-1:0] group_read;
  logic [GROUPS-1:0][3:0][5:0] group_index;
  logic [GROUPS-1:0][3:0] group_standing;
  logic [GROUPS-1:0][3:0] group_masked;
  logic [GROUPS-1:0] group_live;
  logic [GROUPS-1:0] group_staying;

  assign speculative = load_speculative || (|group_live);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_ENTRIES;

    cuesta_iq_group #(
      .ENTRIES (ENTRIES),
      .FIRST   (FIRST),
      .COUNT   (GROUP_ENTRIES)
    ) u_group (
      .clk              (clk),
      .prepare_clk      (prepare_clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .prepare_valid    (prepare_valid),
      .prepare_port     (prepare_port),
      .prepare_sources  (prepare_sources),
      .alloc_valid      (alloc_valid),
      .alloc_index      (alloc_index),
      .alloc_select     ({alloc_select[1][FIRST +: GROUP_ENTRIES], alloc_select[0][FIRST +: GROUP_ENTRIES]}),
      .alloc_port       (alloc_port),
      .alloc_latency    (alloc_latency),
      .alloc_occupancy  (alloc_occupancy),
      .alloc_src_valid  (alloc_src_valid),
      .alloc_seg_tag    (alloc_seg_tag),
      .alloc_pred_tag   (alloc_pred_tag),
      .alloc_vl_tag     (alloc_vl_tag),
      .alloc_dest_valid (alloc_dest_valid),
      .alloc_dest_kind  (alloc_dest_kind),
      .alloc_dest_tag   (alloc_dest_tag),
      .alloc_ready      (entry_ready),
      .alloc_mask       (alloc_mask),
      .pair_same_port   (alloc_pair_same_port),
      .alloc_producers  (alloc_producers),
      .alloc_older      (alloc_older),
      .alloc_awake      (alloc_awake[g]),
      .load_wake        (|load_wake_valid),
      .bc_segment       (bc_segment),
      .bc_predicate     (bc_predicate),
      .bc_length        (bc_length),
      .bc_tag           (bc_tag),
      .bc_mask          (bc_mask),
      .cancel_mask      (group_cancel[g]),
      .request_cancel   (request_cancel),
      .exposed_phase    (exposed_phase),
      .retire_mask      (retire_mask),
      .speculative      (speculative),
      .port_blocked     (port_blocked),
      .guard            (guard),
      .port_kill        (port_kill),
      .candidates       (candidates),
      .grants           (grants),
      .producer_keep    (producer_keep),
      .producer_shadow  (producer_shadow),
      .valid            (valid[FIRST +: GROUP_ENTRIES]),
      .candidate        (candidates[FIRST +: GROUP_ENTRIES]),
      .grant            (grants[FIRST +: GROUP_ENTRIES]),
      .keep             (producer_keep[FIRST +: GROUP_ENTRIES]),
      .shadow           ({producer_shadow[1][FIRST +: GROUP_ENTRIES], producer_shadow[0][FIRST +: GROUP_ENTRIES]}),
      .older            ({alloc_older[1][FIRST +: GROUP_ENTRIES], alloc_older[0][FIRST +: GROUP_ENTRIES]}),
      .port_grant       (group_grant[g]),
      .port_granted     (group_granted[g]),
      .port_read        (group_read[g]),
      .port_index       (group_index[g]),
      .port_standing    (group_standing[g]),
      .port_masked      (group_masked[g]),
      .any_live         (group_live[g]),
      .any_staying      (group_staying[g]),
      .age_rows         (age_rows[FIRST +: GROUP_ENTRIES]),
      .entry_port       (entry_port[FIRST +: GROUP_ENTRIES]),
      .producer_fields  (producer_fields[FIRST +: GROUP_ENTRIES])
    );

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (group_cancel[g] == cancel_mask);
      end
    end
  end

  // The allocation compare against the queued latency-1 producers, on the
  // table's copy of their destinations
  cuesta_iq_producer_table #(
    .ENTRIES (ENTRIES)
  ) u_producer_table (
    .clk              (clk),
    .prepare_clk      (prepare_clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_select     (alloc_select),
    .alloc_latency    (alloc_latency),
    .alloc_occupancy  (alloc_occupancy),
    .prepare_sources  (prepare_sources),
    .alloc_dest_valid (alloc_dest_valid),
    .alloc_dest_kind  (alloc_dest_kind),
    .alloc_dest_tag   (alloc_dest_tag),
    .pair_producer    (pair_producer),
    .valid            (valid),
    .producer_keep    (producer_keep),
    .producers        (alloc_producers),
    .fast_source      (table_fast),
    .held_source      (table_held),
    .copy             (table_copy)
  );

  // Table checks
  // The copy equals the entry's own broadcast flag while the entry is valid,
  // and its kind and tag too where the flag is set, since the compare reads
  // them only then. The table's results equal the compare formed from the
  // entries' own fields.
  logic [1:0][4:0][ENTRIES-1:0] reference_match;
  logic [ENTRIES-1:0] allocated_zero;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_allocated_zero
    assign allocated_zero[k] = alloc_valid[0] && (alloc_index[0] == 6'(k));
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_copy_check
    logic now;
    logic [1:0] kind;
    logic [7:0] tag;

    assign now = valid[k] && producer_fields[k][10];
    assign kind = producer_fields[k][9:8];
    assign tag = producer_fields[k][7:0];

    for (genvar b = 0; b < 2; b++) begin : g_slot
      for (genvar s = 0; s < 3; s++) begin : g_segment
        assign reference_match[b][s][k] = alloc_src_valid[b][s] && now && (kind == KIND_SEGMENT) && (tag == alloc_seg_tag[b][s]);
      end
      assign reference_match[b][3][k] = alloc_src_valid[b][3] && now && (kind == KIND_PREDICATE) && (tag[5:0] == alloc_pred_tag[b]);
      assign reference_match[b][4][k] = alloc_src_valid[b][4] && now && (kind == KIND_LENGTH) && (tag[3:0] == alloc_vl_tag[b]);
    end

    always_ff @(posedge clk) begin
      if (!reset && valid[k]) begin
        assert (table_copy[k][10] == producer_fields[k][10]);
        assert (!producer_fields[k][10] || (table_copy[k][9:0] == producer_fields[k][9:0]));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_table_check
    logic [ENTRIES-1:0] reference_producers;

    always_comb begin
      reference_producers = '0;
      for (int s = 0; s < 5; s++) begin
        reference_producers = reference_producers | reference_match[b][s];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset && alloc_valid[b]) begin
        for (int s = 0; s < 5; s++) begin
          assert (table_fast[b][s] == (|reference_match[b][s]));
          assert (table_held[b][s] == (|(reference_match[b][s] & producer_keep)));
        end
        if (b == 0) begin
          assert (alloc_producers[0] == reference_producers);
        end else begin
          assert (alloc_producers[1] == (reference_producers | (allocated_zero & {ENTRIES{pair_producer}})));
        end
      end
    end
  end

  // The one-hot selects, which have no reset, equal the encoded indices.
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 2; b++) begin
        assert (!alloc_valid[b] || (alloc_select[b] == (ENTRIES'(1) << alloc_index[b])));
      end
    end
  end

  // The prepare stage's pair compare equals one on the written fields.
  logic pair_now;
  logic [4:0] pair_reference;

  assign pair_now = alloc_valid[0] && alloc_dest_valid[0] && (alloc_occupancy[0] == 4'd0) && (alloc_latency[0] == 2'd0);

  for (genvar s = 0; s < 3; s++) begin : g_pair_segment
    assign pair_reference[s] = alloc_src_valid[1][s] && pair_now && (alloc_dest_kind[0] == KIND_SEGMENT) && (alloc_dest_tag[0] == alloc_seg_tag[1][s]);
  end
  assign pair_reference[3] = alloc_src_valid[1][3] && pair_now && (alloc_dest_kind[0] == KIND_PREDICATE) && (alloc_dest_tag[0][5:0] == alloc_pred_tag[1]);
  assign pair_reference[4] = alloc_src_valid[1][4] && pair_now && (alloc_dest_kind[0] == KIND_LENGTH) && (alloc_dest_tag[0][3:0] == alloc_vl_tag[1]);

  always_ff @(posedge clk) begin
    if (!reset && alloc_valid[1]) begin
      assert (alloc_pair_match == pair_reference);
      assert (alloc_pair_same_port == (alloc_valid[0] && (alloc_port[0] == alloc_port[1])));
    end
  end

  // Incoming sources as the entries take them. A source held by its row
  // keeps its compare and its mask, which the history leaves empty for it
  // because its producer's broadcasts were all cancelled or have retired.
  // The producer compare is not gated by the history match, which waits for
  // the cancel, because a source whose producer is still queued can never
  // arrive ready with an empty mask.

  always_comb begin
    fast_source = table_fast;
    held_source = table_held;
    fast_source[1] = fast_source[1] | alloc_pair_match;
    held_source[1] = held_source[1] | alloc_pair_match;
  end

  for (genvar b = 0; b < 2; b++) begin : g_entry_source
    for (genvar s = 0; s < 5; s++) begin : g_source
      assign entry_ready[b][s] = alloc_ready[b][s] || fast_source[b][s];

      always_ff @(posedge clk) begin
        if (!reset) begin
          assert (!(alloc_valid[b] && held_source[b][s] && (|alloc_mask[b][s])));
          assert (!(alloc_valid[b] && held_source[b][s] && !alloc_compare[b][s]));
        end
      end
    end
  end

  // Exactly one entry of each valid pair on one port is the older.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_check
    for (genvar j = 0; j < i; j++) begin : g_pair
      always_ff @(posedge clk) begin
        if (!reset && valid[i] && valid[j]) begin
          assert ((age_rows[i][j] || age_rows[j][i]) == (|(entry_port[i] & entry_port[j])));
          assert (!(age_rows[i][j] && age_rows[j][i]));
        end
      end
    end
  end

  // grant read and schedule per port
  logic [3:0] stage_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic any_request;
    logic masked_request;
    logic grant_valid;
    logic [GRANT_FIELD_BITS-1:0] granted;
    logic [READ_FIELD_BITS-1:0] read;
    logic [5:0] index;

    // The schedule's gate opens for a request that a cancel masks too.
    always_comb begin
      any_request = 1'b0;
      masked_request = 1'b0;
      grant_valid = 1'b0;
      granted = '0;
      read = '0;
      index = '0;
      for (int g = 0; g < GROUPS; g++) begin
        any_request = any_request | group_standing[g][p];
        masked_request = masked_request | group_masked[g][p];
        grant_valid = grant_valid | group_grant[g][p];
        granted = granted | group_granted[g][p];
        read = read | group_read[g][p];
        index = index | group_index[g][p];
      end
    end

    // The reservation masks a latency-1 request whenever the delay line or
    // the occupancy broadcasts in its cycle, so the consumers woken through
    // their rows never also see a delayed broadcast of the port.
    // One grant a port in the whole array, so the partial reads never merge
    // two entries.
    logic [GROUPS-1:0] grant_groups;

    for (genvar g = 0; g < GROUPS; g++) begin : g_grant_group
      assign grant_groups[g] = group_grant[g][p];
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ($onehot0(grant_groups));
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
      .grant_valid         (grant_valid),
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

    // read stage, the previous grant's sources read by the groups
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
      any_valid <= (|alloc_valid) || (|group_staying);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (any_valid == (|valid));
    end
  end

  assign busy = any_valid || (|port_busy);

endmodule
