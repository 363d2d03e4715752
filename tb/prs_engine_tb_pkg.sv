// Traffic and table sources of the partition bench: random numbers, tenant programs and packets.
//
// A class, so that Verilator builds each function once instead of inlining it at every call.

package prs_engine_tb_pkg;

  import prs_model_pkg::*;

  class traffic_source;

    bit [63:0] random_state;

    function new(int seed);
      bit [63:0] seed_bits;
      seed_bits = 64'(seed);
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ (seed_bits * 64'h0000_0001_0000_01b3);
      if (random_state == 64'd0) begin
        random_state = 64'd1;
      end
      for (int i = 0; i < 4; i++) begin
        void'(random64());
      end
    endfunction

    function bit [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    // Uniform in low..high
    function int random_range(int low, int high);
      bit [63:0] value;
      value = random64();
      return low + int'(value % 64'(longint'(high) - longint'(low) + 1));
    endfunction

    // 1 with the given percentage
    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function bit [255:0] random256();
      return {random64(), random64(), random64(), random64()};
    endfunction


    // Tenant programs

    // Ethernet, IPv4, UDP: the specification's example
    function void program_example(output bit [63:0] entries [16]);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
      entries[0] = transition_entry(16'h0800, 4'd1, 16'h0000, 4'd0, 4'd0, 12, 1'b0, 1'b0, 6'd14,
                                    4'd2, 1'b1);
      entries[1] = transition_entry(16'h1100, 4'd4, 16'h0000, 4'd0, 4'd0, 9, 1'b1, 1'b1,
                                    length_field(0, 1'b0), 4'd3, 1'b1);
      entries[4] = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8,
                                    4'd6, 1'b1);
      entries[2] = extract_entry(extract_field(0, 3, 0), extract_field(4, 2, 4),
                                 extract_field(12, 2, 6), 16'h0000);
      entries[3] = extract_entry(extract_field(12, 3, 8), extract_field(16, 3, 12), 16'h0000,
                                 16'h0000);
      entries[6] = extract_entry(extract_field(0, 2, 16), extract_field(2, 2, 18), 16'h0000,
                                 16'h0000);
    endfunction

    // Chain of up to 8 steps of 4 bytes: state s goes to s+1 unless window byte 0 is 0xff.
    // Entries 0-7 transitions, 8-15 extracts (entry 8+s in the same bank as entry s).
    function void program_chain(output bit [63:0] entries [16]);
      for (int s = 0; s < 8; s++) begin
        bit [3:0] next;
        next = (s == 7) ? 4'd0 : 4'(s + 1);
        entries[s] = transition_entry(16'hff00, 4'd0, 16'hfe00, 4'd0, next, 0, 1'b1, 1'b0, 6'd4,
                                      4'(8 + s), 1'b1);
        entries[8 + s] = extract_entry(extract_field(1, 3, 4 * s), extract_field(5, 1, 32 + s),
                                       extract_field(6, 2, 40 + 2 * (s % 4)),
                                       extract_field(0, 1, 47));
      end
    endfunction

    // Loop in bank 0: states 0 and 4, one byte per step, accept when window byte 0 is 0xaa;
    // 16 steps otherwise. Extracts from entry 8 (bank 0) and, above four fields, entry 9.
    function void program_loop(output bit [63:0] entries [16]);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
      entries[0] = transition_entry(16'haa00, 4'd0, 16'h5500, 4'd4, 4'd4, 0, 1'b1, 1'b0, 6'd1,
                                    4'd8, 1'b1);
      entries[4] = transition_entry(16'haa00, 4'd0, 16'h5500, 4'd4, 4'd4, 0, 1'b1, 1'b0, 6'd1,
                                    4'd8, 1'b1);
      entries[8] = extract_entry(extract_field(0, 1, 0), extract_field(1, 2, 1),
                                 extract_field(3, 3, 3), extract_field(0, 1, 7));
      entries[9] = extract_entry(extract_field(7, 1, 8), extract_field(8, 2, 9), 16'h0000,
                                 16'h0000);
    endfunction

    // Loop of 16 steps away from the banks of state 0 and entry 2: state 0, then state 5 (bank 1)
    // repeating, one byte per step, extracts from entry 6 (bank 2) and entry 7 (bank 3);
    // accepts when window byte 0 is 0xaa
    function void program_long(output bit [63:0] entries [16]);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
      entries[0] = transition_entry(16'haa00, 4'd0, 16'h5500, 4'd5, 4'd5, 0, 1'b1, 1'b0, 6'd1,
                                    4'd6, 1'b1);
      entries[5] = transition_entry(16'haa00, 4'd0, 16'h5500, 4'd5, 4'd5, 0, 1'b1, 1'b0, 6'd1,
                                    4'd6, 1'b1);
      entries[6] = extract_entry(extract_field(0, 1, 0), extract_field(1, 3, 1),
                                 extract_field(5, 2, 5), extract_field(0, 1, 20));
      entries[7] = extract_entry(extract_field(9, 1, 21), extract_field(10, 2, 22), 16'h0000,
                                 16'h0000);
    endfunction

    // One step, accept, extract entry 2
    function void program_short(output bit [63:0] entries [16]);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
      entries[0] = transition_entry(16'h0000, 4'd0, 16'h0000, 4'd0, 4'd0, 0, 1'b0, 1'b0, 6'd8,
                                    4'd2, 1'b1);
      entries[2] = extract_entry(extract_field(0, 3, 0), extract_field(4, 3, 4),
                                 extract_field(8, 3, 8), extract_field(12, 3, 12));
    endfunction

    // Steps of 63 bytes (the end of a long packet is byte 128), then a length field step
    function void program_jump(output bit [63:0] entries [16]);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
      entries[0] = transition_entry(16'h0000, 4'd1, 16'h0000, 4'd1, 4'd1, 0, 1'b0, 1'b0, 6'd63,
                                    4'd5, 1'b1);
      entries[1] = transition_entry(16'h0000, 4'd2, 16'h0000, 4'd2, 4'd2, 0, 1'b0, 1'b1,
                                    length_field(31, 1'b1), 4'd5, 1'b1);
      entries[2] = transition_entry(16'h0000, 4'd3, 16'h0000, 4'd3, 4'd3, 30, 1'b0, 1'b1,
                                    length_field(2, 1'b0), 4'd6, 1'b1);
      entries[3] = transition_entry(16'h0000, 4'd2, 16'h0000, 4'd2, 4'd2, 31, 1'b0, 1'b0, 6'd63,
                                    4'd6, 1'b1);
      entries[5] = extract_entry(extract_field(0, 3, 0), extract_field(30, 3, 4),
                                 extract_field(31, 2, 46), extract_field(29, 3, 44));
      entries[6] = extract_entry(extract_field(0, 3, 8), extract_field(28, 3, 12), 16'h0000,
                                 16'h0000);
    endfunction

    // Six steps of 4 bytes (states 0 to 5, extract entries 8 to 13). In step k the fields overlap
    // on vector bytes first_byte+4k to first_byte+4k+3: fields 0 and 1 on all four (window bytes
    // 0-3, then 2-5), fields 2 and 3 (builds with more than two) on bytes 1-2 and 3. A later field
    // overwrites an earlier one, so each byte shows the last field that covers it.
    function void program_overlap(output bit [63:0] entries [16], input int first_byte);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
      for (int k = 0; k < 6; k++) begin
        bit [3:0] next;
        next = (k == 5) ? 4'd0 : 4'(k + 1);
        entries[k] = transition_entry(16'h0000, next, 16'h0000, next, next, 0, 1'b0, 1'b0, 6'd4,
                                      4'(8 + k), 1'b1);
        entries[8 + k] = extract_entry(extract_field(0, 3, first_byte + 4 * k),
                                       extract_field(2, 3, first_byte + 4 * k),
                                       extract_field(5, 2, first_byte + 4 * k + 1),
                                       extract_field(9, 1, first_byte + 4 * k + 3));
      end
    endfunction

    // Eight steps of 4 bytes (states 0 to 7, extract entries 8 to 15) with one-byte fields. In step s,
    // field 0 copies window byte s to vector byte first_byte+s and field 1 copies window byte 8+s to
    // vector byte first_byte+8+s (mod 48); fields 2 and 3 are empty. No other field of the header
    // covers these 16 bytes, so each shows the byte of its own field.
    function void program_bytes(output bit [63:0] entries [16], input int first_byte);
      for (int s = 0; s < 8; s++) begin
        bit [3:0] next;
        next = (s == 7) ? 4'd0 : 4'(s + 1);
        entries[s] = transition_entry(16'h0000, next, 16'h0000, next, next, 0, 1'b0, 1'b0, 6'd4,
                                      4'(8 + s), 1'b1);
        entries[8 + s] = extract_entry(extract_field(s, 1, first_byte + s),
                                       extract_field(8 + s, 1, (first_byte + 8 + s) % 48),
                                       16'h0000, 16'h0000);
      end
    endfunction

    function void program_zero(output bit [63:0] entries [16]);
      foreach (entries[e]) begin
        entries[e] = 64'd0;
      end
    endfunction

    // Bytes that keys and data share, so random keys match
    function bit [7:0] random_byte();
      bit [7:0] alphabet [8];
      alphabet = '{8'h00, 8'h01, 8'h08, 8'h11, 8'h45, 8'h80, 8'haa, 8'hff};
      if (chance(50)) begin
        return alphabet[random_range(0, 7)];
      end
      return 8'(random64());
    endfunction

    function bit [63:0] random_transition();
      bit [5:0] length;
      bit mode;
      mode = chance(30);
      if (mode) begin
        length = 6'(random64());
      end else if (chance(80)) begin
        length = 6'(random_range(0, 20));
      end else begin
        length = 6'(random_range(0, 63));
      end
      return transition_entry({random_byte(), random_byte()}, 4'(random_range(0, 15)),
                              {random_byte(), random_byte()}, 4'(random_range(0, 15)),
                              chance(15) ? 4'd0 : 4'(random_range(1, 15)), random_range(0, 31),
                              chance(50), mode, length, 4'(random_range(0, 15)), chance(85));
    endfunction

    // Fields with random reserved bits (ignored)
    function bit [63:0] random_extract();
      bit [15:0] fields [4];
      for (int f = 0; f < 4; f++) begin
        fields[f] = extract_field(random_range(0, 31), random_range(0, 3),
                                  chance(85) ? random_range(0, 47) : random_range(0, 63));
        fields[f][15:13] = 3'(random64());
      end
      // Bits 63:62 stay 0: the entry may also serve as a transition entry
      fields[3][15:14] = 2'd0;
      return {fields[3], fields[2], fields[1], fields[0]};
    endfunction

    function void program_random(output bit [63:0] entries [16]);
      for (int e = 0; e < 16; e++) begin
        entries[e] = chance(60) ? random_transition() : random_extract();
      end
    endfunction

    // Packets

    // Random bytes, with bytes past the end random too
    function bit [1023:0] random_packet();
      bit [1023:0] data;
      for (int i = 0; i < 128; i++) begin
        data[8 * i +: 8] = random_byte();
      end
      return data;
    endfunction

    // Random bytes, none of them zero: a vector byte that its field fails to write stays zero
    function bit [1023:0] nonzero_packet();
      bit [1023:0] data;
      data = random_packet();
      for (int i = 0; i < 128; i++) begin
        if (data[8 * i +: 8] == 8'h00) begin
          data[8 * i +: 8] = 8'(random_range(1, 255));
        end
      end
      return data;
    endfunction

    function int random_length();
      case (random_range(0, 9))
        0: return random_range(0, 16);
        1, 2: return random_range(17, 127);
        3: return random_range(129, 65535);
        default: return 128;
      endcase
    endfunction

    // Ethernet, IPv4 (version and header length byte), UDP
    function bit [1023:0] example_packet(bit [7:0] version_ihl, bit [7:0] protocol);
      bit [1023:0] data;
      data = random_packet();
      for (int i = 0; i < 12; i++) begin
        data[8 * i +: 8] = 8'(8'h10 + i);
      end
      data[8 * 12 +: 16] = {8'h00, 8'h08};
      data[8 * 14 +: 8] = version_ihl;
      data[8 * 23 +: 8] = protocol;
      return data;
    endfunction

    // Chain packet that accepts at step depth (1 to 8)
    function bit [1023:0] chain_packet(int depth);
      bit [1023:0] data;
      data = random_packet();
      for (int s = 0; s < 8; s++) begin
        if (s == depth - 1) begin
          data[8 * 4 * s +: 8] = 8'hff;
        end else if (data[8 * 4 * s +: 8] >= 8'hfe) begin
          data[8 * 4 * s +: 8] = 8'h01;
        end
      end
      return data;
    endfunction

    // Loop packet that accepts at step depth (1 to 16), or loops to 16 steps when depth is 0
    function bit [1023:0] loop_packet(int depth);
      bit [1023:0] data;
      data = random_packet();
      for (int i = 0; i < 16; i++) begin
        if (i == depth - 1) begin
          data[8 * i +: 8] = 8'haa;
        end else if (data[8 * i +: 8] == 8'haa) begin
          data[8 * i +: 8] = 8'h01;
        end
      end
      return data;
    endfunction

    function bit [63:0] header_meta(int port, int tenant, int length);
      return meta_word(port, tenant, 1'b0, length, 32'(random64()));
    endfunction

    // Reserved metadata bits are returned unchanged
    function bit [63:0] header_meta_reserved(int port, int tenant, int length);
      bit [63:0] meta;
      meta = header_meta(port, tenant, length);
      meta[15:11] = 5'(random64());
      return meta;
    endfunction

    function bit [63:0] read_meta(int port);
      bit [63:0] meta;
      meta = meta_word(port, random_range(0, 63), 1'b1, 16, 32'(random64()));
      meta[15:11] = 5'(random64());
      return meta;
    endfunction

  endclass

endpackage
