// One physical group of entries: a column of the die
//
// A group holds COUNT entries from index FIRST up, with their allocation
// decode and compare tags. It forms for each port the
// one-hot read of its own entries (the granted entry's fields, the read
// stage's sources and index) and ORs of its grants and requests, so that only
// these partial results and the array-wide vectors leave the column. The
// broadcast tags and kinds are held at zero while no entry of the group can
// take a wake, so the comparators of a settled or empty group stay still.
module cuesta_iq_group #(
  parameter int ENTRIES = 48,
  parameter int FIRST = 0,
  parameter int COUNT = 12
) (
  input  logic                  clk,
  input  logic                  prepare_clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // prepare cycle, for the group's own copies
  input  logic [1:0]            prepare_valid,
  input  logic [1:0][1:0]       prepare_port,
  input  logic [1:0][cuesta_iq_pkg::UOP_SOURCE_BITS-1:0] prepare_sources,

  // allocation
  input  logic [1:0]            alloc_valid,
  input  logic [1:0][5:0]       alloc_index,
  input  logic [1:0][COUNT-1:0] alloc_select,
  input  logic [1:0][1:0]       alloc_port,
  input  logic [1:0][1:0]       alloc_latency,
  input  logic [1:0][3:0]       alloc_occupancy,
  input  logic [1:0][4:0]       alloc_src_valid,
  input  logic [1:0][2:0][7:0]  alloc_seg_tag,
  input  logic [1:0][5:0]       alloc_pred_tag,
  input  logic [1:0][3:0]       alloc_vl_tag,
  input  logic [1:0]            alloc_dest_valid,
  input  logic [1:0][1:0]       alloc_dest_kind,
  input  logic [1:0][7:0]       alloc_dest_tag,
  input  logic [1:0][4:0]       alloc_ready,
  input  logic [1:0][4:0][5:0]  alloc_mask,
  input  logic                  pair_same_port,
  input  logic [1:0][ENTRIES-1:0] alloc_producers,
  input  logic [1:0][ENTRIES-1:0] alloc_older,
  input  logic                  alloc_awake,
  input  logic                  load_wake,

  // broadcasts
  input  logic [5:0]            bc_segment,
  input  logic [5:0]            bc_predicate,
  input  logic [5:0]            bc_length,
  input  logic [5:0][7:0]       bc_tag,
  input  logic [5:0][5:0]       bc_mask,
  input  logic [5:0]            cancel_mask,
  input  logic [cuesta_iq_pkg::CANCEL_COPIES-1:0][1:0] request_cancel,
  input  logic [2:0]            exposed_phase,
  input  logic [5:0]            retire_mask,
  input  logic                  speculative,

  // select, producer columns and ports
  input  logic [3:0][4:0]       port_blocked,
  input  logic [3:0]            guard,
  input  logic [3:0]            port_kill,
  input  logic [ENTRIES-1:0]    candidates,
  input  logic [ENTRIES-1:0]    grants,
  input  logic [ENTRIES-1:0]    producer_keep,
  input  logic [1:0][ENTRIES-1:0] producer_shadow,

  // this group's share of the array-wide vectors
  output logic [COUNT-1:0]      valid,
  output logic [COUNT-1:0]      candidate,
  output logic [COUNT-1:0]      grant,
  output logic [COUNT-1:0]      keep,
  output logic [1:0][COUNT-1:0] shadow,
  output logic [1:0][COUNT-1:0] older,

  // partial results per port
  output logic [3:0]            port_grant,
  output logic [3:0][cuesta_iq_pkg::GRANT_FIELD_BITS-1:0] port_granted,
  output logic [3:0][cuesta_iq_pkg::READ_FIELD_BITS-1:0]  port_read,
  output logic [3:0][5:0]       port_index,
  output logic [3:0]            port_standing,
  output logic [3:0]            port_masked,
  output logic                  any_live,
  output logic                  any_staying,
  output logic [COUNT-1:0][ENTRIES-1:0] age_rows,
  output logic [COUNT-1:0][3:0] entry_port,
  output logic [COUNT-1:0][10:0] producer_fields
);

  import cuesta_iq_pkg::PORTS;
  import cuesta_iq_pkg::LOAD_CHANNELS;
  import cuesta_iq_pkg::CANCEL_COPIES;
  import cuesta_iq_pkg::GRANT_FIELD_BITS;
  import cuesta_iq_pkg::READ_FIELD_BITS;
  import cuesta_iq_pkg::UOP_VL_TAG_LSB;
  import cuesta_iq_pkg::UOP_VL_VALID;
  import cuesta_iq_pkg::UOP_PRED_TAG_LSB;
  import cuesta_iq_pkg::UOP_PRED_VALID;
  import cuesta_iq_pkg::UOP_SEG_LSB;
  import cuesta_iq_pkg::UOP_SEG_STRIDE;
  import cuesta_iq_pkg::UOP_SEG_VALID_OFFSET;
  import cuesta_iq_pkg::UOP_SOURCE_BITS;

  // entry outputs
  logic [COUNT-1:0] in_read;
  logic [COUNT-1:0] request;
  logic [COUNT-1:0] standing;
  logic [COUNT-1:0] leaving;
  logic [COUNT-1:0] blocked;
  logic [COUNT-1:0][3:0] port;
  logic [COUNT-1:0][4:0] issue_class;
  logic [COUNT-1:0][3:0] occupancy;
  logic [COUNT-1:0] broadcast_now;
  logic [COUNT-1:0] dest_valid;
  logic [COUNT-1:0][1:0] dest_kind;
  logic [COUNT-1:0][7:0] dest_tag;
  logic [COUNT-1:0][5:0] dependence;
  logic [COUNT-1:0] live;
  logic [COUNT-1:0] ready_all;
  logic [COUNT-1:0] cancel_hit;
  logic [COUNT-1:0][4:0] src_valid;
  logic [COUNT-1:0][2:0][7:0] seg_tag;
  logic [COUNT-1:0][5:0] pred_tag;
  logic [COUNT-1:0][3:0] vl_tag;
  logic [COUNT-1:0] bank;

  // Prepare register copies
  // The entry being written compares its sources with this cycle's
  // broadcasts, and from the prepare registers under the north edge these
  // tags reached the far columns too late (run 027). Each group loads its
  // own copy of the valid bits, port and source fields from the same inputs
  // and clocks, so the copies always equal the allocation's outputs.
  logic [1:0] write_valid;
  logic [1:0][1:0] write_port;
  logic [1:0][UOP_SOURCE_BITS-1:0] write_sources;
  logic [1:0][4:0] write_src_valid;
  logic [1:0][2:0][7:0] write_seg_tag;
  logic [1:0][5:0] write_pred_tag;
  logic [1:0][3:0] write_vl_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= prepare_valid;
    end
  end

  always_ff @(posedge prepare_clk) begin
    write_port <= prepare_port;
    write_sources <= prepare_sources;
  end

  for (genvar b = 0; b < 2; b++) begin : g_write
    for (genvar s = 0; s < 3; s++) begin : g_segment
      assign write_seg_tag[b][s] = write_sources[b][UOP_SEG_LSB - UOP_VL_TAG_LSB + UOP_SEG_STRIDE * s +: 8];
      assign write_src_valid[b][s] = write_sources[b][UOP_SEG_LSB - UOP_VL_TAG_LSB + UOP_SEG_STRIDE * s + UOP_SEG_VALID_OFFSET];
    end
    assign write_pred_tag[b] = write_sources[b][UOP_PRED_TAG_LSB - UOP_VL_TAG_LSB +: 6];
    assign write_src_valid[b][3] = write_sources[b][UOP_PRED_VALID - UOP_VL_TAG_LSB];
    assign write_vl_tag[b] = write_sources[b][0 +: 4];
    assign write_src_valid[b][4] = write_sources[b][UOP_VL_VALID - UOP_VL_TAG_LSB];

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (write_valid[b] == alloc_valid[b]);
        if (write_valid[b]) begin
          assert (write_port[b] == alloc_port[b]);
          assert (write_src_valid[b] == alloc_src_valid[b]);
          assert (write_seg_tag[b] == alloc_seg_tag[b]);
          assert (write_pred_tag[b] == alloc_pred_tag[b]);
          assert (write_vl_tag[b] == alloc_vl_tag[b]);
        end
      end
    end
  end

  // allocation decode
  // Every group decodes both indices over the whole array for its rows'
  // column clears, which costs less than a decoded vector across the die.
  // The writes of its own entries take the free list's one-hot flops.
  logic [ENTRIES-1:0] allocated;
  logic [COUNT-1:0][1:0] allocate_slot;

  for (genvar j = 0; j < ENTRIES; j++) begin : g_allocated
    assign allocated[j] = (write_valid[0] && (alloc_index[0] == 6'(j))) || (write_valid[1] && (alloc_index[1] == 6'(j)));
  end

  for (genvar k = 0; k < COUNT; k++) begin : g_allocate
    assign allocate_slot[k][0] = write_valid[0] && alloc_select[0][k];
    assign allocate_slot[k][1] = write_valid[1] && alloc_select[1][k];
  end

  // Older vectors of the allocating slots. A new entry is younger than every
  // valid entry of its port, and slot 1 is younger than slot 0. The free
  // list picks only entries that are neither valid nor being written, so
  // slot 0's vector leaves slot 1's entry out without a term of its own.
  for (genvar k = 0; k < COUNT; k++) begin : g_older
    assign older[0][k] = valid[k] && port[k][write_port[0]];
    assign older[1][k] = (valid[k] && port[k][write_port[1]]) || (allocate_slot[k][0] && pair_same_port);

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(valid[k] && (|allocate_slot[k])));
      end
    end
  end

  // Compare tags and enables, the incoming ones in the allocation cycle
  logic [COUNT-1:0][2:0][7:0] compare_seg_tag;
  logic [COUNT-1:0][5:0] compare_pred_tag;
  logic [COUNT-1:0][3:0] compare_vl_tag;
  logic [COUNT-1:0][4:0] compare_enable;

  for (genvar k = 0; k < COUNT; k++) begin : g_compare
    logic hold;

    assign hold = !(|allocate_slot[k]);
    assign compare_seg_tag[k] = (write_seg_tag[0] & {24{allocate_slot[k][0]}}) | (write_seg_tag[1] & {24{allocate_slot[k][1]}}) | (seg_tag[k] & {24{hold}});
    assign compare_pred_tag[k] = (write_pred_tag[0] & {6{allocate_slot[k][0]}}) | (write_pred_tag[1] & {6{allocate_slot[k][1]}}) | (pred_tag[k] & {6{hold}});
    assign compare_vl_tag[k] = (write_vl_tag[0] & {4{allocate_slot[k][0]}}) | (write_vl_tag[1] & {4{allocate_slot[k][1]}}) | (vl_tag[k] & {4{hold}});
    assign compare_enable[k] = (write_src_valid[0] & {5{allocate_slot[k][0]}}) | (write_src_valid[1] & {5{allocate_slot[k][1]}}) | (src_valid[k] & {5{hold}});
  end

  // Producer columns leaving this group
  for (genvar k = 0; k < COUNT; k++) begin : g_column
    assign keep[k] = !leaving[k] && !reset;
    for (genvar c = 0; c < LOAD_CHANNELS; c++) begin : g_channel
      assign shadow[c][k] = grant[k] && broadcast_now[k] && (|(dependence[k][3*c +: 3] & ~retire_mask[3*c +: 3]));
    end
  end

  // entries
  logic any_allocate;

  assign any_allocate = |write_valid;

  // Broadcast isolation. The gates open while an entry of the group can
  // take a wake, on the terms of its ready gate, and one cycle ahead of the
  // allocations and load wakes that raise the speculative term. The enable
  // flop holds for 32 cycles after the last need to avoid toggling the gates
  // on short idle spells. It runs on the root clock, which can be stopped in
  // the cycle before an allocation, so the free list's ungated flop of the
  // allocating groups opens the gates as well.
  logic group_allocate;
  logic group_valid;
  logic group_waiting;
  logic need_next;
  logic hold_awake;
  logic [4:0] hold_count;
  logic awake;
  logic [5:0] group_segment;
  logic [5:0] group_predicate;
  logic [5:0] group_length;
  logic [5:0][7:0] group_tag;

  assign group_allocate = |allocate_slot;
  assign group_valid = |valid;
  assign group_waiting = |(valid & (~ready_all | live));
  assign need_next = group_allocate || group_waiting || ((group_valid || group_allocate) && (speculative || any_allocate || load_wake));

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_awake <= 1'b1;
      hold_count <= 5'd31;
    end else begin
      hold_awake <= need_next || (hold_count != 5'd0);
      if (need_next) begin
        hold_count <= 5'd31;
      end else if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
    end
  end

  assign awake = hold_awake || alloc_awake;
  assign group_segment = bc_segment & {6{awake}};
  assign group_predicate = bc_predicate & {6{awake}};
  assign group_length = bc_length & {6{awake}};

  for (genvar b = 0; b < 6; b++) begin : g_isolate
    assign group_tag[b] = bc_tag[b] & {8{awake}};
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (awake || !(group_allocate || group_waiting || (group_valid && speculative)));
    end
  end

  for (genvar k = 0; k < COUNT; k++) begin : g_entry
    cuesta_iq_entry #(
      .ENTRIES (ENTRIES),
      .INDEX   (FIRST + k)
    ) u_entry (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .allocate_slot    (allocate_slot[k]),
      .alloc_port       (write_port),
      .alloc_latency    (alloc_latency),
      .alloc_occupancy  (alloc_occupancy),
      .alloc_src_valid  (write_src_valid),
      .alloc_dest_valid (alloc_dest_valid),
      .alloc_dest_kind  (alloc_dest_kind),
      .alloc_dest_tag   (alloc_dest_tag),
      .compare_seg_tag  (compare_seg_tag[k]),
      .compare_pred_tag (compare_pred_tag[k]),
      .compare_vl_tag   (compare_vl_tag[k]),
      .compare_enable   (compare_enable[k]),
      .alloc_ready      (alloc_ready),
      .alloc_mask       (alloc_mask),
      .alloc_producers  (alloc_producers),
      .alloc_older      (alloc_older),
      .any_allocate     (any_allocate),
      .allocated        (allocated),
      .bc_segment       (group_segment),
      .bc_predicate     (group_predicate),
      .bc_length        (group_length),
      .bc_tag           (group_tag),
      .bc_mask          (bc_mask),
      .cancel_mask      (cancel_mask),
      .request_cancel   (request_cancel[(FIRST + k) * CANCEL_COPIES / ENTRIES]),
      .exposed_phase    (exposed_phase),
      .retire_mask      (retire_mask),
      .speculative      (speculative),
      .port_blocked     (port_blocked),
      .guard            (guard),
      .candidates       (candidates),
      .port_kill        (port_kill),
      .grants           (grants),
      .producer_keep    (producer_keep),
      .producer_shadow  (producer_shadow),
      .valid            (valid[k]),
      .in_read          (in_read[k]),
      .request          (request[k]),
      .candidate        (candidate[k]),
      .grant            (grant[k]),
      .standing         (standing[k]),
      .leaving          (leaving[k]),
      .blocked          (blocked[k]),
      .port             (port[k]),
      .issue_class      (issue_class[k]),
      .occupancy        (occupancy[k]),
      .broadcast_now    (broadcast_now[k]),
      .dest_valid       (dest_valid[k]),
      .dest_kind        (dest_kind[k]),
      .dest_tag         (dest_tag[k]),
      .dependence       (dependence[k]),
      .live             (live[k]),
      .ready_all        (ready_all[k]),
      .cancel_hit       (cancel_hit[k]),
      .src_valid        (src_valid[k]),
      .seg_tag          (seg_tag[k]),
      .pred_tag         (pred_tag[k]),
      .vl_tag           (vl_tag[k]),
      .bank             (bank[k]),
      .age_row          (age_rows[k])
    );
  end

  // Partial reads per port
  logic [COUNT-1:0][GRANT_FIELD_BITS-1:0] grant_field;
  logic [COUNT-1:0][READ_FIELD_BITS-1:0] read_field;

  for (genvar k = 0; k < COUNT; k++) begin : g_field
    assign grant_field[k] = {issue_class[k], occupancy[k], cancel_hit[k], broadcast_now[k], dest_valid[k], dest_kind[k], dest_tag[k], dependence[k]};
    assign read_field[k] = {bank[k], src_valid[k], seg_tag[k], pred_tag[k], vl_tag[k]};
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [COUNT-1:0] on_port;
    logic [COUNT-1:0] granted;
    logic [COUNT-1:0] reading;

    for (genvar k = 0; k < COUNT; k++) begin : g_on_port
      assign on_port[k] = port[k][p];
    end

    assign granted = grant & on_port;
    assign reading = in_read & on_port;

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ($onehot0(granted));
        assert ($onehot0(reading));
      end
    end

    assign port_grant[p] = |granted;
    assign port_standing[p] = |(standing & on_port);
    assign port_masked[p] = |(request & blocked & on_port);

    // one-hot reads, each port's own procedure writing its own variables
    logic [GRANT_FIELD_BITS-1:0] granted_field;
    logic [READ_FIELD_BITS-1:0] read_out;
    logic [5:0] index;

    always_comb begin
      granted_field = '0;
      read_out = '0;
      index = '0;
      for (int k = 0; k < COUNT; k++) begin
        granted_field = granted_field | (grant_field[k] & {GRANT_FIELD_BITS{granted[k]}});
        read_out = read_out | (read_field[k] & {READ_FIELD_BITS{reading[k]}});
        index = index | (6'(FIRST + k) & {6{reading[k]}});
      end
    end

    assign port_granted[p] = granted_field;
    assign port_read[p] = read_out;
    assign port_index[p] = index;
  end

  assign entry_port = port;

  // What the array's producer table copies of each entry, for its check
  for (genvar k = 0; k < COUNT; k++) begin : g_producer_fields
    assign producer_fields[k] = {broadcast_now[k], dest_kind[k], dest_tag[k]};
  end
  assign any_live = |(valid & live);
  assign any_staying = |(valid & ~leaving);

endmodule
