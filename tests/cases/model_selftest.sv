// Self-check of the reference model against examples worked by hand from doc/interface.rst.
//
// Every expected byte is written out here from the specification, never taken from the model.
// Prints MODEL PASS, or MODEL FAIL after the list of mismatches.

module model_selftest;

  import prs_model_pkg::*;

  int failures = 0;
  int checks = 0;

  // Place bytes into a packet from a start byte
  function automatic void put_bytes(ref bit [1023:0] data, input int start,
                                    input bit [7:0] values[$]);
    foreach (values[i]) begin
      data[8 * (start + i) +: 8] = values[i];
    end
  endfunction

  // Vector from a list of bytes starting at vector byte 0
  function automatic bit [383:0] vector_bytes(bit [7:0] values[$]);
    bit [383:0] vector;
    vector = '0;
    foreach (values[i]) begin
      vector[8 * i +: 8] = values[i];
    end
    return vector;
  endfunction

  // Compare one parse
  task automatic expect_parse(string name, prs_model model, bit [1023:0] data, bit [63:0] meta,
                              bit [383:0] expected_vector, bit [1:0] expected_kind,
                              int expected_steps);
    bit [383:0] vector;
    bit [1:0] kind;
    int steps;
    model.parse(data, meta, vector, kind, steps);
    checks++;
    if (vector !== expected_vector || kind !== expected_kind || steps != expected_steps) begin
      failures++;
      $display("MISMATCH %s: kind %0d steps %0d, expected kind %0d steps %0d", name, kind, steps,
               expected_kind, expected_steps);
      for (int b = 0; b < 48; b++) begin
        if (vector[8 * b +: 8] !== expected_vector[8 * b +: 8]) begin
          $display("  vector byte %0d: %02x, expected %02x", b, vector[8 * b +: 8],
                   expected_vector[8 * b +: 8]);
        end
      end
    end
  endtask

  // Compare one value of up to 64 bits
  task automatic expect_value(string name, bit [63:0] value, bit [63:0] expected);
    checks++;
    if (value !== expected) begin
      failures++;
      $display("MISMATCH %s: %0h, expected %0h", name, value, expected);
    end
  endtask

  // Compare one packet
  task automatic expect_packet(string name, bit [1023:0] value, bit [1023:0] expected);
    checks++;
    if (value !== expected) begin
      failures++;
      $display("MISMATCH %s: %0h, expected %0h", name, value, expected);
    end
  endtask

  // Ethernet, IPv4 and UDP tables of tenant 5 (the specification's example)
  function automatic void load_example(prs_model model);
    bit [63:0] value;
    // Entry 0: Ethernet
    value = transition_entry(16'h0800, 4'd1, 16'h0000, 4'd0, 4'd0, 12, 1'b0, 1'b0, 6'd14, 4'd2,
                             1'b1);
    model.write_tenant_entry(5, 0, value);
    // Entry 1: IPv4
    value = transition_entry(16'h1100, 4'd4, 16'h0000, 4'd0, 4'd0, 9, 1'b1, 1'b1,
                             length_field(0, 1'b0), 4'd3, 1'b1);
    model.write_tenant_entry(5, 1, value);
    // Entry 4: UDP
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd6,
                             1'b1);
    model.write_tenant_entry(5, 4, value);
    // Entry 2: MAC, EtherType
    value = extract_entry(extract_field(0, 3, 0), extract_field(4, 2, 4), extract_field(12, 2, 6),
                          16'h0000);
    model.write_tenant_entry(5, 2, value);
    // Entry 3: IPv4 addresses
    value = extract_entry(extract_field(12, 3, 8), extract_field(16, 3, 12), 16'h0000, 16'h0000);
    model.write_tenant_entry(5, 3, value);
    // Entry 6: UDP ports
    value = extract_entry(extract_field(0, 2, 16), extract_field(2, 2, 18), 16'h0000, 16'h0000);
    model.write_tenant_entry(5, 6, value);
  endfunction

  // Ethernet, IPv4 (header length ihl) and UDP packet, bytes written out
  function automatic bit [1023:0] example_packet(bit [7:0] version_ihl);
    bit [1023:0] data;
    data = '0;
    // Destination and source MAC
    put_bytes(data, 0, '{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55});
    put_bytes(data, 6, '{8'h02, 8'h66, 8'h77, 8'h88, 8'h99, 8'haa});
    // EtherType IPv4
    put_bytes(data, 12, '{8'h08, 8'h00});
    // IPv4: version and IHL, TOS, total length, id, flags, TTL, protocol 17, checksum
    put_bytes(data, 14, '{version_ihl, 8'h00, 8'h00, 8'h2e, 8'h12, 8'h34, 8'h40, 8'h00, 8'h40,
                          8'h11, 8'h00, 8'h00});
    // IPv4 source 10.0.0.1, destination 10.0.0.2
    put_bytes(data, 26, '{8'h0a, 8'h00, 8'h00, 8'h01, 8'h0a, 8'h00, 8'h00, 8'h02});
    // UDP ports 1234 and 5678, length 26, checksum
    put_bytes(data, 34, '{8'h04, 8'hd2, 8'h16, 8'h2e, 8'h00, 8'h1a, 8'h00, 8'h00});
    // Payload and bytes past the end: all 0xee
    for (int i = 42; i < 128; i++) begin
      data[8 * i +: 8] = 8'hee;
    end
    return data;
  endfunction

  initial begin
    prs_model model;
    bit [1023:0] data;
    bit [63:0] meta;
    bit [63:0] value;
    bit [383:0] expected;
    bit has_output;
    bit [383:0] vector;
    bit [1:0] kind;

    model = new();
    $display("model_selftest: EXTRACTS built %0d", model.extracts);

    // Builders: bit positions worked by hand
    expect_value("transition_entry",
                 transition_entry(16'h0800, 4'd1, 16'h0000, 4'd0, 4'd0, 12, 1'b0, 1'b0, 6'd14,
                                  4'd2, 1'b1),
                 64'h2470_c001_0000_0800);
    expect_value("transition_entry arms",
                 transition_entry(16'habcd, 4'd3, 16'h1234, 4'd5, 4'd7, 31, 1'b1, 1'b1,
                                  6'h3f, 4'd15, 1'b0),
                 64'h1fff_f753_1234_abcd);
    expect_value("extract_field", 64'(extract_field(12, 3, 8)), 64'h046c);
    expect_value("extract_field high", 64'(extract_field(31, 1, 47)), 64'h17bf);
    expect_value("extract_entry", extract_entry(16'h1111, 16'h2222, 16'h3333, 16'h4444),
                 64'h4444_3333_2222_1111);
    expect_value("meta_word", meta_word(3, 5, 1'b1, 60, 32'hdead_beef), 64'hdead_beef_003c_0453);
    expect_value("meta_word port 15 tenant 63", meta_word(15, 63, 1'b0, 65535, 32'h0),
                 64'h0000_0000_ffff_03ff);
    data = '0;
    data[7:0] = 8'h09;
    data[15:8] = 8'h5a;
    data[127:64] = 64'h1122_3344_5566_7788;
    expect_packet("cfg_write_packet", cfg_write_packet(2, 32'h5a, 64'h1122_3344_5566_7788), data);
    data = '0;
    data[7:0] = 8'h0e;
    data[15:8] = 8'hc3;
    data[23:16] = 8'h06;
    expect_packet("cfg_read_packet", cfg_read_packet(3, 32'hc3, 6), data);
    expect_value("entry_bank", 64'(entry_bank(6)), 64'(2));
    expect_value("entry_row", 64'(entry_row(5, 6)), 64'(21));
    expect_value("entry_row 63 15", 64'(entry_row(63, 15)), 64'(255));

    // Example of the specification: Ethernet, IPv4, UDP, 60 bytes, three steps, kind 0
    load_example(model);
    data = example_packet(8'h45);
    meta = meta_word(1, 5, 1'b0, 60, 32'h0000_0001);
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00,
                              8'h0a, 8'h00, 8'h00, 8'h01, 8'h0a, 8'h00, 8'h00, 8'h02,
                              8'h04, 8'hd2, 8'h16, 8'h2e});
    model.extracts = 4;
    expect_parse("example E=4", model, data, meta, expected, 2'd0, 3);
    // Entry 3 and entry 4 as extra fields: overwritten or size 0, same vector
    model.extracts = 5;
    expect_parse("example E=5", model, data, meta, expected, 2'd0, 3);
    model.extracts = 6;
    expect_parse("example E=6", model, data, meta, expected, 2'd0, 3);
    // E=3 drops nothing here (3 fields at most per entry)
    model.extracts = 3;
    expect_parse("example E=3", model, data, meta, expected, 2'd0, 3);
    // E=2: no EtherType (field 2 of entry 2)
    model.extracts = 2;
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h00, 8'h00,
                              8'h0a, 8'h00, 8'h00, 8'h01, 8'h0a, 8'h00, 8'h00, 8'h02,
                              8'h04, 8'hd2, 8'h16, 8'h2e});
    expect_parse("example E=2", model, data, meta, expected, 2'd0, 3);
    model.extracts = 4;

    // IPv4 header claims 60 bytes in a 64-byte packet: next offset 74 >= 64, kind 1, two steps
    data = example_packet(8'h4f);
    meta = meta_word(1, 5, 1'b0, 64, 32'h0000_0002);
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00,
                              8'h0a, 8'h00, 8'h00, 8'h01, 8'h0a, 8'h00, 8'h00, 8'h02});
    expect_parse("IPv4 length past end", model, data, meta, expected, 2'd1, 2);

    // Not IPv4: EtherType 0x86dd, default next 0, accept after one step
    data = example_packet(8'h45);
    put_bytes(data, 12, '{8'h86, 8'hdd});
    meta = meta_word(1, 5, 1'b0, 60, 32'h0000_0003);
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h86, 8'hdd});
    expect_parse("EtherType default accept", model, data, meta, expected, 2'd0, 1);

    // Packet length 34 ends at the UDP header: step 2 next offset 34 >= 34, kind 1
    data = example_packet(8'h45);
    meta = meta_word(1, 5, 1'b0, 34, 32'h0000_0004);
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00,
                              8'h0a, 8'h00, 8'h00, 8'h01, 8'h0a, 8'h00, 8'h00, 8'h02});
    expect_parse("next offset at end", model, data, meta, expected, 2'd1, 2);

    // Packet length 30: the IPv4 destination (bytes 30-33) reads zero, parse ends at step 2
    data = example_packet(8'h45);
    meta = meta_word(1, 5, 1'b0, 30, 32'h0000_0005);
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00,
                              8'h0a, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_parse("short packet", model, data, meta, expected, 2'd1, 2);

    // Packet length 20: protocol byte 23 reads zero, no arm, default next 0, kind 0
    data = example_packet(8'h45);
    meta = meta_word(1, 5, 1'b0, 20, 32'h0000_0006);
    expected = vector_bytes('{8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h08, 8'h00});
    expect_parse("protocol past end", model, data, meta, expected, 2'd0, 2);

    // Tenant with all-zero entries: one step, all-zero vector, kind 0
    meta = meta_word(2, 6, 1'b0, 100, 32'h0000_0007);
    expect_parse("all-zero tenant", model, data, meta, '0, 2'd0, 1);

    // Looping program, tenant 7: state 0 -> 1, state 1 -> 1, length 1, extract byte 0 to byte 0
    value = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b0, 6'd1, 4'd8,
                             1'b1);
    model.write_tenant_entry(7, 0, value);
    value = transition_entry(16'haa00, 4'd0, 16'h0000, 4'd1, 4'd1, 0, 1'b1, 1'b0, 6'd1, 4'd8,
                             1'b1);
    model.write_tenant_entry(7, 1, value);
    value = extract_entry(extract_field(0, 1, 0), extract_field(1, 1, 1), 16'h0000, 16'h0000);
    model.write_tenant_entry(7, 8, value);
    data = '0;
    for (int i = 0; i < 128; i++) begin
      data[8 * i +: 8] = 8'(i + 16);
    end
    // Step 16 at offset 15: vector bytes 0 and 1 = header bytes 15 and 16 = 0x1f, 0x20
    meta = meta_word(3, 7, 1'b0, 128, 32'h0000_0008);
    expected = vector_bytes('{8'h1f, 8'h20});
    expect_parse("loop 16 steps", model, data, meta, expected, 2'd1, 16);
    // Key 0xaa at byte 15: step 16 accepts, kind 0
    data[8 * 15 +: 8] = 8'haa;
    expected = vector_bytes('{8'haa, 8'h20});
    expect_parse("loop accept at step 16", model, data, meta, expected, 2'd0, 16);
    // Key 0xaa at byte 14: step 15 accepts
    data[8 * 15 +: 8] = 8'h1f;
    data[8 * 14 +: 8] = 8'haa;
    expected = vector_bytes('{8'haa, 8'h1f});
    expect_parse("loop accept at step 15", model, data, meta, expected, 2'd0, 15);
    // Packet length 10: step 10 at offset 9, next offset 10 >= 10, kind 1; byte 10 reads zero
    data[8 * 14 +: 8] = 8'h1e;
    meta = meta_word(3, 7, 1'b0, 10, 32'h0000_0009);
    expected = vector_bytes('{8'h19, 8'h00});
    expect_parse("loop to end", model, data, meta, expected, 2'd1, 10);
    // Packet length 0: every byte reads zero; next offset 1 >= 0 after step 1
    meta = meta_word(3, 7, 1'b0, 0, 32'h0000_000a);
    expect_parse("length 0", model, data, meta, '0, 2'd1, 1);

    // Key select, tenant 8. Entry 0: key byte at window byte 1, arm0 0x0011 next 2,
    // arm1 0x11ff next 3, default 1, length 4, no extracts.
    value = transition_entry(16'h0011, 4'd2, 16'h11ff, 4'd3, 4'd1, 1, 1'b1, 1'b0, 6'd4, 4'd0,
                             1'b0);
    model.write_tenant_entry(8, 0, value);
    // States 1, 2, 3: accept, extract entry 4, 5 or 6 (one marker byte each)
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd0, 4'd4,
                             1'b1);
    model.write_tenant_entry(8, 1, value);
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd0, 4'd5,
                             1'b1);
    model.write_tenant_entry(8, 2, value);
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd0, 4'd6,
                             1'b1);
    model.write_tenant_entry(8, 3, value);
    // Entry 4 copies window byte 0 to vector byte 1, entry 5 to byte 2, entry 6 to byte 3
    model.write_tenant_entry(8, 4, extract_entry(extract_field(0, 1, 1), 16'h0, 16'h0, 16'h0));
    model.write_tenant_entry(8, 5, extract_entry(extract_field(0, 1, 2), 16'h0, 16'h0, 16'h0));
    model.write_tenant_entry(8, 6, extract_entry(extract_field(0, 1, 3), 16'h0, 16'h0, 16'h0));
    model.write_tenant_entry(8, 7, 64'h0);
    data = '0;
    put_bytes(data, 0, '{8'h00, 8'h11, 8'h22, 8'h33, 8'h77});
    meta = meta_word(0, 8, 1'b0, 64, 32'h0000_0010);
    // Key byte 0x11 compares with bits 15:8: arm0 (0x00) no, arm1 (0x11) yes: state 3
    expected = vector_bytes('{8'h00, 8'h00, 8'h00, 8'h77});
    expect_parse("key byte uses bits 15:8", model, data, meta, expected, 2'd0, 2);
    // Key byte 0x00 matches arm0 (bits 15:8 of 0x0011): state 2
    data[8 * 1 +: 8] = 8'h00;
    expected = vector_bytes('{8'h00, 8'h00, 8'h77});
    expect_parse("key byte arm0", model, data, meta, expected, 2'd0, 2);
    // Two-byte key at window bytes 1, 2, big-endian: arm0 0x1234 next 2, arm1 0x3412 next 3
    value = transition_entry(16'h1234, 4'd2, 16'h3412, 4'd3, 4'd1, 1, 1'b0, 1'b0, 6'd4, 4'd0,
                             1'b0);
    model.write_tenant_entry(8, 0, value);
    put_bytes(data, 1, '{8'h12, 8'h34});
    expected = vector_bytes('{8'h00, 8'h00, 8'h77});
    expect_parse("key big-endian", model, data, meta, expected, 2'd0, 2);
    // Both arms equal: arm0 wins
    value = transition_entry(16'h1234, 4'd2, 16'h1234, 4'd3, 4'd1, 1, 1'b0, 1'b0, 6'd4, 4'd0,
                             1'b0);
    model.write_tenant_entry(8, 0, value);
    expect_parse("arm0 before arm1", model, data, meta, expected, 2'd0, 2);
    // Neither: default state 1
    put_bytes(data, 1, '{8'h12, 8'h35});
    expected = vector_bytes('{8'h00, 8'h77});
    expect_parse("default next", model, data, meta, expected, 2'd0, 2);
    // Key at window byte 31: second byte is window byte 32, zero although header byte 32 is not
    value = transition_entry(16'h5600, 4'd2, 16'h5657, 4'd3, 4'd1, 31, 1'b0, 1'b0, 6'd4, 4'd0,
                             1'b0);
    model.write_tenant_entry(8, 0, value);
    put_bytes(data, 31, '{8'h56, 8'h57});
    expected = vector_bytes('{8'h00, 8'h00, 8'h77});
    expect_parse("key byte 32 reads zero", model, data, meta, expected, 2'd0, 2);

    // Length field, tenant 9. Entry 0: length from window byte 3, high or low nibble, next 1.
    // Entry 1: accept, extract window byte 0 to vector byte 0 (entry 8).
    data = '0;
    for (int i = 0; i < 128; i++) begin
      data[8 * i +: 8] = 8'(8'h80 + i);
    end
    data[8 * 3 +: 8] = 8'h5a;
    model.write_tenant_entry(9, 8, extract_entry(extract_field(0, 1, 0), 16'h0, 16'h0, 16'h0));
    model.write_tenant_entry(9, 9, 64'h0);
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd0, 4'd8,
                             1'b1);
    model.write_tenant_entry(9, 1, value);
    meta = meta_word(4, 9, 1'b0, 128, 32'h0000_0020);
    // High nibble 5: length 20, next step at byte 20 (0x94)
    value = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b1,
                             length_field(3, 1'b1), 4'd0, 1'b0);
    model.write_tenant_entry(9, 0, value);
    expect_parse("length high nibble", model, data, meta, vector_bytes('{8'h94}), 2'd0, 2);
    // Low nibble 10: length 40, next step at byte 40 (0xa8)
    value = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b1,
                             length_field(3, 1'b0), 4'd0, 1'b0);
    model.write_tenant_entry(9, 0, value);
    expect_parse("length low nibble", model, data, meta, vector_bytes('{8'ha8}), 2'd0, 2);
    // Fixed length 63: next step at byte 63 (0xbf)
    value = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b0, 6'd63, 4'd0,
                             1'b0);
    model.write_tenant_entry(9, 0, value);
    expect_parse("length 63", model, data, meta, vector_bytes('{8'hbf}), 2'd0, 2);
    // Packet length 63: next offset 63 >= 63, kind 1 after step 1, no extracts in step 1
    meta = meta_word(4, 9, 1'b0, 63, 32'h0000_0021);
    expect_parse("length to end", model, data, meta, '0, 2'd1, 1);
    // Packet length 300: the end is byte 128. Step 1 length 63, step 2 length 63 reaches 126,
    // step 3 reaches 189 >= 128.
    value = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b0, 6'd63, 4'd8,
                             1'b1);
    model.write_tenant_entry(9, 0, value);
    value = transition_entry(16'h0000, 4'd2, 16'h0000, 4'd2, 4'd2, 0, 1'b0, 1'b0, 6'd63, 4'd8,
                             1'b1);
    model.write_tenant_entry(9, 1, value);
    value = transition_entry(16'h0000, 4'd3, 16'h0000, 4'd3, 4'd3, 0, 1'b0, 1'b0, 6'd63, 4'd8,
                             1'b1);
    model.write_tenant_entry(9, 2, value);
    meta = meta_word(4, 9, 1'b0, 300, 32'h0000_0022);
    // Step 3 at offset 126: window byte 0 is header byte 126 (0xfe)
    expect_parse("end at byte 128", model, data, meta, vector_bytes('{8'hfe}), 2'd1, 3);
    // Same with packet length 126: step 2 reaches 126 >= 126
    meta = meta_word(4, 9, 1'b0, 126, 32'h0000_0023);
    expect_parse("end at length 126", model, data, meta, vector_bytes('{8'hbf}), 2'd1, 2);

    // Fields, tenant 10: one step, accept, extract entry 12 (and 13 for E above 4)
    data = '0;
    for (int i = 0; i < 128; i++) begin
      data[8 * i +: 8] = 8'(i);
    end
    meta = meta_word(5, 10, 1'b0, 128, 32'h0000_0030);
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd12,
                             1'b1);
    model.write_tenant_entry(10, 0, value);
    model.write_tenant_entry(10, 13, 64'h0);
    // Overwrite order: f0 bytes 0-3 to 0-3, f1 bytes 8-9 to 2-3, f2 byte 16 to 3, f3 none
    value = extract_entry(extract_field(0, 3, 0), extract_field(8, 2, 2), extract_field(16, 1, 3),
                          extract_field(20, 0, 0));
    model.write_tenant_entry(10, 12, value);
    expect_parse("field order", model, data, meta, vector_bytes('{8'h00, 8'h01, 8'h08, 8'h10}),
                 2'd0, 1);
    // Later field first: f0 byte 16 to 3, then f1 bytes 8-9 to 2-3, then f2 bytes 0-3 to 0-3
    value = extract_entry(extract_field(16, 1, 3), extract_field(8, 2, 2), extract_field(0, 3, 0),
                          16'h0000);
    model.write_tenant_entry(10, 12, value);
    expect_parse("field order reversed", model, data, meta,
                 vector_bytes('{8'h00, 8'h01, 8'h02, 8'h03}), 2'd0, 1);
    // dst past 47: bytes 46, 47 kept, 48 and 49 dropped; dst 63 dropped; no wrap to byte 0
    value = extract_entry(extract_field(4, 3, 46), extract_field(9, 3, 63), extract_field(1, 2, 47),
                          16'h0000);
    model.write_tenant_entry(10, 12, value);
    expected = '0;
    expected[8 * 46 +: 8] = 8'h04;
    expected[8 * 47 +: 8] = 8'h01;
    expect_parse("dst past 47", model, data, meta, expected, 2'd0, 1);
    // src + size past window byte 31: window bytes 32, 33 read zero (header bytes 32, 33 are not)
    value = extract_entry(extract_field(30, 3, 0), extract_field(31, 2, 4), extract_field(29, 1, 6),
                          16'h0000);
    model.write_tenant_entry(10, 12, value);
    expect_parse("src past window", model, data, meta,
                 vector_bytes('{8'h1e, 8'h1f, 8'h00, 8'h00, 8'h1f, 8'h00, 8'h1d}), 2'd0, 1);
    // Same at offset 8 in a 40-byte packet: window bytes 30, 31 are header bytes 38, 39
    value = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b0, 6'd8, 4'd0,
                             1'b0);
    model.write_tenant_entry(10, 0, value);
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd12,
                             1'b1);
    model.write_tenant_entry(10, 1, value);
    meta = meta_word(5, 10, 1'b0, 40, 32'h0000_0031);
    expect_parse("src past window, offset 8", model, data, meta,
                 vector_bytes('{8'h26, 8'h27, 8'h00, 8'h00, 8'h27, 8'h00, 8'h25}), 2'd0, 2);
    // Header ends at byte 38: window bytes 30, 31 read zero
    meta = meta_word(5, 10, 1'b0, 38, 32'h0000_0032);
    expect_parse("src past end, offset 8", model, data, meta,
                 vector_bytes('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h25}), 2'd0, 2);
    // extract_en 0: no field applies
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd12,
                             1'b0);
    model.write_tenant_entry(10, 0, value);
    meta = meta_word(5, 10, 1'b0, 128, 32'h0000_0033);
    expect_parse("extract_en 0", model, data, meta, '0, 2'd0, 1);

    // EXTRACTS fields 4 to E-1 from entry (index + 1) mod 16, tenant 11.
    // Entry 0: accept, extract index 15; its arm keys are read as fields by entry 15's step.
    // arm0_key = field (src 20, size 1, dst 40) = 0x1434; arm1_key = field (src 21, 1, 41) = 0x14b5
    value = transition_entry(16'h1434, 4'd0, 16'h14b5, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd15,
                             1'b1);
    model.write_tenant_entry(11, 0, value);
    // Entry 15: four fields, byte k + 1 to vector byte k
    value = extract_entry(extract_field(1, 1, 0), extract_field(2, 1, 1), extract_field(3, 1, 2),
                          extract_field(4, 1, 3));
    model.write_tenant_entry(11, 15, value);
    meta = meta_word(6, 11, 1'b0, 128, 32'h0000_0040);
    expected = '0;
    expected[7:0] = 8'h01;
    expected[15:8] = 8'h02;
    model.extracts = 2;
    expect_parse("EXTRACTS 2", model, data, meta, expected, 2'd0, 1);
    expected[23:16] = 8'h03;
    model.extracts = 3;
    expect_parse("EXTRACTS 3", model, data, meta, expected, 2'd0, 1);
    expected[31:24] = 8'h04;
    model.extracts = 4;
    expect_parse("EXTRACTS 4", model, data, meta, expected, 2'd0, 1);
    expected[8 * 40 +: 8] = 8'h14;
    model.extracts = 5;
    expect_parse("EXTRACTS 5 wraps to entry 0", model, data, meta, expected, 2'd0, 1);
    expected[8 * 41 +: 8] = 8'h15;
    model.extracts = 6;
    expect_parse("EXTRACTS 6 wraps to entry 0", model, data, meta, expected, 2'd0, 1);
    // Field 4 overwrites fields 0 to 3: entry 6's field 0 lands on vector byte 0
    value = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8, 4'd5,
                             1'b1);
    model.write_tenant_entry(11, 0, value);
    model.write_tenant_entry(11, 5, extract_entry(extract_field(1, 1, 0), 16'h0, 16'h0, 16'h0));
    model.write_tenant_entry(11, 6, extract_entry(extract_field(9, 1, 0), extract_field(10, 1, 1),
                                                  16'h0, 16'h0));
    model.extracts = 4;
    expect_parse("EXTRACTS 4 next entry unused", model, data, meta, vector_bytes('{8'h01}), 2'd0,
                 1);
    model.extracts = 5;
    expect_parse("EXTRACTS 5 overwrite", model, data, meta, vector_bytes('{8'h09}), 2'd0, 1);
    model.extracts = 6;
    expect_parse("EXTRACTS 6 overwrite", model, data, meta, vector_bytes('{8'h09, 8'h0a}), 2'd0,
                 1);
    model.extracts = 4;

    // Configuration packets: write, then read of the same entry, then no operation
    meta = meta_word(7, 12, 1'b1, 64, 32'h0000_0050);
    model.apply_packet(cfg_write_packet(1, 77, 64'hfeed_0123_4567_89ab), meta, has_output, vector,
                       kind);
    expect_value("write gives no output", 64'(has_output), 64'(0));
    expect_value("write stored", 64'(model.entries[1][77]), 64'(64'hfeed_0123_4567_89ab));
    model.apply_packet(cfg_read_packet(1, 77, 3), meta, has_output, vector, kind);
    expect_value("read output", 64'(has_output), 64'(1));
    expect_value("read kind", 64'(kind), 64'(2));
    expect_value("read data", vector[63:0], 64'(64'hfeed_0123_4567_89ab));
    data = cfg_write_packet(1, 77, 64'h1);
    data[1:0] = 2'd3;
    model.apply_packet(data, meta, has_output, vector, kind);
    expect_value("no operation", 64'(has_output), 64'(0));
    expect_value("no operation keeps entry", 64'(model.read_entry(1, 77)),
                 64'(64'hfeed_0123_4567_89ab));

    if (failures == 0) begin
      $display("model_selftest: %0d checks", checks);
      $display("MODEL PASS");
    end else begin
      $display("model_selftest: %0d of %0d checks failed", failures, checks);
      $display("MODEL FAIL");
      $fatal(1, "model self-check failed");
    end
    $finish;
  end

endmodule
