// Self-checking top-level bench of omuran_prs: drives both links, checks outputs against prs_model.
//
// Plusargs: +test=workload|latency|config|conflict|stalls|reset|order|errors|random|writes|mix,
// +seed=N, +period_ns=P (clock period in ns, default 1.0). The writes run also takes
// +part=headers|reset (one part only), +part_errors=N and +write_reset_edge=N (see run_writes).
// A run passes when its last line is BENCH PASS.
// Functions called from many places carry Verilator's no_inline_task, so that they stay functions of
// their own: inlined at every call, they filled the main process's coroutine with so many lambdas
// that the C++ compiler gave two of them one name and the build stopped.

module omuran_prs_tb;

  import prs_model_pkg::*;

  // Specification figures
  localparam int PORTS = 16;
  localparam int TENANTS = 64;
  localparam int ENTRIES = 16;
  localparam int PARTITIONS = 8;
  localparam int RESET_LENGTH = 4;
  localparam int RESET_LAST_TRANSFER = 6;
  localparam int RESET_FIRST_TAKE = 7;
  localparam int LATENCY_SPEC = 37;
  localparam int LATENCY_LIMIT = 40;

  // Plan figures: threads and egress slots of a partition
  localparam int PARTITION_THREADS = 4;
  localparam int PARTITION_SLOTS = 4;

  // Read response bound (conflict run): see read_bound
  localparam int READ_PATH = 50;
  localparam int PORT_ROUND = 16;
  localparam int OPERATION_SERVICE = 10;

  // Bench limits
  localparam int MAX_ERRORS = 20;
  localparam longint DRAIN_LIMIT = 5000;
  localparam int QUIET_TAIL = 64;
  localparam longint MEASURE_SKIP = 500;
  localparam longint MEASURE_LENGTH = 1000;

  // Vector ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;

  // Program kinds
  localparam int PROGRAM_LAYERED = 0;
  localparam int PROGRAM_RANDOM = 1;
  localparam int PROGRAM_CONFLICT = 2;
  localparam int PROGRAM_EXAMPLE = 3;
  localparam int PROGRAM_LOOP = 4;
  localparam int PROGRAM_ONE_STEP = 5;
  localparam int PROGRAM_CHAIN = 6;
  localparam int PROGRAM_KINDS = 7;
  // Not drawn by make_program
  localparam int PROGRAM_STEPS = 7;

  // Packet on the header link
  typedef struct {
    logic [1023:0] data;
    logic [63:0] meta;
    int gap;
    int bound;
  } packet_t;

  // Expected output
  typedef struct {
    logic [383:0] data;
    logic [63:0] meta;
    logic [1:0] kind;
    longint accept_cycle;
    int steps;
    int bound;
    int partition;
    bit capture;
  } expect_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [1023:0] hdr_data = '0;
  logic [63:0] hdr_meta = '0;
  logic vec_valid;
  logic vec_ready = 1'b0;
  logic [383:0] vec_data;
  logic [63:0] vec_meta;
  logic [1:0] vec_kind;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  omuran_prs dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_meta  (hdr_meta),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_meta  (vec_meta),
    .vec_kind  (vec_kind),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  prs_model model;

  // Run state
  longint cycle = 0;
  longint cycle_limit = 20000;
  int error_limit = MAX_ERRORS;
  int errors = 0;
  bit finished = 1'b0;

  // Reset tracking
  bit reset_active = 1'b0;
  int reset_edge = 0;
  int release_edge = 0;
  longint reset_first_cycle = -1;
  bit judging = 1'b0;
  int reset_count = 0;
  int discarded_headers = 0;
  int discarded_expects = 0;
  int reset_window_outputs = 0;
  int first_take_count = 0;

  // Header link driver
  packet_t send_queue [$];
  packet_t priority_queue [$];
  packet_t offered;
  bit offering = 1'b0;
  bit hdr_pause = 1'b0;
  int gap_left = -1;

  // Vector link driver
  int ready_mode = READY_ALWAYS;
  bit ready_hold_low = 1'b1;
  bit ready_level = 1'b0;
  int ready_run = 0;

  // Vector link previous sample
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [383:0] previous_data;
  logic [63:0] previous_meta;
  logic [1:0] previous_kind;

  // Scoreboard
  expect_t port_queue [PORTS][$];
  int outstanding = 0;
  int pending_reads = 0;
  int inflight_tenant [TENANTS];
  longint last_write_cycle [TENANTS];
  longint confirmed_cycle [PARTITIONS];
  bit entry_written [TENANTS][ENTRIES];
  int headers_accepted = 0;
  int writes_accepted = 0;
  int reads_accepted = 0;
  int noops_accepted = 0;
  int vectors_checked = 0;
  int responses_checked = 0;
  int kind_count [4];

  // Bench rule: a tenant's headers wait until every partition has answered a read issued after
  // its last write. The writes run lifts it to judge the rule that a header sees every write
  // accepted before it.
  bit write_barrier_rule = 1'b1;

  // Read responses whose value the run judges itself (writes run)
  bit capture_reads = 1'b0;
  logic [63:0] captured [$];

  // Transfer edges of one trial, and of one watched packet
  bit record_takes = 1'b0;
  longint trial_takes [$];
  logic [63:0] watch_meta = '0;
  longint watch_cycle = -1;

  // Figures
  bit measure_enable = 1'b0;
  longint measure_first = -1;
  longint measure_last = -1;
  int measure_count = 0;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int latency_last = 0;
  int latency_over_limit = 0;
  int latency_histogram [64];
  int read_latency_max = 0;
  bit stall_seen = 1'b0;
  int stall_cycles = 0;
  int stall_longest = 0;
  int stall_current = 0;
  longint last_header_cycle = -1;

  // Order run: the edges of the last two transfers on the header link, and the latencies of the
  // outputs of one recorded port
  longint take_cycle_last = -1;
  longint take_cycle_previous = -1;
  int record_port = -1;
  int recorded_latency [$];

  // Table images (what the bench programs)
  logic [63:0] table_image [TENANTS][ENTRIES];
  int program_kind [TENANTS];

  // Random numbers (xorshift, one stream per run). The stream is a class, whose functions are
  // called as functions: Verilator inlines a module's functions at every call, and inlined at
  // each of the bench's calls they filled its main process with so many lambdas that the C++
  // compiler gave two of them one name and the build stopped.
  class random_stream;
    static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    static function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0] ^ state[63:32];
    endfunction

    static function int range(int low, int high);
      int unsigned span;
      span = int'(high - low + 1);
      return low + int'(word() % span);
    endfunction

    static function bit chance(int percent);
      return (word() % 100) < percent;
    endfunction

    static function logic [1023:0] data();
      logic [1023:0] bits;
      for (int i = 0; i < 32; i++) begin
        bits[32 * i +: 32] = word();
      end
      return bits;
    endfunction

    static function logic [63:0] word64();
      logic [31:0] upper;
      upper = word();
      return {upper, word()};
    endfunction
  endclass

  longint unsigned sequence_number = 0;

  // Messages

  function automatic void fail(string message);
    errors++;
    if (!finished) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    if (!finished) begin
      $display("%s", message);
    end
  endfunction

  function automatic string describe_expect(expect_t item);
    return $sformatf("port %0d tenant %0d seq %08h kind %0d steps %0d accepted at cycle %0d",
                     item.meta[3:0], item.meta[9:4], item.meta[63:32], item.kind, item.steps,
                     item.accept_cycle);
  endfunction

  function automatic void dump_outstanding();
    for (int port = 0; port < PORTS; port++) begin
      for (int i = 0; i < port_queue[port].size() && i < 4; i++) begin
        note($sformatf("  outstanding: %s", describe_expect(port_queue[port][i])));
      end
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    note($sformatf("SUMMARY test %s seed %0d cycles %0d headers %0d writes %0d reads %0d noops %0d",
                   test_name, seed, cycle, headers_accepted, writes_accepted, reads_accepted,
                   noops_accepted));
    note($sformatf("SUMMARY vectors %0d (parsed %0d, error %0d) responses %0d resets %0d",
                   vectors_checked, kind_count[0], kind_count[1], responses_checked, reset_count));
    note($sformatf("SUMMARY errors %0d", errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    finished = 1'b1;
    $finish;
  endfunction

  // Packet builders

  function automatic logic [63:0] make_meta(int port, int tenant, bit configuration, int length);
    logic [63:0] meta;
    logic [4:0] reserved;
    // Sequence number: the packet count times an odd constant, distinct for every packet and with
    // all 32 bits in use, since the metadata comes back unchanged bit for bit
    meta = meta_word(port, tenant, configuration, length, sequence_number[31:0] * 32'h9E37_79B1);
    reserved = 5'(random_stream::word());
    meta[15:11] = reserved;
    sequence_number++;
    return meta;
  endfunction

  function automatic int random_length();
    int choice;
    choice = random_stream::range(0, 99);
    if (choice < 10) begin
      return 128;
    end
    if (choice < 75) begin
      return random_stream::range(64, 1518);
    end
    return random_stream::range(129, 9216);
  endfunction

  function automatic packet_t write_packet(int port, int bank, int row, logic [63:0] value);
    packet_t packet;
    logic [1023:0] ignored;
    ignored = random_stream::data();
    ignored[1:0] = 2'b00;
    ignored[3:2] = 2'b00;
    ignored[15:8] = 8'h00;
    ignored[127:64] = 64'h0;
    packet.data = cfg_write_packet(bank, row, value) | ignored;
    packet.meta = make_meta(port, random_stream::range(0, TENANTS - 1), 1'b1, random_stream::range(0, 1518));
    packet.gap = 0;
    packet.bound = 0;
    return packet;
  endfunction

  function automatic packet_t read_packet(int port, int bank, int row, int partition, int bound);
    packet_t packet;
    logic [1023:0] ignored;
    ignored = random_stream::data();
    ignored[1:0] = 2'b00;
    ignored[3:2] = 2'b00;
    ignored[15:8] = 8'h00;
    ignored[18:16] = 3'b000;
    packet.data = cfg_read_packet(bank, row, partition) | ignored;
    packet.meta = make_meta(port, random_stream::range(0, TENANTS - 1), 1'b1, random_stream::range(0, 1518));
    packet.gap = 0;
    packet.bound = bound;
    return packet;
  endfunction

  function automatic packet_t noop_packet(int port, bit [1:0] operation);
    packet_t packet;
    packet.data = random_stream::data();
    packet.data[1:0] = operation;
    packet.meta = make_meta(port, random_stream::range(0, TENANTS - 1), 1'b1, random_stream::range(0, 1518));
    packet.gap = 0;
    packet.bound = 0;
    return packet;
  endfunction

  function automatic packet_t tenant_read(int port, int tenant, int entry, int partition,
                                          int bound);
    return read_packet(port, entry_bank(entry), entry_row(tenant, entry), partition, bound);
  endfunction

  // Header shaping: keys of layered programs, Ethernet/IPv4/UDP fields of the example

  function automatic logic [1023:0] steer_header(int tenant, logic [1023:0] data);
    int state;
    int offset;
    int position;
    int choice;
    logic [63:0] word;
    logic [15:0] key;
    int next_state;
    state = 0;
    offset = 0;
    for (int step = 0; step < 16; step++) begin
      word = table_image[tenant][state];
      if (word[50]) begin
        break;
      end
      position = offset + int'(word[48:44]);
      choice = random_stream::range(0, 2);
      key = (choice == 0) ? word[15:0] : word[31:16];
      if (choice < 2 && position < 127) begin
        data[8 * position +: 8] = key[15:8];
        if (!word[49]) begin
          data[8 * (position + 1) +: 8] = key[7:0];
        end
      end
      if (choice == 0) begin
        next_state = int'(word[35:32]);
      end else if (choice == 1) begin
        next_state = int'(word[39:36]);
      end else begin
        next_state = int'(word[43:40]);
      end
      if (next_state == 0) begin
        break;
      end
      offset = offset + int'(word[56:51]);
      state = next_state;
    end
    return data;
  endfunction

  function automatic logic [1023:0] shape_example(logic [1023:0] data, int header_words, bit udp,
                                                  bit ipv4);
    logic [3:0] words;
    words = header_words[3:0];
    if (ipv4) begin
      data[8 * 12 +: 8] = 8'h08;
      data[8 * 13 +: 8] = 8'h00;
    end
    data[8 * 14 +: 8] = {4'h4, words};
    data[8 * 23 +: 8] = udp ? 8'h11 : 8'h06;
    return data;
  endfunction

  function automatic packet_t make_header(int port, int tenant, int length);
    packet_t packet;
    int header_words;
    packet.data = random_stream::data();
    if (program_kind[tenant] == PROGRAM_LAYERED) begin
      packet.data = steer_header(tenant, packet.data);
    end
    if (program_kind[tenant] == PROGRAM_EXAMPLE) begin
      header_words = random_stream::chance(70) ? 5 : random_stream::range(5, 15);
      packet.data = shape_example(packet.data, header_words, random_stream::chance(70), random_stream::chance(85));
    end
    packet.meta = make_meta(port, tenant, 1'b0, length);
    packet.gap = 0;
    packet.bound = 0;
    return packet;
  endfunction

  // Table programs (all sixteen entries of a tenant)

  function automatic int random_key();
    return int'(random_stream::word() & 32'hFFFF);
  endfunction

  // Transition entry from whole numbers
  function automatic logic [63:0] transition(int arm0_key, int arm0_next, int arm1_key,
                                             int arm1_next, int default_next, int key_offset,
                                             bit key_byte, bit length_mode, int length,
                                             int extract_index, bit extract_en);
    return transition_entry(16'(arm0_key), 4'(arm0_next), 16'(arm1_key), 4'(arm1_next),
                            4'(default_next), key_offset, key_byte, length_mode, 6'(length),
                            4'(extract_index), extract_en);
  endfunction

  function automatic logic [63:0] random_extract_entry();
    logic [15:0] fields [4];
    for (int f = 0; f < 4; f++) begin
      fields[f] = extract_field(random_stream::range(0, 31), random_stream::range(0, 3),
                                random_stream::chance(20) ? random_stream::range(40, 47) : random_stream::range(0, 47));
      fields[f][15:13] = 3'(random_stream::word());
    end
    return extract_entry(fields[0], fields[1], fields[2], fields[3]);
  endfunction

  function automatic void fill_extracts(int tenant);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_image[tenant][entry] = random_extract_entry();
    end
  endfunction

  // Five steps in banks 0 and 1: layers {0}, {1,4}, {5,8}, {9,12}, {13}; extracts in banks 2 and 3
  function automatic void layered_program(int tenant);
    int first [5] = '{0, 1, 5, 9, 13};
    int second [5] = '{0, 4, 8, 12, 13};
    int extract_choice [4] = '{2, 6, 10, 14};
    int length;
    int state;
    int next [2];
    bit key_byte;
    int key_offset;
    logic [15:0] arm0_key;
    logic [15:0] arm1_key;
    fill_extracts(tenant);
    for (int layer = 0; layer < 5; layer++) begin
      length = (layer < 4) ? random_stream::range(4, 14) : random_stream::range(0, 63);
      next[0] = (layer < 4) ? first[layer + 1] : 0;
      next[1] = (layer < 4) ? second[layer + 1] : 0;
      for (int k = 0; k < 2; k++) begin
        state = (k == 0) ? first[layer] : second[layer];
        if (k == 1 && second[layer] == first[layer]) begin
          continue;
        end
        key_byte = random_stream::chance(30);
        if (layer < 4) begin
          key_offset = random_stream::range(0, length - (key_byte ? 1 : 2));
        end else begin
          key_offset = random_stream::range(0, 31);
        end
        arm0_key = 16'(random_key());
        arm1_key = arm0_key ^ 16'h8181;
        table_image[tenant][state] = transition(
            int'(arm0_key), next[random_stream::range(0, 1)], int'(arm1_key), next[random_stream::range(0, 1)],
            next[random_stream::range(0, 1)], key_offset, key_byte, 1'b0, length,
            extract_choice[random_stream::range(0, 3)], random_stream::chance(90));
      end
    end
    program_kind[tenant] = PROGRAM_LAYERED;
  endfunction

  // A fixed chain of steps in banks 0 and 1, the same path for every header
  function automatic void chain_program(int tenant, int steps);
    int states [8] = '{0, 1, 4, 5, 8, 9, 12, 13};
    int extract_choice [4] = '{2, 6, 10, 14};
    int next_state;
    fill_extracts(tenant);
    for (int step = 0; step < steps; step++) begin
      next_state = (step == steps - 1) ? 0 : states[step + 1];
      table_image[tenant][states[step]] = transition(
          random_key(), next_state, random_key(), next_state, next_state, random_stream::range(0, 30),
          random_stream::chance(50), 1'b0, 4, extract_choice[step % 4], 1'b1);
    end
    program_kind[tenant] = PROGRAM_CHAIN;
  endfunction

  // Sixteen steps: state 0 then state 1 forever at the same offset
  function automatic void loop_program(int tenant);
    fill_extracts(tenant);
    table_image[tenant][0] = transition(random_key(), 1, random_key(), 1, 1, 3, 1'b0, 1'b0,
                                              2, 2, 1'b1);
    table_image[tenant][1] = transition(random_key(), 1, random_key(), 1, 1, 7, 1'b1, 1'b0,
                                              0, 6, 1'b1);
    program_kind[tenant] = PROGRAM_LOOP;
  endfunction

  // One step: state 0 accepts
  function automatic void one_step_program(int tenant);
    int extract_choice [4] = '{2, 6, 10, 14};
    fill_extracts(tenant);
    table_image[tenant][0] = transition(random_key(), 0, random_key(), 0, 0,
                                              random_stream::range(0, 30), 1'b0, 1'b0, 14,
                                              extract_choice[random_stream::range(0, 3)], 1'b1);
    program_kind[tenant] = PROGRAM_ONE_STEP;
  endfunction

  // Two steps. The first takes its length from a field (a window byte and nibble); the second,
  // at that offset and from the landing buffer, accepts and extracts window bytes first_src to
  // first_src+3 and second_src to second_src+3 into vector bytes 0 to 7
  function automatic void length_field_program(int tenant, int field_byte, bit high, int first_src,
                                               int second_src);
    fill_extracts(tenant);
    table_image[tenant][0] = transition(random_key(), 1, random_key(), 1, 1, random_stream::range(0, 30),
                                        1'b0, 1'b1, int'(length_field(field_byte, high)), 2, 1'b1);
    table_image[tenant][1] = transition(random_key(), 0, random_key(), 0, 0, random_stream::range(0, 30),
                                        1'b0, 1'b0, 4, 6, 1'b1);
    table_image[tenant][6] = extract_entry(extract_field(first_src, 3, 0),
                                           extract_field(second_src, 3, 4),
                                           extract_field(random_stream::range(0, 28), 3, 8),
                                           extract_field(random_stream::range(0, 28), 3, 12));
    program_kind[tenant] = PROGRAM_CHAIN;
  endfunction

  // Sixteen steps at one offset with every read in bank 0: states 0 and 4, extract entry 8
  function automatic void bank_zero_loop_program(int tenant);
    fill_extracts(tenant);
    table_image[tenant][0] = transition(random_key(), 4, random_key(), 4, 4, random_stream::range(0, 30),
                                        1'b0, 1'b0, 0, 8, 1'b1);
    table_image[tenant][4] = transition(random_key(), 4, random_key(), 4, 4, random_stream::range(0, 30),
                                        1'b1, 1'b0, 0, 8, 1'b1);
    program_kind[tenant] = PROGRAM_LOOP;
  endfunction

  // Sixteen steps with every read after the first in bank 1: states 1 and 5, extract entry 9
  function automatic void bank_one_loop_program(int tenant);
    fill_extracts(tenant);
    table_image[tenant][0] = transition(random_key(), 1, random_key(), 1, 1, random_stream::range(0, 30),
                                        1'b0, 1'b0, 0, 9, 1'b1);
    table_image[tenant][1] = transition(random_key(), 5, random_key(), 5, 5, random_stream::range(0, 30),
                                        1'b1, 1'b0, 0, 9, 1'b1);
    table_image[tenant][5] = transition(random_key(), 1, random_key(), 1, 1, random_stream::range(0, 30),
                                        1'b1, 1'b0, 0, 9, 1'b1);
    program_kind[tenant] = PROGRAM_LOOP;
  endfunction

  // One to five steps, laid out as the interface example: states 0, 1, 4, 5, 8 in banks 0 and 1,
  // extract entries in bank 2 (and bank 3 for the second entry). In steps 1 to 4 arm0 accepts and
  // arm1 and the default go on; step 5 accepts in any case. Each key lies within its own step's
  // header bytes, so steps_header can steer every step.
  localparam int STEPS_MAX = 5;

  function automatic void steps_program(int tenant);
    int states [STEPS_MAX] = '{0, 1, 4, 5, 8};
    int extract_choice [4] = '{2, 6, 10, 14};
    int length;
    int next_state;
    logic [15:0] arm0_key;
    logic [15:0] arm1_key;
    fill_extracts(tenant);
    for (int step = 0; step < STEPS_MAX; step++) begin
      length = random_stream::range(4, 14);
      arm0_key = 16'(random_key());
      arm1_key = arm0_key ^ 16'h8181;
      next_state = (step < STEPS_MAX - 1) ? states[step + 1] : 0;
      table_image[tenant][states[step]] = transition(
          int'(arm0_key), 0, int'(arm1_key), next_state, next_state, random_stream::range(0, length - 2),
          1'b0, 1'b0, length, extract_choice[random_stream::range(0, 3)], 1'b1);
    end
    program_kind[tenant] = PROGRAM_STEPS;
  endfunction

  // A header of 128 bytes that a steps_program tenant accepts after the given number of steps
  function automatic packet_t steps_header(int port, int tenant, int steps);
    int states [STEPS_MAX] = '{0, 1, 4, 5, 8};
    packet_t packet;
    logic [63:0] word;
    logic [15:0] key;
    int offset;
    int position;
    packet = make_header(port, tenant, 128);
    offset = 0;
    for (int step = 1; step <= steps; step++) begin
      word = table_image[tenant][states[step - 1]];
      key = (step == steps) ? word[15:0] : word[31:16];
      position = offset + int'(word[48:44]);
      packet.data[8 * position +: 8] = key[15:8];
      packet.data[8 * (position + 1) +: 8] = key[7:0];
      offset = offset + int'(word[56:51]);
    end
    expect_model(packet, KIND_PARSED, steps, "steps program");
    return packet;
  endfunction

  // Transitions and extracts in banks 0 and 1: reads of both kinds meet on one bank
  function automatic void conflict_program(int tenant);
    int states [8] = '{0, 1, 4, 5, 8, 9, 12, 13};
    int steps;
    int next_state;
    fill_extracts(tenant);
    steps = random_stream::range(3, 6);
    for (int step = 0; step < steps; step++) begin
      next_state = (step == steps - 1) ? 0 : states[step + 1];
      table_image[tenant][states[step]] = transition(
          random_key(), next_state, random_key(), next_state, next_state, random_stream::range(0, 30),
          random_stream::chance(50), 1'b0, random_stream::range(2, 8), states[random_stream::range(0, 7)], 1'b1);
    end
    program_kind[tenant] = PROGRAM_CONFLICT;
  endfunction

  // Any entries: random states, lengths, modes and extracts
  function automatic void random_program(int tenant);
    logic [63:0] word;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      word = random_stream::word64();
      word[63:62] = 2'b00;
      if (random_stream::chance(50) && !word[50]) begin
        word[56:51] = 6'(random_stream::range(0, 12));
      end
      table_image[tenant][entry] = word;
    end
    program_kind[tenant] = PROGRAM_RANDOM;
  endfunction

  // The specification's example: Ethernet, IPv4, UDP
  function automatic void example_program(int tenant);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      table_image[tenant][entry] = 64'h0;
    end
    table_image[tenant][0] = transition('h0800, 1, 'h0000, 0, 0, 12, 1'b0, 1'b0, 14, 2,
                                              1'b1);
    table_image[tenant][1] = transition('h1100, 4, 'h0000, 0, 0, 9, 1'b1, 1'b1,
                                              int'(length_field(0, 1'b0)), 3, 1'b1);
    table_image[tenant][4] = transition('h0000, 0, 'h0000, 0, 0, 0, 1'b0, 1'b0, 8, 6,
                                              1'b1);
    table_image[tenant][2] = extract_entry(extract_field(0, 3, 0), extract_field(4, 2, 4),
                                           extract_field(12, 2, 6), 16'h0);
    table_image[tenant][3] = extract_entry(extract_field(12, 3, 8), extract_field(16, 3, 12),
                                           16'h0, 16'h0);
    table_image[tenant][6] = extract_entry(extract_field(0, 2, 16), extract_field(2, 2, 18),
                                           16'h0, 16'h0);
    program_kind[tenant] = PROGRAM_EXAMPLE;
  endfunction

  function automatic void make_program(int tenant, int kind);
    case (kind)
      PROGRAM_LAYERED: layered_program(tenant);
      PROGRAM_RANDOM: random_program(tenant);
      PROGRAM_CONFLICT: conflict_program(tenant);
      PROGRAM_EXAMPLE: example_program(tenant);
      PROGRAM_LOOP: loop_program(tenant);
      PROGRAM_ONE_STEP: one_step_program(tenant);
      default: chain_program(tenant, random_stream::range(1, 8));
    endcase
  endfunction

  // Sixteen write packets for a tenant
  function automatic void program_tenant(int tenant, bit urgent);
    packet_t packet;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      packet = write_packet(random_stream::range(0, PORTS - 1), entry_bank(entry),
                            entry_row(tenant, entry), table_image[tenant][entry]);
      if (urgent) begin
        priority_queue.push_back(packet);
      end else begin
        send_queue.push_back(packet);
      end
    end
  endfunction

  // Read bound: header path to the queue and back out, port round-robin, each queued operation
  // served within 10 cycles (8 cycles to age, the grant, the next head)
  function automatic int read_bound(int operations_ahead);
    return READ_PATH + PORT_ROUND + OPERATION_SERVICE * (operations_ahead + 1);
  endfunction

  // Scoreboard: a packet taken on the header link

  function automatic void accept_packet(packet_t packet);
    expect_t item;
    logic [383:0] vector;
    logic [1:0] kind;
    int steps;
    int tenant;
    int bank;
    int row;
    int entry;
    bit [1:0] operation;
    item.meta = packet.meta;
    item.accept_cycle = cycle;
    item.bound = packet.bound;
    item.steps = 0;
    item.partition = int'(packet.data[18:16]);
    item.capture = 1'b0;
    if (packet.meta[10]) begin
      operation = packet.data[1:0];
      bank = int'(packet.data[3:2]);
      row = int'(packet.data[15:8]);
      tenant = row >> 2;
      entry = ((row & 3) << 2) | bank;
      if (operation == OP_WRITE) begin
        if (inflight_tenant[tenant] != 0) begin
          fail($sformatf("bench rule: write to tenant %0d with headers in flight", tenant));
        end
        model.write_entry(bank, row, packet.data[127:64]);
        entry_written[tenant][entry] = 1'b1;
        last_write_cycle[tenant] = cycle;
        writes_accepted++;
      end else if (operation == OP_READ) begin
        if (!entry_written[tenant][entry]) begin
          fail($sformatf("bench rule: read of tenant %0d entry %0d, never written", tenant, entry));
        end
        item.data = '0;
        item.data[63:0] = model.read_entry(bank, row);
        item.kind = KIND_READ;
        item.capture = capture_reads;
        port_queue[packet.meta[3:0]].push_back(item);
        outstanding++;
        pending_reads++;
        reads_accepted++;
      end else begin
        noops_accepted++;
      end
    end else begin
      tenant = int'(packet.meta[9:4]);
      for (int e = 0; e < ENTRIES; e++) begin
        if (!entry_written[tenant][e]) begin
          fail($sformatf("bench rule: header of tenant %0d before entry %0d was written", tenant,
                         e));
          break;
        end
      end
      for (int partition = 0; partition < PARTITIONS && write_barrier_rule; partition++) begin
        if (confirmed_cycle[partition] < last_write_cycle[tenant]) begin
          fail($sformatf("bench rule: tenant %0d used before partition %0d confirmed a write",
                         tenant, partition));
          break;
        end
      end
      model.parse(packet.data, packet.meta, vector, kind, steps);
      item.data = vector;
      item.kind = kind;
      item.steps = steps;
      port_queue[packet.meta[3:0]].push_back(item);
      outstanding++;
      inflight_tenant[tenant]++;
      headers_accepted++;
      last_header_cycle = cycle;
      if (measure_enable) begin
        if (measure_first < 0) begin
          measure_first = cycle;
        end
        if (cycle >= measure_first + MEASURE_SKIP &&
            cycle < measure_first + MEASURE_SKIP + MEASURE_LENGTH) begin
          measure_count++;
        end
        measure_last = cycle;
      end
    end
  endfunction

  // Scoreboard: an output taken on the vector link

  function automatic void take_output();
    expect_t item;
    int port;
    int latency;
    bit found_later;
    port = int'(vec_meta[3:0]);
    if (port_queue[port].size() == 0) begin
      fail($sformatf("unexpected output: port %0d seq %08h kind %0d (nothing outstanding there)",
                     port, vec_meta[63:32], vec_kind));
      return;
    end
    item = port_queue[port].pop_front();
    outstanding--;
    latency = int'(cycle - item.accept_cycle);
    if (port == record_port) begin
      recorded_latency.push_back(latency);
    end
    if (vec_meta !== item.meta) begin
      found_later = 1'b0;
      for (int i = 0; i < port_queue[port].size(); i++) begin
        if (port_queue[port][i].meta === vec_meta) begin
          found_later = 1'b1;
        end
      end
      if (found_later) begin
        fail($sformatf("port order (or a lost output): seq %08h left before %s", vec_meta[63:32],
                       describe_expect(item)));
      end else begin
        fail($sformatf("unexpected output meta %h, expected %s", vec_meta, describe_expect(item)));
      end
    end else if (vec_kind !== item.kind) begin
      fail($sformatf("kind %0d, expected %s", vec_kind, describe_expect(item)));
    end else if (item.capture) begin
      if (vec_data[383:64] !== '0) begin
        fail($sformatf("read response with non-zero bits 383:64: %s", describe_expect(item)));
      end
      captured.push_back(vec_data[63:0]);
    end else if (vec_data !== item.data) begin
      fail($sformatf("data mismatch for %s\n  got      %h\n  expected %h", describe_expect(item),
                     vec_data, item.data));
    end
    if (item.kind == KIND_READ) begin
      pending_reads--;
      responses_checked++;
      if (item.accept_cycle > confirmed_cycle[item.partition]) begin
        confirmed_cycle[item.partition] = item.accept_cycle;
      end
      if (latency > read_latency_max) begin
        read_latency_max = latency;
      end
      if (item.bound > 0 && latency > item.bound) begin
        fail($sformatf("read response after %0d cycles, bound %0d: %s", latency, item.bound,
                       describe_expect(item)));
      end
    end else begin
      inflight_tenant[item.meta[9:4]]--;
      vectors_checked++;
      kind_count[item.kind]++;
      latency_last = latency;
      if (measure_enable || measure_first >= 0) begin
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          latency_over_limit++;
        end
        latency_histogram[(latency < 63) ? latency : 63]++;
      end
    end
  endfunction

  // Reset discards everything in flight
  function automatic void discard_all();
    expect_t item;
    for (int port = 0; port < PORTS; port++) begin
      while (port_queue[port].size() != 0) begin
        item = port_queue[port].pop_front();
        if (item.kind == KIND_READ) begin
          pending_reads--;
        end else begin
          inflight_tenant[item.meta[9:4]]--;
        end
        outstanding--;
        discarded_expects++;
      end
    end
  endfunction

  // Reset edges: assertion edge 1 is the first edge at which rst_n is sampled 0
  function automatic void track_reset();
    if (rst_n !== 1'b1) begin
      if (!reset_active || release_edge != 0) begin
        reset_active = 1'b1;
        reset_edge = 1;
        release_edge = 0;
        reset_first_cycle = cycle;
        reset_count++;
      end else begin
        reset_edge++;
      end
    end else if (reset_active) begin
      reset_edge++;
      release_edge++;
    end
  endfunction

  // Port values while the pool is in reset, and at the first edge after
  function automatic void check_reset_ports();
    if (!reset_active) begin
      return;
    end
    if (reset_edge > RESET_LAST_TRANSFER && release_edge < RESET_FIRST_TAKE) begin
      if (hdr_ready !== 1'b0) begin
        fail($sformatf("hdr_ready %b at reset edge %0d (release edge %0d), must be 0", hdr_ready,
                       reset_edge, release_edge));
      end
      if (vec_valid !== 1'b0) begin
        fail($sformatf("vec_valid %b at reset edge %0d (release edge %0d), must be 0", vec_valid,
                       reset_edge, release_edge));
      end
    end
    if (release_edge == RESET_FIRST_TAKE && hdr_ready !== 1'b1) begin
      fail($sformatf("hdr_ready %b at release edge %0d, must be 1", hdr_ready, release_edge));
    end
  endfunction

  // Vector link: hold while not taken, then check the transfer
  function automatic void check_vector_link();
    bit reset_acted;
    reset_acted = reset_active && reset_edge > RESET_LAST_TRANSFER;
    if (previous_valid && !previous_ready && !reset_acted) begin
      if (vec_valid !== 1'b1) begin
        fail("vec_valid fell before the vector was taken");
      end else if (vec_data !== previous_data || vec_meta !== previous_meta ||
                   vec_kind !== previous_kind) begin
        fail($sformatf("vector changed while waiting: seq %08h became seq %08h", previous_meta[63:32],
                       vec_meta[63:32]));
      end
    end
    if (vec_valid === 1'b1 && vec_ready === 1'b1) begin
      if (reset_active && reset_edge <= RESET_LAST_TRANSFER) begin
        reset_window_outputs++;
      end
      take_output();
    end
    if (vec_valid === 1'b1 && vec_ready !== 1'b1) begin
      stall_current++;
    end else begin
      stall_current = 0;
    end
    if (stall_current > stall_longest) begin
      stall_longest = stall_current;
    end
  endfunction

  // Header link: a transfer
  function automatic void check_header_link();
    if (hdr_valid === 1'b1 && hdr_ready === 1'b1) begin
      if (offering && record_takes) begin
        trial_takes.push_back(cycle);
      end
      if (offering && offered.meta === watch_meta) begin
        watch_cycle = cycle;
      end
      if (!offering) begin
        fail("bench: transfer without an offer");
      end else if (reset_active && reset_edge <= RESET_LAST_TRANSFER) begin
        discarded_headers++;
      end else begin
        if (reset_active && release_edge == RESET_FIRST_TAKE) begin
          first_take_count++;
        end
        take_cycle_previous = take_cycle_last;
        take_cycle_last = cycle;
        accept_packet(offered);
      end
      offering = 1'b0;
    end
    if (hdr_valid === 1'b1 && hdr_ready !== 1'b1 && !reset_active) begin
      stall_seen = 1'b1;
      stall_cycles++;
    end
  endfunction

  // Header link: the next offer
  function automatic void choose_offer();
    if (offering || hdr_pause) begin
      return;
    end
    if (priority_queue.size() != 0) begin
      offered = priority_queue.pop_front();
      offering = 1'b1;
      return;
    end
    if (send_queue.size() == 0) begin
      return;
    end
    if (gap_left < 0) begin
      gap_left = send_queue[0].gap;
    end
    if (gap_left == 0) begin
      offered = send_queue.pop_front();
      offering = 1'b1;
      gap_left = -1;
    end else begin
      gap_left--;
    end
  endfunction

  // Vector link: ready for the next cycle
  function automatic bit choose_ready();
    if (ready_hold_low) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return random_stream::chance(75);
      READY_STALLS: begin
        if (ready_run <= 0) begin
          ready_level = !ready_level;
          if (ready_level) begin
            ready_run = random_stream::range(1, 8);
          end else begin
            ready_run = random_stream::chance(15) ? random_stream::range(21, 40) : random_stream::range(1, 20);
          end
        end
        ready_run--;
        return ready_level;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic real read_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 1.0;
    end
    return period;
  endfunction

  // Clock
  /* verilator lint_off ZERODLY */
  initial begin : clock
    period_ns = read_period();
    forever begin
      #(period_ns * 1ns / 2.0);
      clk = ~clk;
    end
  end
  /* verilator lint_on ZERODLY */

  // Monitor, scoreboard and drivers, at each rising edge
  always @(posedge clk) begin : monitor
    cycle++;
    track_reset();
    if (judging) begin
      check_reset_ports();
      check_vector_link();
    end
    check_header_link();
    if (reset_active && reset_edge == RESET_LAST_TRANSFER) begin
      discard_all();
      judging = 1'b1;
    end
    if (reset_active && release_edge >= RESET_FIRST_TAKE) begin
      reset_active = 1'b0;
    end

    // Next offer
    choose_offer();
    hdr_valid <= offering;
    if (offering) begin
      hdr_data <= offered.data;
      hdr_meta <= offered.meta;
    end
    vec_ready <= choose_ready();

    // Previous sample
    previous_valid = judging && (vec_valid === 1'b1);
    previous_ready = (vec_ready === 1'b1);
    previous_data = vec_data;
    previous_meta = vec_meta;
    previous_kind = vec_kind;

    // Watchdog and error limit
    if (cycle >= cycle_limit && !finished) begin
      fail($sformatf("watchdog: run limit of %0d cycles, %0d outstanding", cycle_limit,
                     outstanding));
      dump_outstanding();
      finish_run();
    end
    if (errors >= error_limit && !finished) begin
      note("too many errors, stopping");
      finish_run();
    end
  end

  // Sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() != 0 || priority_queue.size() != 0 || offering) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_answered();
    while (outstanding != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reads();
    while (pending_reads != 0) begin
      @(posedge clk);
    end
  endtask

  // Reset: rst_n low for the minimum length, asserted at a fraction of a cycle after an edge
  /* verilator lint_off ZERODLY */
  task automatic assert_reset_now(real phase);
    #(period_ns * phase * 1ns);
    rst_n = 1'b0;
    #(period_ns * RESET_LENGTH * 1ns);
    rst_n = 1'b1;
    while (reset_active) begin
      @(posedge clk);
    end
  endtask

  // A quarter period past the next rising edge, once the monitor has counted it
  task automatic wait_past_edge();
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
  endtask

  task automatic apply_reset(real phase);
    @(posedge clk);
    assert_reset_now(phase);
  endtask

  task automatic power_up_reset();
    rst_n = 1'b0;
    #(period_ns * RESET_LENGTH * 1ns);
    rst_n = 1'b1;
    while (reset_active || !judging) begin
      @(posedge clk);
    end
    ready_hold_low = 1'b0;
  endtask
  /* verilator lint_on ZERODLY */

  // Writes confirmed in every partition (a read returns the last write before it) before a tenant's
  // headers: one read of each partition after the writes
  task automatic barrier(int tenant);
    wait_sent();
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      priority_queue.push_back(tenant_read(random_stream::range(0, PORTS - 1), tenant, 0, partition, 0));
    end
    wait_sent();
    wait_reads();
  endtask

  task automatic program_and_wait(int tenants [$]);
    foreach (tenants[i]) begin
      program_tenant(tenants[i], 1'b0);
    end
    barrier(tenants[tenants.size() - 1]);
  endtask

  // Drain: everything offered is taken, everything taken is answered, then nothing more leaves
  task automatic drain();
    longint start;
    wait_sent();
    ready_mode = READY_ALWAYS;
    ready_hold_low = 1'b0;
    hdr_pause = 1'b0;
    start = cycle;
    while (outstanding != 0 && cycle < start + DRAIN_LIMIT) begin
      @(posedge clk);
    end
    if (outstanding != 0) begin
      fail($sformatf("drain: %0d outputs still outstanding after %0d cycles", outstanding,
                     DRAIN_LIMIT));
      dump_outstanding();
    end
    wait_cycles(QUIET_TAIL);
    if (outstanding != 0 || pending_reads != 0) begin
      fail("drain: outstanding after the quiet tail");
    end
  endtask

  // Model check of a case whose outcome the specification states
  function automatic void expect_model(packet_t packet, logic [1:0] kind, int steps, string what);
    logic [383:0] vector;
    logic [1:0] model_kind;
    int model_steps;
    model.parse(packet.data, packet.meta, vector, model_kind, model_steps);
    if (model_kind !== kind || (steps > 0 && model_steps != steps)) begin
      fail($sformatf("model: %s gives kind %0d in %0d steps, specification %0d in %0d", what,
                     model_kind, model_steps, kind, steps));
    end
  endfunction

  // Run 1: workload, five-step headers at full load, throughput and latency figures; then headers
  // of one to five steps at full load. hdr_per_kcycle is the smaller of the two phases' figures.
  task automatic run_workload();
    int tenants [$] = '{3, 9, 17, 22, 40, 41, 58, 63};
    int five_step_count;
    int mix_count;
    cycle_limit = 25000;
    foreach (tenants[i]) begin
      layered_program(tenants[i]);
    end
    program_and_wait(tenants);
    ready_mode = READY_ALWAYS;
    measure_enable = 1'b1;
    for (int i = 0; i < 2200; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                       tenants[random_stream::range(0, tenants.size() - 1)],
                                       random_length()));
    end
    wait_sent();
    measure_enable = 1'b0;
    wait_answered();
    if (measure_first < 0 || measure_last < measure_first + MEASURE_SKIP + MEASURE_LENGTH) begin
      fail("workload: traffic ended before the measurement window closed");
    end
    if (kind_count[1] != 0) begin
      fail("workload: five-step headers ended in error (bench program fault)");
    end
    note($sformatf("WORKLOAD %0d of %0d headers above %0d cycles of latency", latency_over_limit,
                   headers_accepted, LATENCY_LIMIT));
    for (int latency = latency_min; latency <= latency_max && latency < 64; latency++) begin
      note($sformatf("WORKLOAD latency %0d cycles: %0d headers", latency,
                     latency_histogram[latency]));
    end
    five_step_count = measure_count;
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);

    // Second phase: one to five steps at random, random ports
    workload_mix(mix_count);
    note($sformatf("WORKLOAD headers per 1000 cycles: five steps %0d, one to five steps %0d",
                   five_step_count, mix_count));
    $display("FIGURE five_step_hdr_per_kcycle %0d", five_step_count);
    $display("FIGURE mix_hdr_per_kcycle %0d", mix_count);
    $display("FIGURE hdr_per_kcycle %0d",
             (mix_count < five_step_count) ? mix_count : five_step_count);
  endtask

  // Sixteen tenants of steps_program, none of them used by the first phase
  localparam int MIX_TENANTS = 16;
  localparam int MIX_FIRST_TENANT = 24;
  localparam int MIX_WORKLOAD_HEADERS = 2000;

  task automatic program_mix_tenants();
    int tenants [$];
    for (int t = 0; t < MIX_TENANTS; t++) begin
      steps_program(MIX_FIRST_TENANT + t);
      tenants.push_back(MIX_FIRST_TENANT + t);
    end
    program_and_wait(tenants);
  endtask

  // The figure counts the whole phase: its lost cycles are few and scattered, and a window of
  // 1000 cycles can miss them all.
  task automatic workload_mix(output int figure);
    longint span;
    int headers_before;
    int count;
    program_mix_tenants();
    ready_mode = READY_ALWAYS;
    measure_first = -1;
    measure_last = -1;
    measure_enable = 1'b1;
    headers_before = headers_accepted;
    for (int i = 0; i < MIX_WORKLOAD_HEADERS; i++) begin
      send_queue.push_back(steps_header(random_stream::range(0, PORTS - 1),
                                        MIX_FIRST_TENANT + random_stream::range(0, MIX_TENANTS - 1),
                                        random_stream::range(1, STEPS_MAX)));
    end
    wait_sent();
    measure_enable = 1'b0;
    span = measure_last - measure_first + 1;
    count = headers_accepted - headers_before;
    figure = int'(longint'(count) * 1000 / span);
    note($sformatf("WORKLOAD one to five steps: %0d headers accepted in %0d cycles", count, span));
    wait_answered();
  endtask

  // Part of run 2: a six-step header alone, taken 1 to 8 cycles after a write to an entry of a
  // tenant without headers, once for each partition and gap (interface specification, Throughput
  // and latency: 37 cycles whatever partition the header goes to, never more than 40; a write that
  // nothing delays is no contention). In an idle pool the round-robin sends header n to u_eng
  // n mod 8. Then a rate figure with writes mixed in: five-step headers back to back with a
  // write to another tenant as every 8th and every 16th packet (reported, not judged).
  localparam int AFTER_WRITE_TENANT = 40;
  localparam int AFTER_WRITE_GAPS = 8;

  task automatic write_rate_phase(int every, int count);
    int headers_before;
    int entry;
    longint first;
    longint last;
    wait_answered();
    wait_cycles(8);
    headers_before = headers_accepted;
    for (int i = 0; i < count; i++) begin
      if (i % every == every - 1) begin
        entry = random_stream::range(0, ENTRIES - 1);
        table_image[AFTER_WRITE_TENANT][entry] = random_stream::word64();
        send_queue.push_back(write_packet(random_stream::range(0, PORTS - 1), entry_bank(entry),
                                          entry_row(AFTER_WRITE_TENANT, entry),
                                          table_image[AFTER_WRITE_TENANT][entry]));
      end else begin
        send_queue.push_back(steps_header(random_stream::range(0, PORTS - 1),
                                          MIX_FIRST_TENANT + random_stream::range(0, MIX_TENANTS - 1),
                                          STEPS_MAX));
      end
    end
    trial_takes.delete();
    record_takes = 1'b1;
    wait_sent();
    record_takes = 1'b0;
    first = trial_takes[0];
    last = trial_takes[trial_takes.size() - 1];
    note($sformatf("LATENCY rate with writes: %0d packets, five-step headers with a write as every %0dth, taken in %0d cycles",
                   trial_takes.size(), every, last - first + 1));
    wait_answered();
  endtask

  task automatic latency_after_writes();
    int tenants [$] = '{AFTER_WRITE_TENANT};
    packet_t write;
    packet_t packet;
    int entry;
    int worst;
    int partition;
    string line;
    for (int e = 0; e < ENTRIES; e++) begin
      table_image[AFTER_WRITE_TENANT][e] = random_stream::word64();
    end
    program_and_wait(tenants);
    ready_mode = READY_ALWAYS;
    worst = 0;
    for (int gap = 1; gap <= AFTER_WRITE_GAPS; gap++) begin
      line = "";
      for (int header = 0; header < PARTITIONS; header++) begin
        partition = header;
        wait_answered();
        wait_cycles(8);
        entry = random_stream::range(0, ENTRIES - 1);
        table_image[AFTER_WRITE_TENANT][entry] = random_stream::word64();
        write = write_packet(random_stream::range(0, PORTS - 1), entry_bank(entry),
                             entry_row(AFTER_WRITE_TENANT, entry),
                             table_image[AFTER_WRITE_TENANT][entry]);
        packet = make_header(random_stream::range(0, PORTS - 1), 12, random_stream::range(64, 1518));
        expect_model(packet, KIND_PARSED, 6, "six-step chain after a write");
        // The gap counts the edges from the write's transfer to the offer of the header
        packet.gap = gap - 1;
        send_queue.push_back(write);
        send_queue.push_back(packet);
        wait_sent();
        wait_answered();
        if (take_cycle_last - take_cycle_previous != longint'(gap)) begin
          fail($sformatf("write latency: header taken %0d cycles after the write, not %0d",
                         take_cycle_last - take_cycle_previous, gap));
        end
        line = {line, $sformatf(" %0d", latency_last)};
        if (latency_last != LATENCY_SPEC) begin
          fail($sformatf("write latency: six-step header taken %0d cycles after a write (u_eng%0d by round-robin): %0d cycles, specification %0d, limit %0d",
                         gap, partition, latency_last, LATENCY_SPEC, LATENCY_LIMIT));
        end
        if (latency_last > worst) begin
          worst = latency_last;
        end
      end
      note($sformatf("LATENCY header taken %0d cycles after a write, u_eng0 to u_eng7:%s",
                     gap, line));
    end
    note($sformatf("LATENCY after a write max %0d cycles", worst));
    program_mix_tenants();
    write_rate_phase(8, 2000);
    write_rate_phase(16, 2000);
  endtask

  // Run 2: a six-step header alone, once per partition, then after writes (above)
  task automatic run_latency();
    int tenants [$] = '{12};
    packet_t packet;
    int worst;
    cycle_limit = 30000;
    chain_program(12, 6);
    program_and_wait(tenants);
    ready_mode = READY_ALWAYS;
    worst = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      packet = make_header(partition, 12, random_stream::range(64, 1518));
      expect_model(packet, KIND_PARSED, 6, "six-step chain");
      send_queue.push_back(packet);
      wait_sent();
      wait_answered();
      note($sformatf("LATENCY header %0d (u_eng%0d by round-robin): %0d cycles, specification %0d",
                     partition, partition, latency_last, LATENCY_SPEC));
      if (latency_last > LATENCY_LIMIT) begin
        fail($sformatf("latency %0d above the limit of %0d", latency_last, LATENCY_LIMIT));
      end
      if (latency_last != LATENCY_SPEC) begin
        note($sformatf("NOTE latency %0d differs from the specified %0d", latency_last,
                       LATENCY_SPEC));
      end
      if (latency_last > worst) begin
        worst = latency_last;
      end
      wait_cycles(4);
    end
    note($sformatf("LATENCY max %0d cycles", worst));
    latency_after_writes();
  endtask

  // Run 3: configuration writes and reads at full load of headers, then each partition's
  // configuration queue filled to its four entries
  task automatic run_config();
    int traffic [$] = '{1, 2, 3, 4};
    int spare [$] = '{20, 21, 22, 23};
    int tenant;
    int entry;
    int read_index;
    cycle_limit = 15000;
    foreach (traffic[i]) begin
      layered_program(traffic[i]);
    end
    program_and_wait(traffic);
    foreach (spare[i]) begin
      layered_program(spare[i]);
    end
    ready_mode = READY_ALWAYS;

    // Writes to spare tenants, reads of all partitions, among headers at full load
    for (int i = 0; i < 2000; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                       traffic[random_stream::range(0, traffic.size() - 1)],
                                       random_length()));
    end
    wait_cycles(100);
    read_index = 0;
    foreach (spare[s]) begin
      for (int e = 0; e < ENTRIES; e++) begin
        keep_loaded(traffic, 200, 1'b0);
        if (random_stream::chance(20)) begin
          offer_config(write_packet(random_stream::range(0, PORTS - 1), entry_bank(e),
                                    entry_row(spare[s], e), random_stream::word64()), 2, 8);
          offer_config(tenant_read(random_stream::range(0, PORTS - 1), spare[s], e,
                                   read_index % PARTITIONS, 0), 0, 0);
          read_index++;
        end
        offer_config(write_packet(random_stream::range(0, PORTS - 1), entry_bank(e),
                                  entry_row(spare[s], e), table_image[spare[s]][e]), 2, 8);
        if (random_stream::chance(40)) begin
          offer_config(tenant_read(random_stream::range(0, PORTS - 1), spare[s], e,
                                   read_index % PARTITIONS, 0), 0, 4);
          read_index++;
        end
        if (random_stream::chance(30)) begin
          tenant = traffic[random_stream::range(0, traffic.size() - 1)];
          entry = random_stream::range(0, ENTRIES - 1);
          offer_config(tenant_read(random_stream::range(0, PORTS - 1), tenant, entry,
                                   read_index % PARTITIONS, 0), 2, 8);
          read_index++;
        end
      end
    end

    // Equal tables: every entry of one spare tenant from every partition
    for (int e = 0; e < ENTRIES; e++) begin
      keep_loaded(traffic, 200, 1'b0);
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        offer_config(tenant_read(random_stream::range(0, PORTS - 1), spare[0], e, partition, 0), 1, 4);
      end
    end
    if (send_queue.size() == 0) begin
      fail("config: headers ran out before the configuration traffic ended");
    end
    note($sformatf("CONFIG phase 1: %0d writes, %0d reads, %0d headers at full load",
                   writes_accepted, reads_accepted, headers_accepted));

    // Traffic moves to the written tenants: every partition parses with the new tables
    wait_sent();
    wait_answered();
    barrier(spare[spare.size() - 1]);
    for (int i = 0; i < 600; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                       spare[random_stream::range(0, spare.size() - 1)],
                                       random_length()));
    end
    for (int i = 0; i < 40; i++) begin
      offer_config(tenant_read(random_stream::range(0, PORTS - 1), spare[random_stream::range(0, spare.size() - 1)],
                               random_stream::range(0, ENTRIES - 1), i % PARTITIONS, 0), 4, 12);
    end
    wait_sent();

    // A full configuration queue in every partition
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      queue_full_case(partition);
    end
  endtask

  // Full configuration queue. Plan, Top: a two-entry skid in prs_ingress, an egress FIFO of 10
  // entries. Interface specification, Ports of prs_engine: four queue credits per partition, a
  // read served only while the response register is free.
  localparam int SKID_ENTRIES = 2;
  localparam int EGRESS_ENTRIES = 10;
  localparam int QUEUE_ENTRIES = 4;
  localparam int QUEUE_TENANT = 60;
  // Egress FIFO, response register, queue, skid
  localparam int QUEUE_TAKES = EGRESS_ENTRIES + 1 + QUEUE_ENTRIES + SKID_ENTRIES;
  localparam longint QUEUE_FILL_LIMIT = 1000;
  localparam int QUEUE_HOLD = 40;
  localparam longint QUEUE_ANSWER_LIMIT = 1000;

  // One port, one entry, vec_ready at 0 from the start. EGRESS_ENTRIES reads of the other
  // partitions (two at most in each) take every egress FIFO credit, so R1, the next read and the
  // first to this partition, keeps its response register: its port's order puts its release
  // after theirs. R2 to R4 wait behind it, and W, a write of the entry, is sent only once R1's
  // grant has returned a credit, so W always arrives as the fourth queued operation. Then one
  // read of the entry from each partition, this one first.
  //
  // Measurement: that first read has no credit while the four wait, so the skid fills and
  // exactly QUEUE_TAKES packets are taken while vec_ready is 0. A grant of any of the four would
  // return a credit and let one more in.
  task automatic queue_full_case(int partition);
    packet_t write;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] after [$];
    int port;
    int entry;
    int ahead;
    int takes;
    longint start;
    wait_answered();
    wait_cycles(8);
    port = random_stream::range(0, PORTS - 1);
    entry = random_stream::range(0, ENTRIES - 1);
    old_value = random_stream::word64();
    new_value = ~old_value;
    send_queue.push_back(write_packet(port, entry_bank(entry), entry_row(QUEUE_TENANT, entry),
                                      old_value));
    wait_sent();
    ready_hold_low = 1'b1;
    wait_cycles(2);

    captured.delete();
    capture_reads = 1'b1;
    trial_takes.delete();
    record_takes = 1'b1;
    for (int i = 0; i < EGRESS_ENTRIES; i++) begin
      send_queue.push_back(tenant_read(port, QUEUE_TENANT, entry,
                                       (partition + 1 + i % (PARTITIONS - 1)) % PARTITIONS, 0));
    end
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      send_queue.push_back(tenant_read(port, QUEUE_TENANT, entry, partition, 0));
    end
    ahead = EGRESS_ENTRIES + QUEUE_ENTRIES;
    write = write_packet(port, entry_bank(entry), entry_row(QUEUE_TENANT, entry), new_value);
    send_queue.push_back(write);
    for (int k = 0; k < PARTITIONS; k++) begin
      send_queue.push_back(tenant_read(port, QUEUE_TENANT, entry, (partition + k) % PARTITIONS,
                                       0));
    end
    start = cycle;
    while (trial_takes.size() < QUEUE_TAKES && cycle < start + QUEUE_FILL_LIMIT) begin
      @(posedge clk);
    end
    wait_cycles(QUEUE_HOLD);
    takes = trial_takes.size();
    ready_hold_low = 1'b0;
    wait_sent();
    record_takes = 1'b0;
    capture_reads = 1'b0;
    start = cycle;
    while (pending_reads != 0 && cycle < start + QUEUE_ANSWER_LIMIT) begin
      @(posedge clk);
    end

    if (takes != QUEUE_TAKES) begin
      fail($sformatf("queue full, u_eng%0d: %0d packets taken with vec_ready 0, %0d with four operations queued",
                     partition, takes, QUEUE_TAKES));
    end
    if (pending_reads != 0) begin
      fail($sformatf("queue full, u_eng%0d: %0d of %0d read responses within %0d cycles",
                     partition, captured.size(), ahead + PARTITIONS, QUEUE_ANSWER_LIMIT));
      dump_outstanding();
      finish_run();
      return;
    end
    if (captured.size() != ahead + PARTITIONS) begin
      fail($sformatf("queue full, u_eng%0d: %0d read responses of %0d", partition,
                     captured.size(), ahead + PARTITIONS));
      return;
    end
    for (int i = 0; i < ahead; i++) begin
      if (captured[i] !== old_value) begin
        fail($sformatf("queue full, u_eng%0d: read %0d of %0d ahead of W returned %h, not the old value %h",
                       partition, i + 1, ahead, captured[i], old_value));
      end
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      after.push_back(captured[ahead + (p + PARTITIONS - partition) % PARTITIONS]);
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      if (after[p] !== new_value) begin
        fail($sformatf("queue full, u_eng%0d: u_eng%0d returned %h after W, not %h%s", partition,
                       p, after[p], new_value,
                       (p == partition) ? " (W was the fourth queued operation there)" : ""));
      end
    end
    note($sformatf("CONFIG queue full, u_eng%0d: %0d packets taken with vec_ready 0 (%0d expected), W read back in u_eng %s",
                   partition, takes, QUEUE_TAKES, partition_list(after, new_value)));
  endtask

  // Headers in store for the traffic to go on at full load
  function automatic void keep_loaded(int tenants [$], int minimum, bit spare_port);
    int last_port;
    last_port = spare_port ? PORTS - 2 : PORTS - 1;
    while (send_queue.size() < minimum) begin
      send_queue.push_back(make_header(random_stream::range(0, last_port),
                                       tenants[random_stream::range(0, tenants.size() - 1)],
                                       random_length()));
    end
  endfunction

  // A configuration packet among headers: the previous one taken, then a random spacing
  task automatic offer_config(packet_t packet, int spacing_low, int spacing_high);
    while (priority_queue.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(random_stream::range(spacing_low, spacing_high));
    priority_queue.push_back(packet);
  endtask

  // Run 4: bank conflicts; write bursts to an extract bank at full load, bounded read responses,
  // aged writes against transition reads of their bank
  localparam int BANK_ZERO_TENANT = 13;

  task automatic run_conflict();
    int shared_tenants [$] = '{5, 6, 7, 8};
    int extract_tenants [$] = '{10, 11};
    int all_tenants [$];
    int idle_tenants [$] = '{48, 49, 50, 51, 52, 53, 54, 55};
    int extract_entries [4] = '{2, 6, 10, 14};
    int tenant;
    int entry;
    int config_port;
    int count_before;
    cycle_limit = 15000;
    config_port = PORTS - 1;
    foreach (shared_tenants[i]) begin
      conflict_program(shared_tenants[i]);
      all_tenants.push_back(shared_tenants[i]);
    end
    foreach (extract_tenants[i]) begin
      layered_program(extract_tenants[i]);
      foreach (table_image[extract_tenants[i]][e]) begin
        if (e % 4 < 2) begin
          table_image[extract_tenants[i]][e][61] = 1'b1;
        end
      end
      all_tenants.push_back(extract_tenants[i]);
    end
    foreach (idle_tenants[i]) begin
      random_program(idle_tenants[i]);
      all_tenants.push_back(idle_tenants[i]);
    end
    bank_zero_loop_program(BANK_ZERO_TENANT);
    all_tenants.push_back(BANK_ZERO_TENANT);
    program_and_wait(all_tenants);
    ready_mode = READY_ALWAYS;

    // Shared banks at full load
    for (int i = 0; i < 700; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 2),
                                       all_tenants[random_stream::range(0, 5)], random_length()));
    end
    // Extract bank 2 read in every cycle
    for (int i = 0; i < 1000; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 2),
                                       extract_tenants[random_stream::range(0, 1)], random_length()));
    end
    while (send_queue.size() > 950) begin
      @(posedge clk);
    end

    // Bursts: six writes to bank 2 of idle tenants, two headers apart, then a read on a port
    // without headers
    for (int burst = 0; burst < 8; burst++) begin
      keep_loaded(extract_tenants, 300, 1'b1);
      for (int w = 0; w < 6; w++) begin
        tenant = idle_tenants[random_stream::range(0, idle_tenants.size() - 1)];
        entry = extract_entries[random_stream::range(0, 3)];
        table_image[tenant][entry] = random_stream::word64();
        send_queue.insert(3 * w, write_packet(config_port, entry_bank(entry),
                                              entry_row(tenant, entry),
                                              table_image[tenant][entry]));
      end
      send_queue.insert(18, tenant_read(config_port, tenant, entry, burst % PARTITIONS,
                                        read_bound(6)));
      count_before = reads_accepted;
      while (reads_accepted == count_before) begin
        @(posedge clk);
      end
      wait_reads();
      wait_cycles(random_stream::range(3, 15));
    end
    if (send_queue.size() < 100) begin
      fail("conflict: headers ran out before the bursts ended");
    end

    // Read back every bank 2 entry of the idle tenants, eight reads to eight partitions at a time
    foreach (extract_entries[k]) begin
      foreach (idle_tenants[i]) begin
        priority_queue.push_back(tenant_read(config_port, idle_tenants[i], extract_entries[k], i,
                                             read_bound(PARTITIONS - 1)));
      end
      wait_sent_priority();
      wait_reads();
    end
    note($sformatf("CONFLICT read response max %0d cycles, bound %0d after a burst of 6",
                   read_latency_max, read_bound(6)));
    wait_sent();
    wait_answered();

    // Aged writes against transition reads of their own bank: bank-0 loops keep bank 0 busy in
    // every cycle of every partition, so each write to bank 0 (of an idle tenant) waits 8 cycles
    // and then goes first, while the thread in S0 repeats its step
    for (int i = 0; i < 2 * PARTITIONS * PARTITION_THREADS; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 2), BANK_ZERO_TENANT,
                                       random_length()));
    end
    wait_cycles(60);
    for (int w = 0; w < PARTITIONS; w++) begin
      tenant = idle_tenants[w];
      entry = 4 * (w % 4);
      table_image[tenant][entry] = random_stream::word64();
      priority_queue.push_back(write_packet(config_port, entry_bank(entry),
                                            entry_row(tenant, entry), table_image[tenant][entry]));
    end
    wait_sent();
    wait_answered();
    for (int w = 0; w < PARTITIONS; w++) begin
      priority_queue.push_back(tenant_read(config_port, idle_tenants[w], 4 * (w % 4), w, 0));
    end
    wait_sent();
  endtask

  task automatic wait_sent_priority();
    while (priority_queue.size() != 0 || (offering && offered.meta[10])) begin
      @(posedge clk);
    end
  endtask

  // Run 5: long random vec_ready stalls
  task automatic run_stalls();
    int tenants [$] = '{1, 2, 3, 5};
    cycle_limit = 15000;
    layered_program(1);
    layered_program(2);
    conflict_program(3);
    example_program(5);
    program_and_wait(tenants);
    ready_mode = READY_STALLS;
    for (int i = 0; i < 700; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                       tenants[random_stream::range(0, tenants.size() - 1)],
                                       random_length()));
    end
    while (send_queue.size() > 50) begin
      wait_cycles(random_stream::range(20, 60));
      priority_queue.push_back(tenant_read(random_stream::range(0, PORTS - 1),
                                           tenants[random_stream::range(0, tenants.size() - 1)],
                                           random_stream::range(0, ENTRIES - 1),
                                           random_stream::range(0, PARTITIONS - 1), 0));
    end
    wait_sent();
    if (!stall_seen) begin
      fail("stalls: hdr_ready never fell, the pool never filled");
    end
    note($sformatf("STALLS longest vec_ready stall %0d cycles, hdr_ready low %0d cycles",
                   stall_longest, stall_cycles));
  endtask

  // Run 6: resets in mid-traffic
  task automatic run_reset();
    int tenants [$] = '{2, 30, 5};
    int count_before;
    cycle_limit = 12000;
    layered_program(2);
    layered_program(30);
    example_program(5);
    program_and_wait(tenants);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 3000; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                       tenants[random_stream::range(0, tenants.size() - 1)],
                                       random_length()));
    end

    // Mid-cycle, full traffic
    wait_cycles(150);
    apply_reset(0.5);
    wait_cycles(80);

    // Vectors held by vec_ready at 0
    ready_hold_low = 1'b1;
    wait_cycles(30);
    apply_reset(0.23);
    ready_hold_low = 1'b0;
    wait_cycles(80);

    // A read in flight
    count_before = reads_accepted;
    priority_queue.push_back(tenant_read(random_stream::range(0, PORTS - 1), 5, 0, 3, 0));
    while (reads_accepted == count_before) begin
      @(posedge clk);
    end
    wait_cycles(3);
    apply_reset(0.77);
    wait_cycles(80);

    // Just after a header transfer
    count_before = headers_accepted;
    while (headers_accepted == count_before) begin
      @(posedge clk);
    end
    assert_reset_now(0.05);
    wait_cycles(80);

    // Vectors leaving at the assertion edges
    ready_mode = READY_ALWAYS;
    wait_cycles(60);
    apply_reset(0.95);
    wait_cycles(80);

    // Idle pool, headers offered through the assertion
    hdr_pause = 1'b1;
    wait_answered();
    wait_cycles(20);
    hdr_pause = 1'b0;
    apply_reset(0.4);
    ready_mode = READY_RANDOM;
    wait_cycles(100);

    send_queue.delete();
    wait_sent();
    note($sformatf("RESET %0d resets, %0d headers discarded, %0d in flight discarded",
                   reset_count, discarded_headers, discarded_expects));
    note($sformatf("RESET %0d outputs taken at assertion edges, %0d taken at release edge %0d",
                   reset_window_outputs, first_take_count, RESET_FIRST_TAKE));
    if (first_take_count < reset_count - 1) begin
      fail("reset: a header offered when hdr_ready first rose was not taken at release edge 7");
    end
    if (discarded_headers == 0 || reset_window_outputs == 0 || discarded_expects == 0) begin
      fail("reset: a reset case was not reached (coverage)");
    end
  endtask

  // Counterexample C1 of the release protocol model (model/murphi/findings.rst): the last tag of a
  // port released in the cycle in which a new tag of that port is appended. H1, a one-step header of
  // port 3, goes to an idle pool with vec_ready at 1; H2 of port 3, a one-step header (form 0) or a
  // configuration read (form 1), is taken G cycles after H1, for G = 1 to 20. The release register of
  // a one-step header is loaded about 10 edges after it is taken (plan, latency table: five steps
  // fewer than the six-step count, plus up to 3 cycles for its thread's S0), and H2 joins its port's
  // list a few edges after it is taken (the findings count G = 9 for a one-edge header path), so
  // the sweep passes over the cycle in which both meet. Both outputs must leave, in acceptance
  // order, within ORDER_PAIR_LIMIT cycles.
  localparam int ORDER_PAIR_LIMIT = 200;
  localparam int ORDER_PAIR_PORT = 3;
  localparam int ORDER_GAP_MAX = 20;

  task automatic order_release_append(int tenant);
    packet_t first;
    packet_t second;
    longint start;
    string line;
    string what;
    record_port = ORDER_PAIR_PORT;
    for (int form = 0; form < 2; form++) begin
      line = "";
      if (form == 0) begin
        what = "header";
      end else begin
        what = "read";
      end
      for (int gap = 1; gap <= ORDER_GAP_MAX; gap++) begin
        first = make_header(ORDER_PAIR_PORT, tenant, random_stream::range(64, 1518));
        if (form == 0) begin
          second = make_header(ORDER_PAIR_PORT, tenant, random_stream::range(64, 1518));
        end else begin
          second = tenant_read(ORDER_PAIR_PORT, tenant, 0, gap % PARTITIONS, 0);
        end
        // The gap counts the edges from H1's transfer to the offer of H2
        second.gap = gap - 1;
        recorded_latency.delete();
        send_queue.push_back(first);
        send_queue.push_back(second);
        wait_sent();
        if (take_cycle_last - take_cycle_previous != longint'(gap)) begin
          fail($sformatf("order: H2 taken %0d cycles after H1, the sweep needs %0d",
                         take_cycle_last - take_cycle_previous, gap));
        end
        start = cycle;
        while (outstanding != 0 && cycle < start + longint'(ORDER_PAIR_LIMIT)) begin
          @(posedge clk);
        end
        if (outstanding != 0) begin
          fail($sformatf("order: H1 and H2 (a %s) of port %0d taken %0d cycles apart: %0d of 2 outputs left within %0d cycles",
                         what, ORDER_PAIR_PORT, gap,
                         recorded_latency.size(), ORDER_PAIR_LIMIT));
          dump_outstanding();
          finish_run();
        end
        if (recorded_latency.size() != 2) begin
          fail($sformatf("order: %0d outputs of port %0d for one pair", recorded_latency.size(),
                         ORDER_PAIR_PORT));
        end else begin
          line = {line, $sformatf(" %0d:%0d/%0d", gap, recorded_latency[0], recorded_latency[1])};
        end
        wait_cycles(8);
      end
      note($sformatf("ORDER C1 sweep, H2 a %s, gap:latency of H1/of H2:%s", what, line));
    end
    record_port = -1;
  endtask

  // Run 7: per-port order
  task automatic run_order();
    int tenants [$] = '{21, 22, 23, 24};
    int three_steps;
    int one_step;
    int eight_steps;
    int sixteen_steps;
    int count_before;
    cycle_limit = 10000;
    three_steps = 21;
    one_step = 22;
    eight_steps = 23;
    sixteen_steps = 24;
    chain_program(three_steps, 3);
    one_step_program(one_step);
    chain_program(eight_steps, 8);
    loop_program(sixteen_steps);
    program_and_wait(tenants);
    ready_mode = READY_ALWAYS;

    // Far column then near column (u_eng0 then u_eng2), consecutive releases of port 1
    send_queue.push_back(make_header(1, three_steps, 200));
    send_queue.push_back(make_header(2, eight_steps, 200));
    send_queue.push_back(make_header(1, one_step, 200));
    wait_sent();
    wait_answered();
    wait_cycles(12);

    // Near then far (u_eng3 then u_eng4), port 3
    send_queue.push_back(make_header(3, three_steps, 200));
    send_queue.push_back(make_header(3, one_step, 200));
    wait_sent();
    wait_answered();
    wait_cycles(12);

    // Far then near (u_eng5 then u_eng7), port 4
    send_queue.push_back(make_header(4, three_steps, 200));
    send_queue.push_back(make_header(2, eight_steps, 200));
    send_queue.push_back(make_header(4, one_step, 200));
    wait_sent();
    wait_answered();
    wait_cycles(12);

    // Far then far (u_eng0 then u_eng1), port 5
    send_queue.push_back(make_header(5, three_steps, 200));
    send_queue.push_back(make_header(5, one_step, 200));
    wait_sent();
    wait_answered();
    wait_cycles(12);

    // Read responses among the vectors of their port
    send_queue.push_back(make_header(6, eight_steps, 300));
    send_queue.push_back(tenant_read(6, one_step, 0, 2, 0));
    send_queue.push_back(make_header(6, one_step, 300));
    send_queue.push_back(tenant_read(6, three_steps, 1, 5, 0));
    send_queue.push_back(make_header(6, three_steps, 300));
    send_queue.push_back(tenant_read(7, eight_steps, 4, 7, 0));
    send_queue.push_back(make_header(7, one_step, 300));
    send_queue.push_back(tenant_read(7, eight_steps, 5, 0, 0));
    wait_sent();
    wait_answered();
    wait_cycles(12);

    // Release and append of one port in one cycle
    order_release_append(one_step);

    // One deep header, then shallow headers of the same port until the pool fills
    stall_seen = 1'b0;
    send_queue.push_back(make_header(9, sixteen_steps, 1000));
    for (int i = 0; i < 300; i++) begin
      send_queue.push_back(make_header(9, one_step, random_stream::range(64, 1518)));
    end
    count_before = headers_accepted;
    while (!stall_seen && send_queue.size() != 0) begin
      @(posedge clk);
    end
    note($sformatf("ORDER pool full after %0d headers behind the deep one",
                   headers_accepted - count_before - 1));
    if (!stall_seen) begin
      fail("order: hdr_ready never fell behind the deep header (coverage)");
    end
    // Every partition holds finished vectors in its four threads and four slots, and the pool
    // takes one header per cycle while it has room: the 64 threads and slots (and the 64 tags)
    // fill before hdr_ready falls
    if (headers_accepted - count_before < PARTITIONS * (PARTITION_THREADS + PARTITION_SLOTS)) begin
      fail($sformatf("order: hdr_ready fell with %0d headers taken behind the deep one, while %0d threads and slots were not all full",
                     headers_accepted - count_before - 1,
                     PARTITIONS * (PARTITION_THREADS + PARTITION_SLOTS)));
    end
    wait_sent();
  endtask

  // Lengths from a field, and the second step's window from the landing buffer. Each burst of eight
  // headers to an idle pool reaches the eight partitions once each (equal free threads, then
  // round-robin); the field's nibble takes the sixteen values in turn, so the second step starts
  // at every offset from 0 to 60 in every partition.
  task automatic length_field_sweep(int tenant, int field_byte, bit high);
    packet_t packet;
    for (int nibble = 0; nibble < 16; nibble++) begin
      for (int i = 0; i < PARTITIONS; i++) begin
        packet = make_header(random_stream::range(0, PORTS - 1), tenant, random_stream::range(128, 1518));
        if (high) begin
          packet.data[8 * field_byte + 4 +: 4] = 4'(nibble);
        end else begin
          packet.data[8 * field_byte +: 4] = 4'(nibble);
        end
        expect_model(packet, KIND_PARSED, 2, "length field program");
        send_queue.push_back(packet);
      end
      wait_sent();
      wait_answered();
      wait_cycles(8);
    end
  endtask

  // Run 8: parse errors, packet lengths, garbage past the end, no-operation packets
  task automatic run_errors();
    int tenants [$] = '{5, 33, 34, 35, 36, 37};
    int lengths [$] = '{0, 1, 13, 14, 23, 24, 33, 34, 41, 42, 63, 64, 65, 127, 128, 129, 200,
                        1500, 65535};
    packet_t packet;
    logic [383:0] vector;
    logic [383:0] hand;
    logic [1:0] kind;
    int steps;
    cycle_limit = 8000;
    example_program(5);
    loop_program(33);

    // Next offset at or past the end: 40, then 70
    fill_extracts(34);
    table_image[34][0] = transition('h0, 1, 'h0, 1, 1, 0, 1'b0, 1'b0, 40, 2, 1'b1);
    table_image[34][1] = transition('h0, 1, 'h0, 1, 1, 0, 1'b0, 1'b0, 30, 6, 1'b1);
    program_kind[34] = PROGRAM_CHAIN;

    // Window edges: key across byte 32, fields past byte 31 and past vector byte 47, overlaps
    fill_extracts(35);
    table_image[35][0] = transition('h5A00, 0, 'h0000, 2, 2, 31, 1'b0, 1'b1,
                                          int'(length_field(3, 1'b1)), 15, 1'b1);
    table_image[35][2] = transition('hA500, 0, 'h0000, 2, 2, 31, 1'b1, 1'b0, 63, 11,
                                          1'b1);
    table_image[35][15] = extract_entry(extract_field(31, 3, 40), extract_field(30, 3, 46),
                                        extract_field(0, 2, 41), extract_field(9, 0, 3) | 16'hE000);
    table_image[35][11] = extract_entry(extract_field(28, 3, 44), extract_field(29, 3, 45),
                                        extract_field(31, 1, 47), extract_field(1, 2, 0));
    program_kind[35] = PROGRAM_CHAIN;

    // All entries zero
    for (int e = 0; e < ENTRIES; e++) begin
      table_image[36][e] = 64'h0;
    end
    program_kind[36] = PROGRAM_CHAIN;

    // Steps of 63 bytes: the offset reaches byte 128
    fill_extracts(37);
    table_image[37][0] = transition('h0, 1, 'h0, 1, 1, 0, 1'b0, 1'b0, 63, 2, 1'b1);
    table_image[37][1] = transition('h0, 4, 'h0, 4, 4, 0, 1'b0, 1'b0, 63, 6, 1'b1);
    table_image[37][4] = transition('h0, 5, 'h0, 5, 5, 0, 1'b0, 1'b0, 63, 10, 1'b1);
    program_kind[37] = PROGRAM_CHAIN;

    // Length fields: the high nibble of byte 0, with the second step reading window bytes 0-3 and
    // 12-15 (tenant 40) or 24-31 (tenant 41) from the landing buffer at offsets 0 to 60; the low
    // nibble of byte 21 (tenant 42) and the high nibble of byte 31 (tenant 43)
    length_field_program(40, 0, 1'b1, 0, 12);
    length_field_program(41, 0, 1'b1, 24, 28);
    length_field_program(42, 21, 1'b0, 0, 4);
    length_field_program(43, 31, 1'b1, 0, 4);
    tenants.push_back(40);
    tenants.push_back(41);
    tenants.push_back(42);
    tenants.push_back(43);

    program_and_wait(tenants);
    ready_mode = READY_RANDOM;

    length_field_sweep(40, 0, 1'b1);
    length_field_sweep(41, 0, 1'b1);
    length_field_sweep(42, 21, 1'b0);
    length_field_sweep(43, 31, 1'b1);

    // The example, checked by hand: Ethernet, IPv4 (20 bytes), UDP
    packet = make_header(3, 5, 98);
    packet.data = shape_example(packet.data, 5, 1'b1, 1'b1);
    model.parse(packet.data, packet.meta, vector, kind, steps);
    hand = '0;
    hand[8 * 0 +: 48] = packet.data[8 * 0 +: 48];
    hand[8 * 6 +: 8] = packet.data[8 * 12 +: 8];
    hand[8 * 7 +: 8] = packet.data[8 * 13 +: 8];
    hand[8 * 8 +: 64] = packet.data[8 * 26 +: 64];
    hand[8 * 16 +: 32] = packet.data[8 * 34 +: 32];
    if (model.extracts == 4 && (vector !== hand || kind != KIND_PARSED || steps != 3)) begin
      fail($sformatf("model: the example gives kind %0d in %0d steps, vector %h, by hand %h", kind,
                     steps, vector, hand));
    end
    send_queue.push_back(packet);

    // Lengths, garbage past the end
    foreach (lengths[i]) begin
      packet = make_header(random_stream::range(0, PORTS - 1), 5, lengths[i]);
      packet.data = shape_example(packet.data, 5, 1'b1, 1'b1);
      if (lengths[i] <= 12) begin
        expect_model(packet, KIND_PARSED, 1, $sformatf("example, length %0d", lengths[i]));
      end else if (lengths[i] <= 14) begin
        expect_model(packet, KIND_ERROR, 1, $sformatf("example, length %0d", lengths[i]));
      end else if (lengths[i] == 24 || lengths[i] == 33) begin
        expect_model(packet, KIND_ERROR, 2, $sformatf("example, length %0d", lengths[i]));
      end else if (lengths[i] >= 42) begin
        expect_model(packet, KIND_PARSED, 3, $sformatf("example, length %0d", lengths[i]));
      end
      send_queue.push_back(packet);
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1), 36, lengths[i]));
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1), 35, lengths[i]));
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1), 37, lengths[i]));
      expect_model(send_queue[send_queue.size() - 3], KIND_PARSED, 1, "all-zero tenant");
    end

    // 64-byte packets whose IPv4 header claims 60 bytes
    for (int i = 0; i < 6; i++) begin
      packet = make_header(random_stream::range(0, PORTS - 1), 5, 64);
      packet.data = shape_example(packet.data, 15, 1'b1, 1'b1);
      expect_model(packet, KIND_ERROR, 2, "IPv4 of 60 bytes in 64 (next offset 74)");
      send_queue.push_back(packet);
      packet = make_header(random_stream::range(0, PORTS - 1), 5, 64);
      packet.data = shape_example(packet.data, 15, 1'b0, 1'b1);
      expect_model(packet, KIND_PARSED, 2, "IPv4 of 60 bytes in 64, not UDP (accept)");
      send_queue.push_back(packet);
    end

    // Looping program: sixteen steps, kind 1
    for (int i = 0; i < 6; i++) begin
      packet = make_header(random_stream::range(0, PORTS - 1), 33, random_length());
      expect_model(packet, KIND_ERROR, 16, "looping program");
      send_queue.push_back(packet);
    end

    // Next offset at the end (40), past it, exactly at 70, before 70
    packet = make_header(1, 34, 40);
    expect_model(packet, KIND_ERROR, 1, "next offset 40 at the end 40");
    send_queue.push_back(packet);
    packet = make_header(1, 34, 41);
    expect_model(packet, KIND_ERROR, 2, "next offset 70 past the end 41");
    send_queue.push_back(packet);
    packet = make_header(2, 34, 70);
    expect_model(packet, KIND_ERROR, 2, "next offset 70 at the end 70");
    send_queue.push_back(packet);
    packet = make_header(2, 34, 71);
    expect_model(packet, KIND_ERROR, 3, "next offset 100 past the end 71");
    send_queue.push_back(packet);
    packet = make_header(2, 37, 1000);
    expect_model(packet, KIND_ERROR, 3, "next offset 189 past byte 128");
    send_queue.push_back(packet);

    // No-operation packets among headers: nothing comes out
    for (int i = 0; i < 24; i++) begin
      send_queue.push_back(noop_packet(random_stream::range(0, PORTS - 1), (i % 2 == 1) ? 2'd3 : 2'd0));
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                       tenants[random_stream::range(0, tenants.size() - 1)],
                                       random_stream::range(0, 300)));
    end
    wait_sent();
    if (noops_accepted != 24) begin
      fail("errors: no-operation packets not all taken");
    end
  endtask

  // Run 9: random tables and traffic, stalls, configuration traffic on idle tenants
  task automatic run_random();
    int tenants [$];
    int active [$];
    int standby [$];
    int swap [$];
    int candidate;
    int tenant;
    int entry;
    int operation;
    int rewrite [$];
    cycle_limit = 16000;
    while (tenants.size() < 12) begin
      candidate = random_stream::range(0, TENANTS - 1);
      if (tenants.find_first_index(item) with (item == candidate).size() == 0) begin
        tenants.push_back(candidate);
      end
    end
    foreach (tenants[i]) begin
      make_program(tenants[i], random_stream::range(0, PROGRAM_KINDS - 1));
      if (i < 6) begin
        active.push_back(tenants[i]);
      end else begin
        standby.push_back(tenants[i]);
      end
    end
    program_and_wait(tenants);

    for (int phase = 0; phase < 3; phase++) begin
      ready_mode = random_stream::range(0, 2);
      note($sformatf("RANDOM phase %0d, ready mode %0d, active tenants %p", phase, ready_mode,
                     active));
      foreach (standby[i]) begin
        make_program(standby[i], random_stream::range(0, PROGRAM_KINDS - 1));
        for (int e = 0; e < ENTRIES; e++) begin
          rewrite.push_back(standby[i] * ENTRIES + e);
        end
      end
      for (int i = 0; i < 400; i++) begin
        send_queue.push_back(make_header(random_stream::range(0, PORTS - 1),
                                         active[random_stream::range(0, active.size() - 1)],
                                         random_stream::chance(30) ? random_stream::range(0, 200) :
                                                             random_length()));
        send_queue[send_queue.size() - 1].gap = random_stream::chance(70) ? 0 : random_stream::range(1, 4);
      end
      while (send_queue.size() > 40) begin
        operation = random_stream::range(0, 9);
        if (operation < 5 && rewrite.size() != 0) begin
          candidate = rewrite.pop_front();
          tenant = candidate / ENTRIES;
          entry = candidate % ENTRIES;
          offer_config(write_packet(random_stream::range(0, PORTS - 1), entry_bank(entry),
                                    entry_row(tenant, entry), table_image[tenant][entry]),
                       0, 8);
        end else if (operation < 9) begin
          tenant = tenants[random_stream::range(0, tenants.size() - 1)];
          entry = random_stream::range(0, ENTRIES - 1);
          offer_config(tenant_read(random_stream::range(0, PORTS - 1), tenant, entry,
                                   random_stream::range(0, PARTITIONS - 1), 0), 0, 8);
        end else begin
          offer_config(noop_packet(random_stream::range(0, PORTS - 1), random_stream::chance(50) ? 2'd0 : 2'd3),
                       0, 8);
        end
      end
      while (rewrite.size() != 0) begin
        candidate = rewrite.pop_front();
        tenant = candidate / ENTRIES;
        entry = candidate % ENTRIES;
        priority_queue.push_back(write_packet(random_stream::range(0, PORTS - 1), entry_bank(entry),
                                              entry_row(tenant, entry),
                                              table_image[tenant][entry]));
      end
      wait_sent();
      wait_answered();
      barrier(standby[0]);
      swap = active;
      active = standby;
      standby = swap;
    end
  endtask

  // Run 10: configuration writes against headers and against a reset. Each part stops its trials
  // once it has part_errors errors (+part_errors=N, default 20), so that both parts are judged in
  // one run.
  int part_errors = MAX_ERRORS;
  localparam int WRITE_TENANT = 1;
  localparam int READ_TENANT = 40;
  localparam int LOOP_ZERO_TENANT = 13;
  localparam int LOOP_ONE_TENANT = 14;
  localparam int SPARE_TENANT = 48;
  localparam int READS_AHEAD = 3;

  // Part 1 (rule: a header accepted after a write is parsed with the new entry in every partition).
  // Tenant 1 accepts in one step with extract entry 8 (bank 0, row 6); W writes entry 8 and 24
  // headers of tenant 1 follow it at once. The scoreboard's model applies each write at its
  // acceptance, so every vector is compared with the tables as of its header's acceptance.
  localparam int WRITE_ENTRY = 8;
  localparam int WRITE_HEADERS = 24;
  localparam int WRITE_STALL = 300;

  // Extract entry of four four-byte fields into vector bytes base to base + 15
  function automatic logic [63:0] moved_extract(int base);
    return extract_entry(extract_field(random_stream::range(0, 28), 3, base),
                         extract_field(random_stream::range(0, 28), 3, base + 4),
                         extract_field(random_stream::range(0, 28), 3, base + 8),
                         extract_field(random_stream::range(0, 28), 3, base + 12));
  endfunction

  // Loop headers of a bank-loop tenant, spread over the partitions by round-robin. Two or more
  // in one partition are bound to threads in consecutive S0 slots, so that their reads take the
  // bank in every cycle; one alone leaves the bank free in half the cycles.
  task automatic load_bank(int tenant, int count);
    for (int i = 0; i < count; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1), tenant,
                                       random_stream::range(64, 1518)));
    end
    wait_sent();
    wait_cycles(16);
  endtask

  // writes_ahead 0: three reads of tenant 40 to one partition ahead of W. Otherwise that many
  // writes to bank-0 entries of the spare tenant ahead of W, while bank-0 loops keep bank 0 busy.
  task automatic headers_trial(int trial, int partition, int writes_ahead, bit stall);
    packet_t write;
    int entry;
    int ahead;
    int first;
    int last;
    string what;
    wait_answered();
    wait_cycles(8);
    ready_mode = READY_ALWAYS;
    if (writes_ahead > 0) begin
      load_bank(LOOP_ZERO_TENANT, 2 * PARTITIONS);
      what = $sformatf("%0d writes to bank 0 ahead", writes_ahead);
    end else begin
      what = $sformatf("reads to u_eng%0d ahead", partition);
    end
    if (stall) begin
      what = {what, $sformatf(", vec_ready 0 for %0d cycles after the headers", WRITE_STALL)};
    end
    note($sformatf("WRITES headers trial %0d: %s", trial, what));
    trial_takes.delete();
    record_takes = 1'b1;
    if (writes_ahead > 0) begin
      for (int i = 0; i < writes_ahead; i++) begin
        entry = 4 * (i % 4);
        table_image[SPARE_TENANT][entry] = random_stream::word64();
        send_queue.push_back(write_packet(random_stream::range(0, PORTS - 1), entry_bank(entry),
                                          entry_row(SPARE_TENANT, entry),
                                          table_image[SPARE_TENANT][entry]));
      end
      ahead = writes_ahead;
    end else begin
      for (int i = 0; i < READS_AHEAD; i++) begin
        send_queue.push_back(tenant_read(random_stream::range(0, PORTS - 1), READ_TENANT,
                                         random_stream::range(0, ENTRIES - 1), partition, 0));
      end
      ahead = READS_AHEAD;
    end
    table_image[WRITE_TENANT][WRITE_ENTRY] = moved_extract((trial % 2 == 0) ? 24 : 0);
    write = write_packet(random_stream::range(0, PORTS - 1), entry_bank(WRITE_ENTRY),
                         entry_row(WRITE_TENANT, WRITE_ENTRY),
                         table_image[WRITE_TENANT][WRITE_ENTRY]);
    send_queue.push_back(write);
    for (int i = 0; i < WRITE_HEADERS; i++) begin
      send_queue.push_back(make_header(random_stream::range(0, PORTS - 1), WRITE_TENANT,
                                       random_stream::range(64, 1518)));
    end
    wait_sent();
    record_takes = 1'b0;
    if (stall) begin
      ready_hold_low = 1'b1;
      wait_cycles(WRITE_STALL);
      ready_hold_low = 1'b0;
    end

    // Edges counted from the trial's first transfer
    first = ahead + 2;
    last = ahead + 1 + WRITE_HEADERS;
    if (trial_takes.size() == ahead + 1 + WRITE_HEADERS) begin
      first = int'(trial_takes[ahead + 1] - trial_takes[0]) + 1;
      last = int'(trial_takes[ahead + WRITE_HEADERS] - trial_takes[0]) + 1;
    end
    if (trial_takes.size() > ahead) begin
      note($sformatf("WRITES headers trial %0d: W at edge %0d, headers at edges %0d to %0d", trial,
                     int'(trial_takes[ahead] - trial_takes[0]) + 1, first, last));
    end
    if (writes_ahead == 0 && (first != ahead + 2 || last != ahead + 1 + WRITE_HEADERS)) begin
      note($sformatf("NOTE trial %0d: the headers were not accepted at edges %0d to %0d", trial,
                     ahead + 2, ahead + 1 + WRITE_HEADERS));
    end
    wait_answered();
  endtask

  // Trials of a part: each gets its turn while the part has fewer than part_errors errors
  int part_start = 0;
  int part_stop = -1;

  function automatic bit part_open(int trial);
    if (part_stop < 0 && errors - part_start >= part_errors) begin
      part_stop = trial;
    end
    return part_stop < 0;
  endfunction

  function automatic void part_begin();
    part_start = errors;
    part_stop = -1;
  endfunction

  function automatic void part_end(string part, int trials);
    if (part_stop >= 0) begin
      note($sformatf("WRITES %s: part stopped before trial %0d of %0d after %0d errors", part,
                     part_stop, trials, errors - part_start));
    end
  endfunction

  task automatic run_writes_headers();
    int trial;
    part_begin();
    trial = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (part_open(trial)) begin
        headers_trial(trial, partition, 0, 1'b0);
      end
      trial++;
    end
    for (int i = 0; i < 2; i++) begin
      if (part_open(trial)) begin
        headers_trial(trial, (i == 0) ? 0 : PARTITIONS - 1, 0, 1'b1);
      end
      trial++;
    end
    for (int writes_ahead = 1; writes_ahead <= 11; writes_ahead++) begin
      if (part_open(trial)) begin
        headers_trial(trial, 0, writes_ahead, 1'b0);
      end
      trial++;
    end
    part_end("headers", trial);
  endtask

  // Part 2 (rule: a configuration write is applied in all eight partitions or in none). W writes
  // entry 17 (tenant 1 entry 1: bank 1, row 4); the reset's assertion edge 1 comes delay edges
  // after W's transfer (negative: before it). After the release, one read of the entry from each
  // partition, all on one port, so that the responses come in partition order.
  //
  // +write_reset_edge=N: a write taken from the input buffer before assertion edge N is applied
  // everywhere, one taken at or after edge N nowhere. W reaches the head of an empty buffer with
  // a queue entry free in every partition, so it is taken at the edge after its transfer.
  localparam int RESET_ENTRY = 1;
  localparam int WRITE_TAKE_DELAY = 1;

  int write_reset_edge = 0;
  bit write_reset_edge_given = 1'b0;

  function automatic string partition_list(logic [63:0] values [$], logic [63:0] value);
    string text;
    text = "";
    foreach (values[p]) begin
      if (values[p] === value) begin
        text = {text, (text == "") ? "" : " ", $sformatf("%0d", p)};
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // busy 0: vec_ready 0 from the start, three reads to one partition ahead of W. busy 1: vec_ready
  // 1, no reads ahead, bank-1 loops keep bank 1 busy in every partition (even delays) or in u_eng0
  // to u_eng3 only (odd delays), where W then waits longer than in the others.
  task automatic reset_trial(int trial, int partition, int delay, bit busy);
    packet_t write;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [63:0] values [$];
    int port;
    int ahead;
    int edge_taken;
    int new_count;
    int old_count;
    longint target;
    string what;
    string outcome;
    wait_answered();
    wait_cycles(8);
    ready_mode = READY_ALWAYS;
    port = random_stream::range(0, PORTS - 1);

    // The old value in every partition
    old_value = random_stream::word64();
    new_value = random_stream::word64();
    if (new_value == old_value) begin
      new_value = ~old_value;
    end
    priority_queue.push_back(write_packet(port, entry_bank(RESET_ENTRY),
                                          entry_row(WRITE_TENANT, RESET_ENTRY), old_value));
    for (int p = 0; p < PARTITIONS; p++) begin
      priority_queue.push_back(tenant_read(port, WRITE_TENANT, RESET_ENTRY, p, 0));
    end
    wait_sent();
    wait_answered();

    if (busy && delay % 2 == 0) begin
      load_bank(LOOP_ONE_TENANT, 3 * PARTITIONS);
      what = "bank 1 busy";
      ahead = 0;
    end else if (busy) begin
      load_bank(LOOP_ONE_TENANT, 3 * PARTITIONS / 2);
      what = "bank 1 busy in u_eng0 to u_eng3";
      ahead = 0;
    end else begin
      ready_hold_low = 1'b1;
      wait_cycles(2);
      what = $sformatf("reads to u_eng%0d ahead", partition);
      ahead = READS_AHEAD;
    end
    trial_takes.delete();
    record_takes = 1'b1;
    for (int i = 0; i < ahead; i++) begin
      send_queue.push_back(tenant_read(random_stream::range(0, PORTS - 1), READ_TENANT,
                                       random_stream::range(0, ENTRIES - 1), partition, 0));
    end
    write = write_packet(random_stream::range(0, PORTS - 1), entry_bank(RESET_ENTRY),
                         entry_row(WRITE_TENANT, RESET_ENTRY), new_value);
    watch_meta = write.meta;
    watch_cycle = -1;
    send_queue.push_back(write);

    // Reset: the packets go back to back from the first transfer, W is the last of them
    forever begin
      wait_past_edge();
      if (trial_takes.size() != 0) begin
        target = trial_takes[0] + longint'(ahead) + longint'(delay);
        if (cycle >= target - 1) begin
          break;
        end
      end
    end
    record_takes = 1'b0;
    assert_reset_now(0.25);
    wait_sent();

    // After the release: vec_ready 1, then one read of the entry from each partition
    ready_hold_low = 1'b0;
    captured.delete();
    capture_reads = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      send_queue.push_back(tenant_read(port, WRITE_TENANT, RESET_ENTRY, p, 0));
    end
    wait_sent();
    capture_reads = 1'b0;
    wait_reads();
    values = captured;

    if (values.size() != PARTITIONS) begin
      fail($sformatf("write at a reset, trial %0d: %0d read responses of %0d", trial,
                     values.size(), PARTITIONS));
      return;
    end
    if (watch_cycle < 0) begin
      fail($sformatf("write at a reset, trial %0d: W was not accepted before the release", trial));
      return;
    end
    edge_taken = int'(watch_cycle - reset_first_cycle) + 1;
    new_count = 0;
    old_count = 0;
    foreach (values[p]) begin
      if (values[p] === new_value) begin
        new_count++;
      end else if (values[p] === old_value) begin
        old_count++;
      end
    end
    // The model takes what the partitions hold (W taken at assertion edges 1 to 6 never reached it)
    if (new_count == PARTITIONS) begin
      outcome = "new value in all";
      model.write_entry(entry_bank(RESET_ENTRY), entry_row(WRITE_TENANT, RESET_ENTRY), new_value);
    end else if (old_count == PARTITIONS) begin
      outcome = "old value in all";
      model.write_entry(entry_bank(RESET_ENTRY), entry_row(WRITE_TENANT, RESET_ENTRY), old_value);
    end else begin
      outcome = $sformatf("new value in u_eng %s, old in %s, %0d other",
                          partition_list(values, new_value), partition_list(values, old_value),
                          PARTITIONS - new_count - old_count);
    end
    note($sformatf("WRITES reset trial %0d, %s: W accepted at assertion edge %0d (reset %0d cycles after W): %s",
                   trial, what, edge_taken, delay, outcome));
    if (new_count != PARTITIONS && old_count != PARTITIONS) begin
      fail($sformatf("write in flight at a reset, trial %0d (%s): W accepted at assertion edge %0d; partitions differ: %s",
                     trial, what, edge_taken, outcome));
    end else if (write_reset_edge_given && ((edge_taken + WRITE_TAKE_DELAY < write_reset_edge) !=
                                            (new_count == PARTITIONS))) begin
      fail($sformatf("write in flight at a reset, trial %0d (%s): W taken from the input buffer at assertion edge %0d, +write_reset_edge=%0d, but %s",
                     trial, what, edge_taken + WRITE_TAKE_DELAY, write_reset_edge, outcome));
    end
  endtask

  task automatic run_writes_reset();
    int trial;
    part_begin();
    trial = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (part_open(trial)) begin
        reset_trial(trial, partition, 2 + partition % 3, 1'b0);
      end
      trial++;
    end
    for (int delay = -2; delay <= 30; delay++) begin
      if (part_open(trial)) begin
        reset_trial(trial, 0, delay, 1'b0);
      end
      trial++;
    end
    for (int delay = 8; delay <= 29; delay++) begin
      if (part_open(trial)) begin
        reset_trial(trial, 0, delay, 1'b1);
      end
      trial++;
    end
    part_end("reset", trial);
  endtask

  task automatic run_writes();
    int tenants [$] = '{LOOP_ZERO_TENANT, LOOP_ONE_TENANT, SPARE_TENANT, READ_TENANT,
                        WRITE_TENANT};
    string part;
    cycle_limit = 40000;
    if (!$value$plusargs("part_errors=%d", part_errors)) begin
      part_errors = MAX_ERRORS;
    end
    error_limit = 2 * part_errors + 10;
    if (!$value$plusargs("part=%s", part)) begin
      part = "all";
    end
    write_reset_edge_given = $value$plusargs("write_reset_edge=%d", write_reset_edge);
    one_step_program(WRITE_TENANT);
    table_image[WRITE_TENANT][0][60:57] = 4'(WRITE_ENTRY);
    table_image[WRITE_TENANT][WRITE_ENTRY] = moved_extract(0);
    random_program(READ_TENANT);
    random_program(SPARE_TENANT);
    bank_zero_loop_program(LOOP_ZERO_TENANT);
    bank_one_loop_program(LOOP_ONE_TENANT);
    program_and_wait(tenants);
    write_barrier_rule = 1'b0;
    if (part != "reset") begin
      run_writes_headers();
    end
    if (part != "headers") begin
      run_writes_reset();
    end
  endtask

  // Run 11: one header per cycle for headers that end within five steps (interface specification,
  // Throughput and latency), with the tables laid out as the interface example's so that no two
  // reads meet on a bank. Each phase starts with an idle pool and offers its headers back to back;
  // every header after the first must be accepted in the cycle after the one before it.
  localparam int MIX_UNIFORM = 0;
  localparam int MIX_BURSTS = 1;
  localparam int MIX_DEEP = 2;

  function automatic int mix_steps(int pattern, int index);
    case (pattern)
      MIX_BURSTS: return (index % 64 < 48) ? random_stream::range(1, STEPS_MAX) : STEPS_MAX;
      MIX_DEEP: return random_stream::chance(80) ? STEPS_MAX : 1;
      default: return random_stream::range(1, STEPS_MAX);
    endcase
  endfunction

  // port -1: a random port for each header
  task automatic mix_phase(string what, int count, int pattern, int port);
    int steps;
    int step_count [STEPS_MAX + 1];
    int headers_before;
    int stalls_before;
    longint span;
    wait_answered();
    wait_cycles(8);
    foreach (step_count[i]) begin
      step_count[i] = 0;
    end
    for (int i = 0; i < count; i++) begin
      steps = mix_steps(pattern, i);
      step_count[steps]++;
      send_queue.push_back(steps_header((port < 0) ? random_stream::range(0, PORTS - 1) : port,
                                        MIX_FIRST_TENANT + random_stream::range(0, MIX_TENANTS - 1),
                                        steps));
    end
    headers_before = headers_accepted;
    stalls_before = stall_cycles;
    measure_first = -1;
    measure_last = -1;
    measure_enable = 1'b1;
    wait_sent();
    measure_enable = 1'b0;
    span = measure_last - measure_first + 1;
    note($sformatf("MIX %s: %0d headers (%0d, %0d, %0d, %0d, %0d of 1 to 5 steps) accepted in %0d cycles, hdr_ready 0 in %0d cycles with a header offered",
                   what, headers_accepted - headers_before, step_count[1], step_count[2],
                   step_count[3], step_count[4], step_count[5], span,
                   stall_cycles - stalls_before));
    if (headers_accepted - headers_before != count || span != longint'(count) ||
        stall_cycles != stalls_before) begin
      fail($sformatf("throughput: %s: %0d headers of one to five steps were accepted in %0d cycles, not %0d (hdr_ready 0 in %0d cycles with a header offered)",
                     what, count, span, count, stall_cycles - stalls_before));
    end
    wait_answered();
  endtask

  task automatic run_mix();
    cycle_limit = 30000;
    program_mix_tenants();
    ready_mode = READY_ALWAYS;
    mix_phase("random ports", 2000, MIX_UNIFORM, -1);
    mix_phase("one port", 2000, MIX_UNIFORM, random_stream::range(0, PORTS - 1));
    mix_phase("16 five-step after every 48", 4000, MIX_BURSTS, -1);
    mix_phase("80% five-step, 20% one-step", 3000, MIX_DEEP, -1);
  endtask

  // Main sequence
  initial begin : main
    period_ns = read_period();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_stream::state = random_stream::state ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_stream::state == 0) begin
      random_stream::state = 64'h1;
    end
    model = new();
    foreach (confirmed_cycle[p]) begin
      confirmed_cycle[p] = -1;
    end
    foreach (inflight_tenant[t]) begin
      inflight_tenant[t] = 0;
      last_write_cycle[t] = -1;
      program_kind[t] = PROGRAM_RANDOM;
    end
    note($sformatf("BENCH test %s seed %0d period %0.3f ns extracts %0d", test_name, seed,
                   period_ns, model.extracts));

    // The partitions' port checks (eng_landing) arm on their first reset. From a
    // random start (the gate-level runs) the reset chain's own registers can give a
    // partition a reset pulse before the pin's reset has reached the top's columns,
    // which then drive random beats (run 9f's final netlist, third random start).
    // Assertions stay off until the power-up reset has ended, as outputs are
    // judged only once the reset has acted.
    $assertoff(0);
    power_up_reset();
    $asserton(0);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "config": run_config();
      "conflict": run_conflict();
      "stalls": run_stalls();
      "reset": run_reset();
      "order": run_order();
      "errors": run_errors();
      "random": run_random();
      "writes": run_writes();
      "mix": run_mix();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule
