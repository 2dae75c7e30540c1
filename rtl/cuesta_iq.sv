// Cuesta-IQ scalable-vector issue queue
//
// Micro-ops from the dispatch registers are bound to a port in the prepare
// cycle and written into their entries in the next, their payloads go into
// that port's macro bank, and the issue array wakes and selects them. The
// read stage reads the payload back, and the issue register beside the south
// edge drives the issue_ ports three cycles after the grant. Load wakes enter
// on the east edge, and every broadcast is kept for six cycles to match late
// allocations and to be exported on wake_ once final.
module cuesta_iq
  import cuesta_iq_pkg::*;
#(
  parameter int ENTRIES = cuesta_iq_pkg::ENTRIES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   dispatch_valid,
  input  logic [253:0] dispatch_uop,
  input  logic         credit_ready,
  output logic [2:0]   credit_count,
  output logic [5:0]   wake_valid,
  output logic [11:0]  wake_kind,
  output logic [47:0]  wake_tag,
  output logic [3:0]   issue_valid,
  output logic [11:0]  issue_seg_valid,
  output logic [95:0]  issue_seg_tag,
  output logic [3:0]   issue_pred_valid,
  output logic [23:0]  issue_pred_tag,
  output logic [3:0]   issue_vl_valid,
  output logic [15:0]  issue_vl_tag,
  output logic [3:0]   issue_dest_valid,
  output logic [7:0]   issue_dest_kind,
  output logic [31:0]  issue_dest_tag,
  output logic [255:0] issue_payload,
  input  logic [1:0]   load_wake_valid,
  input  logic [3:0]   load_wake_kind,
  input  logic [15:0]  load_wake_tag,
  input  logic [1:0]   load_cancel,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;
  logic bist_reset;
  logic queue_reset;

  // clocks
  logic root_enable;
  logic root_open;
  logic root_need;
  logic root_clk;
  logic dispatch_enable;
  logic dispatch_clk;
  logic prepare_enable;
  logic prepare_clk;

  // dispatch registers
  logic [SLOTS-1:0]                   dispatch_valid_q;
  logic [SLOTS-1:0][UOP_BITS-1:0]     dispatch_uop_q;

  // configuration
  logic spec_disable;
  logic fma_bind;
  logic config_active;
  logic transfer_request;
  logic transfer_spec_disable;
  logic transfer_fma_bind;
  logic transfer_acknowledge;
  logic fetch_request;

  // BIST
  logic       bist_start_toggle;
  logic       bist_start_seen;
  logic       bist_start_pending;
  logic       bist_active;
  logic       bist_op_write;
  logic       bist_op_read;
  logic [5:0] bist_op_address;
  logic       bist_op_value;
  logic [PORTS*SLOTS-1:0] bist_failure;
  logic       bist_done;
  logic       bist_fail;
  logic       bist_refused;
  logic [2:0] bist_fail_macro;
  logic [5:0] bist_fail_address;
  logic [PORTS-1:0]       bist_write_enable;
  logic [PORTS-1:0]       bist_read_enable;
  logic [PORTS-1:0][5:0]  bist_address;
  logic [PORTS-1:0]       bist_value;

  // allocation
  logic [SLOTS-1:0][RAM_ADDRESS_BITS-1:0]               pick_index;
  logic [SLOTS-1:0][ENTRIES-1:0]                        pick_select;
  logic [GROUPS-1:0]                                    alloc_awake;
  logic [SLOTS-1:0][SOURCES-1:0][TAG_BITS-1:0]          prepare_tag;
  logic [SLOTS-1:0][1:0]                                prepare_port;
  logic [SLOTS-1:0][SOURCES-1:0][TAG_BITS-1:0]          source_tag;
  logic [SLOTS-1:0][SOURCES-1:0]                        history_ready;
  logic [SLOTS-1:0][SOURCES-1:0][MASK_BITS-1:0]         history_mask;
  logic [SLOTS-1:0]                                     alloc_valid;
  logic [SLOTS-1:0][RAM_ADDRESS_BITS-1:0]               alloc_index;
  logic [SLOTS-1:0][1:0]                                alloc_port;
  logic [SLOTS-1:0][1:0]                                alloc_latency;
  logic [SLOTS-1:0][3:0]                                alloc_occupancy;
  logic [SLOTS-1:0][SOURCES-1:0]                        alloc_src_valid;
  logic [SLOTS-1:0][SOURCES-1:0]                        alloc_src_ready;
  logic [SLOTS-1:0][SOURCES-1:0][MASK_BITS-1:0]         alloc_src_mask;
  logic [SLOTS-1:0][SEG_SOURCES-1:0][TAG_BITS-1:0]      alloc_seg_tag;
  logic [SLOTS-1:0][PRED_TAG_BITS-1:0]                  alloc_pred_tag;
  logic [SLOTS-1:0][VL_TAG_BITS-1:0]                    alloc_vl_tag;
  logic [SLOTS-1:0]                                     alloc_dest_valid;
  logic [SLOTS-1:0][1:0]                                alloc_dest_kind;
  logic [SLOTS-1:0][TAG_BITS-1:0]                       alloc_dest_tag;
  logic [SOURCES-1:0]                                   alloc_pair_match;
  logic                                                 alloc_pair_same_port;

  // load channels
  logic [LOAD_CHANNELS-1:0]                   load_bc_valid;
  logic [LOAD_CHANNELS-1:0][1:0]              load_bc_kind;
  logic [LOAD_CHANNELS-1:0][TAG_BITS-1:0]     load_bc_tag;
  logic [LOAD_CHANNELS-1:0][MASK_BITS-1:0]    load_bc_mask;
  logic [MASK_BITS-1:0]                       cancel_mask;
  logic [MASK_BITS-1:0]                       port_cancel;
  logic [MASK_BITS-1:0]                       history_cancel;
  logic [CANCEL_COPIES-1:0][LOAD_CHANNELS-1:0] request_cancel;
  logic [GROUPS-1:0][MASK_BITS-1:0]           group_cancel;
  logic [2:0]                                 exposed_phase;
  logic [MASK_BITS-1:0]                       retire_mask;

  // array outputs
  logic [PORTS-1:0]                                 port_bc_valid;
  logic [PORTS-1:0]                                 port_bc_early;
  logic [PORTS-1:0][1:0]                            port_bc_kind;
  logic [PORTS-1:0][TAG_BITS-1:0]                   port_bc_tag;
  logic [PORTS-1:0][MASK_BITS-1:0]                  port_bc_mask;
  logic [PORTS-1:0]                                 read_valid;
  logic [PORTS-1:0][RAM_ADDRESS_BITS-1:0]           read_index;
  logic [PORTS-1:0]                                 read_bank;
  logic [PORTS-1:0][SEG_SOURCES-1:0]                read_seg_valid;
  logic [PORTS-1:0][SEG_SOURCES-1:0][TAG_BITS-1:0]  read_seg_tag;
  logic [PORTS-1:0]                                 read_pred_valid;
  logic [PORTS-1:0][PRED_TAG_BITS-1:0]              read_pred_tag;
  logic [PORTS-1:0]                                 read_vl_valid;
  logic [PORTS-1:0][VL_TAG_BITS-1:0]                read_vl_tag;
  logic [PORTS-1:0]                                 read_dest_valid;
  logic [PORTS-1:0][1:0]                            read_dest_kind;
  logic [PORTS-1:0][TAG_BITS-1:0]                   read_dest_tag;
  logic [ENTRIES-1:0]                               entry_valid;

  // payload macros, port p bank b
  logic [PORTS-1:0][SLOTS-1:0]                      write_enable;
  logic [SLOTS-1:0][RAM_ADDRESS_BITS-1:0]           write_address;
  logic [SLOTS-1:0][PAYLOAD_BITS-1:0]               write_data;
  logic [PORTS-1:0][SLOTS-1:0]                      read_enable;
  logic [PORTS-1:0][RAM_ADDRESS_BITS-1:0]           read_address;
  logic [PORTS-1:0][SLOTS-1:0][PAYLOAD_BITS-1:0]    read_data;

  // clock-gate enables
  logic array_busy;
  logic issue_busy;
  logic history_busy;
  logic credit_busy;
  logic load_busy;

  // broadcasts of this cycle, ports first
  logic [BROADCASTS-1:0]                      bc_valid;
  logic [BROADCASTS-1:0][1:0]                 bc_kind;
  logic [BROADCASTS-1:0][TAG_BITS-1:0]        bc_tag;
  logic [BROADCASTS-1:0][MASK_BITS-1:0]       bc_mask;

  // Scan chains are stitched by the flow after placement.
  assign scan_out = '0;

  // reset synchronizers
  cuesta_iq_reset_sync u_reset_sync_core (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (core_reset)
  );

  cuesta_iq_reset_sync u_reset_sync_ring (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_out  (ring_reset)
  );

  // The ring reset reaches clk only once the ring's own reset has released,
  // so the ring has cleared its BIST start before the controller runs.
  cuesta_iq_reset_sync u_reset_sync_bist (
    .clk        (clk),
    .reset_n_in (!ring_reset),
    .test_mode  (test_mode),
    .reset_out  (bist_reset)
  );

  // BIST holds the queue in reset, but not the load registers and history
  assign queue_reset = core_reset | bist_active;

  // Root clock gate
  // The gate is clocked about 250 ps ahead of the flops that its terms come
  // from, all over the die, so the whole OR is registered in root_open, which
  // keeps the gate open a cycle after the last term. A clocked queue with no
  // term set stays idle, so only the terms held on the free-running clock can
  // end an idle spell, and these also enable the gate directly. A micro-op
  // in the prepare registers came from a valid dispatch register in the
  // cycle before, so root_open covers it.
  assign root_need = |dispatch_valid_q
                   | |alloc_valid
                   | array_busy
                   | issue_busy
                   | history_busy
                   | credit_busy
                   | load_busy
                   | core_reset
                   | bist_reset
                   | bist_active
                   | bist_start_pending
                   | config_active;

  always_ff @(posedge clk) begin
    root_open <= root_need;
  end

  assign root_enable = root_open
                     | |dispatch_valid_q
                     | load_busy
                     | bist_start_pending
                     | config_active;

  always_ff @(posedge clk) begin
    if (!core_reset && !bist_reset) begin
      assert (!root_need || root_enable);
    end
  end

  cuesta_iq_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // The dispatch data registers take their enable straight from the port,
  // because a gate at the root would spend the clock insertion delay out of
  // the input budget.
  assign dispatch_enable = |dispatch_valid;

  cuesta_iq_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (dispatch_enable),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  // dispatch registers
  always_ff @(posedge clk) begin
    if (queue_reset) begin
      dispatch_valid_q <= '0;
    end else begin
      dispatch_valid_q <= dispatch_valid;
    end
  end

  always_ff @(posedge dispatch_clk) begin
    dispatch_uop_q <= dispatch_uop;
  end

  // prepare registers, loaded behind the dispatch registers
  assign prepare_enable = |dispatch_valid_q;

  cuesta_iq_clock_gate u_prepare_gate (
    .clk         (root_clk),
    .enable      (prepare_enable),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  // source fields for the producer table
  logic [SLOTS-1:0][UOP_SOURCE_BITS-1:0] prepare_sources;

  for (genvar b = 0; b < SLOTS; b++) begin : g_sources
    assign prepare_sources[b] = dispatch_uop_q[b][UOP_VL_TAG_LSB +: UOP_SOURCE_BITS];
  end

  // allocation
  cuesta_iq_free_list #(
    .ENTRIES (ENTRIES)
  ) u_free_list (
    .clk            (root_clk),
    .ungated_clk    (clk),
    .reset          (queue_reset),
    .entry_valid    (entry_valid),
    .alloc_valid    (alloc_valid),
    .dispatch_valid (dispatch_valid_q),
    .pick_index     (pick_index),
    .pick_select    (pick_select),
    .alloc_awake    (alloc_awake)
  );

  cuesta_iq_allocate #(
    .ENTRIES (ENTRIES)
  ) u_allocate (
    .clk              (root_clk),
    .prepare_clk      (prepare_clk),
    .reset            (queue_reset),
    .fma_bind         (fma_bind),
    .dispatch_valid   (dispatch_valid_q),
    .dispatch_uop     (dispatch_uop_q),
    .pick_index       (pick_index),
    .freed            (read_valid),
    .prepare_tag      (prepare_tag),
    .prepare_port     (prepare_port),
    .source_tag       (source_tag),
    .history_ready    (history_ready),
    .history_mask     (history_mask),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_port       (alloc_port),
    .alloc_latency    (alloc_latency),
    .alloc_occupancy  (alloc_occupancy),
    .alloc_src_valid  (alloc_src_valid),
    .alloc_src_ready  (alloc_src_ready),
    .alloc_src_mask   (alloc_src_mask),
    .alloc_seg_tag    (alloc_seg_tag),
    .alloc_pred_tag   (alloc_pred_tag),
    .alloc_vl_tag     (alloc_vl_tag),
    .alloc_dest_valid (alloc_dest_valid),
    .alloc_dest_kind  (alloc_dest_kind),
    .alloc_dest_tag   (alloc_dest_tag),
    .alloc_pair_match (alloc_pair_match),
    .alloc_pair_same_port (alloc_pair_same_port),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // load channels
  cuesta_iq_load u_load (
    .clk             (clk),
    .reset           (core_reset),
    .spec_disable    (spec_disable),
    .load_wake_valid (load_wake_valid),
    .load_wake_kind  (load_wake_kind),
    .load_wake_tag   (load_wake_tag),
    .load_cancel     (load_cancel),
    .bc_valid        (load_bc_valid),
    .bc_kind         (load_bc_kind),
    .bc_tag          (load_bc_tag),
    .bc_mask         (load_bc_mask),
    .cancel_mask     (cancel_mask),
    .port_cancel     (port_cancel),
    .history_cancel  (history_cancel),
    .request_cancel  (request_cancel),
    .group_cancel    (group_cancel),
    .exposed_phase   (exposed_phase),
    .retire_mask     (retire_mask),
    .busy            (load_busy)
  );

  // issue array
  cuesta_iq_array #(
    .ENTRIES (ENTRIES)
  ) u_array (
    .clk              (root_clk),
    .prepare_clk      (prepare_clk),
    .reset            (queue_reset),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_select     (pick_select),
    .alloc_port       (alloc_port),
    .alloc_latency    (alloc_latency),
    .alloc_occupancy  (alloc_occupancy),
    .alloc_src_valid  (alloc_src_valid),
    .alloc_src_ready  (alloc_src_ready),
    .alloc_src_mask   (alloc_src_mask),
    .alloc_seg_tag    (alloc_seg_tag),
    .alloc_pred_tag   (alloc_pred_tag),
    .alloc_vl_tag     (alloc_vl_tag),
    .alloc_dest_valid (alloc_dest_valid),
    .alloc_dest_kind  (alloc_dest_kind),
    .alloc_dest_tag   (alloc_dest_tag),
    .alloc_pair_match (alloc_pair_match),
    .alloc_pair_same_port (alloc_pair_same_port),
    .prepare_valid    (dispatch_valid_q),
    .prepare_port     (prepare_port),
    .prepare_sources  (prepare_sources),
    .alloc_awake      (alloc_awake),
    .load_wake_valid  (load_wake_valid),
    .load_bc_valid    (load_bc_valid),
    .load_bc_kind     (load_bc_kind),
    .load_bc_tag      (load_bc_tag),
    .load_bc_mask     (load_bc_mask),
    .cancel_mask      (cancel_mask),
    .group_cancel     (group_cancel),
    .port_cancel      (port_cancel),
    .request_cancel   (request_cancel),
    .exposed_phase    (exposed_phase),
    .retire_mask      (retire_mask),
    .port_bc_valid    (port_bc_valid),
    .port_bc_early    (port_bc_early),
    .port_bc_kind     (port_bc_kind),
    .port_bc_tag      (port_bc_tag),
    .port_bc_mask     (port_bc_mask),
    .read_valid       (read_valid),
    .read_index       (read_index),
    .read_bank        (read_bank),
    .read_seg_valid   (read_seg_valid),
    .read_seg_tag     (read_seg_tag),
    .read_pred_valid  (read_pred_valid),
    .read_pred_tag    (read_pred_tag),
    .read_vl_valid    (read_vl_valid),
    .read_vl_tag      (read_vl_tag),
    .read_dest_valid  (read_dest_valid),
    .read_dest_kind   (read_dest_kind),
    .read_dest_tag    (read_dest_tag),
    .entry_valid      (entry_valid),
    .busy             (array_busy)
  );

  // broadcast history and wake export
  assign bc_valid = {load_bc_valid, port_bc_valid};
  assign bc_kind = {load_bc_kind, port_bc_kind};
  assign bc_tag = {load_bc_tag, port_bc_tag};
  assign bc_mask = {load_bc_mask, port_bc_mask};

  cuesta_iq_history u_history (
    .clk         (root_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .bc_valid    (bc_valid),
    .port_early  (port_bc_early),
    .bc_kind     (bc_kind),
    .bc_tag      (bc_tag),
    .bc_mask     (bc_mask),
    .cancel_mask (history_cancel),
    .retire_mask (retire_mask),
    .prepare_clk (prepare_clk),
    .prepare_tag (prepare_tag),
    .alloc_valid (alloc_valid),
    .source_tag  (source_tag),
    .match_ready (history_ready),
    .match_mask  (history_mask),
    .wake_valid  (wake_valid),
    .wake_kind   (wake_kind),
    .wake_tag    (wake_tag),
    .busy        (history_busy)
  );

  // issue pipeline
  cuesta_iq_issue u_issue (
    .clk                (root_clk),
    .reset              (queue_reset),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_index         (read_index),
    .read_bank          (read_bank),
    .read_seg_valid     (read_seg_valid),
    .read_seg_tag       (read_seg_tag),
    .read_pred_valid    (read_pred_valid),
    .read_pred_tag      (read_pred_tag),
    .read_vl_valid      (read_vl_valid),
    .read_vl_tag        (read_vl_tag),
    .read_dest_valid    (read_dest_valid),
    .read_dest_kind     (read_dest_kind),
    .read_dest_tag      (read_dest_tag),
    .macro_read_enable  (read_enable),
    .macro_read_address (read_address),
    .macro_read_data    (read_data),
    .issue_valid        (issue_valid),
    .issue_seg_valid    (issue_seg_valid),
    .issue_seg_tag      (issue_seg_tag),
    .issue_pred_valid   (issue_pred_valid),
    .issue_pred_tag     (issue_pred_tag),
    .issue_vl_valid     (issue_vl_valid),
    .issue_vl_tag       (issue_vl_tag),
    .issue_dest_valid   (issue_dest_valid),
    .issue_dest_kind    (issue_dest_kind),
    .issue_dest_tag     (issue_dest_tag),
    .issue_payload      (issue_payload),
    .busy               (issue_busy)
  );

  // credits
  cuesta_iq_credit #(
    .ENTRIES (ENTRIES)
  ) u_credit (
    .clk          (root_clk),
    .reset        (queue_reset),
    .credit_ready (credit_ready),
    .freed        (read_valid),
    .credit_count (credit_count),
    .busy         (credit_busy)
  );

  // payload macros
  cuesta_iq_payload_ram u_payload_p0_b0 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[0][0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .read_enable        (read_enable[0][0]),
    .read_address       (read_address[0]),
    .read_data          (read_data[0][0]),
    .bist_write_enable  (bist_write_enable[0]),
    .bist_write_address (bist_address[0]),
    .bist_write_value   (bist_value[0]),
    .bist_read_enable   (bist_read_enable[0]),
    .bist_read_address  (bist_address[0])
  );

  cuesta_iq_payload_ram u_payload_p0_b1 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[0][1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .read_enable        (read_enable[0][1]),
    .read_address       (read_address[0]),
    .read_data          (read_data[0][1]),
    .bist_write_enable  (bist_write_enable[0]),
    .bist_write_address (bist_address[0]),
    .bist_write_value   (bist_value[0]),
    .bist_read_enable   (bist_read_enable[0]),
    .bist_read_address  (bist_address[0])
  );

  cuesta_iq_payload_ram u_payload_p1_b0 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[1][0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .read_enable        (read_enable[1][0]),
    .read_address       (read_address[1]),
    .read_data          (read_data[1][0]),
    .bist_write_enable  (bist_write_enable[1]),
    .bist_write_address (bist_address[1]),
    .bist_write_value   (bist_value[1]),
    .bist_read_enable   (bist_read_enable[1]),
    .bist_read_address  (bist_address[1])
  );

  cuesta_iq_payload_ram u_payload_p1_b1 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[1][1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .read_enable        (read_enable[1][1]),
    .read_address       (read_address[1]),
    .read_data          (read_data[1][1]),
    .bist_write_enable  (bist_write_enable[1]),
    .bist_write_address (bist_address[1]),
    .bist_write_value   (bist_value[1]),
    .bist_read_enable   (bist_read_enable[1]),
    .bist_read_address  (bist_address[1])
  );

  cuesta_iq_payload_ram u_payload_p2_b0 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[2][0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .read_enable        (read_enable[2][0]),
    .read_address       (read_address[2]),
    .read_data          (read_data[2][0]),
    .bist_write_enable  (bist_write_enable[2]),
    .bist_write_address (bist_address[2]),
    .bist_write_value   (bist_value[2]),
    .bist_read_enable   (bist_read_enable[2]),
    .bist_read_address  (bist_address[2])
  );

  cuesta_iq_payload_ram u_payload_p2_b1 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[2][1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .read_enable        (read_enable[2][1]),
    .read_address       (read_address[2]),
    .read_data          (read_data[2][1]),
    .bist_write_enable  (bist_write_enable[2]),
    .bist_write_address (bist_address[2]),
    .bist_write_value   (bist_value[2]),
    .bist_read_enable   (bist_read_enable[2]),
    .bist_read_address  (bist_address[2])
  );

  cuesta_iq_payload_ram u_payload_p3_b0 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[3][0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .read_enable        (read_enable[3][0]),
    .read_address       (read_address[3]),
    .read_data          (read_data[3][0]),
    .bist_write_enable  (bist_write_enable[3]),
    .bist_write_address (bist_address[3]),
    .bist_write_value   (bist_value[3]),
    .bist_read_enable   (bist_read_enable[3]),
    .bist_read_address  (bist_address[3])
  );

  cuesta_iq_payload_ram u_payload_p3_b1 (
    .clk                (root_clk),
    .scan_en            (scan_en),
    .bist_select        (bist_active),
    .write_enable       (write_enable[3][1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .read_enable        (read_enable[3][1]),
    .read_address       (read_address[3]),
    .read_data          (read_data[3][1]),
    .bist_write_enable  (bist_write_enable[3]),
    .bist_write_address (bist_address[3]),
    .bist_write_value   (bist_value[3]),
    .bist_read_enable   (bist_read_enable[3]),
    .bist_read_address  (bist_address[3])
  );

  // configuration ring
  cuesta_iq_ring u_ring (
    .ring_clk              (ring_clk),
    .reset                 (ring_reset),
    .ring_in               (ring_in),
    .ring_shift            (ring_shift),
    .ring_update           (ring_update),
    .ring_out              (ring_out),
    .transfer_request      (transfer_request),
    .transfer_spec_disable (transfer_spec_disable),
    .transfer_fma_bind     (transfer_fma_bind),
    .transfer_acknowledge  (transfer_acknowledge),
    .fetch_request         (fetch_request),
    .bist_start_toggle     (bist_start_toggle),
    .bist_start_seen       (bist_start_seen),
    .bist_busy             (bist_active),
    .bist_done             (bist_done),
    .bist_refused          (bist_refused),
    .bist_fail             (bist_fail),
    .bist_macro            (bist_fail_macro),
    .bist_address          (bist_fail_address)
  );

  cuesta_iq_config u_config (
    .clk                   (clk),
    .gated_clk             (root_clk),
    .reset                 (core_reset),
    .handshake_reset       (bist_reset),
    .transfer_request      (transfer_request),
    .transfer_spec_disable (transfer_spec_disable),
    .transfer_fma_bind     (transfer_fma_bind),
    .transfer_acknowledge  (transfer_acknowledge),
    .fetch_request         (fetch_request),
    .spec_disable          (spec_disable),
    .fma_bind              (fma_bind),
    .transfer_active       (config_active)
  );

  // memory BIST
  cuesta_iq_bist u_bist (
    .clk           (clk),
    .gated_clk     (root_clk),
    .reset         (bist_reset),
    .core_reset    (core_reset),
    .start_toggle  (bist_start_toggle),
    .start_seen    (bist_start_seen),
    .start_pending (bist_start_pending),
    .active        (bist_active),
    .op_write      (bist_op_write),
    .op_read       (bist_op_read),
    .op_address    (bist_op_address),
    .op_value      (bist_op_value),
    .failure       (bist_failure),
    .done          (bist_done),
    .fail          (bist_fail),
    .refused       (bist_refused),
    .fail_macro    (bist_fail_macro),
    .fail_address  (bist_fail_address)
  );

  cuesta_iq_bist_port u_bist_port0 (
    .clk          (root_clk),
    .reset        (bist_reset),
    .op_write     (bist_op_write),
    .op_read      (bist_op_read),
    .op_address   (bist_op_address),
    .op_value     (bist_op_value),
    .write_enable (bist_write_enable[0]),
    .read_enable  (bist_read_enable[0]),
    .address      (bist_address[0]),
    .value        (bist_value[0]),
    .read_data    (read_data[0]),
    .failure      (bist_failure[1:0])
  );

  cuesta_iq_bist_port u_bist_port1 (
    .clk          (root_clk),
    .reset        (bist_reset),
    .op_write     (bist_op_write),
    .op_read      (bist_op_read),
    .op_address   (bist_op_address),
    .op_value     (bist_op_value),
    .write_enable (bist_write_enable[1]),
    .read_enable  (bist_read_enable[1]),
    .address      (bist_address[1]),
    .value        (bist_value[1]),
    .read_data    (read_data[1]),
    .failure      (bist_failure[3:2])
  );

  cuesta_iq_bist_port u_bist_port2 (
    .clk          (root_clk),
    .reset        (bist_reset),
    .op_write     (bist_op_write),
    .op_read      (bist_op_read),
    .op_address   (bist_op_address),
    .op_value     (bist_op_value),
    .write_enable (bist_write_enable[2]),
    .read_enable  (bist_read_enable[2]),
    .address      (bist_address[2]),
    .value        (bist_value[2]),
    .read_data    (read_data[2]),
    .failure      (bist_failure[5:4])
  );

  cuesta_iq_bist_port u_bist_port3 (
    .clk          (root_clk),
    .reset        (bist_reset),
    .op_write     (bist_op_write),
    .op_read      (bist_op_read),
    .op_address   (bist_op_address),
    .op_value     (bist_op_value),
    .write_enable (bist_write_enable[3]),
    .read_enable  (bist_read_enable[3]),
    .address      (bist_address[3]),
    .value        (bist_value[3]),
    .read_data    (read_data[3]),
    .failure      (bist_failure[7:6])
  );

endmodule
