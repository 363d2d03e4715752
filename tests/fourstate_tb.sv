// Four-state reset bench of omuran_prs for Icarus Verilog (iverilog -g2012).
// Every register and SRAM word starts unknown (X). rst_n is 0 for its minimum length of 4 cycles from
// the start. From edge 6 of the assertion on, hdr_ready and vec_valid must be 0 or 1 in every cycle,
// 0 until edge 6 of the release and hdr_ready 1 in the cycle after it; whenever vec_valid is 1,
// vec_data, vec_meta and vec_kind must be fully known. The SRAM pins of the eight partitions are
// checked from edge 9, because an SRAM model takes an unknown chip enable as 0. Until then the
// configuration queues, which drain in reset, pass their unknown power-up content to the banks,
// which hold unknown values after power-up anyway; the fourth reset cycle clears the queues.
// After reset the bench writes four entries of one tenant with configuration packets, reads one entry
// back, then sends six headers on one port with vec_ready at 1. All packets use one port, so the
// outputs leave in acceptance order; each is checked against a short computation for this table.
// The last line is FOURSTATE PASS or FOURSTATE FAIL.
`timescale 1ns/1ps

module fourstate_tb;

  localparam int TENANT = 3;
  localparam int PORT = 2;
  localparam int READ_PARTITION = 5;
  localparam int HEADERS = 6;
  localparam int OUTPUTS = HEADERS + 1;
  localparam int CYCLE_LIMIT = 3000;
  localparam int ERROR_LIMIT = 10;

  // Table of the tenant: entries 0 to 3 lie in banks 0 to 3 at row {TENANT, 2'b00}
  localparam logic [7:0] ROW = 8'(TENANT * 4);

  // Entry 0, state 0: key at byte 12, arm0 0x0800 next 1, arm1 0x86DD next 0, default next 0,
  // length 14 fixed, extract entry 2
  localparam logic [63:0] ENTRY0 = (64'h0800 << 0)
                                 | (64'h86DD << 16)
                                 | (64'd1 << 32)
                                 | (64'd0 << 36)
                                 | (64'd0 << 40)
                                 | (64'd12 << 44)
                                 | (64'd14 << 51)
                                 | (64'd2 << 57)
                                 | (64'd1 << 61);

  // Entry 1, state 1: every arm and the default lead to state 1, length 20 fixed, extract entry 3
  localparam logic [63:0] ENTRY1 = (64'd1 << 32)
                                 | (64'd1 << 36)
                                 | (64'd1 << 40)
                                 | (64'd20 << 51)
                                 | (64'd3 << 57)
                                 | (64'd1 << 61);

  // Entry 2, fields: src 12 size 2 dst 0; src 0 size 3 dst 4
  localparam logic [63:0] ENTRY2 = (64'((12 << 0) | (2 << 5) | (0 << 7)) << 0)
                                 | (64'((0 << 0) | (3 << 5) | (4 << 7)) << 16);

  // Entry 3, fields: src 0 size 3 dst 10
  localparam logic [63:0] ENTRY3 = (64'((0 << 0) | (3 << 5) | (10 << 7)) << 0);

  // Ports of the pool
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hdr_valid = 1'b0;
  logic          hdr_ready;
  logic [1023:0] hdr_data = '0;
  logic [63:0]   hdr_meta = '0;
  logic          vec_valid;
  logic          vec_ready = 1'b1;
  logic [383:0]  vec_data;
  logic [63:0]   vec_meta;
  logic [1:0]    vec_kind;
  logic          scan_en = 1'b0;
  logic [39:0]   scan_in = '0;
  logic [39:0]   scan_out;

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

  // Clock of 1 ns: rising edges at 0.5, 1.5, ...
  always #0.5 clk = ~clk;

  // Expected outputs in acceptance order; answerable counts the packets taken that yield one
  logic [383:0] expect_data [OUTPUTS];
  logic [63:0]  expect_meta [OUTPUTS];
  logic [1:0]   expect_kind [OUTPUTS];
  int           answerable = 0;
  int           received = 0;
  int           errors = 0;
  int           cycle = 0;

  // Edges counted from 1 at the first edge at which rst_n is sampled 0 (assertion) or 1 (release)
  int           assertion_edge = 0;
  int           release_edge = 0;

  function automatic void fail(string message);
    $display("FOURSTATE ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("FOURSTATE FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // Packet builders

  function automatic logic [63:0] make_meta(int port, int tenant, bit configuration, int length,
                                            int sequence_number);
    logic [63:0] meta;
    meta = '0;
    meta[3:0] = 4'(port);
    meta[9:4] = 6'(tenant);
    meta[10] = configuration;
    meta[15:11] = 5'(sequence_number);
    meta[31:16] = 16'(length);
    meta[63:32] = 32'(sequence_number) * 32'h9E37_79B1;
    return meta;
  endfunction

  function automatic logic [1023:0] write_data(int bank, int row, logic [63:0] value);
    logic [1023:0] data;
    data = '0;
    data[1:0] = 2'd1;
    data[3:2] = 2'(bank);
    data[15:8] = 8'(row);
    data[127:64] = value;
    return data;
  endfunction

  function automatic logic [1023:0] read_data(int bank, int row, int partition);
    logic [1023:0] data;
    data = '0;
    data[1:0] = 2'd2;
    data[3:2] = 2'(bank);
    data[15:8] = 8'(row);
    data[18:16] = 3'(partition);
    return data;
  endfunction

  // Header bytes: a known pattern with the EtherType at bytes 12 and 13
  function automatic logic [1023:0] header_data(int number, logic [15:0] ether_type);
    logic [1023:0] data;
    for (int i = 0; i < 128; i++) begin
      data[8*i +: 8] = 8'(i * 7 + number * 29 + 1);
    end
    data[8*12 +: 8] = ether_type[15:8];
    data[8*13 +: 8] = ether_type[7:0];
    return data;
  endfunction

  // Header byte as the parse sees it: zero at or past the end
  function automatic logic [7:0] header_byte(logic [1023:0] data, int header_end, int index);
    if (index >= header_end) begin
      return 8'h00;
    end
    return data[8*index +: 8];
  endfunction

  // The parse of this table: step 1 in state 0 extracts bytes 12-13 to vector 0-1 and bytes 0-3 to
  // vector 4-7, then accepts unless the key is 0x0800; state 1 extracts window bytes 0-3 to vector
  // 10-13 and moves 20 bytes on, until the offset reaches the end (parse error) or the 16th step
  task automatic parse(input logic [1023:0] data, input int length, output logic [383:0] vector,
                       output logic [1:0] kind);
    int header_end;
    int offset;
    int steps;
    logic [15:0] key;
    header_end = (length < 128) ? length : 128;
    vector = '0;
    vector[8*0 +: 8] = header_byte(data, header_end, 12);
    vector[8*1 +: 8] = header_byte(data, header_end, 13);
    for (int i = 0; i < 4; i++) begin
      vector[8*(4+i) +: 8] = header_byte(data, header_end, i);
    end
    key = {header_byte(data, header_end, 12), header_byte(data, header_end, 13)};
    offset = 14;
    steps = 1;
    if (key != 16'h0800) begin
      kind = 2'd0;
      return;
    end
    if (offset >= header_end) begin
      kind = 2'd1;
      return;
    end
    kind = 2'd1;
    while (1) begin
      for (int i = 0; i < 4; i++) begin
        vector[8*(10+i) +: 8] = header_byte(data, header_end, offset + i);
      end
      offset = offset + 20;
      steps++;
      if (offset >= header_end || steps == 16) begin
        return;
      end
    end
  endtask

  // Offer one packet and wait for the edge at which it is taken; inputs change after the falling edge
  task automatic send(input logic [1023:0] data, input logic [63:0] meta);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_data = data;
    hdr_meta = meta;
    @(posedge clk);
    while (hdr_ready !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic idle();
    @(negedge clk);
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_meta = '0;
  endtask

  task automatic wait_outputs(int count);
    while (received < count) begin
      @(posedge clk);
    end
  endtask

  // Edge counters and the cycle limit
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0 && assertion_edge == 0) begin
      assertion_edge <= 1;
    end else if (assertion_edge != 0) begin
      assertion_edge <= assertion_edge + 1;
    end
    if (rst_n === 1'b1 && assertion_edge != 0 && release_edge == 0) begin
      release_edge <= 1;
    end else if (release_edge != 0) begin
      release_edge <= release_edge + 1;
    end
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("cycle limit reached with %0d of %0d outputs received", received, OUTPUTS));
      $display("FOURSTATE FAIL (%0d errors)", errors);
      $finish;
    end
  end

  // Four-state checks, in the middle of every cycle from edge 6 of the assertion on
  always @(negedge clk) begin
    if (assertion_edge >= 6) begin
      if (hdr_ready !== 1'b0 && hdr_ready !== 1'b1) begin
        fail($sformatf("hdr_ready is %b after edge %0d of the assertion", hdr_ready, assertion_edge));
      end
      if (vec_valid !== 1'b0 && vec_valid !== 1'b1) begin
        fail($sformatf("vec_valid is %b after edge %0d of the assertion", vec_valid, assertion_edge));
      end
      if (vec_valid === 1'b1) begin
        if ($isunknown(vec_kind)) begin
          fail($sformatf("vec_kind is %b while vec_valid is 1", vec_kind));
        end
        if ($isunknown(vec_meta)) begin
          fail($sformatf("vec_meta is %h while vec_valid is 1", vec_meta));
        end
        if ($isunknown(vec_data)) begin
          fail($sformatf("vec_data is %h while vec_valid is 1", vec_data));
        end
      end
    end
    // In reset: both 0 from edge 6 of the assertion until edge 6 of the release
    if (assertion_edge >= 6 && release_edge < 6) begin
      if (hdr_ready !== 1'b0) begin
        fail($sformatf("hdr_ready is %b in reset (release edge %0d)", hdr_ready, release_edge));
      end
      if (vec_valid !== 1'b0) begin
        fail($sformatf("vec_valid is %b in reset (release edge %0d)", vec_valid, release_edge));
      end
    end
    // hdr_ready rises by itself after edge 6 of the release
    if (release_edge == 6 && hdr_ready !== 1'b1) begin
      fail($sformatf("hdr_ready is %b after edge 6 of the release", hdr_ready));
    end
  end

  // SRAM pins of the partitions, because an SRAM model takes an unknown enable as 0: from edge 9 of
  // the assertion on, ce and we are 0 or 1, and addr (when ce is 1) and wdata (when we is 1) are known
  `define FOURSTATE_SRAM(PATH) \
    always @(negedge clk) begin \
      if (assertion_edge >= 9) begin \
        if ($isunknown(PATH.ce) || $isunknown(PATH.we)) begin \
          fail($sformatf("%s: ce %b we %b", `"PATH`", PATH.ce, PATH.we)); \
        end else if (PATH.ce === 1'b1 && $isunknown(PATH.addr)) begin \
          fail($sformatf("%s: addr %h with ce 1", `"PATH`", PATH.addr)); \
        end else if (PATH.ce === 1'b1 && PATH.we === 1'b1 && $isunknown(PATH.wdata)) begin \
          fail($sformatf("%s: unknown wdata bits with we 1", `"PATH`")); \
        end \
      end \
    end

  `define FOURSTATE_PARTITION(PATH) \
    `FOURSTATE_SRAM(PATH.u_banks.u_bank0) \
    `FOURSTATE_SRAM(PATH.u_banks.u_bank1) \
    `FOURSTATE_SRAM(PATH.u_banks.u_bank2) \
    `FOURSTATE_SRAM(PATH.u_banks.u_bank3) \
    `FOURSTATE_SRAM(PATH.u_hdr_store.u_store_even) \
    `FOURSTATE_SRAM(PATH.u_hdr_store.u_store_odd)

  `FOURSTATE_PARTITION(dut.u_eng0)
  `FOURSTATE_PARTITION(dut.u_eng1)
  `FOURSTATE_PARTITION(dut.u_eng2)
  `FOURSTATE_PARTITION(dut.u_eng3)
  `FOURSTATE_PARTITION(dut.u_eng4)
  `FOURSTATE_PARTITION(dut.u_eng5)
  `FOURSTATE_PARTITION(dut.u_eng6)
  `FOURSTATE_PARTITION(dut.u_eng7)

  // Vector link: each transfer is compared with the next expected output
  always @(posedge clk) begin
    if (vec_valid === 1'b1 && vec_ready === 1'b1) begin
      if (received >= answerable) begin
        fail($sformatf("output %0d with no packet to answer: kind %0d meta %h", received, vec_kind,
                       vec_meta));
      end else begin
        if (vec_kind !== expect_kind[received]) begin
          fail($sformatf("output %0d: kind %0d, expected %0d", received, vec_kind,
                         expect_kind[received]));
        end
        if (vec_meta !== expect_meta[received]) begin
          fail($sformatf("output %0d: meta %h, expected %h", received, vec_meta,
                         expect_meta[received]));
        end
        if (vec_data !== expect_data[received]) begin
          fail($sformatf("output %0d: data %h, expected %h", received, vec_data,
                         expect_data[received]));
        end
      end
      received <= received + 1;
    end
  end

  // Stimulus
  logic [1023:0] data;
  logic [63:0]   meta;
  logic [383:0]  vector;
  logic [1:0]    kind;
  int            lengths [HEADERS];
  logic [15:0]   ether_types [HEADERS];
  int            sequence_number = 0;

  initial begin
    // 1: accepted in one step; 2 and 3: parse errors after 4 and 7 steps; 4: accepted, short header;
    // 5: parse error with a window past the end; 6: key past the end reads 0, accepted
    lengths[0] = 64;
    ether_types[0] = 16'h86DD;
    lengths[1] = 64;
    ether_types[1] = 16'h0800;
    lengths[2] = 200;
    ether_types[2] = 16'h0800;
    lengths[3] = 20;
    ether_types[3] = 16'h1234;
    lengths[4] = 15;
    ether_types[4] = 16'h0800;
    lengths[5] = 10;
    ether_types[5] = 16'h0800;

    // Reset for 4 cycles from the start: sampled 0 at edges 1 to 4, 1 from 4.5 ns
    rst_n = 1'b0;
    repeat (4) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;

    // First header link cycle after edge 6 of the release
    wait (release_edge == 6);

    // Table of the tenant
    send(write_data(0, ROW, ENTRY0), make_meta(PORT, TENANT, 1'b1, 0, sequence_number++));
    send(write_data(1, ROW, ENTRY1), make_meta(PORT, TENANT, 1'b1, 0, sequence_number++));
    send(write_data(2, ROW, ENTRY2), make_meta(PORT, TENANT, 1'b1, 0, sequence_number++));
    send(write_data(3, ROW, ENTRY3), make_meta(PORT, TENANT, 1'b1, 0, sequence_number++));

    // Read entry 0 back from one partition
    meta = make_meta(PORT, TENANT, 1'b1, 0, sequence_number++);
    expect_data[0] = {320'h0, ENTRY0};
    expect_meta[0] = meta;
    expect_kind[0] = 2'd2;
    send(read_data(0, ROW, READ_PARTITION), meta);
    answerable = 1;
    idle();
    wait_outputs(1);

    // The writes have reached every partition well before this
    repeat (20) begin
      @(posedge clk);
    end

    // Headers back to back
    for (int h = 0; h < HEADERS; h++) begin
      data = header_data(h, ether_types[h]);
      meta = make_meta(PORT, TENANT, 1'b0, lengths[h], sequence_number++);
      parse(data, lengths[h], vector, kind);
      expect_data[1 + h] = vector;
      expect_meta[1 + h] = meta;
      expect_kind[1 + h] = kind;
      send(data, meta);
      answerable = 2 + h;
    end
    idle();
    wait_outputs(OUTPUTS);

    // Nothing more may leave
    repeat (100) begin
      @(posedge clk);
    end
    if (received != OUTPUTS) begin
      fail($sformatf("%0d outputs received, expected %0d", received, OUTPUTS));
    end
    $display("FOURSTATE outputs %0d, cycles %0d, kinds %0d %0d %0d %0d %0d %0d %0d", received, cycle,
             expect_kind[0], expect_kind[1], expect_kind[2], expect_kind[3], expect_kind[4],
             expect_kind[5], expect_kind[6]);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
