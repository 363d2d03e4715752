// Partition bench: drives prs_engine's ports as the top does and checks every output against the model.
//
// Written from doc/interface.rst ("Ports of prs_engine", "Rules that the top keeps", "What the partition
// guarantees") and doc/plan.rst. Plusargs: +test=NAME +seed=N, optional +order=any, +max_cycles=N,
// and +period_ns=P (clock period in ns, default 1.0). The last line is BENCH PASS or BENCH FAIL.
//
// Tests: basic (depths 1-8, latency of lone headers, the specification's example, bursts, fields
// overlapping on every vector byte, one-byte fields at every vector byte), egress
// (slots full, the oldest released from its thread, releases held, slot and thread releases close
// together, a release from a thread in the cycle of its move to a freed slot), config (address walk, read back, order, response register, reads among waiting vectors,
// a read behind three writes), conflict (bank conflicts, bounded and aged configuration waits), errors
// (16 steps, offsets past the end, short packets), reset (minimum-length reset in traffic, a header in
// the first cycle after), random (random tables, traffic, rewrites and release holds), fence (a header's
// table reads after every write that reached cfg_ no later than its beat 0: writes behind held reads,
// for a busy bank, behind other writes).
//
// Timing convention: the bench works at the falling edge. In cycle n (after rising edge n) it reads the
// outputs loaded at edge n and drives the inputs that the partition samples at edge n+1.

`timescale 1ns / 1ps

module prs_engine_tb;

  import prs_model_pkg::*;
  import prs_engine_tb_pkg::*;

  // Partition resources (interface, "Rules that the top keeps")
  localparam int THREADS = 4;
  localparam int LANDINGS = 2;
  localparam int CFG_ENTRIES = 4;
  localparam int SLOTS = 4;
  localparam int TAGS = 64;
  localparam int PORTS = 16;
  localparam int TENANTS = 64;
  localparam int HEADER_SPACING = 4;

  // Longest wait of a configuration operation, from the cycle it may start to its cr_cfg.
  // It may start when it is sent, the operation before it has returned its credit, and (a read) the
  // previous read's response was released. Pin to input register 1 edge, queue 1 edge, at most 8
  // cycles of waiting before the head goes first, grant to SRAM pins 1 edge, cr_cfg register 1 edge:
  // 12 cycles. The bound keeps 4 cycles of margin.
  localparam int CFG_BOUND = 16;

  // Shortest wait of a configuration operation that loses its bank every cycle (all four threads
  // read it): sampled at the next edge, at the head from then on, granted only after waiting 8
  // cycles there (its 9th), cr_cfg loaded at the grant edge: 10 cycles after it is sent.
  localparam int CFG_AGED_MIN = 10;
  // The same behind another operation: at the head from the edge that granted the one before
  // (its cr_cfg, returned at the grant edge in the plan), 8 cycles of waiting, cr_cfg at the grant
  // edge: 9 cycles after that cr_cfg.
  localparam int CFG_AGED_MIN_QUEUED = 9;
  // And no later: the operation is granted in its 9th cycle at the head, once aged, because its bank
  // is busy in every cycle before and not after. Sent alone, it reaches the head at the edge after
  // the input register or at the input register itself (the plan does not say which), so 10 or 11
  // cycles; behind another operation, exactly 9 cycles after that one's cr_cfg.
  localparam int CFG_AGED_MAX = 11;
  localparam int CFG_AGED_MAX_QUEUED = 9;

  // A read that has aged at the head while the response register was busy goes first once the
  // register is free: release driven in cycle n, sampled at n+1, rv_ loaded and the register free at
  // n+2, grant in that cycle, cr_cfg at the grant edge (n+3). One cycle of margin.
  localparam int CFG_AGED_READ_MAX = 4;

  // Plan: a lone header of d steps reports on cmp_ 4d+2 cycles after its beat 0 (6 steps: 26).
  localparam int LONE_BASE = 2;

  // Clock and reset
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Partition ports
  logic hb_valid = 1'b0;
  logic [1:0] hb_beat = '0;
  logic [255:0] hb_data = '0;
  logic [63:0] hb_meta = '0;
  logic [5:0] hb_tag = '0;
  logic [1:0] cr_thread;
  logic cr_landing;
  logic cr_cfg;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [1:0] cfg_bank = '0;
  logic [7:0] cfg_addr = '0;
  logic [63:0] cfg_data = '0;
  logic [5:0] cfg_tag = '0;
  logic cmp_vec_valid;
  logic [5:0] cmp_vec_tag;
  logic cmp_rsp_valid;
  logic [5:0] cmp_rsp_tag;
  logic rel_valid = 1'b0;
  logic [5:0] rel_tag = '0;
  logic rv_valid;
  logic [383:0] rv_data;
  logic [63:0] rv_meta;
  logic [1:0] rv_kind;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  prs_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hb_valid(hb_valid),
    .hb_beat(hb_beat),
    .hb_data(hb_data),
    .hb_meta(hb_meta),
    .hb_tag(hb_tag),
    .cr_thread(cr_thread),
    .cr_landing(cr_landing),
    .cr_cfg(cr_cfg),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_bank(cfg_bank),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_tag(cfg_tag),
    .cmp_vec_valid(cmp_vec_valid),
    .cmp_vec_tag(cmp_vec_tag),
    .cmp_rsp_valid(cmp_rsp_valid),
    .cmp_rsp_tag(cmp_rsp_tag),
    .rel_valid(rel_valid),
    .rel_tag(rel_tag),
    .rv_valid(rv_valid),
    .rv_data(rv_data),
    .rv_meta(rv_meta),
    .rv_kind(rv_kind),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Records

  // One tag in flight: a header or a read
  typedef struct {
    bit busy;
    bit is_read;
    bit done;
    int send_cycle;
    int done_cycle;
    int ready_cycle;
    int port;
    int tenant;
    int steps;
    bit [383:0] vector;
    bit [63:0] meta;
    bit [1:0] kind;
    string label;
    // Fence run: the vector is judged by the test, not by check_return
    bit judged;
  } tag_record_t;

  // A header waiting to be sent
  typedef struct {
    bit [1023:0] data;
    bit [63:0] meta;
    int earliest;
    string label;
    // Fence run: sent while writes to its tenant are still on their way
    bit fence;
  } header_request_t;

  // A configuration operation waiting to be sent
  typedef struct {
    bit write;
    bit same_value;
    bit contended;
    bit aged_read;
    int bank;
    int row;
    bit [63:0] value;
    int earliest;
    // Fence run: the write W that the test's header must follow
    bit fence;
  } cfg_request_t;

  // A configuration operation sent, waiting for its cr_cfg
  typedef struct {
    int send_cycle;
    bit write;
    bit same_value;
    bit contended;
    bit aged_read;
    int bank;
    int row;
    bit fence;
  } cfg_pending_t;

  // A release in a test's order: the tag, and cycles after the previous scripted release
  typedef struct {
    int tag;
    int gap;
  } scripted_release_t;

  // An expected rv_ transfer
  typedef struct {
    int cycle;
    int tag;
    bit [383:0] vector;
    bit [63:0] meta;
    bit [1:0] kind;
    int send_cycle;
    string label;
    // Fence run: the vector is kept for the test
    bit judged;
  } return_t;

  // Bench state

  prs_model model;
  traffic_source source;
  string test_name = "basic";
  int seed = 1;
  int max_cycles = 20000;

  bit running = 1'b0;
  int cycle = 0;
  int errors = 0;

  // Reset sequencing: rst_n driven 0 in cycle reset_start, 1 in cycle reset_start + 4
  bit reset_request = 1'b0;
  bit reset_active = 1'b1;
  int reset_start = 0;
  int reset_count = 0;
  int discarded = 0;
  int reads_dropped = 0;

  tag_record_t tag_table [TAGS];
  header_request_t header_queue [$];
  cfg_request_t cfg_queue [$];
  cfg_pending_t cfg_pending [$];
  return_t return_queue [$];
  int port_queue [PORTS][$];
  scripted_release_t release_script [$];
  int last_scripted_release = -100;

  // Header being sent
  bit sending = 1'b0;
  int send_beat = 0;
  bit [1023:0] send_data;
  int last_beat0_cycle = -100;
  int header_gap = HEADER_SPACING;
  int last_header_tag = -1;
  int last_header_cycle = -1;

  // Credits kept as the top keeps them
  int thread_credits = THREADS;
  int landing_credits = LANDINGS;
  int cfg_credits = CFG_ENTRIES;

  // Totals since the last reset
  int headers_sent = 0;
  int reads_sent = 0;
  int writes_sent = 0;
  int thread_returned = 0;
  int landing_returned = 0;
  int cmp_vec_count = 0;
  int cmp_rsp_count = 0;
  int headers_released = 0;

  // Totals of the run
  int total_headers = 0;
  int total_reads = 0;
  int total_writes = 0;
  int total_returns = 0;
  int kind_count [4];
  int step_count [17];
  int cfg_wait_max = 0;
  int double_credits = 0;
  int contended_windows = 0;
  int previous_cfg_credit = -1000;
  int previous_read_release = -1000;

  // Release policy
  bit release_hold [PORTS];
  bit release_any_order = 1'b0;
  int release_delay_max = 0;
  int header_gap_max = 0;
  int release_port_pointer = 0;

  // Tables: entries written and known, tenants' traffic
  bit entry_known [4][256];
  int tenant_headers [TENANTS];
  int tenant_writes [TENANTS];

  // Latency of labelled headers
  int latency_cmp [string];
  int latency_rv [string];

  // Fence run: cycles in which W and the judged header's beat 0 were driven, cycle of W's cr_cfg,
  // and the judged headers' returned vectors by label
  int fence_write_cycle = -1;
  int fence_header_cycle = -1;
  int fence_credit_cycle = -1;
  bit [383:0] judged_vector [string];

  // The header sent in this cycle, parsed after this cycle's configuration operation
  int parse_tag = -1;
  header_request_t parse_request;

  // Basic helpers

  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string operation_name(bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic bit tenant_ready(int tenant);
    for (int e = 0; e < 16; e++) begin
      if (!entry_known[entry_bank(e)][entry_row(tenant, e)]) begin
        return 1'b0;
      end
    end
    return tenant_writes[tenant] == 0;
  endfunction

  function automatic int allocate_tag();
    for (int t = 0; t < TAGS; t++) begin
      if (!tag_table[t].busy) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int busy_tags();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_table[t].busy) begin
        count++;
      end
    end
    return count;
  endfunction

  // Vectors finished and not released
  function automatic int done_headers_unreleased();
    int count;
    count = 0;
    for (int t = 0; t < TAGS; t++) begin
      if (tag_table[t].busy && tag_table[t].done && !tag_table[t].is_read) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit quiet();
    return header_queue.size() == 0 && cfg_queue.size() == 0 && !sending && busy_tags() == 0 &&
           cfg_pending.size() == 0 && return_queue.size() == 0;
  endfunction

  // Discard everything in flight: the partition's reset has acted
  function automatic void discard_state();
    foreach (cfg_pending[i]) begin
      if (cfg_pending[i].write) begin
        // An unconfirmed write may or may not have reached the bank
        if (!cfg_pending[i].same_value) begin
          entry_known[cfg_pending[i].bank][cfg_pending[i].row] = 1'b0;
          tenant_writes[cfg_pending[i].row >> 2]--;
        end
      end
    end
    cfg_pending.delete();
    for (int t = 0; t < TAGS; t++) begin
      if (tag_table[t].busy) begin
        discarded++;
        if (!tag_table[t].is_read) begin
          tenant_headers[tag_table[t].tenant]--;
        end
      end
      tag_table[t].busy = 1'b0;
      tag_table[t].done = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
    end
    return_queue.delete();
    sending = 1'b0;
    send_beat = 0;
    last_beat0_cycle = -100;
    thread_credits = THREADS;
    landing_credits = LANDINGS;
    cfg_credits = CFG_ENTRIES;
    headers_sent = 0;
    reads_sent = 0;
    writes_sent = 0;
    thread_returned = 0;
    landing_returned = 0;
    cmp_vec_count = 0;
    cmp_rsp_count = 0;
    headers_released = 0;
    previous_cfg_credit = -1000;
    previous_read_release = -1000;
  endfunction

  // Every bench variable set at the start (gate-level runs fill uninitialised ones at random)
  function automatic void initialize_state();
    running = 1'b0;
    cycle = 0;
    errors = 0;
    reset_request = 1'b0;
    reset_count = 0;
    discarded = 0;
    reads_dropped = 0;
    header_queue.delete();
    cfg_queue.delete();
    cfg_pending.delete();
    return_queue.delete();
    release_script.delete();
    last_scripted_release = -100;
    for (int t = 0; t < TAGS; t++) begin
      tag_table[t].busy = 1'b0;
      tag_table[t].done = 1'b0;
      tag_table[t].is_read = 1'b0;
      tag_table[t].judged = 1'b0;
    end
    fence_write_cycle = -1;
    fence_header_cycle = -1;
    fence_credit_cycle = -1;
    judged_vector.delete();
    parse_tag = -1;
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      release_hold[p] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        entry_known[b][r] = 1'b0;
      end
    end
    for (int t = 0; t < TENANTS; t++) begin
      tenant_headers[t] = 0;
      tenant_writes[t] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      kind_count[k] = 0;
    end
    for (int k = 0; k <= 16; k++) begin
      step_count[k] = 0;
    end
    sending = 1'b0;
    send_beat = 0;
    last_beat0_cycle = -100;
    header_gap = HEADER_SPACING;
    last_header_tag = -1;
    last_header_cycle = -1;
    total_headers = 0;
    total_reads = 0;
    total_writes = 0;
    total_returns = 0;
    cfg_wait_max = 0;
    double_credits = 0;
    release_delay_max = 0;
    header_gap_max = 0;
    release_port_pointer = 0;
    discard_state();
  endfunction

  // Output checks

  // All outputs 0 while the partition is in reset (scan_out aside: scan flops invert)
  function automatic void check_reset_outputs();
    if (cr_thread !== 2'd0 || cr_landing !== 1'b0 || cr_cfg !== 1'b0 || cmp_vec_valid !== 1'b0 ||
        cmp_vec_tag !== 6'd0 || cmp_rsp_valid !== 1'b0 || cmp_rsp_tag !== 6'd0 ||
        rv_valid !== 1'b0 || rv_data !== '0 || rv_meta !== '0 || rv_kind !== 2'd0) begin
      error($sformatf("outputs not 0 in reset (reset began in cycle %0d): cr %0d %0d %0d cmp %0d/%0d %0d/%0d rv %0d kind %0d meta %0h",
                      reset_start, cr_thread, cr_landing, cr_cfg, cmp_vec_valid, cmp_vec_tag,
                      cmp_rsp_valid, cmp_rsp_tag, rv_valid, rv_kind, rv_meta));
    end
  endfunction

  function automatic void check_credits();
    if ($isunknown({cr_thread, cr_landing, cr_cfg})) begin
      error("credit outputs unknown");
      return;
    end
    if (cr_thread > 2'd2) begin
      error($sformatf("cr_thread %0d above 2", cr_thread));
    end
    if (cr_thread == 2'd2) begin
      double_credits++;
    end
    thread_credits += int'(cr_thread);
    thread_returned += int'(cr_thread);
    if (thread_credits > THREADS) begin
      error($sformatf("thread credits %0d above %0d", thread_credits, THREADS));
    end
    if (cr_landing) begin
      landing_credits++;
      landing_returned++;
      if (landing_credits > LANDINGS) begin
        error($sformatf("landing credits %0d above %0d", landing_credits, LANDINGS));
      end
    end
    if (cr_cfg) begin
      cfg_credits++;
      if (cfg_credits > CFG_ENTRIES) begin
        error($sformatf("configuration credits %0d above %0d", cfg_credits, CFG_ENTRIES));
      end
      if (cfg_pending.size() == 0) begin
        error("cr_cfg with no configuration operation outstanding");
      end else begin
        cfg_pending_t head;
        int start;
        int wait_cycles;
        head = cfg_pending.pop_front();
        // Bounded wait
        start = head.send_cycle;
        if (previous_cfg_credit > start) begin
          start = previous_cfg_credit;
        end
        if (!head.write && previous_read_release + 2 > start) begin
          start = previous_read_release + 2;
        end
        wait_cycles = cycle - start;
        if (wait_cycles > cfg_wait_max) begin
          cfg_wait_max = wait_cycles;
        end
        if (wait_cycles > CFG_BOUND) begin
          error($sformatf("configuration %s of bank %0d row %0d sent in cycle %0d: cr_cfg after %0d cycles, bound %0d",
                          operation_name(head.write), head.bank, head.row, head.send_cycle,
                          wait_cycles, CFG_BOUND));
        end
        // Aged while the response register was busy: first once it is free
        if (head.aged_read) begin
          note($sformatf("aged read granted %0d cycles after the release that freed the register (at most %0d)",
                         cycle - previous_read_release, CFG_AGED_READ_MAX));
          if (cycle - previous_read_release > CFG_AGED_READ_MAX) begin
            error($sformatf("aged read of bank %0d row %0d: cr_cfg %0d cycles after the response register was released, at most %0d",
                            head.bank, head.row, cycle - previous_read_release, CFG_AGED_READ_MAX));
          end
        end
        // Under contention it goes first only once aged
        if (head.contended) begin
          int minimum;
          int maximum;
          minimum = (start == head.send_cycle) ? CFG_AGED_MIN : CFG_AGED_MIN_QUEUED;
          maximum = (start == head.send_cycle) ? CFG_AGED_MAX : CFG_AGED_MAX_QUEUED;
          note($sformatf("contended %s waited %0d cycles (%0d to %0d)", operation_name(head.write),
                         wait_cycles, minimum, maximum));
          if (wait_cycles < minimum) begin
            error($sformatf("configuration %s of bank %0d row %0d sent in cycle %0d: granted against busy threads after %0d cycles, before waiting 8 cycles (%0d)",
                            operation_name(head.write), head.bank, head.row, head.send_cycle,
                            wait_cycles, minimum));
          end
          if (wait_cycles > maximum) begin
            error($sformatf("configuration %s of bank %0d row %0d sent in cycle %0d: granted after %0d cycles, later than its 9th cycle at the head (%0d)",
                            operation_name(head.write), head.bank, head.row, head.send_cycle,
                            wait_cycles, maximum));
          end
        end
        previous_cfg_credit = cycle;
        if (head.fence) begin
          fence_credit_cycle = cycle;
        end
        if (head.write && !head.same_value) begin
          tenant_writes[head.row >> 2]--;
        end
      end
    end
  endfunction

  function automatic void check_completions();
    if ($isunknown({cmp_vec_valid, cmp_rsp_valid})) begin
      error("completion valid unknown");
      return;
    end
    if (cmp_vec_valid) begin
      int tag;
      tag = int'(cmp_vec_tag);
      if (!tag_table[tag].busy || tag_table[tag].is_read || tag_table[tag].done) begin
        error($sformatf("cmp_vec_valid for tag %0d, which has no header waiting for completion", tag));
      end else begin
        tag_table[tag].done = 1'b1;
        tag_table[tag].done_cycle = cycle;
        tag_table[tag].ready_cycle = cycle + 2 + source.random_range(0, release_delay_max);
        latency_cmp[tag_table[tag].label] = cycle - tag_table[tag].send_cycle;
        cmp_vec_count++;
      end
    end
    if (cmp_rsp_valid) begin
      int tag;
      tag = int'(cmp_rsp_tag);
      if (!tag_table[tag].busy || !tag_table[tag].is_read || tag_table[tag].done) begin
        error($sformatf("cmp_rsp_valid for tag %0d, which has no read waiting for completion", tag));
      end else begin
        tag_table[tag].done = 1'b1;
        tag_table[tag].done_cycle = cycle;
        tag_table[tag].ready_cycle = cycle + 2 + source.random_range(0, release_delay_max);
        cmp_rsp_count++;
      end
    end
    // A thread is freed only after its parse ended
    if (thread_returned > cmp_vec_count) begin
      error($sformatf("%0d threads returned but only %0d parses ended", thread_returned,
                      cmp_vec_count));
    end
    // At most four finished vectors in egress slots
    if (thread_returned - headers_released > SLOTS) begin
      error($sformatf("%0d threads returned and %0d headers released: more than %0d vectors in slots",
                      thread_returned, headers_released, SLOTS));
    end
    if (landing_returned > headers_sent) begin
      error($sformatf("%0d landing entries returned for %0d headers", landing_returned,
                      headers_sent));
    end
  endfunction

  function automatic void check_return();
    bit expected;
    if ($isunknown(rv_valid)) begin
      error("rv_valid unknown");
      return;
    end
    while (return_queue.size() > 0 && return_queue[0].cycle < cycle) begin
      error($sformatf("rv_valid missing for tag %0d (%s) released in cycle %0d",
                      return_queue[0].tag, return_queue[0].label, return_queue[0].cycle - 2));
      void'(return_queue.pop_front());
    end
    expected = return_queue.size() > 0 && return_queue[0].cycle == cycle;
    if (rv_valid) begin
      if (!expected) begin
        error($sformatf("rv_valid with no release two edges before: kind %0d meta %0h", rv_kind,
                        rv_meta));
      end else begin
        return_t item;
        item = return_queue.pop_front();
        total_returns++;
        latency_rv[item.label] = cycle - item.send_cycle;
        if (item.judged) begin
          // The fence test judges the vector; metadata and kind are checked here
          judged_vector[item.label] = rv_data;
          if (rv_meta !== item.meta || rv_kind !== item.kind) begin
            error($sformatf("tag %0d (%s): rv kind %0d meta %0h, expected kind %0d meta %0h",
                            item.tag, item.label, rv_kind, rv_meta, item.kind, item.meta));
          end
        end else if (rv_data !== item.vector || rv_meta !== item.meta || rv_kind !== item.kind) begin
          error($sformatf("tag %0d (%s): rv kind %0d meta %0h, expected kind %0d meta %0h",
                          item.tag, item.label, rv_kind, rv_meta, item.kind, item.meta));
          for (int b = 0; b < 48; b++) begin
            if (rv_data[8 * b +: 8] !== item.vector[8 * b +: 8]) begin
              $display("  vector byte %0d: %02x, expected %02x", b, rv_data[8 * b +: 8],
                       item.vector[8 * b +: 8]);
            end
          end
        end
      end
    end else begin
      if (expected) begin
        error($sformatf("rv_valid missing for tag %0d (%s) released in cycle %0d",
                        return_queue[0].tag, return_queue[0].label, cycle - 2));
        void'(return_queue.pop_front());
      end
      if (rv_data !== '0 || rv_meta !== '0 || rv_kind !== 2'd0) begin
        error($sformatf("rv_data, rv_meta or rv_kind not 0 while rv_valid is 0: kind %0d meta %0h",
                        rv_kind, rv_meta));
      end
    end
  endfunction

  // Outputs of this cycle
  function automatic void observe();
    if (reset_active && cycle <= reset_start + 1) begin
      // Reset has not acted yet: nothing is judged
    end else if (reset_active) begin
      check_reset_outputs();
    end else begin
      check_credits();
      check_completions();
      check_return();
    end
    if (reset_active && cycle == reset_start + 2) begin
      discard_state();
    end
    if (reset_active && cycle == reset_start + 5) begin
      reset_active = 1'b0;
    end
  endfunction

  // Inputs for the next edge

  function automatic void drive_idle();
    hb_valid = 1'b0;
    hb_beat = 2'(source.random64());
    hb_data = source.random256();
    hb_meta = source.random64();
    hb_tag = 6'(source.random64());
    cfg_valid = 1'b0;
    cfg_write = 1'(source.random64());
    cfg_bank = 2'(source.random64());
    cfg_addr = 8'(source.random64());
    cfg_data = source.random64();
    cfg_tag = 6'(source.random64());
    rel_valid = 1'b0;
    rel_tag = 6'(source.random64());
  endfunction

  function automatic void drive_header();
    header_request_t request;
    int tag;
    int tenant;

    // Beats 1 to 3 follow beat 0
    if (sending) begin
      hb_valid = 1'b1;
      hb_beat = 2'(send_beat);
      hb_data = send_data[256 * send_beat +: 256];
      send_beat++;
      if (send_beat == 4) begin
        sending = 1'b0;
      end
      return;
    end

    // Beat 0: spacing, credits, tenant tables, tag
    if (header_queue.size() == 0 || cycle - last_beat0_cycle < header_gap) begin
      return;
    end
    request = header_queue[0];
    if (request.earliest > cycle || thread_credits == 0 || landing_credits == 0) begin
      return;
    end
    tenant = meta_tenant(request.meta);
    // A fence header does not wait for writes to its tenant: the partition orders its reads after them
    if (!request.fence && !tenant_ready(tenant)) begin
      return;
    end
    tag = allocate_tag();
    if (tag < 0) begin
      return;
    end
    void'(header_queue.pop_front());

    // Vector, kind and steps follow in parse_header
    tag_table[tag].busy = 1'b1;
    tag_table[tag].is_read = 1'b0;
    tag_table[tag].done = 1'b0;
    tag_table[tag].send_cycle = cycle;
    tag_table[tag].port = meta_port(request.meta);
    tag_table[tag].tenant = tenant;
    tag_table[tag].meta = request.meta;
    tag_table[tag].label = request.label;
    tag_table[tag].judged = request.fence;
    port_queue[meta_port(request.meta)].push_back(tag);
    thread_credits--;
    landing_credits--;
    headers_sent++;
    total_headers++;
    parse_tag = tag;
    parse_request = request;
    if (request.fence) begin
      fence_header_cycle = cycle;
    end

    hb_valid = 1'b1;
    hb_beat = 2'd0;
    hb_data = request.data[255:0];
    hb_meta = request.meta;
    hb_tag = 6'(tag);
    send_data = request.data;
    sending = 1'b1;
    send_beat = 1;
    last_beat0_cycle = cycle;
    last_header_tag = tag;
    last_header_cycle = cycle;
    header_gap = HEADER_SPACING + source.random_range(0, header_gap_max);
  endfunction

  // The expected vector of the header sent in this cycle, from the tables after this cycle's
  // configuration operation: a write that reaches the cfg_ port in the cycle in which beat 0 reaches
  // hb_ comes before the header (interface specification, Ports of prs_engine, what the partition
  // guarantees). Other runs send no header while writes to its tenant are on their way.
  function automatic void parse_header();
    bit [383:0] vector;
    bit [1:0] kind;
    int steps;
    if (parse_tag < 0) begin
      return;
    end
    model.parse(parse_request.data, parse_request.meta, vector, kind, steps);
    tag_table[parse_tag].steps = steps;
    tag_table[parse_tag].vector = vector;
    tag_table[parse_tag].kind = kind;
    kind_count[kind]++;
    step_count[steps]++;
    parse_tag = -1;
  endfunction

  function automatic void drive_cfg();
    cfg_request_t request;
    cfg_pending_t pending;
    int tag;

    if (cfg_queue.size() == 0 || cfg_credits == 0) begin
      return;
    end
    request = cfg_queue[0];
    if (request.earliest > cycle) begin
      return;
    end
    tag = 0;
    if (!request.write) begin
      tag = allocate_tag();
      if (tag < 0) begin
        return;
      end
      // A reset cut the write before this read: its entry is unknown, the read is dropped
      if (!entry_known[request.bank][request.row]) begin
        if (reset_count == 0) begin
          error($sformatf("bench: read of bank %0d row %0d, never written", request.bank,
                          request.row));
        end
        void'(cfg_queue.pop_front());
        reads_dropped++;
        return;
      end
    end
    void'(cfg_queue.pop_front());
    cfg_credits--;

    cfg_valid = 1'b1;
    cfg_write = request.write;
    cfg_bank = 2'(request.bank);
    cfg_addr = 8'(request.row);
    cfg_data = request.value;
    if (request.write) begin
      // Write: the tables change in arrival order
      model.write_entry(request.bank, request.row, request.value);
      entry_known[request.bank][request.row] = 1'b1;
      writes_sent++;
      total_writes++;
      if (request.fence) begin
        fence_write_cycle = cycle;
      end
    end else begin
      // Read: the entry as the writes before it left it
      cfg_tag = 6'(tag);
      tag_table[tag].busy = 1'b1;
      tag_table[tag].is_read = 1'b1;
      tag_table[tag].done = 1'b0;
      tag_table[tag].send_cycle = cycle;
      tag_table[tag].port = meta_port(request.value);
      tag_table[tag].tenant = request.row >> 2;
      tag_table[tag].steps = 0;
      tag_table[tag].vector = {320'd0, model.read_entry(request.bank, request.row)};
      tag_table[tag].meta = request.value;
      tag_table[tag].kind = KIND_READ;
      tag_table[tag].label = $sformatf("read bank %0d row %0d", request.bank, request.row);
      tag_table[tag].judged = 1'b0;
      port_queue[meta_port(request.value)].push_back(tag);
      reads_sent++;
      total_reads++;
    end
    pending.send_cycle = cycle;
    pending.write = request.write;
    pending.same_value = request.same_value;
    pending.contended = request.contended;
    pending.aged_read = request.aged_read;
    pending.bank = request.bank;
    pending.row = request.row;
    pending.fence = request.fence;
    cfg_pending.push_back(pending);
  endfunction

  // A tag may be released once done, two cycles after its report, and not held
  function automatic bit releasable(int tag);
    return tag_table[tag].busy && tag_table[tag].done && tag_table[tag].ready_cycle <= cycle &&
           !release_hold[tag_table[tag].port];
  endfunction

  function automatic void drive_release();
    int chosen;
    int candidates [$];
    return_t item;
    int port;
    int position;

    chosen = -1;
    if (release_script.size() > 0) begin
      // The test's order, holds aside
      int tag;
      tag = release_script[0].tag;
      if (tag_table[tag].busy && tag_table[tag].done && tag_table[tag].ready_cycle <= cycle &&
          cycle - last_scripted_release >= release_script[0].gap) begin
        chosen = tag;
        last_scripted_release = cycle;
        void'(release_script.pop_front());
      end
    end else if (release_any_order) begin
      // Any finished tag, chosen at random
      for (int t = 0; t < TAGS; t++) begin
        if (releasable(t)) begin
          candidates.push_back(t);
        end
      end
      if (candidates.size() > 0) begin
        chosen = candidates[source.random_range(0, candidates.size() - 1)];
      end
    end else begin
      // Acceptance order per port, round-robin over ports (as prs_reorder)
      for (int i = 0; i < PORTS && chosen < 0; i++) begin
        int p;
        p = (release_port_pointer + i) % PORTS;
        if (port_queue[p].size() > 0 && releasable(port_queue[p][0])) begin
          chosen = port_queue[p][0];
          release_port_pointer = (p + 1) % PORTS;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end

    rel_valid = 1'b1;
    rel_tag = 6'(chosen);
    item.cycle = cycle + 2;
    item.tag = chosen;
    item.vector = tag_table[chosen].vector;
    item.meta = tag_table[chosen].meta;
    item.kind = tag_table[chosen].kind;
    item.send_cycle = tag_table[chosen].send_cycle;
    item.label = tag_table[chosen].label;
    item.judged = tag_table[chosen].judged;
    return_queue.push_back(item);

    port = tag_table[chosen].port;
    position = -1;
    foreach (port_queue[port][i]) begin
      if (port_queue[port][i] == chosen) begin
        position = i;
      end
    end
    port_queue[port].delete(position);
    tag_table[chosen].busy = 1'b0;
    if (tag_table[chosen].is_read) begin
      previous_read_release = cycle;
    end else begin
      headers_released++;
      tenant_headers[tag_table[chosen].tenant]--;
    end
  endfunction

  function automatic void drive();
    if (reset_request) begin
      reset_request = 1'b0;
      reset_active = 1'b1;
      reset_start = cycle;
      reset_count++;
      rst_n = 1'b0;
    end
    if (reset_active && cycle == reset_start + 4) begin
      rst_n = 1'b1;
    end
    drive_idle();
    // The top's registers keep driving until its own reset acts (two cycles)
    if (reset_active && cycle >= reset_start + 2) begin
      return;
    end
    drive_header();
    drive_cfg();
    parse_header();
    drive_release();
  endfunction

  // One cycle: outputs checked and inputs driven at every falling edge, once
  event cycle_done;

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      observe();
      drive();
      if (cycle >= max_cycles) begin
        error($sformatf("watchdog: %0d cycles", max_cycles));
        finish_run();
      end
      if (errors >= 20) begin
        note("too many errors");
        finish_run();
      end
      ->cycle_done;
    end
  end

  // The test's step: after this cycle's checks and inputs
  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // Until nothing is queued or in flight, then all credits back
  task automatic wait_quiet(string step);
    int start;
    start = cycle;
    while (!quiet()) begin
      tick();
      if (cycle - start > 5000) begin
        error($sformatf("%s: not quiet after 5000 cycles: %0d headers and %0d operations queued, %0d tags busy, %0d operations pending",
                        step, header_queue.size(), cfg_queue.size(), busy_tags(),
                        cfg_pending.size()));
        finish_run();
      end
    end
    wait_cycles(40);
    if (thread_credits != THREADS || landing_credits != LANDINGS || cfg_credits != CFG_ENTRIES) begin
      error($sformatf("%s: credits not all back: threads %0d, landing %0d, configuration %0d",
                      step, thread_credits, landing_credits, cfg_credits));
    end
  endtask

  // Reset at the minimum length, from the current cycle
  task automatic apply_reset();
    reset_request = 1'b1;
    tick();
    while (reset_active) begin
      tick();
    end
  endtask

  // Requests

  task automatic send_header(bit [1023:0] data, bit [63:0] meta, string label);
    send_header_at(data, meta, label, 0);
  endtask

  // A header not sent before a given cycle
  task automatic send_header_at(bit [1023:0] data, bit [63:0] meta, string label, int earliest);
    header_request_t request;
    request.data = data;
    request.meta = meta;
    request.earliest = earliest;
    request.label = label;
    request.fence = 1'b0;
    header_queue.push_back(request);
    tenant_headers[meta_tenant(meta)]++;
  endtask

  // Fence run: a header sent in a given cycle while writes to its tenant are still on their way
  task automatic send_fence_header(bit [1023:0] data, bit [63:0] meta, string label, int earliest);
    send_header_at(data, meta, label, earliest);
    header_queue[header_queue.size() - 1].fence = 1'b1;
  endtask

  task automatic send_write(int bank, int row, bit [63:0] value);
    cfg_request_t request;
    request.write = 1'b1;
    request.same_value = 1'b0;
    request.contended = 1'b0;
    request.aged_read = 1'b0;
    request.bank = bank;
    request.row = row;
    request.value = value;
    request.earliest = 0;
    request.fence = 1'b0;
    cfg_queue.push_back(request);
    tenant_writes[row >> 2]++;
  endtask

  // Fence run: the write W, sent in a given cycle
  task automatic send_fence_write(int bank, int row, bit [63:0] value, int earliest);
    send_write(bank, row, value);
    cfg_queue[cfg_queue.size() - 1].earliest = earliest;
    cfg_queue[cfg_queue.size() - 1].fence = 1'b1;
  endtask

  // A write of the value the entry holds: safe while the tenant's headers are parsed
  task automatic send_same_write(int bank, int row);
    cfg_request_t request;
    request.write = 1'b1;
    request.same_value = 1'b1;
    request.contended = 1'b0;
    request.aged_read = 1'b0;
    request.bank = bank;
    request.row = row;
    request.value = model.read_entry(bank, row);
    request.earliest = 0;
    request.fence = 1'b0;
    cfg_queue.push_back(request);
  endtask

  task automatic send_read(int bank, int row, bit [63:0] meta);
    cfg_request_t request;
    request.write = 1'b0;
    request.same_value = 1'b0;
    request.contended = 1'b0;
    request.aged_read = 1'b0;
    request.bank = bank;
    request.row = row;
    request.value = meta;
    request.earliest = 0;
    request.fence = 1'b0;
    cfg_queue.push_back(request);
  endtask

  // The only operation in flight, while every thread reads its bank in every cycle
  task automatic send_contended(bit write, int bank, int row, bit [63:0] value);
    if (write) begin
      send_write(bank, row, value);
    end else begin
      send_read(bank, row, value);
    end
    cfg_queue[cfg_queue.size() - 1].contended = 1'b1;
  endtask

  task automatic load_tenant(int tenant, bit [63:0] entries [16]);
    for (int e = 0; e < 16; e++) begin
      send_write(entry_bank(e), entry_row(tenant, e), entries[e]);
    end
  endtask

  // Tests

  // Tenants of the directed tests
  localparam int TENANT_EXAMPLE = 5;
  localparam int TENANT_CHAIN = 6;
  localparam int TENANT_ZERO = 7;
  localparam int TENANT_LOOP = 8;
  localparam int TENANT_SHORT = 9;
  localparam int TENANT_JUMP = 10;
  localparam int TENANT_LONG = 11;
  localparam int TENANT_OVERLAP_LOW = 12;
  localparam int TENANT_OVERLAP_HIGH = 13;
  localparam int TENANT_BYTES = 14;
  localparam int TENANT_SCRATCH = 40;

  task automatic load_directed_tenants();
    bit [63:0] entries [16];
    source.program_example(entries);
    load_tenant(TENANT_EXAMPLE, entries);
    source.program_chain(entries);
    load_tenant(TENANT_CHAIN, entries);
    source.program_zero(entries);
    load_tenant(TENANT_ZERO, entries);
    source.program_loop(entries);
    load_tenant(TENANT_LOOP, entries);
    source.program_short(entries);
    load_tenant(TENANT_SHORT, entries);
    source.program_jump(entries);
    load_tenant(TENANT_JUMP, entries);
    source.program_long(entries);
    load_tenant(TENANT_LONG, entries);
    wait_quiet("load tables");
  endtask

  // Lone header: latency from beat 0 to cmp_ and rv_
  task automatic lone_header(int depth);
    string label;
    int expected;
    label = $sformatf("lone chain %0d", depth);
    send_header(source.chain_packet(depth), source.header_meta(depth % 4, TENANT_CHAIN, 128), label);
    wait_quiet(label);
    expected = 4 * depth + LONE_BASE;
    note($sformatf("lone header of %0d steps: beat 0 to cmp_vec %0d cycles (plan %0d), to rv %0d cycles",
                   depth, latency_cmp[label], expected, latency_rv[label]));
    if (latency_cmp[label] > expected) begin
      error($sformatf("lone header of %0d steps: cmp_vec after %0d cycles, plan %0d", depth,
                      latency_cmp[label], expected));
    end
  endtask

  task automatic test_basic();
    load_directed_tenants();

    // Lone headers of 1 to 8 steps; six steps is the latency figure
    for (int depth = 1; depth <= 8; depth++) begin
      lone_header(depth);
    end
    note($sformatf("LATENCY lone six-step header: beat 0 to cmp_vec %0d cycles, to rv_valid %0d cycles (release 2 cycles after cmp)",
                   latency_cmp["lone chain 6"], latency_rv["lone chain 6"]));

    // The specification's example and its variants
    send_header(source.example_packet(8'h45, 8'h11), source.header_meta(1, TENANT_EXAMPLE, 60), "example UDP");
    send_header(source.example_packet(8'h45, 8'h06), source.header_meta(1, TENANT_EXAMPLE, 60), "example TCP");
    send_header(source.example_packet(8'h46, 8'h11), source.header_meta(1, TENANT_EXAMPLE, 90), "example IHL 6");
    wait_quiet("example");

    // Back to back: depths 1 to 8, four ports, six tenants, reserved metadata bits
    for (int i = 0; i < 48; i++) begin
      case (i % 6)
        0: send_header(source.chain_packet(1 + i % 8), source.header_meta_reserved(i % 4, TENANT_CHAIN, 128),
                       "burst chain");
        1: send_header(source.example_packet(8'h45, 8'h11), source.header_meta_reserved(i % 4, TENANT_EXAMPLE, 64),
                       "burst example");
        2: send_header(source.random_packet(), source.header_meta_reserved(i % 4, TENANT_ZERO, 100), "burst zero");
        3: send_header(source.loop_packet(source.random_range(1, 6)), source.header_meta_reserved(i % 4, TENANT_LOOP, 128),
                       "burst loop");
        4: send_header(source.random_packet(), source.header_meta_reserved(i % 4, TENANT_SHORT, 20), "burst short");
        default: send_header(source.chain_packet(8), source.header_meta_reserved(i % 4, TENANT_CHAIN, 128),
                             "burst chain 8");
      endcase
    end
    wait_quiet("burst");

    // Same again with every other tag released late
    release_delay_max = 12;
    for (int i = 0; i < 24; i++) begin
      send_header(source.chain_packet(source.random_range(1, 8)), source.header_meta(source.random_range(0, 15), TENANT_CHAIN, 128),
                  "burst late release");
    end
    wait_quiet("late release");
    release_delay_max = 0;

    // Overlapping fields on every vector byte: the later field wins
    begin
      bit [63:0] entries [16];
      source.program_overlap(entries, 0);
      load_tenant(TENANT_OVERLAP_LOW, entries);
      source.program_overlap(entries, 24);
      load_tenant(TENANT_OVERLAP_HIGH, entries);
    end
    for (int i = 0; i < 8; i++) begin
      send_header(source.random_packet(), source.header_meta(i % 4, TENANT_OVERLAP_LOW, 128),
                  "overlap bytes 0-23");
      send_header(source.random_packet(), source.header_meta(i % 4, TENANT_OVERLAP_HIGH, 128),
                  "overlap bytes 24-47");
    end
    wait_quiet("overlapping fields");

    // One-byte fields of fields 0 and 1 at every vector byte, each byte covered by no other field of
    // its header and copied from a header byte that is not zero (interface specification, Parsing):
    // six tenants, the first at vector bytes 0-15, each next one 8 bytes further
    begin
      bit [63:0] entries [16];
      for (int k = 0; k < 6; k++) begin
        source.program_bytes(entries, 8 * k);
        load_tenant(TENANT_BYTES + k, entries);
      end
    end
    for (int i = 0; i < 12; i++) begin
      send_header(source.nonzero_packet(), source.header_meta(i % 4, TENANT_BYTES + i % 6, 128),
                  "one-byte fields");
    end
    wait_quiet("one-byte fields");
  endtask

  // Until this many finished vectors wait unreleased, within a bound
  task automatic wait_finished(int count, string step);
    int start;
    start = cycle;
    while (done_headers_unreleased() < count) begin
      tick();
      if (cycle - start > 500) begin
        error($sformatf("%s: %0d of %0d vectors finished after 500 cycles", step,
                        done_headers_unreleased(), count));
        finish_run();
      end
    end
  endtask

  // The tag of the last header sent with this label
  function automatic int tag_of(string label);
    for (int t = 0; t < TAGS; t++) begin
      if (tag_table[t].busy && tag_table[t].label == label) begin
        return t;
      end
    end
    return -1;
  endfunction

  // Four one-step headers in the four slots and a fifth waiting in its thread, releases held.
  // Returns the tags of the first and of the fifth.
  task automatic fill_slots_and_thread(string step, output int first_tag, output int thread_tag);
    int returned_before;
    for (int p = 0; p < PORTS; p++) begin
      release_hold[p] = 1'b1;
    end
    returned_before = thread_returned;
    for (int i = 0; i < SLOTS; i++) begin
      send_header(source.random_packet(), source.header_meta(i, TENANT_SHORT, 64),
                  $sformatf("%s, slot header %0d", step, i));
    end
    wait_finished(SLOTS, step);
    // Moves into the slots return the four threads
    wait_cycles(6);
    send_header(source.random_packet(), source.header_meta(SLOTS, TENANT_SHORT, 64),
                $sformatf("%s, thread header", step));
    wait_finished(SLOTS + 1, step);
    // No free slot: the fifth stays in its thread
    wait_cycles(6);
    first_tag = tag_of($sformatf("%s, slot header 0", step));
    thread_tag = tag_of($sformatf("%s, thread header", step));
    if (thread_returned - returned_before != SLOTS || thread_credits != THREADS - 1) begin
      error($sformatf("%s: %0d threads returned and %0d credits with four slots full and one vector in its thread, expected %0d and %0d",
                      step, thread_returned - returned_before, thread_credits, SLOTS,
                      THREADS - 1));
    end
  endtask

  // Counterexample C2 of the release protocol model (model/murphi/findings.rst): a release from a
  // thread and a move of the same thread to a freed slot in one cycle. Four one-step headers fill
  // the four slots, a fifth ends with no free slot and waits in its thread. The first is released in
  // cycle c: its slot is matched in c+1 and free from edge c+2, when the move could take the fifth's
  // thread. The fifth is released in cycle c+K: K = 1 matches it in its thread in that same cycle, K =
  // 2 to 4 in the slot it moved to. Expected: one rv_ per release (checked by check_return), one
  // thread returned for the fifth, then four new headers moved into the four slots and the reissued
  // tags each released once.
  task automatic egress_release_and_move();
    for (int k = 1; k <= 4; k++) begin
      string step;
      int first_tag;
      int thread_tag;
      int reissued_first;
      int reissued_thread;
      int returned_before;
      scripted_release_t scripted;

      step = $sformatf("release and move, K %0d", k);
      returned_before = thread_returned;
      fill_slots_and_thread(step, first_tag, thread_tag);
      scripted.tag = first_tag;
      scripted.gap = 1;
      release_script.push_back(scripted);
      scripted.tag = thread_tag;
      scripted.gap = k;
      release_script.push_back(scripted);
      while (release_script.size() > 0) begin
        tick();
      end
      wait_cycles(8);
      if (thread_returned - returned_before != SLOTS + 1 || thread_credits != THREADS) begin
        error($sformatf("%s: %0d threads returned for %0d headers, %0d credits, expected %0d",
                        step, thread_returned - returned_before, SLOTS + 1, thread_credits,
                        THREADS));
      end
      for (int p = 0; p < PORTS; p++) begin
        release_hold[p] = 1'b0;
      end
      wait_quiet(step);

      // All four slots in use again, the same tags reissued
      returned_before = thread_returned;
      fill_slots_and_thread($sformatf("%s, reissue", step), reissued_first, reissued_thread);
      if (reissued_first != first_tag || reissued_thread != thread_tag) begin
        error($sformatf("bench: %s: tags %0d and %0d not reissued (%0d and %0d)", step, first_tag,
                        thread_tag, reissued_first, reissued_thread));
      end
      for (int p = 0; p < PORTS; p++) begin
        release_hold[p] = 1'b0;
      end
      wait_quiet($sformatf("%s, reissue", step));
      if (thread_returned - returned_before != SLOTS + 1) begin
        error($sformatf("%s, reissue: %0d threads returned for %0d headers", step,
                        thread_returned - returned_before, SLOTS + 1));
      end
    end
    note($sformatf("release from a thread and move to a freed slot: K = 1 to 4 done, %0d returns in the run",
                   total_returns));
  endtask

  // All four egress slots full, the oldest header still parsing, then released from its thread
  task automatic test_egress();
    int younger;
    // Releases in acceptance order per port, as the top makes them
    release_any_order = 1'b0;
    load_directed_tenants();

    for (int round = 0; round < 3; round++) begin
      string long_label;
      int long_tag;
      long_label = $sformatf("egress long %0d", round);
      send_header(source.loop_packet(0), source.header_meta(round, TENANT_LONG, 128), long_label);
      while (header_queue.size() > 0) begin
        tick();
      end
      long_tag = last_header_tag;
      for (int i = 0; i < 7; i++) begin
        send_header(source.random_packet(), source.header_meta(round, TENANT_SHORT, 64),
                    $sformatf("egress short %0d", i));
        if (round == 1 && i < 3) begin
          // Another port's headers pass freely
          send_header(source.random_packet(), source.header_meta(9, TENANT_SHORT, 64),
                      "egress other port");
        end
      end

      // The long header's completion
      if (tag_table[long_tag].label != long_label) begin
        error("bench: long header not in flight");
      end else begin
        while (tag_table[long_tag].busy && !tag_table[long_tag].done) begin
          tick();
        end
        younger = 0;
        for (int t = 0; t < TAGS; t++) begin
          if (tag_table[t].busy && tag_table[t].done && tag_table[t].port == round &&
              t != long_tag) begin
            younger++;
          end
        end
        note($sformatf("round %0d: oldest header done with %0d younger vectors of its port waiting, %0d thread credits",
                       round, younger, thread_credits));
        // Four in slots and three in threads: every thread busy, the oldest waits in its thread
        if (younger != 7 || thread_credits != 0) begin
          error($sformatf("round %0d: expected 7 younger vectors waiting and no free thread, saw %0d and %0d",
                          round, younger, thread_credits));
        end
      end
      wait_quiet(long_label);
    end

    // Every release held: four threads and four slots hold finished vectors
    for (int p = 0; p < PORTS; p++) begin
      release_hold[p] = 1'b1;
    end
    for (int i = 0; i < 10; i++) begin
      send_header(source.chain_packet(source.random_range(1, 8)), source.header_meta(i % 2, TENANT_CHAIN, 128),
                  "egress held");
    end
    wait_cycles(200);
    note($sformatf("all releases held: %0d vectors finished, %0d headers queued, %0d thread credits",
                   done_headers_unreleased(), header_queue.size(), thread_credits));
    if (done_headers_unreleased() != THREADS + SLOTS || thread_credits != 0) begin
      error($sformatf("releases held: expected %0d finished vectors and no free thread",
                      THREADS + SLOTS));
    end
    for (int p = 0; p < PORTS; p++) begin
      release_hold[p] = 1'b0;
    end
    wait_quiet("egress held");

    // Slot and thread releases close together: a move and a thread freed in one cycle
    for (int mode = 0; mode < 8; mode++) begin
      int order [$];
      scripted_release_t scripted;
      for (int p = 0; p < PORTS; p++) begin
        release_hold[p] = 1'b1;
      end
      for (int i = 0; i < THREADS + SLOTS; i++) begin
        send_header(source.chain_packet(1 + i % 2), source.header_meta(i % 4, TENANT_CHAIN, 128),
                    "slot and thread");
      end
      wait_cycles(120);
      // Completion order: the first four moved to slots, the last four wait in threads
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].busy && tag_table[t].done) begin
          order.push_back(t);
        end
      end
      order.sort() with (tag_table[item].done_cycle);
      if (order.size() != THREADS + SLOTS) begin
        error($sformatf("slot and thread: %0d finished vectors, expected %0d", order.size(),
                        THREADS + SLOTS));
      end else begin
        // Even modes: thread vector first; odd modes: slot vector first; 1 to 4 cycles apart
        for (int i = 0; i < SLOTS; i++) begin
          scripted.tag = (mode % 2 == 0) ? order[SLOTS + i] : order[i];
          scripted.gap = 6;
          release_script.push_back(scripted);
          scripted.tag = (mode % 2 == 0) ? order[i] : order[SLOTS + i];
          scripted.gap = 1 + mode / 2;
          release_script.push_back(scripted);
        end
      end
      while (release_script.size() > 0) begin
        tick();
      end
      for (int p = 0; p < PORTS; p++) begin
        release_hold[p] = 1'b0;
      end
      wait_quiet("slot and thread");
    end
    note($sformatf("cycles with two threads freed: %0d", double_credits));

    egress_release_and_move();
  endtask

  // Configuration: order, response register, reads among waiting vectors
  task automatic test_config();
    int row;

    // Row address walk: rows 0 and 2^k of every bank, each value naming its bank and row
    for (int b = 0; b < 4; b++) begin
      send_write(b, 0, {32'hada0_0000, 24'd0, 8'(b)});
      for (int k = 0; k < 8; k++) begin
        send_write(b, 1 << k, {32'hada0_0000, 16'(1 << k), 16'(b)});
      end
    end
    for (int b = 0; b < 4; b++) begin
      send_read(b, 0, source.read_meta(b));
      for (int k = 0; k < 8; k++) begin
        send_read(b, 1 << k, source.read_meta(b));
      end
    end
    wait_quiet("address walk");
    load_directed_tenants();

    // Every entry written so far read back
    for (int t = TENANT_EXAMPLE; t <= TENANT_LONG; t++) begin
      for (int e = 0; e < 16; e++) begin
        send_read(entry_bank(e), entry_row(t, e), source.read_meta(e % 4));
      end
    end
    wait_quiet("read back");

    // Writes then reads of the scratch tenant, back to back
    row = entry_row(TENANT_SCRATCH, 0);
    send_write(0, row, 64'h0123_4567_89ab_cdef);
    send_read(0, row, source.read_meta(3));
    send_write(0, row, 64'hfedc_ba98_7654_3210);
    send_write(0, row, 64'h1111_2222_3333_4444);
    send_read(0, row, source.read_meta(3));
    send_read(0, row, source.read_meta(4));
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        send_write(b, entry_row(TENANT_SCRATCH, 4 * r + b), source.random64());
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 4; r++) begin
        send_read(b, entry_row(TENANT_SCRATCH, 4 * r + b), source.read_meta(r));
      end
    end
    wait_quiet("write then read");

    // Read responses while vectors of another port wait
    release_hold[0] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      send_header(source.chain_packet(source.random_range(1, 8)), source.header_meta(0, TENANT_CHAIN, 128),
                  "vectors waiting");
    end
    wait_cycles(60);
    for (int i = 0; i < 6; i++) begin
      send_read(i % 4, entry_row(TENANT_SCRATCH, i), source.read_meta(1));
      send_write(i % 4, entry_row(TENANT_SCRATCH, 8 + i), source.random64());
    end
    while (cfg_queue.size() > 0 || cfg_pending.size() > 0 || busy_tags() > 8) begin
      tick();
    end
    note($sformatf("reads done while %0d vectors wait", done_headers_unreleased()));
    // Read responses of the held port wait behind its vectors in order
    send_read(1, entry_row(TENANT_SCRATCH, 1), source.read_meta(0));
    wait_cycles(40);
    release_hold[0] = 1'b0;
    wait_quiet("reads while vectors wait");

    // A read behind three writes, younger vectors of its port filling the slots
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 3; i++) begin
        send_write(round % 4, entry_row(TENANT_SCRATCH, 4 * i + round % 4), source.random64());
      end
      send_read(round % 4, entry_row(TENANT_SCRATCH, round % 4), source.read_meta(2));
      for (int i = 0; i < 10; i++) begin
        send_header(source.chain_packet(1 + i % 3), source.header_meta(2, TENANT_CHAIN, 128), "younger vector");
      end
      wait_quiet("read behind writes");
    end

    // The same read behind three writes while the response register holds an unreleased read
    release_hold[5] = 1'b1;
    send_read(0, entry_row(TENANT_SCRATCH, 0), source.read_meta(5));
    wait_cycles(20);
    for (int i = 0; i < 3; i++) begin
      send_write(1, entry_row(TENANT_SCRATCH, 4 * i + 1), source.random64());
    end
    send_read(1, entry_row(TENANT_SCRATCH, 1), source.read_meta(2));
    for (int i = 0; i < 8; i++) begin
      send_header(source.chain_packet(1 + i % 3), source.header_meta(2, TENANT_CHAIN, 128), "younger vector");
    end
    wait_cycles(100);
    release_hold[5] = 1'b0;
    wait_quiet("read behind a held response");

    // Rewrite a tenant between its headers: new tables apply to later headers
    send_header(source.chain_packet(3), source.header_meta(0, TENANT_CHAIN, 128), "chain before rewrite");
    wait_quiet("before rewrite");
    begin
      bit [63:0] entries [16];
      source.program_loop(entries);
      load_tenant(TENANT_CHAIN, entries);
    end
    send_header(source.loop_packet(5), source.header_meta(0, TENANT_CHAIN, 128), "loop after rewrite");
    wait_quiet("after rewrite");
  endtask

  // Bank conflicts and bounded configuration waits
  task automatic test_conflict();
    int row;
    load_directed_tenants();

    // Loops in bank 0 in all four threads: transition and extract reads meet every cycle
    for (int i = 0; i < 12; i++) begin
      send_header(source.loop_packet(i % 3 == 0 ? 0 : source.random_range(4, 16)),
                  source.header_meta(i % 4, TENANT_LOOP, 128), "bank 0 loop");
    end
    wait_quiet("bank 0 loops");
    note($sformatf("conflicts: last bank 0 loop header, beat 0 to cmp_vec %0d cycles",
                   latency_cmp["bank 0 loop"]));

    // Chain (transition and extract in one bank) against the loop
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0) begin
        send_header(source.chain_packet(source.random_range(4, 8)), source.header_meta(i % 4, TENANT_CHAIN, 128),
                    "chain against loop");
      end else begin
        send_header(source.loop_packet(0), source.header_meta(i % 4, TENANT_LOOP, 128), "loop against chain");
      end
    end
    wait_quiet("chain against loop");

    // Configuration operations on bank 0 while the threads keep it busy every cycle
    for (int i = 0; i < 24; i++) begin
      send_header(source.loop_packet(0), source.header_meta(i % 4, TENANT_LOOP, 128), "bank 0 busy");
    end
    wait_cycles(40);
    for (int i = 0; i < 12; i++) begin
      row = entry_row(TENANT_SCRATCH, 4 * (i % 4));
      send_write(0, row, source.random64());
      if (i % 3 == 2) begin
        send_read(0, row, source.read_meta(12));
      end
      // Same value into the loop's own entries: the losing thread repeats its step
      send_same_write(0, entry_row(TENANT_LOOP, 0));
      send_same_write(0, entry_row(TENANT_LOOP, 4));
      send_same_write(0, entry_row(TENANT_LOOP, 8));
      wait_cycles(source.random_range(0, 30));
    end
    wait_quiet("configuration against bank 0");
    note($sformatf("longest configuration wait %0d cycles (bound %0d)", cfg_wait_max, CFG_BOUND));

    // A single operation against four looping threads: granted only once aged
    contended_windows = 0;
    for (int window = 0; window < 6; window++) begin
      bit all_parsing;
      for (int i = 0; i < THREADS; i++) begin
        send_header(source.loop_packet(0), source.header_meta(i, TENANT_LOOP, 128), "bank 0 contended");
      end
      while (header_queue.size() > 0 || sending) begin
        tick();
      end
      wait_cycles(12);
      // Every thread busy and still parsing
      all_parsing = thread_credits == 0;
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].busy && tag_table[t].done) begin
          all_parsing = 1'b0;
        end
      end
      if (all_parsing) begin
        contended_windows++;
        // A write, then a write or a read queued behind it
        send_contended(1'b1, 0, entry_row(TENANT_SCRATCH, 4 * (window % 4)), source.random64());
        if (window % 2 == 0) begin
          send_contended(1'b1, 0, entry_row(TENANT_SCRATCH, 4 * ((window + 1) % 4)), source.random64());
        end else begin
          send_contended(1'b0, 0, entry_row(TENANT_SCRATCH, 4 * (window % 4)), source.read_meta(14));
        end
      end
      wait_quiet("contended operation");
    end
    // A read aged at the head while the response register is busy, against four looping threads
    for (int window = 0; window < 2; window++) begin
      bit all_parsing;
      release_hold[15] = 1'b1;
      send_read(0, entry_row(TENANT_SCRATCH, 0), source.read_meta(15));
      while (cfg_queue.size() > 0 || cfg_pending.size() > 0) begin
        tick();
      end
      for (int i = 0; i < THREADS; i++) begin
        send_header(source.loop_packet(0), source.header_meta(i, TENANT_LOOP, 128), "bank 0 aged read");
      end
      while (header_queue.size() > 0 || sending) begin
        tick();
      end
      wait_cycles(12);
      all_parsing = thread_credits == 0;
      for (int t = 0; t < TAGS; t++) begin
        if (tag_table[t].busy && tag_table[t].done && !tag_table[t].is_read) begin
          all_parsing = 1'b0;
        end
      end
      if (all_parsing) begin
        contended_windows++;
        send_read(0, entry_row(TENANT_SCRATCH, 4 * window), source.read_meta(14));
        cfg_queue[cfg_queue.size() - 1].aged_read = 1'b1;
        wait_cycles(14);
      end
      release_hold[15] = 1'b0;
      wait_quiet("aged read");
    end
    note($sformatf("%0d single operations against four looping threads", contended_windows));
    if (contended_windows < 3) begin
      error($sformatf("bench: only %0d contended windows", contended_windows));
    end

    // Extract reads of another bank pair when EXTRACTS is above 4 (entries 8 and 9)
    for (int i = 0; i < 16; i++) begin
      send_header(i % 2 == 0 ? source.loop_packet(0) : source.example_packet(8'h45, 8'h11),
                  source.header_meta(i % 4, i % 2 == 0 ? TENANT_LOOP : TENANT_EXAMPLE, 128), "mixed banks");
      if (i % 4 == 0) begin
        send_write(1, entry_row(TENANT_SCRATCH, 1), source.random64());
        send_write(2, entry_row(TENANT_SCRATCH, 2), source.random64());
        send_read(1, entry_row(TENANT_SCRATCH, 1), source.read_meta(13));
      end
    end
    wait_quiet("mixed banks");
  endtask

  // Parse errors
  task automatic test_errors();
    load_directed_tenants();

    // Looping program: 16 steps, kind 1
    send_header(source.loop_packet(0), source.header_meta(0, TENANT_LOOP, 128), "loop 16 steps");
    send_header(source.loop_packet(16), source.header_meta(0, TENANT_LOOP, 128), "loop accepts at step 16");
    send_header(source.loop_packet(15), source.header_meta(0, TENANT_LOOP, 128), "loop accepts at step 15");
    // Next offset past the end
    send_header(source.example_packet(8'h4f, 8'h11), source.header_meta(1, TENANT_EXAMPLE, 64), "IPv4 60 bytes in 64");
    send_header(source.loop_packet(0), source.header_meta(0, TENANT_LOOP, 9), "loop to end 9");
    send_header(source.chain_packet(8), source.header_meta(2, TENANT_CHAIN, 20), "chain past end");
    // Next offset at byte 128 and beyond, lengths from the window
    send_header(source.random_packet(), source.header_meta(3, TENANT_JUMP, 500), "jump long");
    send_header(source.random_packet(), source.header_meta(3, TENANT_JUMP, 128), "jump 128");
    send_header(source.random_packet(), source.header_meta(3, TENANT_JUMP, 127), "jump 127");
    // Short packets
    for (int length = 0; length <= 16; length++) begin
      send_header(source.example_packet(8'h45, 8'h11), source.header_meta(4, TENANT_EXAMPLE, length),
                  $sformatf("short %0d", length));
    end
    send_header(source.example_packet(8'h45, 8'h11), source.header_meta(4, TENANT_EXAMPLE, 33), "short 33");
    send_header(source.example_packet(8'h45, 8'h11), source.header_meta(4, TENANT_EXAMPLE, 34), "short 34");
    send_header(source.example_packet(8'h45, 8'h11), source.header_meta(4, TENANT_EXAMPLE, 35), "short 35");
    send_header(source.example_packet(8'h4f, 8'h11), source.header_meta(4, TENANT_EXAMPLE, 74), "IPv4 60 bytes in 74");
    send_header(source.example_packet(8'h4f, 8'h11), source.header_meta(4, TENANT_EXAMPLE, 75), "IPv4 60 bytes in 75");
    send_header(source.random_packet(), source.header_meta(5, TENANT_ZERO, 0), "zero tenant length 0");
    send_header(source.loop_packet(0), source.header_meta(5, TENANT_LOOP, 0), "loop length 0");
    wait_quiet("directed errors");

    // All of them mixed at full rate
    for (int i = 0; i < 60; i++) begin
      case (source.random_range(0, 4))
        0: send_header(source.loop_packet(source.random_range(0, 16)), source.header_meta(i % 4, TENANT_LOOP, source.random_length()),
                       "mixed loop");
        1: send_header(source.example_packet(8'(8'h40 + source.random_range(0, 15)), source.chance(50) ? 8'h11 : 8'h06),
                       source.header_meta(i % 4, TENANT_EXAMPLE, source.random_length()), "mixed example");
        2: send_header(source.random_packet(), source.header_meta(i % 4, TENANT_JUMP, source.random_length()), "mixed jump");
        3: send_header(source.chain_packet(source.random_range(1, 8)), source.header_meta(i % 4, TENANT_CHAIN, source.random_length()),
                       "mixed chain");
        default: send_header(source.random_packet(), source.header_meta(i % 4, TENANT_ZERO, source.random_length()), "mixed zero");
      endcase
    end
    wait_quiet("mixed errors");
  endtask

  // Random traffic for a number of cycles
  int random_tenants [$];

  task automatic load_random_tenants(int count);
    bit [63:0] entries [16];
    random_tenants.delete();
    for (int i = 0; i < count; i++) begin
      int tenant;
      tenant = 16 + 3 * i;
      source.program_random(entries);
      load_tenant(tenant, entries);
      random_tenants.push_back(tenant);
    end
    wait_quiet("load random tables");
  endtask

  task automatic random_traffic(int cycles, int header_percent, int cfg_percent);
    int locked;
    int rewrites;
    locked = -1;
    rewrites = 0;
    for (int c = 0; c < cycles; c++) begin
      // Headers of the structured and random tenants
      if (header_queue.size() < 3 && source.chance(header_percent)) begin
        int tenant;
        int choice;
        int length;
        choice = source.random_range(0, random_tenants.size() + 3);
        length = source.random_length();
        if (choice < random_tenants.size()) begin
          tenant = random_tenants[choice];
          if (tenant != locked) begin
            send_header(source.random_packet(), source.header_meta_reserved(source.random_range(0, 3), tenant, length),
                        $sformatf("random tenant %0d", tenant));
          end
        end else if (choice == random_tenants.size()) begin
          send_header(source.chain_packet(source.random_range(1, 8)),
                      source.header_meta_reserved(source.random_range(0, 3), TENANT_CHAIN, length), "random chain");
        end else if (choice == random_tenants.size() + 1) begin
          send_header(source.loop_packet(source.random_range(0, 16)),
                      source.header_meta_reserved(source.random_range(0, 3), TENANT_LOOP, length), "random loop");
        end else begin
          send_header(source.example_packet(8'(8'h40 + source.random_range(4, 15)), source.chance(70) ? 8'h11 : 8'h06),
                      source.header_meta_reserved(source.random_range(0, 3), TENANT_EXAMPLE, length),
                      "random example");
        end
      end

      // Configuration: reads of known entries, writes to the scratch tenant
      if (cfg_queue.size() < 2 && source.chance(cfg_percent)) begin
        int bank;
        int row;
        bank = source.random_range(0, 3);
        if (source.chance(60)) begin
          row = source.chance(50) ? entry_row(TENANT_SCRATCH, source.random_range(0, 15)) :
                             entry_row(random_tenants[source.random_range(0, random_tenants.size() - 1)],
                                       source.random_range(0, 15));
          if (entry_known[bank][row]) begin
            send_read(bank, row, source.read_meta(source.random_range(0, 3)));
          end
        end else begin
          send_write(bank, entry_row(TENANT_SCRATCH, source.random_range(0, 15)), source.random64());
        end
      end

      // Now and then a tenant is stopped, rewritten once idle, and used again
      if (locked < 0 && source.chance(1)) begin
        locked = random_tenants[source.random_range(0, random_tenants.size() - 1)];
      end
      if (locked >= 0 && tenant_headers[locked] == 0) begin
        bit [63:0] entries [16];
        source.program_random(entries);
        for (int e = 0; e < 16; e++) begin
          if (source.chance(40)) begin
            send_write(entry_bank(e), entry_row(locked, e), entries[e]);
          end
        end
        rewrites++;
        locked = -1;
      end
      tick();
    end
    note($sformatf("random traffic: %0d cycles, %0d tenant rewrites", cycles, rewrites));
  endtask

  task automatic test_random();
    load_directed_tenants();
    load_random_tenants(8);
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 16; e++) begin
        send_write(entry_bank(e), entry_row(TENANT_SCRATCH, e), source.random64());
      end
    end
    release_delay_max = 6;
    header_gap_max = 2;
    random_traffic(2500, 80, 15);
    // Bursts of held releases (the top's egress full)
    for (int i = 0; i < 3; i++) begin
      for (int p = 0; p < 4; p++) begin
        release_hold[p] = source.chance(50);
      end
      random_traffic(150, 90, 20);
      for (int p = 0; p < 4; p++) begin
        release_hold[p] = 1'b0;
      end
      random_traffic(150, 90, 20);
    end
    wait_quiet("random");
  endtask

  // Reset in the middle of traffic, at the minimum length, then a header in the first cycle
  task automatic test_reset();
    load_directed_tenants();
    load_random_tenants(4);
    for (int e = 0; e < 16; e++) begin
      send_write(entry_bank(e), entry_row(TENANT_SCRATCH, e), source.random64());
    end
    release_delay_max = 3;

    for (int round = 0; round < 6; round++) begin
      int first_cycle;
      random_traffic(source.random_range(100, 300), 90, 20);

      // Reset during a given beat of a header, or while a release is on its way
      if (round < 4) begin
        while (!(sending && send_beat == round % 4 + 1 || round % 4 == 3 && !sending &&
                 cycle == last_beat0_cycle + 4)) begin
          if (header_queue.size() == 0) begin
            send_header(source.chain_packet(source.random_range(1, 8)), source.header_meta(0, TENANT_CHAIN, 128),
                        "before reset");
          end
          tick();
        end
      end else begin
        while (return_queue.size() == 0) begin
          tick();
        end
      end
      note($sformatf("reset %0d: %0d tags in flight, %0d operations pending, header beat %0d",
                     round, busy_tags(), cfg_pending.size(), sending ? send_beat : -1));

      // First header after reset: the first cycle the partition can take it. rst_n falls in the
      // next cycle (c0), rises in c0+4; beat 0 in c0+5 is sampled at the first edge out of reset.
      header_queue.delete();
      send_header_at(source.example_packet(8'h45, 8'h11), source.header_meta(1, TENANT_EXAMPLE, 60),
                     "first after reset", cycle + 1 + 5);
      apply_reset();
      // Rebuild the tenant counts: queued headers were dropped above
      for (int t = 0; t < TENANTS; t++) begin
        tenant_headers[t] = 0;
      end
      tenant_headers[TENANT_EXAMPLE] = 1;
      first_cycle = cycle;
      tick();
      if (last_header_cycle != first_cycle) begin
        error($sformatf("first header after reset sent in cycle %0d, not %0d", last_header_cycle,
                        first_cycle));
      end
      // Rewrite entries whose writes were cut by the reset
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 256; r++) begin
          if (!entry_known[b][r] && (r >> 2) == TENANT_SCRATCH) begin
            send_write(b, r, source.random64());
          end
        end
      end
      foreach (random_tenants[i]) begin
        for (int e = 0; e < 16; e++) begin
          if (!entry_known[entry_bank(e)][entry_row(random_tenants[i], e)]) begin
            send_write(entry_bank(e), entry_row(random_tenants[i], e),
                       model.read_entry(entry_bank(e), entry_row(random_tenants[i], e)));
          end
        end
      end
    end
    random_traffic(300, 90, 20);
    wait_quiet("after resets");
    note($sformatf("%0d resets, %0d tags discarded, %0d reads of cut entries dropped", reset_count,
                   discarded, reads_dropped));
  endtask

  // Write fences: a header's table reads follow every write that reached the cfg_ port no later than
  // its beat 0 reached the hb_ port (interface specification, Ports of prs_engine, what the partition
  // guarantees). Tenant TENANT_FENCE parses in one step: entry 0 (bank 0) accepts and extracts from
  // entry 5 (bank 1). The last write of each case, W, gives entry 5 new fields; the header's beat 0
  // reaches hb_ k cycles after W reached cfg_ (k = 0: in the same cycle) while W still waits in the
  // partition, behind reads whose responses are held or for a bank that other threads keep busy.
  // Its vector must show W's entry. No header is sent before W in a case: those are not judged.
  localparam int TENANT_FENCE = 14;
  localparam int TENANT_BUSY = 15;
  localparam int FENCE_READ_PORT = 14;
  localparam int FENCE_ROW = 4 * TENANT_FENCE + 1;

  // Fields of four bytes from random window bytes to random vector bytes
  function automatic bit [63:0] fence_fields();
    return extract_entry(extract_field(source.random_range(0, 28), 3, source.random_range(0, 44)),
                         extract_field(source.random_range(0, 28), 3, source.random_range(0, 44)),
                         extract_field(source.random_range(0, 28), 3, source.random_range(0, 44)),
                         extract_field(source.random_range(0, 28), 3, source.random_range(0, 44)));
  endfunction

  // One step, accept, extracts from entry 5 (bank 1)
  function automatic void program_fence(output bit [63:0] entries [16]);
    foreach (entries[e]) begin
      entries[e] = 64'd0;
    end
    entries[0] = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd5,
                                  1'b1);
    entries[5] = fence_fields();
  endfunction

  // Loop in bank 1: state 0 (bank 0) goes to state 1 (bank 1), which repeats one byte per step until
  // window byte 0 is 0xaa; every step extracts from entry 5 (bank 1). A thread in the loop reads bank 1
  // at S0 and at S2 of its step; three of them in three of the barrel's four phases use bank 1 in every
  // cycle, and the fourth thread stays free for the judged header.
  function automatic void program_busy(output bit [63:0] entries [16]);
    foreach (entries[e]) begin
      entries[e] = 64'd0;
    end
    entries[0] = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b1, 1'b0, 6'd1, 4'd5,
                                  1'b1);
    entries[1] = transition_entry(16'haa00, 4'd0, 16'h5500, 4'd1, 4'd1, 0, 1'b1, 1'b0, 6'd1, 4'd5,
                                  1'b1);
    entries[5] = extract_entry(extract_field(0, 1, 0), extract_field(1, 2, 1),
                               extract_field(3, 3, 3), extract_field(0, 1, 7));
  endfunction

  // The header's vector with entry 5 of the fence tenant holding a value; the model is left as it was
  function automatic bit [383:0] fence_vector(bit [1023:0] data, bit [63:0] meta, bit [63:0] value);
    bit [63:0] saved;
    bit [383:0] vector;
    bit [1:0] kind;
    int steps;
    saved = model.read_entry(1, FENCE_ROW);
    model.write_entry(1, FENCE_ROW, value);
    model.parse(data, meta, vector, kind, steps);
    model.write_entry(1, FENCE_ROW, saved);
    return vector;
  endfunction

  // One case: reads_ahead reads before the writes (the first one's response held in the response
  // register until hold cycles after beat 0), writes to entry 5 (W the last), three threads looping
  // in bank 1 if busy, and the header k cycles after W.
  task automatic fence_case(string step, int reads_ahead, int writes, bit busy, int k, int hold);
    string label;
    bit [1023:0] packet;
    bit [63:0] meta;
    bit [63:0] values [$];
    bit [383:0] vectors [$];
    bit [383:0] returned;
    int operations;
    int write_cycle;
    int header_tag;
    int seen;
    int credit_after;
    string result;

    label = $sformatf("fence, %s, header %0d cycles after W", step, k);
    packet = source.random_packet();
    meta = source.header_meta(k % 4, TENANT_FENCE, 128);

    // The vectors with entry 5 as it is and after each write: all different
    vectors.push_back(fence_vector(packet, meta, model.read_entry(1, FENCE_ROW)));
    for (int i = 0; i < writes; i++) begin
      bit [63:0] value;
      bit [383:0] vector;
      bit fresh;
      fresh = 1'b0;
      for (int attempt = 0; attempt < 20 && !fresh; attempt++) begin
        value = fence_fields();
        vector = fence_vector(packet, meta, value);
        fresh = 1'b1;
        foreach (vectors[v]) begin
          if (vectors[v] == vector) begin
            fresh = 1'b0;
          end
        end
      end
      if (!fresh) begin
        error($sformatf("bench: %s: no write value that changes the vector", label));
      end
      values.push_back(value);
      vectors.push_back(vector);
    end

    // Three threads looping in bank 1, a thread and both landing entries free
    if (busy) begin
      for (int i = 0; i < THREADS - 1; i++) begin
        send_header(source.loop_packet(0), source.header_meta(5 + i, TENANT_BUSY, 128),
                    "fence, bank 1 busy");
      end
      while (header_queue.size() > 0 || sending) begin
        tick();
      end
      wait_cycles(12);
      while (landing_credits < LANDINGS) begin
        tick();
      end
      if (thread_credits != 1 || done_headers_unreleased() != 0) begin
        error($sformatf("bench: %s: %0d threads free and %0d vectors finished, expected 1 and 0",
                        label, thread_credits, done_headers_unreleased()));
      end
    end

    // Reads ahead: the first one's response waits unreleased in the response register
    if (reads_ahead > 0) begin
      release_hold[FENCE_READ_PORT] = 1'b1;
      send_read(0, entry_row(TENANT_FENCE, 0), source.read_meta(FENCE_READ_PORT));
      while (cfg_queue.size() > 0 || cfg_pending.size() > 0) begin
        tick();
      end
      wait_cycles(4);
      for (int i = 1; i < reads_ahead; i++) begin
        send_read(0, entry_row(TENANT_FENCE, 0), source.read_meta(FENCE_READ_PORT));
      end
    end

    // The operations in consecutive cycles, W last in write_cycle, beat 0 k cycles later
    operations = writes;
    if (reads_ahead > 1) begin
      operations += reads_ahead - 1;
    end
    write_cycle = cycle + operations;
    for (int i = 0; i < writes - 1; i++) begin
      send_write(1, FENCE_ROW, values[i]);
    end
    send_fence_write(1, FENCE_ROW, values[writes - 1], write_cycle);
    fence_write_cycle = -1;
    fence_header_cycle = -1;
    fence_credit_cycle = -1;
    send_fence_header(packet, meta, label, write_cycle + k);
    while (fence_header_cycle < 0) begin
      tick();
    end
    header_tag = last_header_tag;
    if (fence_write_cycle != write_cycle || fence_header_cycle != write_cycle + k) begin
      error($sformatf("bench: %s: W sent in cycle %0d and beat 0 in cycle %0d, planned %0d and %0d",
                      label, fence_write_cycle, fence_header_cycle, write_cycle, write_cycle + k));
    end
    if (tag_table[header_tag].vector != vectors[writes]) begin
      error($sformatf("bench: %s: the model's vector is not W's", label));
    end

    // Responses released after the hold, then everything drains
    if (reads_ahead > 0) begin
      while (cycle < fence_header_cycle + hold) begin
        tick();
      end
      release_hold[FENCE_READ_PORT] = 1'b0;
    end
    wait_quiet(label);

    // W's cr_cfg comes in the cycle after its bank access; 3 or more cycles after beat 0 was driven,
    // W was still in the partition when beat 0 entered its landing entry
    credit_after = fence_credit_cycle - fence_header_cycle;
    if (credit_after < 3) begin
      error($sformatf("bench: %s: W's cr_cfg %0d cycles after beat 0, W did not wait", label,
                      credit_after));
    end
    if (!judged_vector.exists(label)) begin
      error($sformatf("%s: no vector returned", label));
      return;
    end
    returned = judged_vector[label];
    seen = -1;
    foreach (vectors[v]) begin
      if (returned == vectors[v]) begin
        seen = v;
      end
    end
    if (seen == writes) begin
      result = "W's entry";
    end else if (seen == 0) begin
      result = "the old entry";
    end else if (seen > 0) begin
      result = $sformatf("the entry of write %0d of %0d", seen, writes);
    end else begin
      result = "no entry written";
    end
    result = $sformatf("%s: vector with %s (W's cr_cfg %0d cycles after beat 0)", label, result,
                       credit_after);
    if (seen == writes) begin
      note(result);
    end else begin
      error(result);
    end
  endtask

  task automatic test_fence();
    bit [63:0] entries [16];
    program_fence(entries);
    load_tenant(TENANT_FENCE, entries);
    program_busy(entries);
    load_tenant(TENANT_BUSY, entries);
    wait_quiet("load fence tables");

    // W behind a read that waits for the response register, which holds the read before it; both
    // responses are released 40 cycles after beat 0
    for (int k = 0; k <= 6; k++) begin
      fence_case("behind 2 reads, responses held", 2, 1, 1'b0, k, 40);
    end
    // W alone, waiting for bank 1, which three looping threads use in every cycle. W goes first once
    // it has waited 8 cycles at the queue head (interface specification, Where requests meet), so it
    // is still waiting at beat 0 only for headers a few cycles after it
    for (int k = 0; k <= 4; k++) begin
      fence_case("bank 1 busy", 0, 1, 1'b1, k, 0);
    end
    // Writes ahead of W to the same entry, each with its own vector: the header waits for the last
    for (int k = 0; k <= 2; k++) begin
      fence_case("3 writes, W last, behind 2 reads, responses held", 2, 3, 1'b0, k, 40);
    end
    for (int k = 0; k <= 2; k++) begin
      fence_case("4 writes, W last, bank 1 busy", 0, 4, 1'b1, k, 0);
    end
  endtask

  // End of the run

  task automatic finish_run();
    $display("summary: test %s seed %0d EXTRACTS %0d period %0.3f ns, %0d cycles", test_name, seed,
             model.extracts, period_ns, cycle);
    $display("summary: %0d headers (kind 0: %0d, kind 1: %0d), %0d reads, %0d writes, %0d returns",
             total_headers, kind_count[0], kind_count[1], total_reads, total_writes, total_returns);
    $display("summary: steps 1-16: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
             step_count[1], step_count[2], step_count[3], step_count[4], step_count[5],
             step_count[6], step_count[7], step_count[8], step_count[9], step_count[10],
             step_count[11], step_count[12], step_count[13], step_count[14], step_count[15],
             step_count[16]);
    $display("summary: longest configuration wait %0d cycles (bound %0d), %0d resets, %0d cycles of cr_thread 2",
             cfg_wait_max, CFG_BOUND, reset_count, double_credits);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("summary: %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "prs_engine_tb: %0d errors", errors);
    end
  endtask

  // Watchdog in time, in case the clock stops
  initial begin
    #1ms;
    $display("ERROR: watchdog: simulation time limit");
    $display("BENCH FAIL");
    $fatal(1, "prs_engine_tb: time limit");
  end

  initial begin
    string order;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 20000;
    end
    release_any_order = 1'b0;
    if ($value$plusargs("order=%s", order)) begin
      release_any_order = (order == "any");
    end
    source = new(seed);
    model = new();
    initialize_state();
    $display("prs_engine_tb: test %s seed %0d period %0.3f ns EXTRACTS %0d order %s", test_name,
             seed, period_ns, model.extracts, release_any_order ? "any" : "per port");

    // Clock
    fork
      forever begin
        /* verilator lint_off ZERODLY */
        #(period_ns / 2.0);
        /* verilator lint_on ZERODLY */
        clk = ~clk;
      end
    join_none

    // Reset at the start, from whatever state: rst_n is 0 from time 0 (cycle 0)
    clk = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'd0;
    reset_active = 1'b1;
    reset_start = 0;
    drive_idle();
    running = 1'b1;
    while (reset_active) begin
      tick();
    end

    case (test_name)
      "basic": test_basic();
      "egress": test_egress();
      "config": test_config();
      "conflict": test_conflict();
      "errors": test_errors();
      "random": test_random();
      "reset": test_reset();
      "fence": test_fence();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
