// Self-checking top-level testbench of Cuesta-IQ
module cuesta_iq_tb;

  import cuesta_iq_pkg::*;
  import cuesta_iq_ref_pkg::*;

  localparam int TAG_SPACE = 336;
  localparam int FULL_BIST_ACCESSES = 8 * 5 * RAM_WORDS;
  localparam int BIST_MIN_CYCLES = 640;
  localparam int BIST_MAX_CYCLES = 2000;
  localparam int CONFIG_SETTLE = 120;
  localparam int CYCLE_LIMIT = 60000;
  localparam int ISSUE_LATENCY = 6;

  // DUT ports

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [SLOTS-1:0] dispatch_valid = '0;
  logic [SLOTS*UOP_BITS-1:0] dispatch_uop = '0;
  logic credit_ready = 1'b0;
  logic [2:0] credit_count;
  logic [BROADCASTS-1:0] wake_valid;
  logic [2*BROADCASTS-1:0] wake_kind;
  logic [TAG_BITS*BROADCASTS-1:0] wake_tag;
  logic [PORTS-1:0] issue_valid;
  logic [SEG_SOURCES*PORTS-1:0] issue_seg_valid;
  logic [TAG_BITS*SEG_SOURCES*PORTS-1:0] issue_seg_tag;
  logic [PORTS-1:0] issue_pred_valid;
  logic [PRED_TAG_BITS*PORTS-1:0] issue_pred_tag;
  logic [PORTS-1:0] issue_vl_valid;
  logic [VL_TAG_BITS*PORTS-1:0] issue_vl_tag;
  logic [PORTS-1:0] issue_dest_valid;
  logic [2*PORTS-1:0] issue_dest_kind;
  logic [TAG_BITS*PORTS-1:0] issue_dest_tag;
  logic [PAYLOAD_BITS*PORTS-1:0] issue_payload;
  logic [LOAD_CHANNELS-1:0] load_wake_valid = '0;
  logic [2*LOAD_CHANNELS-1:0] load_wake_kind = '0;
  logic [TAG_BITS*LOAD_CHANNELS-1:0] load_wake_tag = '0;
  logic [LOAD_CHANNELS-1:0] load_cancel = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  cuesta_iq dut (
    .clk(clk),
    .rst_n(rst_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_uop(dispatch_uop),
    .credit_ready(credit_ready),
    .credit_count(credit_count),
    .wake_valid(wake_valid),
    .wake_kind(wake_kind),
    .wake_tag(wake_tag),
    .issue_valid(issue_valid),
    .issue_seg_valid(issue_seg_valid),
    .issue_seg_tag(issue_seg_tag),
    .issue_pred_valid(issue_pred_valid),
    .issue_pred_tag(issue_pred_tag),
    .issue_vl_valid(issue_vl_valid),
    .issue_vl_tag(issue_vl_tag),
    .issue_dest_valid(issue_dest_valid),
    .issue_dest_kind(issue_dest_kind),
    .issue_dest_tag(issue_dest_tag),
    .issue_payload(issue_payload),
    .load_wake_valid(load_wake_valid),
    .load_wake_kind(load_wake_kind),
    .load_wake_tag(load_wake_tag),
    .load_cancel(load_cancel),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control

  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  real ring_period_ns = 5.0;
  bit failed = 1'b0;
  bit trace = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit started = 1'b0;
  event tick;
  event ring_tick_event;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, reason);
      $finish;
    end
  endfunction

  // Random numbers, own generator so that every simulator repeats a run

  longint unsigned rng_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 1000) < percent * 10;
  endfunction

  function automatic bit chance_permille(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Reference models

  cuesta_iq_model model;
  cuesta_iq_ring_model ring_model;

  // Traffic settings

  bit generate_uops = 1'b0;
  int dispatch_percent = 100;
  int weight_fma = 50;
  int weight_permute = 20;
  int weight_integer = 30;
  int dest_percent = 85;
  int dependence_percent = 45;
  int seg_percent [SEG_SOURCES] = '{90, 65, 40};
  int pred_percent = 35;
  int vl_percent = 25;
  int unpipelined_permille = 10;
  int occupancy_max = 12;
  int long_latency_percent = 60;
  bit generate_loads = 1'b0;
  int load_percent = 40;
  // With a nonzero share, loads are drawn per generated micro-op instead of per cycle
  int load_permille_per_uop = 0;
  int miss_percent = 10;
  int refill_min = 4;
  int refill_max = 16;
  int turnaround = 2;
  int wait_limit = 2000;

  // Rename model: credits, ready table and physical tags

  int kind_base [3] = '{0, 256, 320};
  int kind_size [3] = '{256, 64, 16};
  int kind_reserve [3] = '{64, 16, 4};
  bit tag_live [TAG_SPACE];
  bit tag_final [TAG_SPACE];
  longint tag_ready_from [TAG_SPACE];
  longint tag_final_cycle [TAG_SPACE];
  int tag_refs [TAG_SPACE];
  int tag_loads [TAG_SPACE];
  int recent [3][$];
  int free_count [3];

  int rename_sync_delay = 0;
  int rename_extra = 0;
  bit rename_in_reset = 1'b1;
  bit first_cycle_access = 1'b0;
  int rename_credits = 0;
  int credits_arriving = 0;
  bit credit_ready_hold = 1'b0;
  int serial = 1;

  typedef struct {
    longint dispatch_cycle;
    uop_t uop;
    bit all_ready;
  } sent_t;
  sent_t sent [int];

  typedef struct {
    uop_t uop;
    longint not_before;
    int slot;
    bit exact;
    int id;
  } directed_t;
  directed_t directed [$];

  longint issue_cycle_of [int];
  int issue_port_of [int];

  typedef struct {
    int id;
    longint cycle;
    int port;
  } issue_check_t;
  issue_check_t issue_checks [$];

  typedef struct {
    int first;
    int second;
    int distance;
  } order_check_t;
  order_check_t order_checks [$];

  // Entry placement as the free list makes it: slot 0 takes the lowest free entry and slot 1 the highest,
  // picked one cycle ahead from the entries valid in that cycle and not allocated in it
  localparam int ENTRY_GROUPS = 4;

  typedef struct {
    int id;
    longint age;
    int port;
  } occupant_t;
  occupant_t occupant [ENTRIES];
  int entry_of [int];
  int free_pick [SLOTS] = '{0, ENTRIES - 1};

  // the micro-op that held an entry before the current one
  typedef struct {
    bit valid;
    longint freed_cycle;
    longint age;
    int port;
  } predecessor_t;
  predecessor_t last_freed [ENTRIES];
  predecessor_t predecessor_of [int];

  // age-order cases met by the directed runs
  bit age_watch = 1'b0;
  bit age_case_seen [longint];
  int same_port_pairs [PORTS];
  int split_pairs [PORTS];
  int reuse_below [PORTS];
  int reuse_below_stale [PORTS];
  int reuse_above_stale [PORTS];

  // entry sweep cases, counted per entry index
  bit sweep_watch = 1'b0;
  int alloc_mask_cases [ENTRIES][SLOTS][MASK_BITS];
  int masked_request_cases [ENTRIES][SOURCES][MASK_BITS];
  int producer_row_cases [ENTRIES][SLOTS];
  bit producer_pair_seen [ENTRIES][ENTRIES][SLOTS];

  typedef struct {
    int older;
    int younger;
  } age_check_t;
  age_check_t age_checks [$];

  // load unit
  typedef struct {
    int index;
    longint due;
    int channel;
    bit exact;
    bit miss;
    int refill_delay;
    int refill_channel;
  } load_t;
  load_t loads [$];
  bit cancel_plan [longint];

  // port broadcast claims from issued micro-ops, keyed by cycle and port
  int claim_serial [longint];
  bit claim_dest [longint];

  // statistics
  longint credits_received = 0;
  longint issued_epoch = 0;
  longint issued_total = 0;
  longint dispatched_total = 0;
  longint inflight = 0;
  longint last_progress = 0;
  longint window_start = -1;
  longint window_end = -1;
  longint window_issues = 0;
  longint window_occupancy = 0;
  longint window_stalls = 0;
  longint window_dispatched = 0;
  longint window_load_wakes = 0;
  int uops_generated = 0;
  bit window_open = 1'b0;

  // Reset and configuration state seen by the core

  bit rst_request = 1'b0;
  bit rst_driven_last = 1'b0;
  bit core_in_reset = 1'b1;
  bit core_in_reset_last = 1'b1;
  int reset_cycles = 0;
  bit credit_ready_last = 1'b0;
  bit core_spec_disable = 1'b0;
  bit core_fma_bind = 1'b0;
  bit [2:0] ring_fields = '0;
  bit config_pending = 1'b0;
  bit [1:0] config_pending_value = '0;
  longint config_settle_cycle = 0;
  int quiet_requests = 0;
  longint sensitive_block_until = 0;
  bit drive_junk_in_reset = 1'b1;
  bit junk_dispatch_all = 1'b0;

  // BIST
  bit bist_hold = 1'b0;
  bit bist_release_expected = 1'b0;
  longint bist_start_cycle = 0;
  longint bist_release_cycle = -1;
  bit [RING_BITS-1:0] status_value = '0;
  bit [RING_BITS-1:0] status_known = '1;
  bit bist_start_rise = 1'b0;
  longint bist_rise_cycle = 0;

  // macro access counters
  bit counters_checked = 1'b0;
  longint base_reads = 0;
  longint base_writes = 0;
  bit rebase_next = 1'b0;

  // ring driver
  typedef struct {
    bit shift;
    bit update;
    bit data;
    bit capture;
  } ring_command_t;
  ring_command_t ring_commands [$];
  bit ring_busy = 1'b0;
  bit ring_rst_request = 1'b0;
  bit ring_rst_driven_last = 1'b0;
  bit [RING_BITS-1:0] ring_captured = '0;
  int ring_capture_count = 0;
  bit ring_junk_in_reset = 1'b1;
  bit ring_reading = 1'b0;

  // ring reset pulse shorter than a ring_clk phase, placed after the falling edge that takes it
  bit pulse_armed = 1'b0;
  bit pulse_next = 1'b0;
  real pulse_offset_ns = 0.0;
  longint pulse_cycle = 0;

  // load wakes and FMA micro-ops from the first cycle out of a core reset
  int exit_wakes = 0;
  int exit_fma_port = PORT_FMA0;
  bit exit_fma_blocker = 1'b0;

  // Field probes from the first cycle out of a core reset. A load wake of cycle t appears on wake_ in t+4 with
  // spec_disable 0 and in t+6 with 1, and a lone FMA micro-op from slot 1 binds to FMA0 with fma_bind 0 and to
  // FMA1 with 1, because both FMA ports are empty when it binds.
  typedef struct {
    int index;
    int channel;
    longint cycle;
  } wake_probe_t;

  typedef struct {
    int id;
    longint cycle;
  } bind_probe_t;

  bit probe_armed = 1'b0;
  int probe_length = 0;
  int probe_channel = 0;
  bit [1:0] probe_final = '0;
  int probe_offset [2] = '{0, 0};
  bit probe_steady [2] = '{0, 0};
  string probe_context = "";
  longint probe_exit = 0;
  longint probe_from [2] = '{0, 0};
  bit probe_settled [2] = '{0, 0};
  longint probe_first_final [2] = '{-1, -1};
  longint spec_blind_until = 0;
  longint bind_blind_until = 0;
  wake_probe_t wake_probes [$];
  bind_probe_t bind_probes [$];
  int fetch_seen_earliest = 0;
  int fetch_seen_latest = -1;

  // sub-cycle core reset pulses, and the ring_clk edges that the reset sweeps are placed against
  bit rst_pulse_next = 1'b0;
  real ring_rise_ns = 0.0;
  real ring_update_ns = 0.0;

  // Tags

  function automatic int tag_index(logic [1:0] kind, logic [TAG_BITS-1:0] tag);
    if (kind == KIND_PREDICATE) return kind_base[1] + int'(tag[PRED_TAG_BITS-1:0]);
    if (kind == KIND_LENGTH) return kind_base[2] + int'(tag[VL_TAG_BITS-1:0]);
    return int'(tag);
  endfunction

  function automatic logic [TAG_BITS-1:0] index_tag(int index);
    if (index >= kind_base[2]) return TAG_BITS'(index - kind_base[2]);
    if (index >= kind_base[1]) return TAG_BITS'(index - kind_base[1]);
    return TAG_BITS'(index);
  endfunction

  function automatic int kind_of_index(int index);
    if (index >= kind_base[2]) return 2;
    if (index >= kind_base[1]) return 1;
    return 0;
  endfunction

  function automatic void rename_reset();
    for (int k = 0; k < 3; k++) begin
      recent[k].delete();
      free_count[k] = kind_size[k];
    end
    for (int x = 0; x < TAG_SPACE; x++) begin
      tag_live[x] = 0;
      tag_final[x] = 0;
      tag_ready_from[x] = -1;
      tag_final_cycle[x] = 0;
      tag_refs[x] = 0;
      tag_loads[x] = 0;
    end
    // architectural registers start ready
    for (int k = 0; k < 3; k++) begin
      for (int n = 0; n < kind_reserve[k]; n++) begin
        int x;
        x = kind_base[k] + int'((n * 37 + 5) % kind_size[k]);
        if (tag_live[x]) continue;
        tag_live[x] = 1;
        tag_final[x] = 1;
        tag_ready_from[x] = 0;
        free_count[k]--;
      end
    end
    rename_credits = 0;
    credits_arriving = 0;
    sent.delete();
    loads.delete();
    cancel_plan.delete();
    issue_checks.delete();
    claim_serial.delete();
    claim_dest.delete();
    inflight = 0;
    credits_received = 0;
    issued_epoch = 0;
  endfunction

  // A free physical tag of one kind, or -1
  function automatic int allocate_tag(int kind);
    int start;
    int x;
    if (free_count[kind] == 0) return -1;
    start = random_range(0, kind_size[kind] - 1);
    for (int n = 0; n < kind_size[kind]; n++) begin
      x = kind_base[kind] + (start + n) % kind_size[kind];
      if (!tag_live[x]) begin
        tag_live[x] = 1;
        tag_final[x] = 0;
        tag_ready_from[x] = -1;
        tag_refs[x] = 0;
        tag_loads[x] = 0;
        free_count[kind]--;
        recent[kind].push_back(x);
        if (recent[kind].size() > 12) void'(recent[kind].pop_front());
        return x;
      end
    end
    return -1;
  endfunction

  // Tags go back to the free list once final, unreferenced and out of the history window
  function automatic void release_tags();
    for (int k = 0; k < 3; k++) begin
      int start;
      if (free_count[k] >= kind_size[k] / 4) continue;
      start = random_range(0, kind_size[k] - 1);
      for (int n = 0; n < kind_size[k]; n++) begin
        int x;
        bit is_recent;
        x = kind_base[k] + (start + n) % kind_size[k];
        if (!tag_live[x] || !tag_final[x] || tag_refs[x] != 0 || tag_loads[x] != 0) continue;
        if (cycle < tag_final_cycle[x] + 12) continue;
        is_recent = 0;
        foreach (recent[k][r]) begin
          if (recent[k][r] == x) is_recent = 1;
        end
        if (is_recent) continue;
        tag_live[x] = 0;
        free_count[k]++;
        break;
      end
    end
  endfunction

  // Gives a tag whose last wake has left wake_ to a new producer
  function automatic void reuse_tag(int x);
    if (!tag_live[x] || !tag_final[x] || tag_refs[x] != 0 || tag_loads[x] != 0) fail("bench: tag reused while in use");
    tag_final[x] = 0;
    tag_ready_from[x] = -1;
  endfunction

  function automatic int random_live_tag(int kind);
    int start;
    int x;
    start = random_range(0, kind_size[kind] - 1);
    for (int n = 0; n < kind_size[kind]; n++) begin
      x = kind_base[kind] + (start + n) % kind_size[kind];
      if (tag_live[x]) return x;
    end
    return -1;
  endfunction

  // A ready tag that the tests keep for themselves
  function automatic int pinned_ready_tag(int kind);
    for (int x = kind_base[kind]; x < kind_base[kind] + kind_size[kind]; x++) begin
      if (tag_live[x] && tag_final[x] && tag_ready_from[x] >= 0 && tag_ready_from[x] <= cycle) begin
        tag_refs[x]++;
        return x;
      end
    end
    fail("bench: no ready tag");
    return 0;
  endfunction

  function automatic int pick_source(int kind);
    if (recent[kind].size() != 0 && chance(dependence_percent)) begin
      return recent[kind][random_range(0, recent[kind].size() - 1)];
    end
    return random_live_tag(kind);
  endfunction

  function automatic bit sensitive_ok();
    return quiet_requests == 0 && cycle >= sensitive_block_until && !config_pending;
  endfunction

  // Micro-ops

  function automatic uop_t blank_uop();
    uop_t uop;
    uop.payload = '0;
    uop.dest_valid = 0;
    uop.dest_kind = '0;
    uop.dest_tag = '0;
    for (int s = 0; s < SOURCES; s++) begin
      uop.source_valid[s] = 0;
      uop.source_ready[s] = 0;
      uop.source_tag[s] = '0;
    end
    uop.latency = 1;
    uop.occupancy = 0;
    uop.op_class = CLASS_INTEGER;
    return uop;
  endfunction

  function automatic void set_source(ref uop_t uop, input int source, input int index);
    uop.source_valid[source] = 1;
    uop.source_tag[source] = index_tag(index);
  endfunction

  function automatic void set_dest(ref uop_t uop, input int index);
    uop.dest_valid = 1;
    uop.dest_kind = 2'(kind_of_index(index));
    uop.dest_tag = index_tag(index);
  endfunction

  function automatic bit random_uop(output uop_t uop);
    int roll;
    int kind;
    int x;
    uop = blank_uop();
    roll = random_range(0, weight_fma + weight_permute + weight_integer - 1);
    if (roll < weight_fma) uop.op_class = CLASS_FMA;
    else if (roll < weight_fma + weight_permute) uop.op_class = CLASS_PERMUTE;
    else uop.op_class = CLASS_INTEGER;
    if (uop.op_class == CLASS_FMA && !sensitive_ok()) uop.op_class = chance(50) ? CLASS_PERMUTE : CLASS_INTEGER;

    case (uop.op_class)
      CLASS_FMA: uop.latency = chance(long_latency_percent) ? 4 : random_range(2, 3);
      CLASS_PERMUTE: uop.latency = random_range(1, 3);
      default: uop.latency = chance(70) ? 1 : 2;
    endcase
    if (chance_permille(unpipelined_permille)) uop.occupancy = random_range(1, occupancy_max);
    if (chance_permille(20)) uop.latency = random_range(1, 4);

    for (int s = 0; s < SEG_SOURCES; s++) begin
      if (!chance(seg_percent[s])) continue;
      x = pick_source(0);
      if (x >= 0) set_source(uop, s, x);
    end
    if (chance(pred_percent)) begin
      x = pick_source(1);
      if (x >= 0) set_source(uop, SOURCE_PRED, x);
    end
    if (chance(vl_percent)) begin
      x = pick_source(2);
      if (x >= 0) set_source(uop, SOURCE_VL, x);
    end

    if (chance(dest_percent)) begin
      kind = 0;
      if (uop.op_class == CLASS_INTEGER) kind = chance(20) ? 1 : (chance(12) ? 2 : 0);
      else if (uop.op_class == CLASS_PERMUTE) kind = chance(15) ? 1 : (chance(3) ? 2 : 0);
      else if (chance(2)) kind = 2;
      x = allocate_tag(kind);
      if (x >= 0) set_dest(uop, x);
    end
    return 1;
  endfunction

  function automatic bit source_ready_now(logic [1:0] kind, logic [TAG_BITS-1:0] tag);
    int x;
    x = tag_index(kind, tag);
    return tag_ready_from[x] >= 0 && cycle >= tag_ready_from[x];
  endfunction

  // Rename's own view when the micro-op leaves: ready bits, tags and the payload serial
  function automatic logic [UOP_BITS-1:0] send_uop(uop_t uop, int id);
    bit all_ready;
    sent_t record;
    all_ready = 1;
    uop.payload = {random32(), random32()};
    uop.payload[23:0] = 24'(id);
    for (int s = 0; s < SOURCES; s++) begin
      if (!uop.source_valid[s]) begin
        uop.source_ready[s] = 0;
        uop.source_tag[s] = '0;
        continue;
      end
      uop.source_ready[s] = source_ready_now(source_kind(s), uop.source_tag[s]);
      tag_refs[tag_index(source_kind(s), uop.source_tag[s])]++;
      if (!uop.source_ready[s]) all_ready = 0;
    end
    if (!uop.dest_valid) begin
      uop.dest_kind = '0;
      uop.dest_tag = '0;
    end
    record.dispatch_cycle = cycle;
    record.uop = uop;
    record.all_ready = all_ready;
    sent[id] = record;
    dispatched_total++;
    if (window_open) window_dispatched++;
    inflight++;
    return uop_encode(uop);
  endfunction

  // Directed traffic

  function automatic int queue_uop(uop_t uop, longint not_before, int slot, bit exact);
    directed_t item;
    item.uop = uop;
    item.not_before = not_before;
    item.slot = slot;
    item.exact = exact;
    item.id = serial++;
    directed.push_back(item);
    return item.id;
  endfunction

  function automatic void queue_load(int index, longint due, int channel, bit miss, int refill_delay, int refill_channel);
    load_t load;
    load.index = index;
    load.due = due;
    load.channel = channel;
    load.exact = channel >= 0;
    load.miss = miss;
    load.refill_delay = refill_delay;
    load.refill_channel = refill_channel;
    loads.push_back(load);
    tag_loads[index]++;
  endfunction

  // a port of -1 accepts any port
  function automatic void expect_issue(int id, longint at, int port);
    issue_check_t check;
    check.id = id;
    check.cycle = at;
    check.port = port;
    issue_checks.push_back(check);
  endfunction

  function automatic void expect_order(int first, int second, int distance);
    order_check_t check;
    check.first = first;
    check.second = second;
    check.distance = distance;
    order_checks.push_back(check);
  endfunction

  // Load wakes on channel 0 every third cycle from the first cycle out of reset, never cancelled, and a lone FMA
  // micro-op from slot 1 every fourth cycle from the third. The blocker is an FMA micro-op from slot 0 that waits
  // on FMA0 for the last wake, so that the lone ones go to FMA1 under either binding mode.
  function automatic void queue_exit_traffic();
    int load_tag;
    load_tag = -1;
    for (int n = 0; n < exit_wakes; n++) begin
      load_tag = new_tag(0);
      queue_load(load_tag, cycle + 3 * n, 0, 0, 0, -1);
    end
    for (int n = 0; 4 * n + 14 < 3 * exit_wakes; n++) begin
      int id;
      id = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, -1, -1), cycle + 2 + 4 * n, 1, 1);
      expect_issue(id, cycle + 2 + 4 * n + ISSUE_LATENCY, exit_fma_port);
    end
    if (exit_fma_blocker) void'(queue_uop(make_uop(CLASS_FMA, 4, 0, -1, load_tag, -1), cycle + 2, 0, 1));
    exit_wakes = 0;
  endfunction

  // Probe traffic from the first cycle out of reset. Until a field's deadline the model runs on the reset value
  // while the core may already hold the ring's, so the outputs that show the field are left to the probes until
  // the last probe from before the deadline has left.
  function automatic void start_probes();
    probe_exit = cycle;
    wake_probes.delete();
    bind_probes.delete();
    for (int f = 0; f < 2; f++) begin
      probe_from[f] = cycle + probe_offset[f];
      probe_settled[f] = 0;
      probe_first_final[f] = -1;
    end
    spec_blind_until = probe_offset[RING_SPEC_DISABLE] > 0 ? probe_from[RING_SPEC_DISABLE] + 6 : 0;
    bind_blind_until = probe_offset[RING_FMA_BIND] > 0 ? probe_from[RING_FMA_BIND] + ISSUE_LATENCY : 0;

    for (int t = 0; t < probe_length; t += 3) begin
      wake_probe_t probe;
      probe.index = new_tag(0);
      probe.channel = probe_channel;
      probe.cycle = cycle + t;
      queue_load(probe.index, probe.cycle, probe.channel, 0, 0, -1);
      wake_probes.push_back(probe);
    end
    for (int t = 2; t < probe_length; t += 4) begin
      bind_probe_t probe;
      int port;
      probe.cycle = cycle + t;
      probe.id = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, -1, -1), probe.cycle, 1, 1);
      port = probe_final[RING_FMA_BIND] ? PORT_FMA1 : PORT_FMA0;
      expect_issue(probe.id, probe.cycle + ISSUE_LATENCY, probe.cycle + 1 >= probe_from[RING_FMA_BIND] ? port : -1);
      bind_probes.push_back(probe);
    end
  endfunction

  function automatic void note_probe(int field, bit value, longint at, string what);
    string name;
    name = field == RING_SPEC_DISABLE ? "spec_disable" : "fma_bind";
    if (at >= probe_from[field] && value != probe_final[field])
      fail($sformatf("%s of cycle R+%0d shows %s %b, but the core must use the ring's fields %b from R+%0d (R is cycle %0d, %s)",
                     what, at - probe_exit, name, value, probe_final, probe_from[field] - probe_exit, probe_exit,
                     probe_context));
    if (probe_steady[field] && probe_settled[field] && value != probe_final[field])
      fail($sformatf("%s of cycle R+%0d shows %s %b after the core had taken %b (R is cycle %0d, %s)", what,
                     at - probe_exit, name, value, probe_final[field], probe_exit, probe_context));
    if (value == probe_final[field]) begin
      probe_settled[field] = 1;
      if (probe_first_final[field] < 0) probe_first_final[field] = at - probe_exit;
    end
  endfunction

  function automatic void watch_probes();
    bit explained [LOAD_CHANNELS];
    for (int c = 0; c < LOAD_CHANNELS; c++) explained[c] = 0;
    for (int n = 0; n < wake_probes.size(); n++) begin
      int i;
      bit shown;
      i = PORTS + wake_probes[n].channel;
      shown = wake_valid[i] === 1'b1 &&
              tag_index(wake_kind[2 * i +: 2], wake_tag[TAG_BITS * i +: TAG_BITS]) == wake_probes[n].index;
      if (cycle == wake_probes[n].cycle + 6 && !shown)
        fail($sformatf("load wake of cycle R+%0d on channel %0d is not on wake_ 4 or 6 cycles later (R is cycle %0d, %s)",
                       wake_probes[n].cycle - probe_exit, wake_probes[n].channel, probe_exit, probe_context));
      if (!shown) continue;
      if (cycle != wake_probes[n].cycle + 4 && cycle != wake_probes[n].cycle + 6) continue;
      explained[wake_probes[n].channel] = 1;
      note_probe(RING_SPEC_DISABLE, cycle == wake_probes[n].cycle + 6, wake_probes[n].cycle, "load wake");
      wake_probes.delete(n);
      n--;
    end
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      if (cycle < spec_blind_until && wake_valid[PORTS + c] === 1'b1 && !explained[c])
        fail($sformatf("wake %0d shows a load wake that no probe sent", PORTS + c));
    end

    for (int n = 0; n < bind_probes.size(); n++) begin
      int port;
      if (!issue_port_of.exists(bind_probes[n].id)) continue;
      port = issue_port_of[bind_probes[n].id];
      if (port != PORT_FMA0 && port != PORT_FMA1) fail($sformatf("FMA micro-op %0d left on port %0d", bind_probes[n].id, port));
      note_probe(RING_FMA_BIND, port == PORT_FMA1, bind_probes[n].cycle + 1, "FMA binding");
      bind_probes.delete(n);
      n--;
    end
  endfunction

  // Output comparison

  function automatic void compare_outputs();
    core_outputs_t expected;
    expected = model.out;
    if (credit_count !== expected.credit_count)
      fail($sformatf("credit_count is %0d, the model returns %0d", credit_count, expected.credit_count));
    for (int p = 0; p < PORTS; p++) begin
      if (p <= PORT_FMA1 && cycle < bind_blind_until) continue;
      if (issue_valid[p] !== expected.issue_valid[p]) begin
        fail($sformatf("issue_valid[%0d] is %b, the model expects %b (model payload %h)", p, issue_valid[p],
                       expected.issue_valid[p], expected.issue_payload[PAYLOAD_BITS * p +: PAYLOAD_BITS]));
      end
      if (!expected.issue_valid[p]) continue;
      if (issue_payload[PAYLOAD_BITS * p +: PAYLOAD_BITS] !== expected.issue_payload[PAYLOAD_BITS * p +: PAYLOAD_BITS])
        fail($sformatf("issue_payload port %0d is %h, expected %h", p, issue_payload[PAYLOAD_BITS * p +: PAYLOAD_BITS],
                       expected.issue_payload[PAYLOAD_BITS * p +: PAYLOAD_BITS]));
      if (issue_seg_valid[SEG_SOURCES * p +: SEG_SOURCES] !== expected.issue_seg_valid[SEG_SOURCES * p +: SEG_SOURCES] ||
          issue_seg_tag[TAG_BITS * SEG_SOURCES * p +: TAG_BITS * SEG_SOURCES] !==
          expected.issue_seg_tag[TAG_BITS * SEG_SOURCES * p +: TAG_BITS * SEG_SOURCES])
        fail($sformatf("segment sources on port %0d are %b %h, expected %b %h", p,
                       issue_seg_valid[SEG_SOURCES * p +: SEG_SOURCES],
                       issue_seg_tag[TAG_BITS * SEG_SOURCES * p +: TAG_BITS * SEG_SOURCES],
                       expected.issue_seg_valid[SEG_SOURCES * p +: SEG_SOURCES],
                       expected.issue_seg_tag[TAG_BITS * SEG_SOURCES * p +: TAG_BITS * SEG_SOURCES]));
      if (issue_pred_valid[p] !== expected.issue_pred_valid[p] ||
          issue_pred_tag[PRED_TAG_BITS * p +: PRED_TAG_BITS] !== expected.issue_pred_tag[PRED_TAG_BITS * p +: PRED_TAG_BITS])
        fail($sformatf("predicate source on port %0d is %b %h, expected %b %h", p, issue_pred_valid[p],
                       issue_pred_tag[PRED_TAG_BITS * p +: PRED_TAG_BITS], expected.issue_pred_valid[p],
                       expected.issue_pred_tag[PRED_TAG_BITS * p +: PRED_TAG_BITS]));
      if (issue_vl_valid[p] !== expected.issue_vl_valid[p] ||
          issue_vl_tag[VL_TAG_BITS * p +: VL_TAG_BITS] !== expected.issue_vl_tag[VL_TAG_BITS * p +: VL_TAG_BITS])
        fail($sformatf("length source on port %0d is %b %h, expected %b %h", p, issue_vl_valid[p],
                       issue_vl_tag[VL_TAG_BITS * p +: VL_TAG_BITS], expected.issue_vl_valid[p],
                       expected.issue_vl_tag[VL_TAG_BITS * p +: VL_TAG_BITS]));
      if (issue_dest_valid[p] !== expected.issue_dest_valid[p] ||
          issue_dest_kind[2 * p +: 2] !== expected.issue_dest_kind[2 * p +: 2] ||
          issue_dest_tag[TAG_BITS * p +: TAG_BITS] !== expected.issue_dest_tag[TAG_BITS * p +: TAG_BITS])
        fail($sformatf("destination on port %0d is %b %0d %h, expected %b %0d %h", p, issue_dest_valid[p],
                       issue_dest_kind[2 * p +: 2], issue_dest_tag[TAG_BITS * p +: TAG_BITS], expected.issue_dest_valid[p],
                       expected.issue_dest_kind[2 * p +: 2], expected.issue_dest_tag[TAG_BITS * p +: TAG_BITS]));
    end
    for (int i = 0; i < BROADCASTS; i++) begin
      if (i >= PORTS && cycle < spec_blind_until) continue;
      if (wake_valid[i] !== expected.wake_valid[i])
        fail($sformatf("wake_valid[%0d] is %b, the model expects %b (kind %0d tag %h)", i, wake_valid[i],
                       expected.wake_valid[i], expected.wake_kind[2 * i +: 2], expected.wake_tag[TAG_BITS * i +: TAG_BITS]));
      if (!expected.wake_valid[i]) continue;
      if (wake_kind[2 * i +: 2] !== expected.wake_kind[2 * i +: 2] ||
          wake_tag[TAG_BITS * i +: TAG_BITS] !== expected.wake_tag[TAG_BITS * i +: TAG_BITS])
        fail($sformatf("wake %0d is kind %0d tag %h, expected kind %0d tag %h", i, wake_kind[2 * i +: 2],
                       wake_tag[TAG_BITS * i +: TAG_BITS], expected.wake_kind[2 * i +: 2],
                       expected.wake_tag[TAG_BITS * i +: TAG_BITS]));
    end
  endfunction

  // Checks on the DUT outputs alone

  function automatic void observe_outputs();
    if (cycle < 2) return;
    if (credit_count > 3'(CREDIT_LIMIT)) fail("credit_count above 7");
    if (core_in_reset && credit_count !== 3'd0) fail("credit_count during reset");

    // issued micro-ops
    for (int p = 0; p < PORTS; p++) begin
      int id;
      longint key;
      longint broadcast_cycle;
      sent_t record;
      if (issue_valid[p] !== 1'b1) continue;
      if (core_in_reset) fail($sformatf("issue on port %0d during reset", p));
      id = int'(issue_payload[PAYLOAD_BITS * p +: 24]);
      if (!sent.exists(id)) begin
        fail($sformatf("port %0d issues payload %h, which was never dispatched or left before", p,
                       issue_payload[PAYLOAD_BITS * p +: PAYLOAD_BITS]));
        continue;
      end
      record = sent[id];
      sent.delete(id);
      issue_cycle_of[id] = cycle;
      issue_port_of[id] = p;
      issued_epoch++;
      issued_total++;
      inflight--;
      last_progress = cycle;
      if (window_open) window_issues++;
      for (int s = 0; s < SOURCES; s++) begin
        if (record.uop.source_valid[s]) tag_refs[tag_index(source_kind(s), record.uop.source_tag[s])]--;
      end
      if (cycle - record.dispatch_cycle < ISSUE_LATENCY)
        fail($sformatf("micro-op %0d left %0d cycles after dispatch", id, cycle - record.dispatch_cycle));
      if (model.uncontended(record.uop.payload) && cycle - record.dispatch_cycle != ISSUE_LATENCY)
        fail($sformatf("uncontended micro-op %0d left %0d cycles after dispatch", id, cycle - record.dispatch_cycle));
      if (cycle - record.dispatch_cycle > wait_limit)
        fail($sformatf("micro-op %0d waited %0d cycles", id, cycle - record.dispatch_cycle));

      // one broadcast per port and cycle
      broadcast_cycle = record.uop.occupancy != 0 ? cycle + record.uop.occupancy : cycle + record.uop.latency - 1;
      key = broadcast_cycle * PORTS + p;
      if (claim_serial.exists(key))
        fail($sformatf("micro-ops %0d and %0d both broadcast on port %0d in cycle %0d", claim_serial[key], id, p,
                       broadcast_cycle));
      claim_serial[key] = id;
      claim_dest[key] = record.uop.dest_valid;
    end

    // credits returned up to the last cycle against entries and frees, which show as issues two cycles later
    if (credits_received > longint'(ENTRIES) + issued_epoch)
      fail($sformatf("%0d credits returned against %0d entries and %0d micro-ops issued", credits_received,
                     ENTRIES, issued_epoch));

    // wake exports feed rename's ready table
    for (int i = 0; i < BROADCASTS; i++) begin
      int x;
      longint key;
      if (wake_valid[i] !== 1'b1) continue;
      if (core_in_reset) fail($sformatf("wake %0d during reset", i));
      x = tag_index(wake_kind[2 * i +: 2], wake_tag[TAG_BITS * i +: TAG_BITS]);
      if (i < PORTS) begin
        key = cycle * PORTS + i;
        if (!claim_serial.exists(key) || !claim_dest[key])
          fail($sformatf("wake %0d in a cycle that no issued micro-op broadcasts in", i));
      end
      if (!tag_live[x] || tag_final[x]) fail($sformatf("second final wake or a wake of a free tag (kind %0d tag %h)",
                                                        wake_kind[2 * i +: 2], wake_tag[TAG_BITS * i +: TAG_BITS]));
      tag_final[x] = 1;
      tag_final_cycle[x] = cycle;
      tag_ready_from[x] = cycle + turnaround;
    end
    for (int p = 0; p < PORTS; p++) begin
      longint key;
      key = cycle * PORTS + p;
      if (claim_serial.exists(key)) begin
        claim_serial.delete(key);
        claim_dest.delete(key);
      end
    end

    // dependent micro-ops that must leave a set distance after their producer
    for (int n = order_checks.size() - 1; n >= 0; n--) begin
      if (!issue_cycle_of.exists(order_checks[n].first) || !issue_cycle_of.exists(order_checks[n].second)) continue;
      if (issue_cycle_of[order_checks[n].second] - issue_cycle_of[order_checks[n].first] != order_checks[n].distance)
        fail($sformatf("micro-op %0d left in cycle %0d, %0d cycles after micro-op %0d, not %0d", order_checks[n].second,
                       issue_cycle_of[order_checks[n].second],
                       issue_cycle_of[order_checks[n].second] - issue_cycle_of[order_checks[n].first],
                       order_checks[n].first, order_checks[n].distance));
      order_checks.delete(n);
    end

    // directed micro-ops that must leave in a set cycle and on a set port
    for (int n = issue_checks.size() - 1; n >= 0; n--) begin
      int id;
      id = issue_checks[n].id;
      if (issue_cycle_of.exists(id)) begin
        if (issue_cycle_of[id] != issue_checks[n].cycle || (issue_checks[n].port >= 0 && issue_port_of[id] != issue_checks[n].port))
          fail($sformatf("micro-op %0d left in cycle %0d on port %0d, expected in cycle %0d on port %0d", id,
                         issue_cycle_of[id], issue_port_of[id], issue_checks[n].cycle, issue_checks[n].port));
        issue_checks.delete(n);
      end
      else if (cycle >= issue_checks[n].cycle) begin
        fail($sformatf("micro-op %0d did not leave in cycle %0d", id, issue_checks[n].cycle));
      end
    end
    check_age_order();
  endfunction

  // Entry placement

  function automatic int group_of(int index);
    return index * ENTRY_GROUPS / ENTRIES;
  endfunction

  function automatic int id_of(iq_entry entry);
    return int'(entry.uop.payload[23:0]);
  endfunction

  function automatic void clear_placement();
    for (int i = 0; i < ENTRIES; i++) begin
      occupant[i].id = -1;
      last_freed[i].valid = 0;
    end
    entry_of.delete();
    predecessor_of.delete();
    free_pick[0] = 0;
    free_pick[1] = ENTRIES - 1;
  endfunction

  // Follows the model's entries after its step: new ones take this cycle's picks, and the next picks skip
  // both the entries valid in this cycle and those allocated in it
  function automatic void track_entries();
    bit present [ENTRIES];
    bit taken [ENTRIES];
    for (int i = 0; i < ENTRIES; i++) present[i] = 0;
    foreach (model.entries[n]) begin
      int id;
      id = id_of(model.entries[n]);
      if (!entry_of.exists(id)) begin
        int index;
        index = free_pick[model.entries[n].bank];
        if (occupant[index].id >= 0) fail($sformatf("bench: micro-op %0d placed on entry %0d, which holds %0d", id, index,
                                                    occupant[index].id));
        occupant[index].id = id;
        occupant[index].age = model.entries[n].age;
        occupant[index].port = model.entries[n].port;
        entry_of[id] = index;
        predecessor_of[id] = last_freed[index];
        if (sweep_watch) count_allocation(model.entries[n], index);
      end
      present[entry_of[id]] = 1;
    end

    for (int i = 0; i < ENTRIES; i++) begin
      taken[i] = occupant[i].id >= 0;
      if (taken[i] && !present[i]) begin
        last_freed[i].valid = 1;
        last_freed[i].freed_cycle = cycle;
        last_freed[i].age = occupant[i].age;
        last_freed[i].port = occupant[i].port;
        entry_of.delete(occupant[i].id);
        predecessor_of.delete(occupant[i].id);
        occupant[i].id = -1;
      end
    end

    free_pick[0] = 0;
    free_pick[1] = ENTRIES - 1;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!taken[i]) free_pick[0] = i;
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (!taken[i]) free_pick[1] = i;
    end
  endfunction

  // An older valid entry of one of the ports strictly between two entries
  function automatic bit older_between(iq_entry first, iq_entry second, int port_a, int port_b);
    int low;
    int high;
    low = entry_of[id_of(first)] < entry_of[id_of(second)] ? entry_of[id_of(first)] : entry_of[id_of(second)];
    high = entry_of[id_of(first)] < entry_of[id_of(second)] ? entry_of[id_of(second)] : entry_of[id_of(first)];
    for (int i = low + 1; i < high; i++) begin
      if (occupant[i].id >= 0 && (occupant[i].port == port_a || occupant[i].port == port_b) &&
          occupant[i].age < first.age)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit first_meeting(iq_entry older, iq_entry younger);
    longint key;
    key = (longint'(id_of(older)) << 24) | longint'(id_of(younger));
    if (age_case_seen.exists(key)) return 0;
    age_case_seen[key] = 1;
    return 1;
  endfunction

  // Counts the age-order cases among the model's unmasked requests of this cycle, before its step
  function automatic void watch_age_order();
    bit [MASK_BITS-1:0] cancel_bits;
    iq_entry requests [PORTS][$];
    cancel_bits = '0;
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      if (model.cancel_reg[c] && model.load_valid[c][3] && model.load_spec[c][3]) cancel_bits |= load_bit(c, model.cycle - 2);
    end
    foreach (model.entries[n]) begin
      iq_entry entry;
      entry = model.entries[n];
      if (entry.in_read || !entry.all_ready() || (entry.any_mask() & cancel_bits) != '0 || model.is_masked(entry)) continue;
      requests[entry.port].push_back(entry);
    end

    // same port, oldest first
    for (int p = 0; p < PORTS; p++) begin
      for (int low = 0; low < requests[p].size(); low++) begin
        for (int high = low + 1; high < requests[p].size(); high++) begin
          iq_entry older;
          iq_entry younger;
          int older_index;
          int younger_index;
          predecessor_t previous;
          older = requests[p][low];
          younger = requests[p][high];
          older_index = entry_of[id_of(older)];
          younger_index = entry_of[id_of(younger)];
          previous = predecessor_of[id_of(younger)];
          if (younger.alloc_cycle == older.alloc_cycle) begin
            if (group_of(older_index) != group_of(younger_index) && older_between(older, younger, p, p) &&
                first_meeting(older, younger)) begin
              same_port_pairs[p]++;
              age_checks.push_back('{id_of(older), id_of(younger)});
            end
          end
          else if (previous.valid && previous.freed_cycle >= older.alloc_cycle && first_meeting(older, younger)) begin
            bit stale;
            stale = previous.port == p && previous.age < older.age;
            if (younger_index < older_index) begin
              reuse_below[p]++;
              if (stale) reuse_below_stale[p]++;
            end
            else if (stale) begin
              reuse_above_stale[p]++;
            end
            age_checks.push_back('{id_of(older), id_of(younger)});
          end
        end
      end
    end

    // one FMA micro-op of each slot, bound to the two FMA ports in one cycle
    for (int low = 0; low < requests[PORT_FMA0].size(); low++) begin
      for (int high = 0; high < requests[PORT_FMA1].size(); high++) begin
        iq_entry slot0;
        iq_entry slot1;
        slot0 = requests[PORT_FMA0][low];
        slot1 = requests[PORT_FMA1][high];
        if (slot0.alloc_cycle != slot1.alloc_cycle) continue;
        if (slot0.bank != 0) begin
          slot0 = requests[PORT_FMA1][high];
          slot1 = requests[PORT_FMA0][low];
        end
        if (group_of(entry_of[id_of(slot0)]) != group_of(entry_of[id_of(slot1)]) &&
            older_between(slot0, slot1, PORT_FMA0, PORT_FMA1) && first_meeting(slot0, slot1))
          split_pairs[slot0.port]++;
      end
    end
  endfunction

  // Among requests that met on one port, the older micro-op leaves first
  function automatic void check_age_order();
    for (int n = age_checks.size() - 1; n >= 0; n--) begin
      if (!issue_cycle_of.exists(age_checks[n].younger)) continue;
      if (!issue_cycle_of.exists(age_checks[n].older) ||
          issue_cycle_of[age_checks[n].older] >= issue_cycle_of[age_checks[n].younger])
        fail($sformatf("micro-op %0d left in cycle %0d ahead of the older micro-op %0d, which requested with it",
                       age_checks[n].younger, issue_cycle_of[age_checks[n].younger], age_checks[n].older));
      age_checks.delete(n);
    end
  endfunction

  // A new entry's masks, and a source that waits on a latency-1 producer not yet granted
  function automatic void count_allocation(iq_entry entry, int index);
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < MASK_BITS; b++) begin
        if (entry.mask[s][b]) alloc_mask_cases[index][entry.bank][b]++;
      end
      if (!entry.uop.source_valid[s] || entry.uop.source_ready[s]) continue;
      foreach (model.entries[n]) begin
        iq_entry producer;
        producer = model.entries[n];
        if (producer == entry || producer.in_read || !producer.uop.dest_valid || producer.uop.latency != 1 ||
            producer.uop.occupancy != 0 || !entry_of.exists(id_of(producer)))
          continue;
        if (producer.uop.dest_kind != source_kind(s) || producer.uop.dest_tag != entry.uop.source_tag[s]) continue;
        producer_row_cases[index][entry.bank]++;
        producer_pair_seen[index][entry_of[id_of(producer)]][entry.bank] = 1;
      end
    end
  endfunction

  // Requests of this cycle that the cancel masks, before the model's step
  function automatic void watch_masked_requests();
    bit [MASK_BITS-1:0] cancel_bits;
    cancel_bits = '0;
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      if (model.cancel_reg[c] && model.load_valid[c][3] && model.load_spec[c][3]) cancel_bits |= load_bit(c, model.cycle - 2);
    end
    if (cancel_bits == '0) return;
    foreach (model.entries[n]) begin
      iq_entry entry;
      entry = model.entries[n];
      if (entry.in_read || !entry.all_ready() || !entry_of.exists(id_of(entry))) continue;
      for (int s = 0; s < SOURCES; s++) begin
        for (int b = 0; b < MASK_BITS; b++) begin
          if (entry.mask[s][b] && cancel_bits[b]) masked_request_cases[entry_of[id_of(entry)]][s][b]++;
        end
      end
    end
  endfunction

  function automatic void check_counters();
    longint reads;
    longint writes;
    reads = longint'(fakeregfile_fault_pkg::read_count) - base_reads;
    writes = longint'(fakeregfile_fault_pkg::write_count) - base_writes;
    if (!counters_checked) return;
    if (writes != model.writes)
      fail($sformatf("%0d macro writes against %0d micro-ops allocated", writes, model.writes));
    if (reads < model.reads_unkilled || reads > model.reads_all)
      fail($sformatf("%0d macro reads against %0d micro-ops read unkilled and %0d in all", reads,
                     model.reads_unkilled, model.reads_all));
  endfunction

  function automatic void resume_counters();
    rebase_counters();
    counters_checked = 1;
  endfunction

  function automatic void rebase_counters();
    base_reads = longint'(fakeregfile_fault_pkg::read_count);
    base_writes = longint'(fakeregfile_fault_pkg::write_count);
    model.writes = 0;
    model.reads_unkilled = 0;
    model.reads_all = 0;
  endfunction

  // Load unit

  function automatic void new_load();
    int kind;
    int x;
    kind = chance(85) ? 0 : (chance(70) ? 1 : 2);
    x = allocate_tag(kind);
    if (x >= 0) queue_load(x, cycle + random_range(1, 10), -1, chance(miss_percent), random_range(refill_min, refill_max), -1);
  endfunction

  function automatic void drive_loads(ref core_inputs_t in);
    bit channel_used [LOAD_CHANNELS];
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      longint key;
      channel_used[c] = 0;
      key = cycle * LOAD_CHANNELS + c;
      if (cancel_plan.exists(key)) begin
        in.load_cancel[c] = 1;
        cancel_plan.delete(key);
      end
    end

    // new loads
    if (generate_loads && sensitive_ok()) begin
      if (load_permille_per_uop == 0) begin
        if (chance(load_percent)) new_load();
      end
      else begin
        for (int n = 0; n < uops_generated; n++) begin
          if (chance_permille(load_permille_per_uop)) new_load();
        end
      end
    end
    uops_generated = 0;

    // directed wakes first, then the oldest due ones
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < loads.size(); n++) begin
        int c;
        if (pass == 0 && !(loads[n].exact && loads[n].due <= cycle)) continue;
        if (pass == 1 && (loads[n].exact || loads[n].due > cycle || !sensitive_ok())) continue;
        c = pass == 0 ? loads[n].channel : (channel_used[0] ? 1 : 0);
        if (channel_used[c]) begin
          if (pass == 0) fail("bench: two directed load wakes on one channel");
          continue;
        end
        channel_used[c] = 1;
        in.load_wake_valid[c] = 1;
        in.load_wake_kind[2 * c +: 2] = 2'(kind_of_index(loads[n].index));
        in.load_wake_tag[TAG_BITS * c +: TAG_BITS] = index_tag(loads[n].index);
        if (loads[n].miss) begin
          load_t refill;
          cancel_plan[(cycle + 2) * LOAD_CHANNELS + c] = 1;
          refill = loads[n];
          refill.exact = loads[n].refill_channel >= 0;
          refill.channel = loads[n].refill_channel;
          refill.due = cycle + loads[n].refill_delay;
          refill.miss = chance(8);
          refill.refill_delay = random_range(refill_min, refill_max);
          refill.refill_channel = -1;
          loads.push_back(refill);
        end
        else begin
          tag_loads[loads[n].index]--;
        end
        loads.delete(n);
        n--;
        if (channel_used[0] && channel_used[1]) break;
      end
    end
  endfunction

  // Rename: directed micro-ops first, then generated ones, one credit each

  function automatic void drive_dispatch(ref core_inputs_t in);
    int budget;
    bit slot_used [SLOTS];
    budget = rename_credits;
    slot_used[0] = 0;
    slot_used[1] = 0;
    for (int n = 0; n < directed.size(); n++) begin
      int b;
      if (directed[n].not_before > cycle) continue;
      if (directed[n].slot >= 0) b = slot_used[directed[n].slot] ? -1 : directed[n].slot;
      else b = !slot_used[0] ? 0 : (!slot_used[1] ? 1 : -1);
      if (b < 0 || budget == 0) begin
        if (directed[n].exact) fail("bench: a directed micro-op missed its cycle");
        continue;
      end
      slot_used[b] = 1;
      budget--;
      in.dispatch_valid[b] = 1;
      in.dispatch_uop[UOP_BITS * b +: UOP_BITS] = send_uop(directed[n].uop, directed[n].id);
      directed.delete(n);
      n--;
    end
    if (generate_uops) begin
      for (int b = 0; b < SLOTS; b++) begin
        uop_t uop;
        if (slot_used[b] || budget == 0 || !chance(dispatch_percent)) continue;
        void'(random_uop(uop));
        slot_used[b] = 1;
        budget--;
        uops_generated++;
        in.dispatch_valid[b] = 1;
        in.dispatch_uop[UOP_BITS * b +: UOP_BITS] = send_uop(uop, serial++);
      end
    end
    if (window_open && (slot_used[0] + slot_used[1]) < 2) window_stalls++;
    rename_credits = budget;
  endfunction

  function automatic void drive_junk(ref core_inputs_t in);
    logic [SLOTS*UOP_BITS-1:0] bits;
    for (int w = 0; w < SLOTS * UOP_BITS; w += 32) begin
      int unsigned word;
      word = random32();
      for (int k = 0; k < 32 && w + k < SLOTS * UOP_BITS; k++) bits[w + k] = word[k];
    end
    in.dispatch_valid = junk_dispatch_all ? '1 : 2'(random32());
    in.dispatch_uop = bits;
    in.credit_ready = random32() % 2 == 0;
    in.load_wake_valid = 2'(random32());
    in.load_wake_kind = {1'b0, 1'(random32()), 1'b0, 1'(random32())};
    in.load_wake_tag = 16'(random32());
    in.load_cancel = 2'(random32());
  endfunction

  function automatic string uop_text(uop_t uop);
    string text;
    text = $sformatf("#%0d c%0d L%0d O%0d", int'(uop.payload[23:0]), uop.op_class, uop.latency, uop.occupancy);
    if (uop.dest_valid) text = {text, $sformatf(" d%0d:%h", uop.dest_kind, uop.dest_tag)};
    for (int s = 0; s < SOURCES; s++) begin
      if (uop.source_valid[s]) text = {text, $sformatf(" s%0d:%h%s", s, uop.source_tag[s], uop.source_ready[s] ? "r" : "")};
    end
    return text;
  endfunction

  function automatic void trace_cycle(core_inputs_t in);
    string text;
    text = $sformatf("%0d:%s cr%0d/%0d", cycle, core_in_reset ? " R" : "", credit_count, rename_credits);
    for (int b = 0; b < SLOTS; b++) begin
      if (in.dispatch_valid[b] && !core_in_reset) text = {text, " D", $sformatf("%0d[", b), uop_text(uop_decode(in.dispatch_uop[UOP_BITS * b +: UOP_BITS])), "]"};
    end
    for (int c = 0; c < LOAD_CHANNELS; c++) begin
      if (in.load_wake_valid[c]) text = {text, $sformatf(" LW%0d:%0d:%h", c, in.load_wake_kind[2 * c +: 2], in.load_wake_tag[TAG_BITS * c +: TAG_BITS])};
      if (in.load_cancel[c]) text = {text, $sformatf(" LC%0d", c)};
    end
    for (int p = 0; p < PORTS; p++) begin
      if (issue_valid[p] === 1'b1) text = {text, $sformatf(" I%0d#%0d", p, int'(issue_payload[PAYLOAD_BITS * p +: 24]))};
      if (model.out.issue_valid[p]) text = {text, $sformatf(" M%0d#%0d", p, int'(model.out.issue_payload[PAYLOAD_BITS * p +: 24]))};
    end
    for (int i = 0; i < BROADCASTS; i++) begin
      if (wake_valid[i] === 1'b1) text = {text, $sformatf(" W%0d:%0d:%h", i, wake_kind[2 * i +: 2], wake_tag[TAG_BITS * i +: TAG_BITS])};
    end
    $display("%s", text);
  endfunction

  // One core cycle: compare, observe, drive and step the model

  function automatic void core_tick();
    core_inputs_t in;
    bit rst_now;
    bit in_reset_now;
    bit held;
    bit pulse_now;

    // leaving a BIST hold shows as the first credit
    if (bist_hold && bist_release_expected && !core_in_reset && credit_count !== 3'd0 && model.out.credit_count == 0) begin
      if (cycle < bist_start_cycle + BIST_MIN_CYCLES)
        fail($sformatf("credits %0d cycles after the BIST start", cycle - bist_start_cycle));
      model.release_bist_hold(credit_ready_last);
      bist_hold = 0;
      bist_release_expected = 0;
      bist_release_cycle = cycle;
    end

    if (cycle >= 2) compare_outputs();
    observe_outputs();
    if (wake_probes.size() != 0 || bind_probes.size() != 0 || cycle < spec_blind_until) watch_probes();
    // accesses of the cycle in which the reset was asserted may still have been made
    if (rebase_next) rebase_counters();
    rebase_next = 0;
    check_counters();

    // reset requests take effect from this cycle, asynchronously
    rst_now = !rst_request;
    pulse_now = rst_pulse_next;
    rst_pulse_next = 0;
    in_reset_now = test_mode ? !rst_now : !rst_now || !rst_driven_last || pulse_now || !model.sync_second;
    held = in_reset_now || bist_hold;

    // rename has its own synchronizer, which may resolve a cycle later
    if (in_reset_now) begin
      rename_in_reset = 1;
      rename_extra = rename_sync_delay;
    end
    else if (rename_extra > 0) begin
      rename_in_reset = 1;
      rename_extra--;
    end
    else begin
      rename_in_reset = 0;
    end

    in.rst_n = rst_now;
    in.rst_n_low = !rst_now || !rst_driven_last || pulse_now;
    in.test_mode = test_mode;
    in.bist_hold = bist_hold;
    in.dispatch_valid = '0;
    in.dispatch_uop = '0;
    in.credit_ready = 0;
    in.load_wake_valid = '0;
    in.load_wake_kind = '0;
    in.load_wake_tag = '0;
    in.load_cancel = '0;

    if (in_reset_now) begin
      if (!core_in_reset_last || reset_cycles == 0) begin
        rename_reset();
        directed.delete();
        core_spec_disable = 0;
        core_fma_bind = 0;
        config_pending = 0;
        wake_probes.delete();
        bind_probes.delete();
      end
      reset_cycles++;
      if (reset_cycles == 1) rebase_next = 1;
      if (drive_junk_in_reset) drive_junk(in);
    end
    else begin
      if (core_in_reset_last) begin
        reset_cycles = 0;
        rename_reset();
        if (first_cycle_access) begin
          int load_tag;
          bit exact;
          longint start;
          int ids [SLOTS];
          first_cycle_access = 0;
          load_tag = new_tag(0);
          queue_load(load_tag, cycle, 0, 0, 0, -1);
          // The first credits are spent two cycles out of reset when rename leaves its reset with the queue and
          // returns credit_ready at once. Those two micro-ops must then leave in the shortest time.
          exact = rename_sync_delay == 0 && !credit_ready_hold;
          start = exact ? cycle + 2 : cycle;
          ids[0] = queue_uop(make_uop(CLASS_INTEGER, 1, 0, new_tag(0), load_tag, -1), start, exact ? 0 : -1, exact);
          ids[1] = queue_uop(make_uop(CLASS_PERMUTE, 2, 0, new_tag(0), -1, -1), start, exact ? 1 : -1, exact);
          if (exact) begin
            expect_issue(ids[0], start + ISSUE_LATENCY, PORT_INTEGER);
            expect_issue(ids[1], start + ISSUE_LATENCY, PORT_PERMUTE);
          end
        end
        if (exit_wakes > 0) queue_exit_traffic();
        if (probe_armed) start_probes();
        if (ring_fields[1:0] != 2'b00) begin
          config_pending = 1;
          config_pending_value = ring_fields[1:0];
          config_settle_cycle = cycle + CONFIG_SETTLE;
          sensitive_block_until = cycle + CONFIG_SETTLE;
        end
      end
      if (config_pending && cycle >= config_settle_cycle) begin
        core_spec_disable = config_pending_value[0];
        core_fma_bind = config_pending_value[1];
        config_pending = 0;
      end
      if (probe_armed) begin
        core_spec_disable = cycle >= probe_from[RING_SPEC_DISABLE] && probe_final[RING_SPEC_DISABLE];
        core_fma_bind = cycle >= probe_from[RING_FMA_BIND] && probe_final[RING_FMA_BIND];
      end
      in.credit_ready = !rename_in_reset && !credit_ready_hold;
      if (!rename_in_reset) begin
        rename_credits += credits_arriving;
        credits_arriving = 0;
        if (!held) drive_dispatch(in);
        drive_loads(in);
        release_tags();
      end
    end
    in.spec_disable = core_spec_disable;
    in.fma_bind = core_fma_bind;

    // credits seen this cycle are spent from the next one
    if (!rename_in_reset) begin
      credits_arriving += int'(credit_count);
      credits_received += credit_count;
      if (rename_credits + credits_arriving > ENTRIES) fail("rename holds more credits than entries");
    end

    rst_n = rst_now;
    dispatch_valid = in.dispatch_valid;
    dispatch_uop = in.dispatch_uop;
    credit_ready = in.credit_ready;
    load_wake_valid = in.load_wake_valid;
    load_wake_kind = in.load_wake_kind;
    load_wake_tag = in.load_wake_tag;
    load_cancel = in.load_cancel;
    if (window_open) window_load_wakes += $countones(in.load_wake_valid);

    if (trace) trace_cycle(in);
    if (age_watch && !held) watch_age_order();
    if (sweep_watch && !held) watch_masked_requests();
    model.verbose = trace;
    model.step(in);
    track_entries();
    if (trace && model.note != "") $display("  model%s", model.note);
    if (model.error != "") fail({"model: ", model.error});

    rst_driven_last = rst_now;
    core_in_reset_last = in_reset_now;
    core_in_reset = in_reset_now;
    credit_ready_last = in.credit_ready;
    if (!in_reset_now && inflight > 0 && !bist_hold && cycle - last_progress > 600)
      fail($sformatf("no micro-op has left for 600 cycles with %0d in flight", inflight));
    if (inflight == 0) last_progress = cycle;
    if (window_open) window_occupancy += inflight;
    cycle++;
  endfunction

  always @(negedge clk) begin
    if (started) begin
      core_tick();
      ->tick;
    end
  end

  // Configuration ring

  function automatic void ring_tick();
    bit rst_now;
    bit in_reset_now;
    bit shift_now;
    bit update_now;
    bit data_now;
    bit [2:0] fields_before;
    bit pulse_now;
    ring_command_t command;

    if (ring_cycle >= 3 && ring_model.out_known && ring_out !== ring_model.out)
      fail($sformatf("ring_out is %b in ring cycle %0d, the ring model expects %b", ring_out, ring_cycle, ring_model.out));

    // A pulse before the coming rising edge resets the ring at that edge, one after it at the next
    pulse_now = pulse_next;
    pulse_next = 0;
    if (pulse_armed) begin
      pulse_armed = 0;
      if (pulse_offset_ns < ring_period_ns / 2.0) pulse_now = 1;
      else pulse_next = 1;
    end

    rst_now = !ring_rst_request;
    shift_now = 0;
    update_now = 0;
    data_now = 0;
    ring_busy = 0;
    in_reset_now = test_mode ? !rst_now : !rst_now || !ring_rst_driven_last || pulse_now || !ring_model.sync_second;
    if (in_reset_now) begin
      if (ring_junk_in_reset) begin
        shift_now = random32() % 2 == 0;
        update_now = !shift_now && random32() % 2 == 0;
        data_now = random32() % 2 == 0;
      end
    end
    if (ring_commands.size() != 0 && !in_reset_now) begin
      command = ring_commands.pop_front();
      ring_busy = 1;
      shift_now = command.shift;
      update_now = command.update;
      data_now = command.data;
      if (command.update) ring_update_ns = $realtime + ring_period_ns / 2.0;
      if (command.capture) begin
        ring_captured[ring_capture_count] = ring_out;
        ring_capture_count++;
      end
    end

    ring_rst_n = rst_now;
    ring_shift = shift_now;
    ring_update = update_now;
    ring_in = data_now;

    fields_before = ring_model.fields;
    ring_model.step(rst_now, !rst_now || !ring_rst_driven_last || pulse_now, test_mode, data_now, shift_now, update_now,
                    status_value, status_known);
    ring_rst_driven_last = rst_now;
    if (ring_model.fields != fields_before) begin
      if (ring_model.fields[1:0] != fields_before[1:0]) begin
        if (quiet_requests == 0) fail("bench: configuration changed without a quiet window");
        config_pending = 1;
        config_pending_value = ring_model.fields[1:0];
        config_settle_cycle = cycle + CONFIG_SETTLE;
      end
      if (ring_model.fields[2] && !fields_before[2]) begin
        bist_start_rise = 1;
        bist_rise_cycle = cycle;
      end
    end
    ring_fields = ring_model.fields;
    ring_cycle++;
  endfunction

  always @(posedge ring_clk) ring_rise_ns = $realtime;

  always @(negedge ring_clk) begin
    if (started) begin
      ring_tick();
      ->ring_tick_event;
    end
  end

  // Test steps

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_ring_idle();
    while (ring_commands.size() != 0 || ring_busy) @(ring_tick_event);
    @(ring_tick_event);
  endtask

  function automatic void ring_push(bit shift, bit update, bit data, bit capture);
    ring_command_t command;
    command.shift = shift;
    command.update = update;
    command.data = data;
    command.capture = capture;
    ring_commands.push_back(command);
  endfunction

  function automatic void ring_push_word(bit [RING_BITS-1:0] word, bit capture);
    for (int k = 0; k < RING_BITS; k++) ring_push(1, 0, word[k], capture);
  endfunction

  task automatic ring_shift_word(bit [RING_BITS-1:0] word, output bit [RING_BITS-1:0] read_word);
    wait_ring_idle();
    ring_capture_count = 0;
    ring_push_word(word, 1);
    wait_ring_idle();
    read_word = ring_captured;
  endtask

  task automatic ring_update_now();
    wait_ring_idle();
    ring_push(0, 1, 0, 0);
    wait_ring_idle();
  endtask

  // returns once the last queued command has been driven
  task automatic ring_wait_sent();
    while (ring_commands.size() != 0) @(ring_tick_event);
  endtask

  // Writes the three writable fields, holding back sensitive traffic while the core may see either value
  task automatic ring_write(bit [2:0] fields);
    bit [RING_BITS-1:0] old_word;
    bit changes;
    changes = fields[1:0] != ring_fields[1:0];
    if (changes) begin
      quiet_requests++;
      wait_cycles(8);
    end
    ring_shift_word({13'd0, fields}, old_word);
    ring_update_now();
    if (changes) begin
      wait_cycles(CONFIG_SETTLE + 4);
      quiet_requests--;
    end
  endtask

  // Two updates two ring cycles apart: 010 and then, after one more shift, 001
  task automatic ring_write_pair();
    bit [RING_BITS-1:0] old_word;
    quiet_requests++;
    wait_cycles(8);
    ring_shift_word({13'd0, 3'b010}, old_word);
    ring_push(0, 1, 0, 0);
    ring_push(1, 0, 0, 0);
    ring_push(0, 1, 0, 0);
    wait_ring_idle();
    wait_cycles(CONFIG_SETTLE + 4);
    quiet_requests--;
  endtask

  task automatic ring_read(output bit [RING_BITS-1:0] word);
    ring_update_now();
    ring_shift_word({13'd0, ring_fields}, word);
  endtask

  task automatic check_readback(bit [2:0] fields);
    bit [RING_BITS-1:0] word;
    ring_read(word);
    if (word[2:0] !== fields) fail($sformatf("ring reads back fields %b, last written %b", word[2:0], fields));
  endtask

  task automatic core_reset_pulse(int low_cycles);
    rst_request = 1;
    wait_cycles(low_cycles);
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
  endtask

  // A pulse of width_ns after the falling clk edge inside the next cycle, which no rising edge sees low
  task automatic core_reset_glitch(real width_ns);
    if (0.05 + width_ns > period_ns / 2.0 - 0.1) fail("bench: a core reset pulse over a clk edge");
    rst_pulse_next = 1;
    @(tick);
    #(0.05);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
  endtask

  // Time from the last rising ring_clk edge before time_ns
  function automatic real ring_phase(real time_ns);
    real offset;
    offset = time_ns - ring_rise_ns;
    return offset - ring_period_ns * $floor(offset / ring_period_ns);
  endfunction

  // Waits for the clk tick after which a release (or a pulse) in the next cycle starts the first cycle out of
  // reset between phase_ns and phase_ns + 0.3 ns after a rising ring_clk edge. The clk edges visit every such
  // window of the ring_clk period within 17 cycles.
  task automatic wait_exit_phase(real phase_ns, output real exit_ns);
    for (int n = 0; n < 40; n++) begin
      real late;
      @(tick);
      exit_ns = $realtime + 2.5 * period_ns;
      late = ring_phase(exit_ns) - phase_ns;
      late = late - ring_period_ns * $floor(late / ring_period_ns);
      if (late < 0.3) return;
    end
    fail("bench: no clk edge at the wanted ring_clk phase");
  endtask

  function automatic real field_bound_ns();
    return 6.0 * ring_period_ns + 4.0 * period_ns;
  endfunction

  function automatic int cycles_for(real span_ns);
    return int'($ceil(span_ns / period_ns - 0.001));
  endfunction

  // Until a field's deadline the core may hold its reset value or the value of either word that the ring can
  // send after the reset. A field that all of them give alike is exact from the first cycle out of reset, and
  // one that only leaves its reset value for a single value must not return to it.
  function automatic void plan_probes(bit [1:0] held_word, bit [1:0] last_word, int last_cycles);
    int longest;
    probe_final = last_word;
    longest = 0;
    for (int f = 0; f < 2; f++) begin
      probe_steady[f] = held_word[f] == last_word[f];
      if (!probe_steady[f]) probe_offset[f] = last_cycles;
      else if (last_word[f]) probe_offset[f] = cycles_for(field_bound_ns());
      else probe_offset[f] = 0;
      if (probe_offset[f] > longest) longest = probe_offset[f];
    end
    probe_length = longest + 14;
  endfunction

  // Runs until the probes have left, then keeps the first sighting of a field that the fetch brings
  task automatic finish_probes(longint exit_cycle);
    while (cycle <= exit_cycle + probe_length + ISSUE_LATENCY) wait_cycles(1);
    probe_armed = 0;
    if (probe_exit != exit_cycle) fail($sformatf("bench: the reset ended in cycle %0d, not %0d", probe_exit, exit_cycle));
    if (wake_probes.size() != 0 || bind_probes.size() != 0) fail("bench: probes left over");
    for (int f = 0; f < 2; f++) begin
      if (probe_offset[f] != cycles_for(field_bound_ns()) || !probe_final[f]) continue;
      if (probe_first_final[f] < 0) fail("bench: no probe after the fetch bound");
      if (fetch_seen_latest < 0 || probe_first_final[f] < fetch_seen_earliest) fetch_seen_earliest = probe_first_final[f];
      if (probe_first_final[f] > fetch_seen_latest) fetch_seen_latest = probe_first_final[f];
    end
  endtask

  task automatic ring_reset_pulse(int low_ring_cycles);
    bit changes;
    changes = ring_fields[1:0] != 2'b00;
    if (changes) begin
      quiet_requests++;
      wait_cycles(8);
    end
    wait_ring_idle();
    ring_rst_request = 1;
    repeat (low_ring_cycles) @(ring_tick_event);
    ring_rst_request = 0;
    while (ring_model.in_reset) @(ring_tick_event);
    if (changes) begin
      wait_cycles(CONFIG_SETTLE + 4);
      quiet_requests--;
    end
  endtask

  task automatic wait_credits(int count);
    int guard;
    guard = 0;
    while (rename_credits < count) begin
      wait_cycles(1);
      guard++;
      if (guard > 2000) fail("bench: credits never came back");
    end
  endtask

  task automatic drain(int limit);
    int waited;
    generate_uops = 0;
    generate_loads = 0;
    waited = 0;
    while (inflight != 0 || directed.size() != 0 || loads.size() != 0 || cancel_plan.size() != 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) fail($sformatf("queue did not drain: %0d micro-ops, %0d loads", inflight, loads.size()));
    end
    wait_cycles(12);
  endtask

  task automatic check_all_credits_home();
    wait_cycles(20);
    if (rename_credits != ENTRIES)
      fail($sformatf("rename holds %0d credits after the queue drained, not %0d", rename_credits, ENTRIES));
  endtask

  task automatic run_traffic(int cycles);
    generate_uops = 1;
    generate_loads = 1;
    wait_cycles(cycles);
  endtask

  // Directed micro-op builders

  function automatic uop_t make_uop(logic [1:0] op_class, int latency, int occupancy, int dest, int source0, int source1);
    uop_t uop;
    uop = blank_uop();
    uop.op_class = op_class;
    uop.latency = latency;
    uop.occupancy = occupancy;
    if (dest >= 0) set_dest(uop, dest);
    if (source0 >= 0) set_source(uop, kind_of_index(source0) == 0 ? 0 : (kind_of_index(source0) == 1 ? SOURCE_PRED : SOURCE_VL), source0);
    if (source1 >= 0) set_source(uop, kind_of_index(source1) == 0 ? 1 : (kind_of_index(source1) == 1 ? SOURCE_PRED : SOURCE_VL), source1);
    return uop;
  endfunction

  function automatic int new_tag(int kind);
    int x;
    x = allocate_tag(kind);
    if (x < 0) fail("bench: out of tags");
    return x;
  endfunction

  // Fills every entry with micro-ops that wait on four loads, which wake one group at a time and miss once
  task automatic fill_queue(int occupancy_mode);
    int groups [4];
    int dests [$];
    drain(3000);
    wait_credits(ENTRIES);

    // The directed micro-ops and load wakes below depend on the ring's
    // fields, so after a core reset they wait until the core holds them again.
    while (!sensitive_ok()) wait_cycles(1);

    for (int g = 0; g < 4; g++) begin
      groups[g] = g == 3 ? allocate_tag(1) : -1;
      if (groups[g] < 0) groups[g] = new_tag(0);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      logic [1:0] op_class;
      int occupancy;
      int dest;
      int second;
      uop_t uop;
      op_class = 2'(random_range(0, 2));
      if (occupancy_mode == 0) occupancy = 2;
      else if (occupancy_mode == 1) occupancy = chance(30) ? random_range(1, 5) : 0;
      else occupancy = 0;
      dest = chance(75) ? allocate_tag(chance(85) ? 0 : 1) : -1;
      second = -1;
      if (dests.size() != 0 && chance(30)) second = dests[random_range(0, dests.size() - 1)];
      uop = make_uop(op_class, random_range(1, 4), occupancy, dest, groups[k * 4 / ENTRIES], second);
      void'(queue_uop(uop, cycle + 1 + k / 2, k % 2, 0));
      if (dest >= 0 && kind_of_index(dest) == 0) dests.push_back(dest);
      if (k % 12 == 11) dests.delete();
    end
    while (directed.size() != 0) wait_cycles(1);
    for (int g = 0; g < 4; g++) queue_load(groups[g], cycle + 4 + 40 * g, g % 2, 1, 5 + g, (g + 1) % 2);
    wait_cycles(180);
    drain(3000);
  endtask

  // Frees every final tag that nothing refers to, without the quarter limit of release_tags, so that directed
  // fills of the whole queue do not run out of tags
  function automatic void release_idle_tags();
    for (int k = 0; k < 3; k++) begin
      recent[k].delete();
      for (int x = kind_base[k]; x < kind_base[k] + kind_size[k]; x++) begin
        if (!tag_live[x] || !tag_final[x] || tag_refs[x] != 0 || tag_loads[x] != 0) continue;
        if (cycle < tag_final_cycle[x] + 12) continue;
        tag_live[x] = 0;
        free_count[k]++;
      end
    end
  endfunction

  // Empty queue, all credits home and the last wakes out of the history window
  task automatic settle();
    drain(3000);
    wait_credits(ENTRIES);
    wait_cycles(16);
    release_idle_tags();
  endtask

  // Every entry holds a consumer with one source in the shadow of a missed load. Over 30 rounds each queue
  // position takes every source, channel and broadcast cycle modulo three, which are the load-dependence mask
  // bits. The refills come late, so a ready bit that a cancel failed to clear issues its micro-op early.
  task automatic shadow_sweep();
    int shadow [LOAD_CHANNELS][9];
    for (int round = 0; round < 30; round++) begin
      longint wake;
      settle();
      // wake m on each channel has kind m / 3 and broadcast cycle m modulo three
      for (int c = 0; c < LOAD_CHANNELS; c++) begin
        for (int m = 0; m < 9; m++) shadow[c][m] = new_tag(m / 3);
      end
      for (int n = 0; n < ENTRIES; n++) begin
        int combo;
        int source;
        int channel;
        uop_t uop;
        combo = (n + round) % 30;
        source = combo / 6;
        channel = combo % 6 / 3;
        uop = blank_uop();
        uop.op_class = 2'(n % 3);
        set_source(uop, source, shadow[channel][3 * int'(source_kind(source)) + combo % 3]);
        void'(queue_uop(uop, cycle + 1 + n / 2, n % 2, 0));
      end
      while (directed.size() != 0) wait_cycles(1);
      wake = cycle + 2;
      for (int c = 0; c < LOAD_CHANNELS; c++) begin
        for (int m = 0; m < 9; m++) queue_load(shadow[c][m], wake + m, c, 1, 12, c);
      end
    end
    settle();
  endtask

  // Every entry on one port at each latency and at short occupancies. The micro-ops form four chains behind
  // a gate load, so each broadcast cycle shows both on wake_ and in the issue cycle of the next link.
  task automatic port_sweep();
    for (int target = 0; target < 4; target++) begin
      for (int setting = 0; setting < 6; setting++) begin
        int gate;
        int dests [ENTRIES];
        // FMA traffic twice, the second time behind one single micro-op that swaps the ports of the two slots
        if (target == 1 && setting >= 4) continue;
        settle();
        gate = new_tag(0);
        for (int n = 0; n < ENTRIES; n++) begin
          logic [1:0] op_class;
          int occupancy;
          int position;
          op_class = target < 2 ? CLASS_FMA : (target == 2 ? CLASS_PERMUTE : CLASS_INTEGER);
          occupancy = setting == 4 ? 1 : (setting == 5 ? 3 : 0);
          dests[n] = new_tag(0);
          position = n + (target == 1 ? 1 : 0);
          void'(queue_uop(make_uop(op_class, setting < 4 ? setting + 1 : random_range(1, 4), occupancy, dests[n],
                                   n < 4 ? gate : dests[n - 4], -1), cycle + 1 + position / 2, position % 2, 0));
        end
        while (directed.size() != 0) wait_cycles(1);
        queue_load(gate, cycle + 2, 0, 0, 0, -1);
      end
    end
    settle();
  endtask

  // Every entry granted on each port while in the read stage of a load cancel, both dependent on the cancelled
  // wake and independent of cancels on both channels, at each broadcast cycle modulo three. A grant that carries
  // a wrong dependence bit is then killed when it should leave, or leaves when it should be killed.
  task automatic grant_dependence_sweep();
    for (int target = 0; target < 3; target++) begin
      logic [1:0] op_class;
      op_class = target == 0 ? CLASS_FMA : (target == 1 ? CLASS_PERMUTE : CLASS_INTEGER);
      for (int round = 0; round < 9; round++) begin
        int tags [$];
        int gate;
        settle();

        // dependent: micro-op n waits on a wake in cycle start + n that misses
        if (round < 6) begin
          for (int n = 0; n < ENTRIES; n++) begin
            tags.push_back(new_tag(0));
            void'(queue_uop(make_uop(op_class, 1, 0, -1, tags[n], -1), cycle + 1 + n / 2, n % 2, 0));
          end
          while (directed.size() != 0) wait_cycles(1);
          wait_cycles(round % 3);
          for (int n = 0; n < ENTRIES; n++) queue_load(tags[n], cycle + 2 + n, round / 3, 1, 50, round / 3);
          continue;
        end

        // independent: all ready at once behind a hit, while other tags miss on both channels
        gate = new_tag(0);
        for (int n = 0; n < ENTRIES; n++) begin
          void'(queue_uop(make_uop(op_class, 1, 0, -1, gate, -1), cycle + 1 + n / 2, n % 2, 0));
        end
        while (directed.size() != 0) wait_cycles(1);
        wait_cycles(round % 3);
        queue_load(gate, cycle + 2, 0, 0, 0, -1);
        for (int n = 1; n <= 44; n++) begin
          for (int c = 0; c < LOAD_CHANNELS; c++) queue_load(new_tag(0), cycle + 2 + n, c, 1, 50, c);
        end
      end
    end
    settle();
  endtask

  // Single micro-ops on one slot alone into every entry, then one wake makes all of them request at once, so
  // that the grants on each port follow the age order. The mixed rounds first fill the queue in pairs, let
  // half of it leave and refill the freed entries from slot 1 alone, younger than the half that stays.
  task automatic age_sweep();
    for (int round = 0; round < 6; round++) begin
      int gates [3];
      bit single;
      single = round == 0 || round == 1 || round == 4;
      settle();
      // every tag taken here must be woken, or later random traffic would wait on it forever
      for (int g = 0; g < (single ? 1 : 3); g++) gates[g] = new_tag(0);
      if (single) begin
        for (int n = 0; n < ENTRIES; n++) begin
          void'(queue_uop(make_uop(n % 2 ? CLASS_PERMUTE : CLASS_INTEGER, 1, 0, -1, gates[0], -1), cycle + 1 + n,
                          round == 0 ? 0 : 1, 0));
        end
        while (directed.size() != 0) wait_cycles(1);
        queue_load(gates[0], cycle + 2, 0, 0, 0, -1);
      end
      else begin
        for (int n = 0; n < ENTRIES; n++) begin
          void'(queue_uop(make_uop(n / 2 % 2 ? CLASS_PERMUTE : CLASS_INTEGER, 1, 0, -1,
                                   n % 2 == round % 2 ? gates[0] : gates[1], -1), cycle + 1 + n / 2, n % 2, 0));
        end
        while (directed.size() != 0) wait_cycles(1);
        queue_load(gates[0], cycle + 2, 0, 0, 0, -1);
        wait_cycles(40);
        for (int n = 0; n < ENTRIES / 2; n++) begin
          void'(queue_uop(make_uop(n % 2 ? CLASS_PERMUTE : CLASS_INTEGER, 1, 0, -1, gates[2], -1), cycle + 1 + n, 1, 0));
        end
        while (directed.size() != 0) wait_cycles(1);
        queue_load(gates[1], cycle + 2, 0, 0, 0, -1);
        queue_load(gates[2], cycle + 2, 1, 0, 0, -1);
      end
    end
    settle();
  endtask

  function automatic logic [1:0] port_class(int port);
    if (port == PORT_PERMUTE) return CLASS_PERMUTE;
    if (port == PORT_INTEGER) return CLASS_INTEGER;
    return CLASS_FMA;
  endfunction

  // Two micro-ops of one port from the two slots of one cycle, which the free list puts into different groups
  // with older entries of the port between them. Each layout fills a number of slot pairs from the empty queue
  // (pair n into entries n and ENTRIES-1-n) and lets the listed entries leave first, so that the pair takes
  // the holes. Two FMA micro-ops of one cycle always split over the two FMA ports, so on those ports the pair
  // is split. Readiness: 0 both sources woken in one cycle, 1 slot 1 first and 2 slot 0 first while an older
  // unpipelined micro-op holds the port, 3 one wake for the pair, the older entries and a younger pair.
  task automatic age_pair_round(int port, int readiness, int layout);
    int pairs;
    int leaving [$];
    bit fma;
    bit hold;
    logic [1:0] leave_class;
    int old_gate;
    int leave_gate;
    int hold_gate;
    int a_tag;
    int b_tag;
    longint start;
    case (layout)
      0: begin
        pairs = 12;
        leaving.push_back(0);
        leaving.push_back(1);
        leaving.push_back(2);
      end
      1: begin
        pairs = 18;
        leaving.push_back(31);
        leaving.push_back(32);
        leaving.push_back(33);
      end
      2: begin
        pairs = 6;
        leaving.push_back(38);
        leaving.push_back(39);
      end
      default: begin
        pairs = 15;
        leaving.push_back(12);
        leaving.push_back(13);
        leaving.push_back(28);
      end
    endcase
    fma = port_class(port) == CLASS_FMA;
    hold = readiness == 1 || readiness == 2;
    leave_class = port == PORT_INTEGER ? CLASS_PERMUTE : CLASS_INTEGER;
    settle();
    old_gate = new_tag(0);
    leave_gate = new_tag(0);
    hold_gate = hold ? new_tag(0) : -1;
    a_tag = new_tag(0);
    b_tag = readiness == 3 ? a_tag : new_tag(0);

    // fill
    start = cycle + 1;
    for (int n = 0; n < pairs; n++) begin
      bit leaves [SLOTS];
      logic [1:0] op_class [SLOTS];
      for (int b = 0; b < SLOTS; b++) begin
        int index;
        index = b == 0 ? n : ENTRIES - 1 - n;
        leaves[b] = 0;
        foreach (leaving[k]) begin
          if (leaving[k] == index) leaves[b] = 1;
        end
      end
      // A single FMA micro-op goes to FMA0 on a tie, so that on FMA1 every later pair has slot 0 on FMA1.
      if (fma && n == 0 && port == PORT_FMA1) begin
        op_class[0] = leaves[0] ? CLASS_INTEGER : CLASS_FMA;
        op_class[1] = leaves[0] ? CLASS_FMA : CLASS_INTEGER;
      end
      else if (fma) begin
        op_class[0] = leaves[0] || leaves[1] ? CLASS_INTEGER : CLASS_FMA;
        op_class[1] = op_class[0];
      end
      else begin
        op_class[0] = leaves[0] ? leave_class : port_class(port);
        op_class[1] = leaves[1] ? leave_class : (n % 3 == 2 ? CLASS_FMA : port_class(port));
      end
      for (int b = 0; b < SLOTS; b++) begin
        int source;
        int occupancy;
        occupancy = 0;
        if (leaves[b]) source = leave_gate;
        else if (readiness == 3 && op_class[b] == port_class(port)) source = a_tag;
        else source = old_gate;
        if (hold && n == pairs - 1 && b == 0) begin
          source = hold_gate;
          occupancy = 10;
        end
        void'(queue_uop(make_uop(op_class[b], 1, occupancy, -1, source, -1), start + n, b, 1));
      end
    end
    while (directed.size() != 0) wait_cycles(1);
    queue_load(leave_gate, cycle + 2, 0, 0, 0, -1);
    wait_cycles(16);

    // the pair and a younger one behind it
    start = cycle + 1;
    void'(queue_uop(make_uop(port_class(port), 1, 0, -1, a_tag, -1), start, 0, 1));
    void'(queue_uop(make_uop(port_class(port), 1, 0, -1, b_tag, -1), start, 1, 1));
    void'(queue_uop(make_uop(port_class(port), 1, 0, -1, a_tag, -1), start + 1, 0, 1));
    void'(queue_uop(make_uop(port_class(port), 1, 0, -1, a_tag, -1), start + 1, 1, 1));
    while (directed.size() != 0) wait_cycles(1);
    wait_cycles(2);

    // wakes
    case (readiness)
      0: begin
        queue_load(a_tag, cycle + 2, 0, 0, 0, -1);
        queue_load(b_tag, cycle + 2, 1, 0, 0, -1);
      end
      1, 2: begin
        queue_load(hold_gate, cycle + 2, 0, 0, 0, -1);
        queue_load(readiness == 1 ? b_tag : a_tag, cycle + 4, 1, 0, 0, -1);
        queue_load(readiness == 1 ? a_tag : b_tag, cycle + 8, 0, 0, 0, -1);
      end
      default: queue_load(a_tag, cycle + 2, 0, 0, 0, -1);
    endcase
    wait_cycles(40);
    queue_load(old_gate, cycle + 2, 0, 0, 0, -1);
  endtask

  // An entry freed and allocated again next to an older valid entry of the same port, both then woken by one
  // tag. Variants: 0 slot 0 into entry 2 below older entries 5 and 11, whose previous holder was older than
  // them; 1 slot 1 into entry 36 below older entries 37 to 39, whose previous holder was younger; 2 as 0 with
  // a previous holder of another port; 3 as 0 with a younger partner in slot 1; 4 slot 1 into entry 36 above
  // older entries 30 and 32, whose previous holder was older than them.
  task automatic age_reuse_round(int port, int variant);
    localparam int PAIRS = 12;
    bit fma;
    bit high;
    int leaver;
    int waiting [$];
    logic [1:0] other_class;
    int gate;
    int old_gate;
    int leave_gate;
    longint start;
    fma = port_class(port) == CLASS_FMA;
    high = variant == 1 || variant == 4;
    leaver = high ? 36 : 2;
    case (variant)
      1: begin
        waiting.push_back(37);
        waiting.push_back(38);
        waiting.push_back(39);
      end
      4: begin
        waiting.push_back(30);
        waiting.push_back(32);
      end
      default: begin
        waiting.push_back(5);
        waiting.push_back(11);
      end
    endcase
    other_class = port == PORT_INTEGER ? CLASS_PERMUTE : CLASS_INTEGER;
    settle();
    gate = new_tag(0);
    old_gate = new_tag(0);
    leave_gate = new_tag(0);

    // fill; on the FMA ports the low entries are bound to the round's port and the high ones to the other
    start = cycle + 1;
    for (int n = 0; n < PAIRS; n++) begin
      logic [1:0] op_class [SLOTS];
      if (fma && n == 0 && port == PORT_FMA1) begin
        op_class[0] = CLASS_INTEGER;
        op_class[1] = CLASS_FMA;
      end
      else if (fma) begin
        op_class[0] = variant == 2 && n == 2 ? CLASS_INTEGER : CLASS_FMA;
        op_class[1] = op_class[0];
      end
      else begin
        op_class[0] = (variant == 2 && n == 2) || n == 8 || n == 9 ? other_class : port_class(port);
        op_class[1] = port_class(port);
      end
      for (int b = 0; b < SLOTS; b++) begin
        int index;
        int source;
        index = b == 0 ? n : ENTRIES - 1 - n;
        source = old_gate;
        if (index == leaver) source = leave_gate;
        foreach (waiting[k]) begin
          if (waiting[k] == index) source = gate;
        end
        void'(queue_uop(make_uop(op_class[b], 1, 0, -1, source, -1), start + n, b, 1));
      end
    end
    while (directed.size() != 0) wait_cycles(1);
    queue_load(leave_gate, cycle + 2, 0, 0, 0, -1);
    wait_cycles(16);

    // the reused entry; a single FMA micro-op goes to the port that the leaver left with fewer entries
    start = cycle + 1;
    void'(queue_uop(make_uop(port_class(port), 1, 0, -1, gate, -1), start, high ? 1 : 0, 1));
    if (variant == 3) void'(queue_uop(make_uop(port_class(port), 1, 0, -1, gate, -1), start, 1, 1));
    while (directed.size() != 0) wait_cycles(1);
    wait_cycles(2);
    queue_load(gate, cycle + 2, 0, 0, 0, -1);
    wait_cycles(30);
    queue_load(old_gate, cycle + 2, 0, 0, 0, -1);
  endtask

  // Allocation into every entry from one slot, one micro-op a cycle, while a speculative load wake of the
  // source is one or no cycles old. Every load misses and refills only once the queue is full, so a mask bit
  // lost at allocation lets the entry issue ahead of the refill. Each round takes one slot and channel, and
  // the three rounds of each slot and channel shift every entry's broadcast cycle through the three phases.
  task automatic alloc_mask_round(int slot, int channel, int shift, int age);
    longint first;
    settle();
    first = cycle + 4;
    while ((first - age) % 3 != shift) first++;
    for (int n = 0; n < ENTRIES; n++) begin
      int source;
      int load_tag;
      uop_t uop;
      source = (n + shift + 2 * channel) % SOURCES;
      load_tag = new_tag(int'(source_kind(source)));
      uop = blank_uop();
      uop.op_class = 2'(n % 3);
      set_source(uop, source, load_tag);
      // allocated in first + n, broadcast in first + n - age
      void'(queue_uop(uop, first + n - 2, slot, 1));
      queue_load(load_tag, first + n - age - 1, channel, 1, ENTRIES + 12, 1 - channel);
    end
  endtask

  // A full queue whose micro-ops all wait on two shared tags. The first is woken speculatively and misses,
  // the second is woken in the next cycle, so every entry would first request in the cancel cycle and the
  // cancel must mask it through the mask of the source under test.
  task automatic masked_request_round(int source, int channel, int phase);
    int other;
    int first_tag;
    int second_tag;
    longint wake;
    settle();
    other = (source + 1 + phase) % SOURCES;
    if (other == source) other = (other + 1) % SOURCES;
    first_tag = new_tag(int'(source_kind(source)));
    second_tag = new_tag(int'(source_kind(other)));
    for (int n = 0; n < ENTRIES; n++) begin
      uop_t uop;
      uop = blank_uop();
      uop.op_class = 2'(n % 3);
      set_source(uop, source, first_tag);
      set_source(uop, other, second_tag);
      void'(queue_uop(uop, cycle + 1 + n / 2, n % 2, 1));
    end
    while (directed.size() != 0) wait_cycles(1);
    wake = cycle + 3;
    while ((wake + 1) % 3 != phase) wake++;
    queue_load(first_tag, wake, channel, 1, 6, channel);
    queue_load(second_tag, wake + 1, 1 - channel, 0, 0, -1);
  endtask

  // Latency-1 chains written from one slot, one micro-op a cycle, each link the consumer of the micro-op
  // allocated a set number of cycles before it, or of the first one. Nothing is granted until the gate
  // wakes, so a consumer that missed a bit of its producer row requests early. On odd distances the first
  // micro-op comes from the other slot and takes the far end of the queue, so that the slot's last entry
  // also receives a consumer.
  task automatic producer_row_round(int slot, int distance);
    int gate;
    int dests [ENTRIES];
    longint first;
    settle();
    gate = new_tag(0);
    first = cycle + 2;
    for (int n = 0; n < ENTRIES; n++) begin
      uop_t uop;
      uop = blank_uop();
      uop.op_class = 2'((n + distance) % 3);
      dests[n] = new_tag(0);
      set_dest(uop, dests[n]);
      if (n == 0) set_source(uop, 0, gate);
      else set_source(uop, (n + distance) % SEG_SOURCES, dests[n > distance ? n - distance : 0]);
      void'(queue_uop(uop, first + n, n == 0 && distance % 2 == 1 ? 1 - slot : slot, 1));
    end
    while (directed.size() != 0) wait_cycles(1);
    queue_load(gate, cycle + 2, 0, 0, 0, -1);
  endtask

  // A single FMA micro-op goes to the FMA port with fewer micro-ops at the start of its write cycle. Variants:
  // 0 the only FMA0 entry is freed in the cycle before the write, so FMA0 on the tie; 1 FMA0 holds a waiting
  // entry and the only FMA1 entry is freed in the cycle before, so FMA1; 2 the FMA0 entry is freed in the
  // write cycle itself and still counts, so FMA1; 3 as 0 with a pair, slot 0 to FMA0; 4 an FMA0 entry
  // written in the cycle before, so FMA1.
  task automatic fma_binding_round(int variant, int ready_tag);
    int gate;
    int first;
    int held;
    int second;
    int pair;
    longint start;
    settle();
    gate = new_tag(0);
    start = cycle + 3;
    case (variant)
      0, 3: begin
        first = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start, 0, 1);
        expect_issue(first, start + ISSUE_LATENCY, PORT_FMA0);
        second = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start + 3, 0, 1);
        expect_issue(second, start + 3 + ISSUE_LATENCY, PORT_FMA0);
        if (variant == 3) begin
          pair = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start + 3, 1, 1);
          expect_issue(pair, start + 3 + ISSUE_LATENCY, PORT_FMA1);
        end
        queue_load(gate, start + 4, 0, 0, 0, -1);
      end
      1: begin
        held = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, gate, -1), start - 1, 0, 1);
        first = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start, 0, 1);
        expect_issue(first, start + ISSUE_LATENCY, PORT_FMA1);
        second = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start + 3, 0, 1);
        expect_issue(second, start + 3 + ISSUE_LATENCY, PORT_FMA1);
        queue_load(gate, start + 12, 0, 0, 0, -1);
        expect_issue(held, start + 17, PORT_FMA0);
      end
      2: begin
        first = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start, 0, 1);
        expect_issue(first, start + ISSUE_LATENCY, PORT_FMA0);
        second = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start + 2, 0, 1);
        expect_issue(second, start + 2 + ISSUE_LATENCY, PORT_FMA1);
        queue_load(gate, start + 4, 0, 0, 0, -1);
      end
      default: begin
        held = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, gate, -1), start, 0, 1);
        second = queue_uop(make_uop(CLASS_FMA, 4, 0, -1, ready_tag, -1), start + 1, 0, 1);
        expect_issue(second, start + 1 + ISSUE_LATENCY, PORT_FMA1);
        queue_load(gate, start + 10, 0, 0, 0, -1);
        expect_issue(held, start + 15, PORT_FMA0);
      end
    endcase
    wait_cycles(30);
  endtask

  // A latency-1 producer that waits on a gate load, written some cycles before its consumer (0 for the same
  // cycle), with the gate broadcast at a set offset from the consumer's write cycle. At distance 1 and
  // offset -1 the producer is granted in the consumer's write cycle, and at offset 0 one cycle later, with
  // the consumer still in the cycle after its producer.
  task automatic producer_write_round(int distance, bit same_port, int offset);
    int gate;
    int dest;
    int producer;
    int consumer;
    longint start;
    longint write;
    longint broadcast;
    longint producer_issue;
    longint consumer_issue;
    gate = new_tag(0);
    dest = new_tag(0);
    start = cycle + 3;
    write = start + distance + 2;
    broadcast = write + offset;
    producer = queue_uop(make_uop(CLASS_INTEGER, 1, 0, dest, gate, -1), start, 0, 1);
    consumer = queue_uop(make_uop(same_port ? CLASS_INTEGER : CLASS_PERMUTE, 1, 0, -1, dest, -1), start + distance,
                         distance == 0 ? 1 : 0, 1);
    queue_load(gate, broadcast - 1, 0, 0, 0, -1);
    producer_issue = (broadcast > start + 2 ? broadcast : start + 2) + 4;
    consumer_issue = producer_issue + 1 > write + 4 ? producer_issue + 1 : write + 4;
    expect_issue(producer, producer_issue, PORT_INTEGER);
    expect_issue(consumer, consumer_issue, same_port ? PORT_INTEGER : PORT_PERMUTE);
    expect_order(producer, consumer, int'(consumer_issue - producer_issue));
    wait_cycles(20);
  endtask

  // A ready latency-1 producer and its consumer some cycles later (0 for the same cycle). At a gap of 3 the
  // producer leaves the read stage in the cycle before the consumer's write.
  task automatic read_leave_round(int gap, bit same_port, int ready_tag);
    int dest;
    int producer;
    int consumer;
    longint start;
    dest = new_tag(0);
    start = cycle + 3;
    producer = queue_uop(make_uop(CLASS_INTEGER, 1, 0, dest, ready_tag, -1), start, 0, 1);
    consumer = queue_uop(make_uop(same_port ? CLASS_INTEGER : CLASS_PERMUTE, 1, 0, -1, dest, -1), start + gap,
                         gap == 0 ? 1 : 0, 1);
    expect_issue(producer, start + ISSUE_LATENCY, PORT_INTEGER);
    expect_issue(consumer, gap <= 1 ? start + ISSUE_LATENCY + 1 : start + gap + ISSUE_LATENCY,
                 same_port ? PORT_INTEGER : PORT_PERMUTE);
    wait_cycles(20);
  endtask

  // Tests

  task automatic start_up();
    rst_request = 1;
    ring_rst_request = 1;
    repeat (6) @(ring_tick_event);
    // A netlist starts from arbitrary flop values, so macro accesses are
    // counted only once both resets have acted.
    resume_counters();
    ring_rst_request = 0;
    wait_cycles(6);
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
    wait_credits(ENTRIES);
  endtask

  // Measurement window

  function automatic void open_window();
    window_start = cycle;
    window_issues = 0;
    window_stalls = 0;
    window_occupancy = 0;
    window_dispatched = 0;
    window_load_wakes = 0;
    window_open = 1;
  endfunction

  function automatic void close_window();
    window_open = 0;
    window_end = cycle;
  endfunction

  function automatic void report_rates(string name);
    real cycles;
    cycles = real'(window_end - window_start);
    $display("RATES %s issues_per_cycle %0.3f load_wakes_per_micro_op %0.3f load_broadcasts_per_cycle %0.3f", name,
             real'(window_issues) / cycles, real'(window_load_wakes) / real'(window_dispatched),
             real'(window_load_wakes) / cycles);
  endfunction

  task automatic test_workload();
    int target;
    dispatch_percent = 100;
    dependence_percent = 35;
    miss_percent = 5;
    generate_loads = 1;
    generate_uops = 1;
    wait_cycles(300);
    target = int'(inflight);
    open_window();
    wait_cycles(3000);
    // The window closes at the first cycle that holds no more micro-ops than it started with, so that the
    // micro-ops queued at either end do not bias the rate.
    while (inflight > target && cycle < window_start + 3400) wait_cycles(1);
    close_window();
    drain(2000);
    check_all_credits_home();
    $display("FIGURE issues_per_cycle %0.3f", real'(window_issues) / real'(window_end - window_start));
    $display("FIGURE dispatch_stall_cycles %0d", window_stalls);
    $display("FIGURE mean_micro_ops_in_flight %0.1f", real'(window_occupancy) / real'(window_end - window_start));
    report_rates("workload");
  endtask

  // Quarter dispatch rate, measured over the 2000 cycles that the power runs take after a 300-cycle warm-up
  task automatic quarter_traffic(string name);
    dispatch_percent = 25;
    run_traffic(300);
    open_window();
    wait_cycles(2000);
    close_window();
    wait_cycles(200);
    drain(2000);
    check_all_credits_home();
    report_rates(name);
  endtask

  task automatic test_quarter();
    load_percent = 15;
    quarter_traffic("quarter");
  endtask

  // Loads in the workload's share of micro-ops rather than of cycles
  task automatic test_quarter_mix();
    dependence_percent = 35;
    miss_percent = 5;
    load_permille_per_uop = 56;
    quarter_traffic("quarter_mix");
    load_permille_per_uop = 0;
  endtask

  task automatic test_idle();
    wait_cycles(400);
    check_all_credits_home();
  endtask

  task automatic test_chains();
    int producer;
    int consumer;
    int dest;
    int next_dest;
    int ready_tag;
    int ids [$];
    ready_tag = pinned_ready_tag(0);

    // one producer of each latency with its dependent in the same and in the next cycle
    for (int latency = 1; latency <= 4; latency++) begin
      for (int gap = 0; gap <= 1; gap++) begin
        for (int same_port = 0; same_port <= 1; same_port++) begin
          dest = new_tag(0);
          producer = queue_uop(make_uop(CLASS_INTEGER, latency, 0, dest, ready_tag, -1), cycle + 2, 0, 1);
          consumer = queue_uop(make_uop(same_port ? CLASS_INTEGER : CLASS_PERMUTE, 1, 0, new_tag(0), dest, -1),
                               cycle + 2 + gap, gap ? 0 : 1, 1);
          expect_order(producer, consumer, latency);
          wait_cycles(14);
        end
      end
    end

    // unpipelined producers
    for (int occupancy = 1; occupancy <= 15; occupancy += 2) begin
      dest = new_tag(0);
      producer = queue_uop(make_uop(CLASS_FMA, 1, occupancy, dest, ready_tag, -1), cycle + 2, 0, 1);
      consumer = queue_uop(make_uop(CLASS_PERMUTE, 2, 0, new_tag(0), dest, -1), cycle + 2, 1, 1);
      expect_order(producer, consumer, occupancy + 1);
      wait_cycles(occupancy + 14);
    end

    // long single-cycle chains leave back to back, also across kinds and ports
    for (int round = 0; round < 4; round++) begin
      dest = new_tag(0);
      ids.delete();
      ids.push_back(queue_uop(make_uop(CLASS_INTEGER, 1, 0, dest, ready_tag, -1), cycle + 2, 0, 1));
      for (int n = 1; n < 10; n++) begin
        int kind;
        logic [1:0] op_class;
        kind = round == 0 ? 0 : random_range(0, 2);
        op_class = round < 2 ? CLASS_INTEGER : (n % 2 ? CLASS_PERMUTE : CLASS_INTEGER);
        next_dest = new_tag(kind);
        ids.push_back(queue_uop(make_uop(op_class, 1, 0, next_dest, dest, -1), cycle + 2 + n / 2, n % 2, 1));
        expect_order(ids[n - 1], ids[n], 1);
        dest = next_dest;
      end
      wait_cycles(30);
    end

    // chains of latency 2 to 4 on the FMA ports
    for (int latency = 2; latency <= 4; latency++) begin
      dest = new_tag(0);
      ids.delete();
      ids.push_back(queue_uop(make_uop(CLASS_FMA, latency, 0, dest, ready_tag, -1), cycle + 2, 0, 1));
      for (int n = 1; n < 6; n++) begin
        next_dest = new_tag(0);
        ids.push_back(queue_uop(make_uop(CLASS_FMA, latency, 0, next_dest, dest, ready_tag), cycle + 2 + n / 2, n % 2, 1));
        expect_order(ids[n - 1], ids[n], latency);
        dest = next_dest;
      end
      wait_cycles(40);
    end

    // producers written just before their consumers, and leaving the read stage just before their writes
    for (int distance = 0; distance <= 2; distance++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        producer_write_round(distance, 0, offset);
        producer_write_round(distance, 1, offset);
      end
    end
    for (int gap = 0; gap <= 5; gap++) begin
      read_leave_round(gap, 0, ready_tag);
      read_leave_round(gap, 1, ready_tag);
    end

    // FMA binding against a free or a write in the cycle before the write
    for (int variant = 0; variant < 5; variant++) fma_binding_round(variant, ready_tag);
    port_sweep();
    grant_dependence_sweep();

    // then the same with random traffic around them
    dependence_percent = 80;
    run_traffic(1500);
    drain(2000);
    check_all_credits_home();
  endtask

  task automatic test_cancel();
    int load_tag;
    int other_tag;
    int dest;
    int ready_tag;
    ready_tag = pinned_ready_tag(0);

    // dependents of latency 1 to 4 and unpipelined ones in a missed load's shadow, and their own dependents
    for (int round = 0; round < 6; round++) begin
      longint wake;
      int level1 [$];
      load_tag = new_tag(round % 3 == 2 ? 1 : 0);
      wake = cycle + 12;
      for (int latency = 1; latency <= 4; latency++) begin
        dest = new_tag(0);
        void'(queue_uop(make_uop(latency == 4 ? CLASS_FMA : (latency == 3 ? CLASS_PERMUTE : CLASS_INTEGER), latency, 0,
                                 dest, load_tag, ready_tag), cycle + 2 + latency / 2, latency % 2, 1));
        level1.push_back(dest);
      end
      dest = new_tag(0);
      void'(queue_uop(make_uop(CLASS_FMA, 1, 3 + round, dest, load_tag, -1), cycle + 5, 0, 1));
      level1.push_back(dest);
      foreach (level1[n]) begin
        void'(queue_uop(make_uop(n % 2 ? CLASS_INTEGER : CLASS_PERMUTE, 1 + n % 2, 0, new_tag(0), level1[n], -1),
                        cycle + 6 + n / 2, n % 2, 1));
      end
      // the miss: refill on the same channel, on the other channel, in the cancel cycle, before it
      case (round)
        0: queue_load(load_tag, wake, 0, 1, 9, 0);
        1: queue_load(load_tag, wake, 1, 1, 2, 0);
        2: queue_load(load_tag, wake, 0, 1, 2, 0);
        3: queue_load(load_tag, wake, 0, 1, 1, 1);
        4: queue_load(load_tag, wake, 1, 1, 5, 1);
        default: queue_load(load_tag, wake, 0, 0, 0, -1);
      endcase
      wait_cycles(50);
    end

    // a wake and a cancel of one tag meeting other broadcasts of the same cycle
    for (int round = 0; round < 4; round++) begin
      longint wake;
      load_tag = new_tag(0);
      other_tag = new_tag(0);
      wake = cycle + 10;
      void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, new_tag(0), load_tag, other_tag), cycle + 2, 0, 1));
      void'(queue_uop(make_uop(CLASS_PERMUTE, 1, 0, new_tag(0), load_tag, -1), cycle + 2, 1, 1));
      void'(queue_uop(make_uop(CLASS_FMA, 2, 0, new_tag(0), other_tag, -1), cycle + 3, 0, 1));
      queue_load(load_tag, wake, 0, 1, 1 + round % 2, round % 2 ? 0 : 1);
      queue_load(other_tag, wake + 2, 1, 0, 0, -1);
      wait_cycles(40);
    end

    // consumers arriving around a missed wake
    for (int offset = -3; offset <= 7; offset++) begin
      longint wake;
      load_tag = new_tag(0);
      wake = cycle + 10;
      queue_load(load_tag, wake, offset % 2 == 0 ? 0 : 1, 1, 6, 1);
      void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, new_tag(0), load_tag, -1), wake + offset, 0, 1));
      void'(queue_uop(make_uop(CLASS_FMA, 4, 0, new_tag(0), load_tag, -1), wake + offset, 1, 1));
      wait_cycles(30);
    end

    // an older request that depends on the cancelled load while the guard is set: the next one is granted at once
    for (int round = 0; round < 2; round++) begin
      longint start;
      load_tag = new_tag(0);
      start = cycle + 4;
      void'(queue_uop(make_uop(CLASS_INTEGER, 1, 6, new_tag(0), ready_tag, -1), start, 0, 1));
      void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, new_tag(0), load_tag, -1), start, 1, 1));
      void'(queue_uop(make_uop(CLASS_INTEGER, 1 + round, 0, new_tag(0), ready_tag, -1), start + 1, 0, 1));
      queue_load(load_tag, start + 7, 0, 1, 4, 0);
      wait_cycles(40);
    end

    // every entry in a load's shadow at some time
    for (int round = 0; round < 4; round++) fill_queue(round % 3);
    shadow_sweep();

    // then random traffic with frequent misses, and with reservations that mask requests in the cancel cycles
    miss_percent = 40;
    load_percent = 60;
    dependence_percent = 70;
    refill_min = 1;
    refill_max = 6;
    run_traffic(1000);
    unpipelined_permille = 60;
    long_latency_percent = 50;
    weight_fma = 30;
    weight_integer = 50;
    run_traffic(1000);
    drain(3000);
    check_all_credits_home();
  endtask

  task automatic test_unpipelined();
    int ready_tag;
    ready_tag = pinned_ready_tag(0);

    // pipelined and unpipelined micro-ops interleaved on the integer port, all ready
    for (int round = 0; round < 8; round++) begin
      for (int n = 0; n < 8; n++) begin
        int occupancy;
        int latency;
        occupancy = n % 3 == 1 ? random_range(1, 6) : 0;
        latency = random_range(1, 4);
        void'(queue_uop(make_uop(CLASS_INTEGER, latency, occupancy, chance(80) ? new_tag(0) : -1, ready_tag, -1),
                        cycle + 2 + n / 2, n % 2, 0));
      end
      wait_cycles(60);
    end

    // unpipelined micro-ops in every entry
    fill_queue(0);
    fill_queue(1);

    // mixed latencies on the FMA ports: latency-4 streams against older short ones
    weight_fma = 100;
    weight_permute = 0;
    weight_integer = 0;
    long_latency_percent = 50;
    unpipelined_permille = 80;
    occupancy_max = 15;
    dependence_percent = 20;
    wait_limit = 300;
    generate_uops = 1;
    wait_cycles(1200);

    // one port only: everything on the integer port
    weight_fma = 0;
    weight_integer = 100;
    unpipelined_permille = 150;
    occupancy_max = 6;
    wait_cycles(800);
    drain(3000);
    check_all_credits_home();
  endtask

  task automatic test_history();
    int load_tag;
    int ready_tag;
    ready_tag = pinned_ready_tag(0);

    // a load wake into an empty queue, consumers from six cycles before the wake output to nine after it
    for (int offset = -6; offset <= 9; offset++) begin
      longint wake;
      load_tag = new_tag(offset % 3 == 0 ? 0 : (offset % 3 == 1 ? 1 : 2));
      wake = cycle + 4;
      queue_load(load_tag, wake, offset % 2 == 0 ? 0 : 1, 0, 0, -1);
      // the wake is exported in wake + 4
      void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, new_tag(0), load_tag, -1), wake + 4 + offset, 0, 1));
      wait_cycles(30);
    end

    // a consumer in every cycle from the one written just before the broadcast on
    load_tag = new_tag(0);
    queue_load(load_tag, cycle + 4, 0, 0, 0, -1);
    for (int n = 0; n < 13; n++) begin
      void'(queue_uop(make_uop(n % 2 ? CLASS_PERMUTE : CLASS_INTEGER, 1, 0, -1, load_tag, -1), cycle + 2 + n, 0, 1));
    end
    wait_cycles(40);

    // the same with a missed wake and its refill
    for (int offset = -1; offset <= 8; offset++) begin
      longint wake;
      load_tag = new_tag(0);
      wake = cycle + 4;
      queue_load(load_tag, wake, 1, 1, 3, 0);
      void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, -1, load_tag, -1), wake + offset, 0, 1));
      wait_cycles(30);
    end

    // A broadcast in each cycle from six before the consumer's arrival t to three after it, from a load and
    // from a latency-1 producer. Rename marks the source ready for a broadcast in t-5 or before, the history
    // covers t-4 to t+1 and the entry's own comparators t+2, the write cycle. A covered broadcast lets the
    // consumer leave in t+6, and a later one four cycles after the broadcast.
    turnaround = 2;
    for (int from_load = 0; from_load <= 1; from_load++) begin
      for (int offset = -6; offset <= 3; offset++) begin
        longint arrival;
        longint broadcast;
        int tag;
        int consumer;
        arrival = cycle + 12;
        broadcast = arrival + offset;
        tag = new_tag(from_load ? 1 : 0);
        if (from_load) begin
          queue_load(tag, broadcast - 1, offset % 2 == 0 ? 0 : 1, 0, 0, -1);
        end
        else begin
          int producer;
          producer = queue_uop(make_uop(CLASS_INTEGER, 1, 0, tag, ready_tag, -1), broadcast - 3, 0, 1);
          expect_issue(producer, broadcast + 3, PORT_INTEGER);
        end
        consumer = queue_uop(make_uop(CLASS_PERMUTE, 1, 0, -1, tag, -1), arrival, offset == 3 && !from_load ? 1 : 0, 1);
        expect_issue(consumer, broadcast + 4 > arrival + ISSUE_LATENCY ? broadcast + 4 : arrival + ISSUE_LATENCY, PORT_PERMUTE);
        wait_cycles(30);
      end
    end

    // A tag given to a new producer five cycles after the old producer's broadcast, as soon as rename may, with
    // a consumer of the new producer in the same cycle. The old broadcast is one cycle older than the history
    // reaches at the consumer's write, so the consumer waits for the new producer.
    for (int from_load = 0; from_load <= 1; from_load++) begin
      longint broadcast;
      int tag;
      int consumer;
      tag = new_tag(0);
      broadcast = cycle + 6;
      if (from_load) queue_load(tag, broadcast - 1, 0, 0, 0, -1);
      else void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, tag, ready_tag, -1), broadcast - 3, 0, 1));
      while (cycle < broadcast + 5) wait_cycles(1);
      reuse_tag(tag);

      // the new load broadcasts in cycle + 5 and the new FMA producer in cycle + 6
      if (from_load) begin
        queue_load(tag, cycle + 4, 1, 0, 0, -1);
      end
      else begin
        int producer;
        producer = queue_uop(make_uop(CLASS_FMA, 4, 0, tag, ready_tag, -1), cycle, 0, 1);
        expect_issue(producer, cycle + ISSUE_LATENCY, PORT_FMA0);
      end
      consumer = queue_uop(make_uop(CLASS_PERMUTE, 1, 0, -1, tag, -1), cycle, 1, 1);
      expect_issue(consumer, cycle + (from_load ? 9 : 10), PORT_PERMUTE);
      wait_cycles(30);
    end

    // then random traffic with few micro-ops, so that wakes often meet an empty queue
    dispatch_percent = 10;
    load_percent = 50;
    dependence_percent = 90;
    run_traffic(1500);
    drain(2000);
    check_all_credits_home();
  endtask

  task automatic test_reset_core();

    // mid-traffic, with ring traffic running
    for (int round = 0; round < 3; round++) begin
      run_traffic(300 + 37 * round);
      ring_reading = 1;
      fork
        begin
          bit [RING_BITS-1:0] read_word;
          ring_read(read_word);
          ring_reading = 0;
        end
      join_none
      wait_cycles(5 + round);
      credit_ready_hold = round == 1;
      rename_sync_delay = round == 2;
      // a load wake in the first cycle out of reset, dispatch as soon as credits allow
      first_cycle_access = 1;
      core_reset_pulse(3 + round);
      if (round == 1) begin
        wait_cycles(9);
        credit_ready_hold = 0;
      end
      while (ring_reading) wait_cycles(1);
    end
    rename_sync_delay = 0;

    // Ready micro-ops in the dispatch registers, the prepare stage and the queue when the reset comes, with
    // both slots valid in every reset cycle. None of them leaves, all credits come back, and the first two
    // micro-ops out of reset leave in the shortest time.
    for (int depth = 1; depth <= 3; depth++) begin
      int dropped [$];
      longint start;
      int ready_tag;
      // taken before settle, which frees every idle tag
      ready_tag = pinned_ready_tag(0);
      settle();
      start = cycle + 2;
      for (int n = 0; n < depth; n++) begin
        for (int b = 0; b < SLOTS; b++) begin
          dropped.push_back(queue_uop(make_uop(2'((n + b + depth) % 3), 1, 0, new_tag(0), ready_tag, -1), start + n, b, 1));
        end
      end
      while (cycle < start + depth) wait_cycles(1);
      junk_dispatch_all = 1;
      first_cycle_access = 1;
      core_reset_pulse(2);
      junk_dispatch_all = 0;
      drain(200);
      check_all_credits_home();
      foreach (dropped[n]) begin
        if (issue_cycle_of.exists(dropped[n])) fail($sformatf("micro-op %0d left after the reset that dropped it", dropped[n]));
      end
    end

    // after one and after two ring updates, with the fields read back
    for (int updates = 1; updates <= 2; updates++) begin
      run_traffic(100);
      ring_write(3'b010);
      if (updates == 2) ring_write(3'b011);
      run_traffic(200);
      core_reset_pulse(4);
      run_traffic(CONFIG_SETTLE + 200);
      check_readback(updates == 2 ? 3'b011 : 3'b010);
      ring_write(3'b000);
    end

    // with test_mode high the reset follows rst_n without the synchronizer
    run_traffic(200);
    test_mode = 1;
    wait_cycles(3);
    core_reset_pulse(2);
    run_traffic(200);
    first_cycle_access = 1;
    core_reset_pulse(1);
    run_traffic(100);
    test_mode = 0;

    // reset, idle cycles, then dispatch
    generate_uops = 0;
    generate_loads = 0;
    drain(2000);
    core_reset_pulse(2);
    wait_cycles(150);
    run_traffic(300);
    drain(2000);
    check_all_credits_home();
  endtask

  // Field updates around a core reset: one during the reset, two during the reset, or one whose transfer is
  // still running when the reset comes and a second during the reset. Out of reset the core must run on its
  // reset values and then on the ring's last fields, never on fields that an update replaced.
  task automatic reset_fetch_round(int order, bit [1:0] old_fields, bit [1:0] middle_fields, bit [1:0] new_fields, int release_delay);
    drain(2000);
    ring_write({1'b0, old_fields});
    quiet_requests++;

    if (order == 2) begin
      ring_push_word({14'd0, middle_fields}, 0);
      ring_push(0, 1, 0, 0);
      ring_wait_sent();
      wait_cycles(release_delay > 100 ? 12 : 3);
    end
    rst_request = 1;
    wait_cycles(2);
    if (order == 1) begin
      ring_push_word({14'd0, middle_fields}, 0);
      ring_push(0, 1, 0, 0);
    end
    ring_push_word({14'd0, new_fields}, 0);
    ring_push(0, 1, 0, 0);
    ring_wait_sent();

    // release_delay counts from the falling ring_clk edge ahead of the last update
    wait_cycles(release_delay);
    exit_wakes = 20;
    exit_fma_port = new_fields[RING_FMA_BIND] ? PORT_FMA1 : PORT_FMA0;
    exit_fma_blocker = new_fields[RING_FMA_BIND];
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
    drain(2000);
    while (config_pending) wait_cycles(1);
    quiet_requests--;
    check_readback({1'b0, new_fields});
  endtask

  task automatic test_reset_fetch();
    bit [1:0] old_fields [2][3] = '{'{2'b11, 2'b01, 2'b00}, '{2'b11, 2'b11, 2'b00}};
    bit [1:0] middle_fields [2][3] = '{'{2'b00, 2'b11, 2'b11}, '{2'b00, 2'b01, 2'b01}};
    bit [1:0] new_fields [2] = '{2'b00, 2'b10};
    int short_delay [3] = '{1, 4, 9};
    for (int length = 0; length < 2; length++) begin
      for (int order = 0; order < 3; order++) begin
        for (int set = 0; set < 2; set++)
          reset_fetch_round(order, old_fields[set][order], middle_fields[set][order], new_fields[set], length == 0 ? short_delay[order] : 600);
      end
    end
    ring_write(3'b000);
    run_traffic(200);
    drain(2000);
    check_all_credits_home();
  endtask

  // Two core resets whose ends lie two to four clk cycles apart, so closer than a ring_clk period. The second
  // is a pulse inside the first, second or third cycle out of the first. The ring's fields were applied long
  // before, and the core must hold them within the fetch bound of the second reset's end.
  task automatic double_reset_round(bit [1:0] fields, real phase_ns, int gap, bit first_pulse, real width_ns,
                                    output real second_phase);
    real exit_ns;
    longint first_exit;
    drain(2000);
    plan_probes(fields, fields, 0);
    probe_channel = (gap + int'(first_pulse)) % 2;
    if (!first_pulse) begin
      rst_request = 1;
      wait_cycles(2);
      probe_armed = 1;
    end
    wait_exit_phase(phase_ns, exit_ns);
    first_exit = cycle + 2;
    second_phase = ring_phase(exit_ns + real'(gap + 2) * period_ns);
    probe_context = $sformatf("the first reset ends %0.3f ns and the second %0.3f ns after a rising ring_clk edge",
                              ring_phase(exit_ns), second_phase);
    if (first_pulse) begin
      core_reset_glitch(width_ns);
      probe_armed = 1;
    end
    else begin
      rst_request = 0;
    end
    while (cycle < first_exit + gap) wait_cycles(1);
    core_reset_glitch(width_ns);
    finish_probes(first_exit + gap + 2);
    check_readback({1'b0, fields});
  endtask

  // Largest step between phases around the ring_clk period
  function automatic real widest_phase_step(real phases [$]);
    real widest;
    phases.sort();
    widest = phases[0] + ring_period_ns - phases[phases.size() - 1];
    for (int n = 1; n < phases.size(); n++) begin
      if (phases[n] - phases[n - 1] > widest) widest = phases[n] - phases[n - 1];
    end
    return widest;
  endfunction

  task automatic test_double_reset();
    bit [1:0] fields [2] = '{2'b01, 2'b11};
    real widths [3] = '{0.1, 0.25, 0.4};
    real second_phases [3][$];
    fetch_seen_earliest = 0;
    fetch_seen_latest = -1;
    drain(2000);

    // each field set takes every other phase, so each spacing sees 24 phases
    for (int set = 0; set < 2; set++) begin
      ring_write({1'b0, fields[set]});
      for (int gap = 0; gap < 3; gap++) begin
        for (int step = 0; step < 12; step++) begin
          real second_phase;
          double_reset_round(fields[set], real'(2 * step + set) * ring_period_ns / 24.0, gap, step % 2 == 1,
                             widths[(step + gap) % 3], second_phase);
          second_phases[gap].push_back(second_phase);
        end
      end
    end
    $display("COVER double_reset: second reset 2, 3 and 4 cycles after the first, its end at 24 phases of ring_clk each, at most %0.3f, %0.3f and %0.3f ns apart; fields first seen from R+%0d to R+%0d, bound R+%0d",
             widest_phase_step(second_phases[0]), widest_phase_step(second_phases[1]), widest_phase_step(second_phases[2]),
             fetch_seen_earliest, fetch_seen_latest, cycles_for(field_bound_ns()));
    ring_write(3'b000);
    run_traffic(200);
    drain(2000);
    check_all_credits_home();
  endtask

  // A new word is shifted in during a core reset and applied by an update on the rising ring_clk edge that lies
  // update_edge cycles after the first one at or after the start of R. Some rounds first apply another word
  // during the reset, which replaces the one the core held before. The fetch may carry the word held at the
  // end of the reset or the new one, and the field that both give alike is checked against the fetch bound.
  // The new word must be in use one more bound after the update, because the fetch may still be running then
  // and the update's own bound counts from the end of that transfer.
  task automatic update_after_reset_round(bit update_during, bit [1:0] during_word, bit [1:0] new_word, int update_edge,
                                          real phase_ns, output real update_after_ns);
    real exit_ns;
    real update_ns;
    real next_tick_ns;
    bit [1:0] held_word;
    longint exit_cycle;
    drain(2000);
    quiet_requests++;
    rst_request = 1;
    wait_cycles(2);
    if (update_during) begin
      ring_push_word({14'd0, during_word}, 0);
      ring_push(0, 1, 0, 0);
    end
    ring_push_word({14'd0, new_word}, 0);
    wait_ring_idle();
    held_word = ring_fields[1:0];

    wait_exit_phase(phase_ns, exit_ns);
    exit_cycle = cycle + 2;
    update_ns = exit_ns + ring_period_ns - ring_phase(exit_ns) + real'(update_edge) * ring_period_ns;
    update_after_ns = update_ns - exit_ns;
    next_tick_ns = ring_rise_ns + ring_period_ns / 2.0;
    while (next_tick_ns <= $realtime) next_tick_ns += ring_period_ns;
    repeat (int'($floor((update_ns - ring_period_ns / 2.0 - next_tick_ns) / ring_period_ns + 0.5))) ring_push(0, 0, 0, 0);
    ring_push(0, 1, 0, 0);
    plan_probes(held_word, new_word, cycles_for(update_ns - exit_ns + 2.0 * field_bound_ns()));
    probe_channel = update_edge % 2;
    probe_context = $sformatf("the reset ends %0.3f ns after a rising ring_clk edge, the update %0.3f ns after R starts, fields %b then %b",
                              ring_phase(exit_ns), update_ns - exit_ns, held_word, new_word);
    probe_armed = 1;
    rst_request = 0;

    ring_wait_sent();
    if (ring_update_ns < update_ns - 0.01 || ring_update_ns > update_ns + 0.01)
      fail($sformatf("bench: the update came at %0.3f ns, not %0.3f ns", ring_update_ns, update_ns));
    finish_probes(exit_cycle);
    quiet_requests--;
    check_readback({1'b0, new_word});
  endtask

  // The rounds run in a cycle of four words that ends where it starts: 01 to 11, 11 to 01, 01 to 10 with 10
  // also applied during the reset, and 10 to 01 with 01 applied during the reset
  task automatic test_update_after_reset();
    bit update_during [4] = '{0, 0, 1, 1};
    bit [1:0] during_word [4] = '{2'b00, 2'b00, 2'b10, 2'b01};
    bit [1:0] new_word [4] = '{2'b11, 2'b01, 2'b10, 2'b01};
    real update_phases [4][$];
    fetch_seen_earliest = 0;
    fetch_seen_latest = -1;
    drain(2000);
    ring_write(3'b001);

    // each update edge takes 16 phases, four of them in each word of the cycle
    for (int round = 0; round < 64; round++) begin
      int block;
      int update_edge;
      int variant;
      real update_after_ns;
      block = round / 16;
      update_edge = round / 4 % 4;
      variant = round % 4;
      update_after_reset_round(update_during[variant], during_word[variant], new_word[variant], update_edge,
                               real'(4 * block + (variant + update_edge + block) % 4) * ring_period_ns / 16.0,
                               update_after_ns);
      update_phases[update_edge].push_back(update_after_ns - real'(update_edge) * ring_period_ns);
    end
    $display("COVER update_after_reset: updates 0, 1, 2 and 3 ring_clk cycles into R, at 16 phases each, at most %0.3f, %0.3f, %0.3f and %0.3f ns apart; fields first seen from R+%0d to R+%0d, bound R+%0d",
             widest_phase_step(update_phases[0]), widest_phase_step(update_phases[1]), widest_phase_step(update_phases[2]),
             widest_phase_step(update_phases[3]), fetch_seen_earliest, fetch_seen_latest, cycles_for(field_bound_ns()));
    ring_write(3'b000);
    run_traffic(200);
    drain(2000);
    check_all_credits_home();
  endtask

  task automatic test_reset_ring();
    run_traffic(100);
    for (int updates = 1; updates <= 2; updates++) begin
      ring_write(3'b010);
      if (updates == 2) ring_write(3'b011);
      run_traffic(150);
      ring_reset_pulse(3);
      run_traffic(50);
      check_readback(3'b000);
    end

    // a ring access in the first ring cycle out of reset: a shift, then an update
    for (int variant = 0; variant < 2; variant++) begin
      ring_rst_request = 1;
      repeat (3) @(ring_tick_event);
      if (variant == 0) begin
        ring_push_word(16'h0002, 0);
        quiet_requests++;
        ring_rst_request = 0;
        wait_ring_idle();
        ring_update_now();
        wait_cycles(CONFIG_SETTLE + 4);
        quiet_requests--;
        run_traffic(200);
        check_readback(3'b010);
        ring_write(3'b000);
      end
      else begin
        ring_push(0, 1, 0, 0);
        ring_rst_request = 0;
        wait_ring_idle();
        check_readback(3'b000);
      end
    end
    // the same reset with test_mode high
    test_mode = 1;
    ring_write(3'b001);
    ring_reset_pulse(1);
    check_readback(3'b000);
    test_mode = 0;
    run_traffic(200);
    drain(2000);
    check_all_credits_home();
  endtask

  // A ring reset pulse of width_ns from offset_ns after a falling edge of ring_clk, with no rising edge inside
  task automatic ring_reset_glitch(real offset_ns, real width_ns);
    real half;
    half = ring_period_ns / 2.0;
    if (offset_ns < half ? offset_ns + width_ns > half - 0.05 : offset_ns < half + 0.05 || offset_ns + width_ns > 2.0 * half - 0.05)
      fail("bench: a ring reset pulse over a ring_clk edge");
    wait_ring_idle();
    pulse_offset_ns = offset_ns;
    pulse_armed = 1;
    @(ring_tick_event);
    #(offset_ns);
    ring_rst_n = 1'b0;
    pulse_cycle = cycle;
    #(width_ns);
    ring_rst_n = 1'b1;
    @(ring_tick_event);
    while (ring_model.in_reset) @(ring_tick_event);
  endtask

  function automatic string status_text(bit [RING_BITS-1:0] word);
    return $sformatf("done %b, fail %b, refused %b, macro %0d, address %0d, busy %b", word[RING_BIST_DONE],
                     word[RING_BIST_FAIL], word[RING_BIST_REFUSED], word[RING_BIST_MACRO_LSB +: 3],
                     word[RING_BIST_ADDR_LSB +: 6], word[RING_BIST_BUSY]);
  endfunction

  // The pulse must abort BIST and clear bist_start without a rise, so two status reads after it show nothing,
  // and with the queue in reset the macros see no access between them
  task automatic ring_glitch_round(real offset_ns, real width_ns);
    bit [RING_BITS-1:0] word;
    longint reads_before;
    longint writes_before;
    ring_reset_glitch(offset_ns, width_ns);
    status_known = '0;
    status_known[2:0] = '1;
    while (cycle < pulse_cycle + 60) wait_cycles(1);
    for (int read = 0; read < 2; read++) begin
      longint read_cycle;
      read_cycle = cycle;
      ring_read(word);
      if (word != '0)
        fail($sformatf("status read %0d cycles after a %0d ps ring reset pulse %0.2f ns after a falling ring_clk edge: %s, bist_start %b",
                       read_cycle - pulse_cycle, int'(width_ns * 1000.0), offset_ns, status_text(word), word[RING_BIST_START]));
      if (read == 0) begin
        reads_before = longint'(fakeregfile_fault_pkg::read_count);
        writes_before = longint'(fakeregfile_fault_pkg::write_count);
        wait_cycles(240);
      end
    end
    if (core_in_reset && (longint'(fakeregfile_fault_pkg::read_count) != reads_before ||
                          longint'(fakeregfile_fault_pkg::write_count) != writes_before))
      fail($sformatf("macro accesses after a %0d ps ring reset pulse", int'(width_ns * 1000.0)));
    set_status(0, 0, 0, 0, 0, 0);
    bist_hold = 0;
  endtask

  task automatic test_ring_reset_short();
    bit [RING_BITS-1:0] word;
    real offsets [8] = '{2.55, 2.6, 2.7, 2.55, 3.45, 0.4, 1.9, 0.05};
    real widths [8] = '{0.1, 0.4, 0.8, 1.5, 1.5, 1.5, 0.5, 0.1};
    drain(2000);
    ring_write(3'b000);

    // out of reset, after a refused start
    for (int k = 0; k < 8; k++) begin
      bist_start(1);
      set_status(0, 0, 1, 0, 0, 0);
      check_readback(3'b100);
      ring_glitch_round(offsets[k], widths[k]);
    end

    // out of reset, after a finished run
    for (int k = 0; k < 4; k++) begin
      rst_request = 1;
      wait_cycles(4);
      bist_start(0);
      bist_wait_done(word);
      set_status(1, 0, 0, 0, 0, 0);
      bist_hold = 0;
      rst_request = 0;
      while (core_in_reset) wait_cycles(1);
      resume_counters();
      ring_glitch_round(offsets[2 * k], widths[2 * k]);
    end

    // in reset, during a run and after a finished run
    rst_request = 1;
    wait_cycles(4);
    for (int k = 0; k < 8; k++) begin
      bist_start(0);
      wait_cycles(40 + 40 * k);
      ring_glitch_round(offsets[k], widths[k]);
    end
    for (int k = 0; k < 4; k++) begin
      bist_start(0);
      bist_wait_done(word);
      set_status(1, 0, 0, 0, 0, 0);
      ring_glitch_round(offsets[2 * k + 1], widths[2 * k + 1]);
    end
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
    resume_counters();
    run_traffic(200);
    drain(2000);
    check_all_credits_home();
  endtask

  // Reads status until BIST reports the end of its run
  task automatic bist_wait_done(output bit [RING_BITS-1:0] word);
    int polls;
    polls = 0;
    status_known = '0;
    status_known[2:0] = '1;
    do begin
      wait_cycles(150);
      ring_read(word);
      polls++;
      if (polls > 20) fail("BIST never finished");
    end while (word[RING_BIST_BUSY] || !word[RING_BIST_DONE]);
    if (cycle - bist_start_cycle < BIST_MIN_CYCLES) fail($sformatf("BIST finished after %0d cycles", cycle - bist_start_cycle));
    wait_cycles(60);
  endtask

  function automatic void set_status(bit done, bit fail_bit, bit refused, int macro, int address, bit busy);
    status_value = '0;
    status_value[RING_BIST_DONE] = done;
    status_value[RING_BIST_FAIL] = fail_bit;
    status_value[RING_BIST_REFUSED] = refused;
    status_value[RING_BIST_MACRO_LSB +: 3] = 3'(macro);
    status_value[RING_BIST_ADDR_LSB +: 6] = 6'(address);
    status_value[RING_BIST_BUSY] = busy;
    status_known = '1;
  endfunction

  task automatic bist_start(bit expect_refused);
    status_known = '0;
    bist_start_rise = 0;
    if (!expect_refused) counters_checked = 0;
    ring_write(3'b100);
    if (!bist_start_rise) fail("bench: bist_start did not rise");
    bist_start_cycle = cycle;
    if (!expect_refused) bist_hold = 1;
    wait_cycles(60);
  endtask

  task automatic test_bist();
    bit [RING_BITS-1:0] word;
    longint reads_before;
    longint writes_before;

    // a passing run, held in reset throughout
    run_traffic(200);
    drain(2000);
    rst_request = 1;
    wait_cycles(4);
    reads_before = longint'(fakeregfile_fault_pkg::read_count);
    writes_before = longint'(fakeregfile_fault_pkg::write_count);
    bist_start(0);
    status_known = '1;
    status_value = '0;
    status_value[RING_BIST_BUSY] = 1;
    check_readback(3'b100);
    bist_wait_done(word);
    if (longint'(fakeregfile_fault_pkg::read_count) - reads_before != FULL_BIST_ACCESSES ||
        longint'(fakeregfile_fault_pkg::write_count) - writes_before != FULL_BIST_ACCESSES)
      fail($sformatf("BIST made %0d reads and %0d writes, March C- takes %0d of each",
                     longint'(fakeregfile_fault_pkg::read_count) - reads_before,
                     longint'(fakeregfile_fault_pkg::write_count) - writes_before, FULL_BIST_ACCESSES));
    set_status(1, 0, 0, 0, 0, 0);
    check_readback(3'b100);
    bist_hold = 0;
    ring_write(3'b000);

    // an injected stuck-at cell in each of two macros
    for (int round = 0; round < 2; round++) begin
      int port;
      int bank;
      int address;
      int bit_index;
      port = round == 0 ? 1 : 3;
      bank = round == 0 ? 0 : 1;
      address = round == 0 ? 37 : 0;
      bit_index = round == 0 ? 13 : 63;
      fakeregfile_fault_pkg::fault_instance = $sformatf("u_payload_p%0d_b%0d", port, bank);
      fakeregfile_fault_pkg::fault_address = address;
      fakeregfile_fault_pkg::fault_bit = bit_index;
      fakeregfile_fault_pkg::fault_value = round == 0;
      fakeregfile_fault_pkg::fault_enable = 1;
      bist_start(0);
      bist_wait_done(word);
      set_status(1, 1, 0, 2 * port + bank, address, 0);
      check_readback(3'b100);
      fakeregfile_fault_pkg::fault_enable = 0;
      bist_hold = 0;
      ring_write(3'b000);
    end
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
    resume_counters();

    // rst_n released during BIST, so credits come only once it ends, and a load wake meanwhile still reaches wake_
    run_traffic(200);
    drain(2000);
    rst_request = 1;
    wait_cycles(4);
    bist_start(0);
    rst_request = 0;
    bist_release_expected = 1;
    bist_release_cycle = -1;
    wait_cycles(40);
    for (int n = 0; n < 4; n++) begin
      int load_tag;
      load_tag = new_tag(0);
      queue_load(load_tag, cycle + 2 + 3 * n, n % 2, n == 2, 2, n % 2);
    end
    begin
      int guard;
      guard = 0;
      while (bist_release_cycle < 0) begin
        wait_cycles(1);
        guard++;
        if (guard > BIST_MAX_CYCLES) fail("credits never came after BIST");
      end
    end
    set_status(1, 0, 0, 0, 0, 0);
    resume_counters();
    // the consumer of the load woken during BIST
    for (int x = 0; x < TAG_SPACE; x++) begin
      if (tag_live[x] && tag_final[x] && tag_final_cycle[x] > bist_start_cycle) begin
        void'(queue_uop(make_uop(CLASS_INTEGER, 1, 0, -1, x, -1), cycle, -1, 0));
        break;
      end
    end
    run_traffic(200);
    ring_write(3'b000);
    drain(2000);

    // ring reset during BIST aborts it and drops the macro enables
    rst_request = 1;
    wait_cycles(4);
    bist_start(0);
    wait_cycles(100);
    reads_before = longint'(fakeregfile_fault_pkg::read_count);
    if (reads_before == 0) fail("no BIST reads");
    ring_reset_pulse(2);
    reads_before = longint'(fakeregfile_fault_pkg::read_count);
    writes_before = longint'(fakeregfile_fault_pkg::write_count);
    set_status(0, 0, 0, 0, 0, 0);
    wait_cycles(300);
    if (longint'(fakeregfile_fault_pkg::read_count) != reads_before ||
        longint'(fakeregfile_fault_pkg::write_count) != writes_before)
      fail("macro accesses after a ring reset aborted BIST");
    check_readback(3'b000);
    bist_hold = 0;
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
    resume_counters();

    // a start outside reset is refused and changes nothing else
    run_traffic(100);
    bist_start(1);
    set_status(0, 0, 1, 0, 0, 0);
    check_readback(3'b100);
    run_traffic(200);
    ring_write(3'b000);
    drain(2000);
    check_all_credits_home();
  endtask

  // A BIST start from a falling bist_start, then status reads back to back from gap ring cycles after the start's
  // update. No read may report the run as finished before it ends, and the last one gives its own result. An
  // address of -1 runs with good macros.
  task automatic bist_repeat_round(int gap, int address);
    bit [RING_BITS-1:0] word;
    bit fault;
    int reads;
    longint elapsed;
    longint reads_before;
    longint writes_before;
    fault = address >= 0;
    fakeregfile_fault_pkg::fault_instance = "u_payload_p1_b0";
    fakeregfile_fault_pkg::fault_address = fault ? address : 0;
    fakeregfile_fault_pkg::fault_bit = 13;
    fakeregfile_fault_pkg::fault_value = 1;
    fakeregfile_fault_pkg::fault_enable = fault;
    wait_ring_idle();
    status_known = '0;
    status_known[2:0] = '1;
    bist_start_rise = 0;
    counters_checked = 0;
    bist_hold = 1;
    reads_before = longint'(fakeregfile_fault_pkg::read_count);
    writes_before = longint'(fakeregfile_fault_pkg::write_count);
    ring_push_word(16'h0000, 0);
    ring_push(0, 1, 0, 0);
    ring_push_word(16'h0004, 0);
    ring_push(0, 1, 0, 0);
    repeat (gap) ring_push(0, 0, 0, 0);

    reads = 0;
    do begin
      ring_capture_count = 0;
      ring_push(0, 1, 0, 0);
      ring_push_word(16'h0004, 1);
      wait_ring_idle();
      word = ring_captured;
      reads++;
      if (!bist_start_rise) fail("bench: bist_start did not rise");
      elapsed = cycle - bist_rise_cycle;
      if (word[RING_BIST_REFUSED]) fail($sformatf("status read %0d after a BIST start in reset: %s", reads, status_text(word)));
      if (!word[RING_BIST_FAIL] && (word[RING_BIST_MACRO_LSB +: 3] != 0 || word[RING_BIST_ADDR_LSB +: 6] != 0))
        fail($sformatf("status read %0d after a BIST start gives a macro or address without a fault: %s", reads, status_text(word)));
      if (elapsed > BIST_MAX_CYCLES) fail("BIST never finished");
    end while (word[RING_BIST_BUSY] || !word[RING_BIST_DONE]);

    if (elapsed < BIST_MIN_CYCLES)
      fail($sformatf("status read %0d, %0d cycles after a BIST start with %0d idle ring cycles before the first read, reports the run finished: %s",
                     reads, elapsed, gap, status_text(word)));
    if (word[RING_BIST_FAIL] !== fault || word[RING_BIST_MACRO_LSB +: 3] !== 3'(fault ? 2 : 0) ||
        word[RING_BIST_ADDR_LSB +: 6] !== 6'(fault ? address : 0))
      fail($sformatf("BIST run with %s ends with %s", fault ? $sformatf("bit 13 of address %0d stuck at 1 in macro 2", address) : "good macros",
                     status_text(word)));
    if (longint'(fakeregfile_fault_pkg::read_count) - reads_before != FULL_BIST_ACCESSES ||
        longint'(fakeregfile_fault_pkg::write_count) - writes_before != FULL_BIST_ACCESSES)
      fail($sformatf("repeated BIST run made %0d reads and %0d writes, March C- takes %0d of each",
                     longint'(fakeregfile_fault_pkg::read_count) - reads_before,
                     longint'(fakeregfile_fault_pkg::write_count) - writes_before, FULL_BIST_ACCESSES));
    set_status(1, fault, 0, fault ? 2 : 0, fault ? address : 0, 0);
    fakeregfile_fault_pkg::fault_enable = 0;
    bist_hold = 0;
  endtask

  task automatic test_bist_repeat();
    drain(2000);
    ring_write(3'b000);
    rst_request = 1;
    wait_cycles(4);
    bist_repeat_round(4, 50);
    bist_repeat_round(0, 50);
    bist_repeat_round(1, 50);
    bist_repeat_round(2, -1);
    bist_repeat_round(0, -1);
    bist_repeat_round(1, -1);
    bist_repeat_round(0, 37);
    bist_repeat_round(1, 50);
    ring_write(3'b000);
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);
    resume_counters();
    run_traffic(100);
    drain(2000);
    check_all_credits_home();
  endtask

  // An update during a core reset that takes spec_disable from 1 to 0. The fetch at the end of the reset brings
  // the ring's fields as they are then, so a load wake soon after the reset is broadcast at once.
  task automatic update_during_held_transfer();
    bit [RING_BITS-1:0] old_word;
    int load_tag;
    drain(2000);
    ring_write(3'b001);
    quiet_requests++;
    rst_request = 1;
    wait_cycles(40);
    ring_shift_word({13'd0, 3'b000}, old_word);
    ring_update_now();
    rst_request = 0;
    while (core_in_reset) wait_cycles(1);

    load_tag = new_tag(0);
    queue_load(load_tag, cycle + 8, 0, 0, 0, -1);
    wait_cycles(CONFIG_SETTLE + 4);
    quiet_requests--;
    check_readback(3'b000);
  endtask

  task automatic test_ring();
    // speculation off: load wakes broadcast only once final
    run_traffic(100);
    ring_write(3'b001);
    check_readback(3'b001);
    miss_percent = 25;
    run_traffic(800);
    // FMA binding by slot
    ring_write(3'b010);
    check_readback(3'b010);
    weight_fma = 70;
    run_traffic(800);
    ring_write(3'b011);
    run_traffic(600);
    // a second update while the transfer of the first is still running
    ring_write_pair();
    check_readback(3'b001);
    run_traffic(400);
    ring_write(3'b000);
    // an update while the queue is idle
    drain(2000);
    ring_write(3'b000);
    check_readback(3'b000);
    update_during_held_transfer();
    wait_cycles(50);
    run_traffic(400);
    drain(2000);
    check_all_credits_home();
  endtask

  task automatic test_random();
    age_sweep();
    for (int round = 0; round < 6; round++) begin
      if (round % 2 == 1) fill_queue(random_range(0, 2));
      dispatch_percent = random_range(20, 100);
      weight_fma = random_range(0, 60);
      weight_permute = random_range(0, 40);
      weight_integer = random_range(10, 50);
      dependence_percent = random_range(10, 90);
      unpipelined_permille = random_range(0, 80);
      occupancy_max = random_range(1, 15);
      long_latency_percent = random_range(0, 100);
      load_percent = random_range(0, 80);
      miss_percent = random_range(0, 40);
      refill_min = random_range(1, 4);
      refill_max = refill_min + random_range(0, 15);
      turnaround = random_range(1, 2);
      run_traffic(random_range(200, 500));
      case (random_range(0, 4))
        0: core_reset_pulse(random_range(1, 5));
        1: ring_reset_pulse(random_range(1, 3));
        2: ring_write(3'(random_range(0, 3)));
        3: begin
          bit [RING_BITS-1:0] word;
          ring_read(word);
        end
        default: begin
          credit_ready_hold = 1;
          wait_cycles(random_range(1, 8));
          credit_ready_hold = 0;
        end
      endcase
    end
    drain(3000);
    ring_write(3'b000);
    check_all_credits_home();
  endtask

  task automatic test_age_pair();
    age_watch = 1;
    for (int port = 0; port < PORTS; port++) begin
      for (int readiness = 0; readiness < 4; readiness++) age_pair_round(port, readiness, (port + readiness) % 4);
    end
    settle();
    age_watch = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("COVER age_pair port %0d: %0d pairs on the port, %0d pairs split over the FMA ports", p,
               same_port_pairs[p], split_pairs[p]);
      if (p < 2 && split_pairs[p] == 0) fail($sformatf("no split pair on FMA port %0d", p));
      if (p >= 2 && same_port_pairs[p] == 0) fail($sformatf("no pair on port %0d", p));
    end
    check_all_credits_home();
  endtask

  task automatic test_age_reuse();
    age_watch = 1;
    for (int port = 0; port < PORTS; port++) begin
      for (int variant = 0; variant < 5; variant++) age_reuse_round(port, variant);
    end
    settle();
    age_watch = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("COVER age_reuse port %0d: %0d below an older entry (%0d with an older previous holder), %0d above one",
               p, reuse_below[p], reuse_below_stale[p], reuse_above_stale[p]);
      if (reuse_below[p] == 0 || reuse_below_stale[p] == 0 || reuse_above_stale[p] == 0)
        fail($sformatf("an entry reuse case is missing on port %0d", p));
    end
    check_all_credits_home();
  endtask

  // Every entry index from both slots: masks taken at allocation, requests masked by a cancel on each source,
  // and producer rows over every distance in allocation order
  task automatic test_entry_sweep();
    int alloc_missing;
    int masked_missing;
    int row_missing;
    int pairs;
    sweep_watch = 1;
    for (int round = 0; round < 12; round++) alloc_mask_round(round % 2, round / 2 % 2, round / 4, round % 3 == 0);
    for (int round = 0; round < SOURCES * LOAD_CHANNELS * 3; round++)
      masked_request_round(round % SOURCES, round / SOURCES % 2, round / (2 * SOURCES));
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int distance = 1; distance < ENTRIES; distance++) producer_row_round(slot, distance);
    end
    settle();
    sweep_watch = 0;

    alloc_missing = 0;
    masked_missing = 0;
    row_missing = 0;
    pairs = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int b = 0; b < MASK_BITS; b++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (alloc_mask_cases[i][slot][b] == 0) alloc_missing++;
        end
        for (int s = 0; s < SOURCES; s++) begin
          if (masked_request_cases[i][s][b] == 0) masked_missing++;
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (producer_row_cases[i][slot] == 0) row_missing++;
        for (int j = 0; j < ENTRIES; j++) pairs += producer_pair_seen[i][j][slot];
      end
    end
    $display("COVER entry_sweep: %0d of %0d entry, slot and mask-bit cases taken at allocation, %0d of %0d entry, source and mask-bit cases of a masked request",
             ENTRIES * SLOTS * MASK_BITS - alloc_missing, ENTRIES * SLOTS * MASK_BITS,
             ENTRIES * SOURCES * MASK_BITS - masked_missing, ENTRIES * SOURCES * MASK_BITS);
    $display("COVER entry_sweep: %0d of %0d entry and slot cases with a waiting latency-1 producer, %0d consumer, producer and slot pairs",
             ENTRIES * SLOTS - row_missing, ENTRIES * SLOTS, pairs);
    if (alloc_missing != 0 || masked_missing != 0 || row_missing != 0) fail("an entry sweep case is missing");
    check_all_credits_home();
  endtask

  // A run may name several tests, separated by commas, which then follow one another without a reset
  function automatic void split_tests(string names, ref string tests [$]);
    int from;
    from = 0;
    for (int k = 0; k <= names.len(); k++) begin
      if (k == names.len() || names[k] == ",") begin
        tests.push_back(names.substr(from, k - 1));
        from = k + 1;
      end
    end
  endfunction

  initial begin
    string tests [$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'h2545f4914f6cdd1d);
    for (int n = 0; n < 8; n++) void'(random32());
    model = new();
    ring_model = new();
    rename_reset();
    clear_placement();
    split_tests(test_name, tests);
    started = 1;
    start_up();
    foreach (tests[n]) begin
      case (tests[n])
        "workload": test_workload();
        "quarter": test_quarter();
        "quarter_mix": test_quarter_mix();
        "idle": test_idle();
        "chains": test_chains();
        "cancel": test_cancel();
        "unpipelined": test_unpipelined();
        "history": test_history();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_fetch": test_reset_fetch();
        "double_reset": test_double_reset();
        "update_after_reset": test_update_after_reset();
        "ring_reset_short": test_ring_reset_short();
        "bist": test_bist();
        "bist_repeat": test_bist_repeat();
        "ring": test_ring();
        "random": test_random();
        "age_pair": test_age_pair();
        "age_reuse": test_age_reuse();
        "entry_sweep": test_entry_sweep();
        default: fail({"unknown test ", tests[n]});
      endcase
    end
    $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(real'(CYCLE_LIMIT) * 1.3);
    fail("watchdog: the run did not finish");
  end

endmodule
