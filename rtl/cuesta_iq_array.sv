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
  input  logic [cuesta_iq_pkg::CANCEL_COPIES-1:0][5:0] request_cancel_mask,
  input  logic [5:0]            retire_mask,

  // port broadcasts
  output logic [3:0]            port_bc_valid,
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

  // Each port selects the oldest of its own requests through the age matrix
  // and reads the granted entry's destination through a one-hot AND-OR mux.
  // The one-cycle loop runs from the ready flops through request, select,
  // that read, the port's broadcast and the compare in every entry back to
  // the ready flops. The read stage encodes the previous grant off the loop.

  import cuesta_iq_pkg::PORTS;
  import cuesta_iq_pkg::LOAD_CHANNELS;
  import cuesta_iq_pkg::KIND_SEGMENT;
  import cuesta_iq_pkg::KIND_PREDICATE;
  import cuesta_iq_pkg::KIND_LENGTH;

  // entry outputs
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] in_read;
  logic [ENTRIES-1:0] request;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0][3:0] port;
  logic [ENTRIES-1:0][1:0] latency;
  logic [ENTRIES-1:0][3:0] occupancy;
  logic [ENTRIES-1:0] broadcast_now;
  logic [ENTRIES-1:0][2:0] now_kind;
  logic [ENTRIES-1:0] dest_valid;
  logic [ENTRIES-1:0][1:0] dest_kind;
  logic [ENTRIES-1:0][7:0] dest_tag;
  logic [ENTRIES-1:0][5:0] dependence;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0][4:0] src_valid;
  logic [ENTRIES-1:0][2:0][7:0] seg_tag;
  logic [ENTRIES-1:0][5:0] pred_tag;
  logic [ENTRIES-1:0][3:0] vl_tag;
  logic [ENTRIES-1:0] bank;

  // port schedule outputs
  logic [3:0][4:0] blocked_next;
  logic [3:0] guard;
  logic [3:0] port_kill;
  logic [3:0] port_speculative;
  logic [3:0] port_busy;

  // all six broadcasts, kind decoded
  logic [5:0][7:0] bc_tag;
  logic [5:0][5:0] bc_mask;
  logic [5:0] bc_segment;
  logic [5:0] bc_predicate;
  logic [5:0] bc_length;

  // The ports' broadcasts reach the entries as the OR of the latency-1
  // grant's own fields and the delay line's, each kind decoded and zero when
  // idle, so the wakeup loop has no select or kind decode after the grant
  // read. The ports' own outputs keep the muxed form.
  logic [3:0][2:0] fast_kind;
  logic [3:0][7:0] fast_tag;
  logic [3:0][5:0] fast_mask;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      bc_tag[p] = fast_tag[p];
      bc_mask[p] = fast_mask[p] & ~retire_mask;
      bc_segment[p] = fast_kind[p][0];
      bc_predicate[p] = fast_kind[p][1];
      bc_length[p] = fast_kind[p][2];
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
  // whenever any broadcast of the cycle can carry a mask.
  logic load_speculative;
  logic speculative;

  always_comb begin
    load_speculative = 1'b0;
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      load_speculative = load_speculative || (load_bc_valid[c] && (|load_bc_mask[c]));
    end
  end

  assign speculative = load_speculative || (|port_speculative) || (|(valid & live));

  // allocation decode
  logic [ENTRIES-1:0][1:0] allocate_slot;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_allocate
    assign allocate_slot[e][0] = alloc_valid[0] && (alloc_index[0] == 6'(e));
    assign allocate_slot[e][1] = alloc_valid[1] && (alloc_index[1] == 6'(e));
  end

  // Incoming sources, per slot. A source that arrives ready with an empty
  // mask was marked ready by rename or matched a final broadcast, so it is
  // not compared and keeps no dependence. A source that is not valid is
  // ready. The entry being written compares the rest against this cycle's
  // broadcasts with its own comparators.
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
    assign compare_enable[e] = (alloc_compare[0] & {5{allocate_slot[e][0]}}) | (alloc_compare[1] & {5{allocate_slot[e][1]}}) | (src_valid[e] & {5{hold}});
  end

  // entries
  logic [ENTRIES-1:0] entry_grant;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    cuesta_iq_entry u_entry (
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
      .alloc_ready      (alloc_ready),
      .alloc_mask       (alloc_mask),
      .bc_segment       (bc_segment),
      .bc_predicate     (bc_predicate),
      .bc_length        (bc_length),
      .bc_tag           (bc_tag),
      .bc_mask          (bc_mask),
      .cancel_mask      (cancel_mask),
      .request_cancel_mask (request_cancel_mask[e * cuesta_iq_pkg::CANCEL_COPIES / ENTRIES]),
      .retire_mask      (retire_mask),
      .speculative      (speculative),
      .blocked_next     (blocked_next),
      .grant            (entry_grant[e]),
      .port_kill        (port_kill),
      .valid            (valid[e]),
      .in_read          (in_read[e]),
      .request          (request[e]),
      .blocked          (blocked[e]),
      .port             (port[e]),
      .latency          (latency[e]),
      .occupancy        (occupancy[e]),
      .broadcast_now    (broadcast_now[e]),
      .now_kind         (now_kind[e]),
      .dest_valid       (dest_valid[e]),
      .dest_kind        (dest_kind[e]),
      .dest_tag         (dest_tag[e]),
      .dependence       (dependence[e]),
      .live             (live[e]),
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
  localparam int GRANT_BITS = 24;
  localparam int READ_BITS = 40;

  logic [ENTRIES-1:0][GRANT_BITS-1:0] grant_field;
  logic [ENTRIES-1:0][READ_BITS-1:0] read_field;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_field
    assign grant_field[e] = {latency[e], occupancy[e], broadcast_now[e], dest_valid[e], dest_kind[e], dest_tag[e], dependence[e]};
    assign read_field[e] = {bank[e], src_valid[e], seg_tag[e], pred_tag[e], vl_tag[e]};
  end

  // select, grant read and schedule per port
  logic [3:0][ENTRIES-1:0] grant;
  logic [3:0] stage_valid;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [ENTRIES-1:0] on_port;
    logic [ENTRIES-1:0] port_request;
    logic [ENTRIES-1:0] candidate;
    logic [ENTRIES-1:0] port_grant;
    logic [ENTRIES-1:0] reading;
    logic any_request;
    logic masked_request;
    logic [GRANT_BITS-1:0] granted;
    logic [2:0] now_kind_read;
    logic [2:0] late_kind;
    logic [7:0] late_tag;
    logic [5:0] late_mask;
    logic [READ_BITS-1:0] read;
    logic [5:0] index;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_on_port
      assign on_port[e] = port[e][p];
    end

    // A guarded port offers its masked requests to select as well, so the
    // oldest one holds back every younger grant until it can go itself.
    assign port_request = request & on_port;
    assign candidate = port_request & ({ENTRIES{guard[p]}} | ~blocked);
    assign any_request = |port_request;
    assign masked_request = |(port_request & blocked);

    cuesta_iq_select #(
      .ENTRIES (ENTRIES)
    ) u_select (
      .request    (candidate),
      .eligible   (~blocked),
      .older_than (older_than),
      .grant      (port_grant)
    );

    assign grant[p] = port_grant;

    always_comb begin
      granted = '0;
      now_kind_read = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        granted = granted | (grant_field[e] & {GRANT_BITS{port_grant[e]}});
        now_kind_read = now_kind_read | (now_kind[e] & {3{port_grant[e]}});
      end
    end

    // The tag and mask come from the grant's fields, gated by its broadcast
    // bit after the read, so that each grant bit loads one read of them.
    assign fast_kind[p] = now_kind_read | late_kind;
    assign fast_tag[p] = (granted[13:6] & {8{granted[17]}}) | late_tag;
    assign fast_mask[p] = (granted[5:0] & {6{granted[17]}}) | late_mask;

    // The reservation masks a latency-1 request whenever the delay line or
    // the occupancy broadcasts in its cycle, so the OR above never merges two.
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!((|now_kind_read) && (|late_kind)));
      end
    end

    cuesta_iq_port_schedule u_schedule (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .any_request         (any_request),
      .masked_request      (masked_request),
      .grant_valid         (|port_grant),
      .grant_latency       (granted[23:22]),
      .grant_occupancy     (granted[21:18]),
      .grant_broadcast_now (granted[17]),
      .grant_dest_valid    (granted[16]),
      .grant_kind          (granted[15:14]),
      .grant_tag           (granted[13:6]),
      .grant_mask          (granted[5:0]),
      .cancel_mask         (cancel_mask),
      .retire_mask         (retire_mask),
      .blocked_next        (blocked_next[p]),
      .guard               (guard[p]),
      .bc_valid            (port_bc_valid[p]),
      .bc_kind             (port_bc_kind[p]),
      .bc_tag              (port_bc_tag[p]),
      .bc_mask             (port_bc_mask[p]),
      .late_kind           (late_kind),
      .late_tag            (late_tag),
      .late_mask           (late_mask),
      .kill                (port_kill[p]),
      .read_valid          (stage_valid[p]),
      .read_dest_valid     (read_dest_valid[p]),
      .read_dest_kind      (read_dest_kind[p]),
      .read_dest_tag       (read_dest_tag[p]),
      .speculative         (port_speculative[p]),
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

  assign entry_grant = grant[0] | grant[1] | grant[2] | grant[3];

  assign entry_valid = valid;
  assign busy = (|valid) || (|port_busy);

endmodule
