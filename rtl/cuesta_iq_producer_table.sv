// Producer table: the allocation compare against the queued latency-1 producers
//
// For every entry the table keeps a copy of what the compare reads: whether
// the entry broadcasts in its grant cycle, and its destination's kind and
// tag. The copy is written with the entry and qualified by the entry's valid
// bit. The sources come from a copy of the dispatch registers' source fields,
// so the compare and its OR sit beside the dispatch pins and only the
// producer vectors and fast-source bits go out to the entries.
module cuesta_iq_producer_table #(
  parameter int ENTRIES = 48
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // allocation
  input  logic [1:0]            alloc_valid,
  input  logic [1:0][5:0]       alloc_index,
  input  logic [1:0][1:0]       alloc_latency,
  input  logic [1:0][3:0]       alloc_occupancy,
  input  logic                  dispatch_clk,
  input  logic [1:0][cuesta_iq_pkg::UOP_SOURCE_BITS-1:0] dispatch_sources,
  input  logic [1:0]            alloc_dest_valid,
  input  logic [1:0][1:0]       alloc_dest_kind,
  input  logic [1:0][7:0]       alloc_dest_tag,
  input  logic                  pair_producer,

  // entries' valid bits and the producer columns that stay
  input  logic [ENTRIES-1:0]    valid,
  input  logic [ENTRIES-1:0]    producer_keep,

  // producer vectors of the two slots, and their sources with a queued producer
  output logic [1:0][ENTRIES-1:0] producers,
  output logic [1:0][4:0]       fast_source,
  output logic [1:0][4:0]       held_source,

  // the copy, for the array's check against the entries
  output logic [ENTRIES-1:0][10:0] copy
);

  import cuesta_iq_pkg::KIND_SEGMENT;
  import cuesta_iq_pkg::KIND_PREDICATE;
  import cuesta_iq_pkg::KIND_LENGTH;
  import cuesta_iq_pkg::UOP_VL_TAG_LSB;
  import cuesta_iq_pkg::UOP_VL_VALID;
  import cuesta_iq_pkg::UOP_PRED_TAG_LSB;
  import cuesta_iq_pkg::UOP_PRED_VALID;
  import cuesta_iq_pkg::UOP_SEG_LSB;
  import cuesta_iq_pkg::UOP_SEG_STRIDE;
  import cuesta_iq_pkg::UOP_SEG_VALID_OFFSET;

  // Source registers
  // A copy of the dispatch registers' source fields, loaded on the same
  // gated clock. It sits in this module so that synthesis does not merge it
  // with the main registers, whose tags also go to every entry.
  logic [1:0][cuesta_iq_pkg::UOP_SOURCE_BITS-1:0] sources;

  always_ff @(posedge dispatch_clk) begin
    sources <= dispatch_sources;
  end

  // source fields
  logic [1:0][4:0] alloc_src_valid;
  logic [1:0][2:0][7:0] alloc_seg_tag;
  logic [1:0][5:0] alloc_pred_tag;
  logic [1:0][3:0] alloc_vl_tag;

  for (genvar b = 0; b < 2; b++) begin : g_field
    for (genvar s = 0; s < 3; s++) begin : g_segment
      localparam int LSB = UOP_SEG_LSB + UOP_SEG_STRIDE * s - UOP_VL_TAG_LSB;
      assign alloc_seg_tag[b][s] = sources[b][LSB +: 8];
      assign alloc_src_valid[b][s] = sources[b][LSB + UOP_SEG_VALID_OFFSET];
    end
    assign alloc_pred_tag[b] = sources[b][UOP_PRED_TAG_LSB - UOP_VL_TAG_LSB +: 6];
    assign alloc_src_valid[b][3] = sources[b][UOP_PRED_VALID - UOP_VL_TAG_LSB];
    assign alloc_vl_tag[b] = sources[b][0 +: 4];
    assign alloc_src_valid[b][4] = sources[b][UOP_VL_VALID - UOP_VL_TAG_LSB];
  end

  // The slots' values as a producer, chosen by the slot that writes an entry
  logic [1:0] slot_now;

  for (genvar b = 0; b < 2; b++) begin : g_slot_now
    assign slot_now[b] = alloc_dest_valid[b] && (alloc_occupancy[b] == 4'd0) && (alloc_latency[b] == 2'd0);
  end

  logic [1:0][4:0][ENTRIES-1:0] producer_match;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic [1:0] write;
    logic second;
    logic table_clk;
    logic now_q;
    logic [1:0] kind_q;
    logic [7:0] tag_q;

    assign write[0] = alloc_valid[0] && (alloc_index[0] == 6'(k));
    assign write[1] = alloc_valid[1] && (alloc_index[1] == 6'(k));
    assign second = write[1];

    cuesta_iq_clock_gate u_gate (
      .clk         (clk),
      .enable      (|write),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      now_q <= second ? slot_now[1] : slot_now[0];
      kind_q <= second ? alloc_dest_kind[1] : alloc_dest_kind[0];
      tag_q <= second ? alloc_dest_tag[1] : alloc_dest_tag[0];
    end

    // Entry k's destination against every incoming source
    logic now;
    logic segment;
    logic predicate;
    logic length;

    assign now = valid[k] && now_q;
    assign segment = now && (kind_q == KIND_SEGMENT);
    assign predicate = now && (kind_q == KIND_PREDICATE);
    assign length = now && (kind_q == KIND_LENGTH);

    for (genvar b = 0; b < 2; b++) begin : g_slot
      for (genvar s = 0; s < 3; s++) begin : g_segment
        assign producer_match[b][s][k] = alloc_src_valid[b][s] && segment && (tag_q == alloc_seg_tag[b][s]);
      end
      assign producer_match[b][3][k] = alloc_src_valid[b][3] && predicate && (tag_q[5:0] == alloc_pred_tag[b]);
      assign producer_match[b][4][k] = alloc_src_valid[b][4] && length && (tag_q[3:0] == alloc_vl_tag[b]);
    end

    assign copy[k] = {now_q, kind_q, tag_q};

    // Slot 1's row also takes slot 0's entry when slot 0 is its producer.
    assign producers[0][k] = |{producer_match[0][4][k], producer_match[0][3][k], producer_match[0][2][k], producer_match[0][1][k], producer_match[0][0][k]};
    assign producers[1][k] = |{producer_match[1][4][k], producer_match[1][3][k], producer_match[1][2][k], producer_match[1][1][k], producer_match[1][0][k]} || (write[0] && pair_producer);
  end

  for (genvar b = 0; b < 2; b++) begin : g_fast
    for (genvar s = 0; s < 5; s++) begin : g_source
      assign fast_source[b][s] = |producer_match[b][s];
      assign held_source[b][s] = |(producer_match[b][s] & producer_keep);
    end
  end

endmodule
