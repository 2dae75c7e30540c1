// Allocation: port binding, source readiness and payload writes
//
// Allocation takes two cycles. In the prepare cycle the micro-ops from the
// dispatch input registers are bound to a port, an FMA micro-op to the FMA
// port with fewer queued micro-ops unless the binding mode fixes it by slot,
// and slot 1's sources are compared with slot 0's destination. In the write
// cycle the prepare registers write the two entries that the free list
// picked in the prepare cycle. A source is ready when rename says so or when
// it matches a broadcast in the history, and the payload is written into the
// bank of its slot in the bound port's copy.
module cuesta_iq_allocate
  import cuesta_iq_pkg::*;
#(
  parameter int ENTRIES = 48
) (
  input  logic                                          clk,
  input  logic                                          prepare_clk,
  input  logic                                          reset,
  input  logic                                          fma_bind,

  input  logic [SLOTS-1:0]                              dispatch_valid,
  input  logic [SLOTS-1:0][UOP_BITS-1:0]                dispatch_uop,
  input  logic [SLOTS-1:0][RAM_ADDRESS_BITS-1:0]        pick_index,
  input  logic [PORTS-1:0]                              freed,

  // prepare cycle
  output logic [SLOTS-1:0][SOURCES-1:0][TAG_BITS-1:0]   prepare_tag,
  output logic [SLOTS-1:0][1:0]                         prepare_port,

  // history match
  output logic [SLOTS-1:0][SOURCES-1:0][TAG_BITS-1:0]   source_tag,
  input  logic [SLOTS-1:0][SOURCES-1:0]                 history_ready,
  input  logic [SLOTS-1:0][SOURCES-1:0][MASK_BITS-1:0]  history_mask,

  // array writes
  output logic [SLOTS-1:0]                              alloc_valid,
  output logic [SLOTS-1:0][RAM_ADDRESS_BITS-1:0]        alloc_index,
  output logic [SLOTS-1:0][1:0]                         alloc_port,
  output logic [SLOTS-1:0][1:0]                         alloc_latency,
  output logic [SLOTS-1:0][3:0]                         alloc_occupancy,
  output logic [SLOTS-1:0][SOURCES-1:0]                 alloc_src_valid,
  output logic [SLOTS-1:0][SOURCES-1:0]                 alloc_src_ready,
  output logic [SLOTS-1:0][SOURCES-1:0][MASK_BITS-1:0]  alloc_src_mask,
  output logic [SLOTS-1:0][SEG_SOURCES-1:0][TAG_BITS-1:0] alloc_seg_tag,
  output logic [SLOTS-1:0][PRED_TAG_BITS-1:0]           alloc_pred_tag,
  output logic [SLOTS-1:0][VL_TAG_BITS-1:0]             alloc_vl_tag,
  output logic [SLOTS-1:0]                              alloc_dest_valid,
  output logic [SLOTS-1:0][1:0]                         alloc_dest_kind,
  output logic [SLOTS-1:0][TAG_BITS-1:0]                alloc_dest_tag,
  output logic [SOURCES-1:0]                            alloc_pair_match,
  output logic                                          alloc_pair_same_port,

  // payload writes, port p bank b
  output logic [PORTS-1:0][SLOTS-1:0]                   write_enable,
  output logic [SLOTS-1:0][RAM_ADDRESS_BITS-1:0]        write_address,
  output logic [SLOTS-1:0][PAYLOAD_BITS-1:0]            write_data
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // every field but the class, which the bound port replaces
  localparam int KEPT_BITS = UOP_CLASS_LSB;

  // prepare cycle fields
  logic [SLOTS-1:0][1:0]                 uop_class;

  for (genvar b = 0; b < SLOTS; b++) begin : g_prepare
    assign uop_class[b] = dispatch_uop[b][UOP_CLASS_LSB +: 2];

    for (genvar s = 0; s < SEG_SOURCES; s++) begin : g_segment
      assign prepare_tag[b][s] = dispatch_uop[b][UOP_SEG_LSB + UOP_SEG_STRIDE * s +: TAG_BITS];
    end

    assign prepare_tag[b][3] = TAG_BITS'(dispatch_uop[b][UOP_PRED_TAG_LSB +: PRED_TAG_BITS]);
    assign prepare_tag[b][4] = TAG_BITS'(dispatch_uop[b][UOP_VL_TAG_LSB +: VL_TAG_BITS]);
  end

  // Port binding
  // The binding must see the queued micro-ops at the start of the write
  // cycle, which is the count that this cycle's writes and frees leave, so
  // it compares the counter's next values.
  logic [1:0][COUNT_BITS-1:0]            queued;
  logic [1:0][COUNT_BITS-1:0]            queued_next;
  logic                                  fewer;
  logic                                  first_fma;
  logic [SLOTS-1:0]                      fma_port;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      queued_next[p] = queued[p]
                       + COUNT_BITS'(alloc_valid[0] && alloc_port[0] == 2'(p))
                       + COUNT_BITS'(alloc_valid[1] && alloc_port[1] == 2'(p))
                       - COUNT_BITS'(freed[p]);
    end
  end

  assign fewer = queued_next[1] < queued_next[0];

  assign first_fma = dispatch_valid[0] & (uop_class[0] == CLASS_FMA);

  always_comb begin
    if (fma_bind) begin
      fma_port = 2'b10;
    end else begin
      fma_port[0] = fewer;
      fma_port[1] = first_fma ? ~fewer : fewer;
    end
  end

  always_comb begin
    for (int b = 0; b < SLOTS; b++) begin
      case (uop_class[b])
        CLASS_PERMUTE: prepare_port[b] = 2'(PORT_PERMUTE);
        CLASS_INTEGER: prepare_port[b] = 2'(PORT_INTEGER);
        default:       prepare_port[b] = fma_port[b] ? 2'(PORT_FMA1) : 2'(PORT_FMA0);
      endcase
    end
  end

  // queued micro-ops per FMA port
  always_ff @(posedge clk) begin
    if (reset) begin
      queued <= '0;
    end else begin
      queued <= queued_next;
    end
  end

  // Slot 1's sources against slot 0's destination, for slot 1's producer row
  logic                  pair_now;
  logic [SOURCES-1:0]    pair_match;
  logic [SOURCES-1:0]    pair_src_valid;
  logic [1:0]            pair_kind;
  logic [TAG_BITS-1:0]   pair_tag;

  assign pair_now = dispatch_valid[0]
                  && dispatch_uop[0][UOP_DEST_VALID]
                  && (dispatch_uop[0][UOP_OCCUPANCY_LSB +: 4] == 4'd0)
                  && (dispatch_uop[0][UOP_LATENCY_LSB +: 2] == 2'd0);
  assign pair_kind = dispatch_uop[0][UOP_DEST_KIND_LSB +: 2];
  assign pair_tag = dispatch_uop[0][UOP_DEST_TAG_LSB +: TAG_BITS];

  for (genvar s = 0; s < SEG_SOURCES; s++) begin : g_pair_segment
    assign pair_src_valid[s] = dispatch_uop[1][UOP_SEG_LSB + UOP_SEG_STRIDE * s + UOP_SEG_VALID_OFFSET];
    assign pair_match[s] = pair_src_valid[s] && pair_now && (pair_kind == KIND_SEGMENT) && (pair_tag == prepare_tag[1][s]);
  end
  assign pair_src_valid[3] = dispatch_uop[1][UOP_PRED_VALID];
  assign pair_src_valid[4] = dispatch_uop[1][UOP_VL_VALID];
  assign pair_match[3] = pair_src_valid[3] && pair_now && (pair_kind == KIND_PREDICATE) && (pair_tag[5:0] == prepare_tag[1][3][5:0]);
  assign pair_match[4] = pair_src_valid[4] && pair_now && (pair_kind == KIND_LENGTH) && (pair_tag[3:0] == prepare_tag[1][4][3:0]);

  // Prepare registers
  logic [SLOTS-1:0][KEPT_BITS-1:0]       uop_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= '0;
    end else begin
      alloc_valid <= dispatch_valid;
    end
  end

  always_ff @(posedge prepare_clk) begin
    for (int b = 0; b < SLOTS; b++) begin
      uop_q[b] <= dispatch_uop[b][KEPT_BITS-1:0];
    end
    alloc_port <= prepare_port;
    alloc_pair_match <= pair_match;
    alloc_pair_same_port <= dispatch_valid[0] && (prepare_port[0] == prepare_port[1]);
  end

  // write cycle fields
  logic [SLOTS-1:0][SOURCES-1:0]         rename_ready;

  for (genvar b = 0; b < SLOTS; b++) begin : g_slot
    assign alloc_latency[b] = uop_q[b][UOP_LATENCY_LSB +: 2];
    assign alloc_occupancy[b] = uop_q[b][UOP_OCCUPANCY_LSB +: 4];
    assign alloc_dest_valid[b] = uop_q[b][UOP_DEST_VALID];
    assign alloc_dest_kind[b] = uop_q[b][UOP_DEST_KIND_LSB +: 2];
    assign alloc_dest_tag[b] = uop_q[b][UOP_DEST_TAG_LSB +: TAG_BITS];
    assign alloc_pred_tag[b] = uop_q[b][UOP_PRED_TAG_LSB +: PRED_TAG_BITS];
    assign alloc_vl_tag[b] = uop_q[b][UOP_VL_TAG_LSB +: VL_TAG_BITS];

    for (genvar s = 0; s < SEG_SOURCES; s++) begin : g_segment
      assign alloc_seg_tag[b][s] = uop_q[b][UOP_SEG_LSB + UOP_SEG_STRIDE * s +: TAG_BITS];
      assign alloc_src_valid[b][s] = uop_q[b][UOP_SEG_LSB + UOP_SEG_STRIDE * s + UOP_SEG_VALID_OFFSET];
      assign rename_ready[b][s] = uop_q[b][UOP_SEG_LSB + UOP_SEG_STRIDE * s + UOP_SEG_READY_OFFSET];
      assign source_tag[b][s] = alloc_seg_tag[b][s];
    end

    assign alloc_src_valid[b][3] = uop_q[b][UOP_PRED_VALID];
    assign rename_ready[b][3] = uop_q[b][UOP_PRED_READY];
    assign source_tag[b][3] = TAG_BITS'(alloc_pred_tag[b]);

    assign alloc_src_valid[b][4] = uop_q[b][UOP_VL_VALID];
    assign rename_ready[b][4] = uop_q[b][UOP_VL_READY];
    assign source_tag[b][4] = TAG_BITS'(alloc_vl_tag[b]);

    // A source that rename marks ready carries no load dependence. An
    // invalid source is ready as well, so the entry never waits on it.
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign alloc_src_ready[b][s] = ~alloc_src_valid[b][s] | rename_ready[b][s] | history_ready[b][s];
      assign alloc_src_mask[b][s] = (alloc_src_valid[b][s] & ~rename_ready[b][s]) ? history_mask[b][s] : '0;
    end

    // payload writes
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign write_enable[p][b] = alloc_valid[b] & (alloc_port[b] == 2'(p));
    end

    assign write_address[b] = pick_index[b];
    assign write_data[b] = uop_q[b][UOP_PAYLOAD_LSB +: PAYLOAD_BITS];
  end

  assign alloc_index = pick_index;

endmodule
