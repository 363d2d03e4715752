// Reference model of Omuran-PRS parsing, tables and packet formats (doc/interface.rst).
//
// Written from the interface specification alone. It gives, for one header and the tables, the
// expected vector and kind; for one configuration packet, the table change or the read response.
// Builds with Verilator (--binary --timing); no DPI, no file I/O.

package prs_model_pkg;

  import eng_pkg::EXTRACTS;

  // Sizes
  localparam int HEADER_BYTES = 128;
  localparam int WINDOW_BYTES = 32;
  localparam int VECTOR_BYTES = 48;
  localparam int MAX_STEPS = 16;

  // Kinds
  localparam bit [1:0] KIND_PARSED = 2'd0;
  localparam bit [1:0] KIND_ERROR = 2'd1;
  localparam bit [1:0] KIND_READ = 2'd2;

  // Configuration operations
  localparam bit [1:0] OP_NONE = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ = 2'd2;

  // Entry address: bank of entry e
  function automatic int entry_bank(int entry);
    return entry & 3;
  endfunction

  // Entry address: row of entry e of tenant t
  function automatic int entry_row(int tenant, int entry);
    return ((tenant & 63) << 2) | ((entry >> 2) & 3);
  endfunction

  // Metadata fields
  function automatic int meta_port(bit [63:0] meta);
    return int'(meta[3:0]);
  endfunction

  function automatic int meta_tenant(bit [63:0] meta);
    return int'(meta[9:4]);
  endfunction

  function automatic bit meta_cfg(bit [63:0] meta);
    return meta[10];
  endfunction

  function automatic int meta_length(bit [63:0] meta);
    return int'(meta[31:16]);
  endfunction

  // Header end: the smaller of the packet length and 128
  function automatic int header_end(bit [63:0] meta);
    int length;
    length = meta_length(meta);
    if (length < HEADER_BYTES) begin
      return length;
    end
    return HEADER_BYTES;
  endfunction

  // Header byte, zero at or past the end
  function automatic bit [7:0] header_byte(bit [1023:0] data, int end_byte, int index);
    if (index < 0 || index >= end_byte || index >= HEADER_BYTES) begin
      return 8'h00;
    end
    return data[8 * index +: 8];
  endfunction

  // Builders

  function automatic bit [63:0] transition_entry(bit [15:0] arm0_key, bit [3:0] arm0_next,
                                                 bit [15:0] arm1_key, bit [3:0] arm1_next,
                                                 bit [3:0] default_next, int key_offset,
                                                 bit key_byte, bit length_mode, bit [5:0] length,
                                                 bit [3:0] extract_index, bit extract_en);
    bit [63:0] value;
    bit [4:0] offset_bits;
    offset_bits = key_offset[4:0];
    value = 64'd0;
    value[15:0] = arm0_key;
    value[31:16] = arm1_key;
    value[35:32] = arm0_next;
    value[39:36] = arm1_next;
    value[43:40] = default_next;
    value[48:44] = offset_bits;
    value[49] = key_byte;
    value[50] = length_mode;
    value[56:51] = length;
    value[60:57] = extract_index;
    value[61] = extract_en;
    return value;
  endfunction

  // Length field for length_mode 1: window byte and nibble
  function automatic bit [5:0] length_field(int window_byte, bit high_nibble);
    bit [4:0] byte_bits;
    byte_bits = window_byte[4:0];
    return {high_nibble, byte_bits};
  endfunction

  function automatic bit [15:0] extract_field(int src, int size_code, int dst);
    bit [15:0] value;
    bit [4:0] src_bits;
    bit [1:0] size_bits;
    bit [5:0] dst_bits;
    src_bits = src[4:0];
    size_bits = size_code[1:0];
    dst_bits = dst[5:0];
    value = 16'd0;
    value[4:0] = src_bits;
    value[6:5] = size_bits;
    value[12:7] = dst_bits;
    return value;
  endfunction

  function automatic bit [63:0] extract_entry(bit [15:0] f0, bit [15:0] f1, bit [15:0] f2,
                                              bit [15:0] f3);
    return {f3, f2, f1, f0};
  endfunction

  function automatic bit [63:0] meta_word(int port, int tenant, bit cfg, int length,
                                         bit [31:0] sequence_number);
    bit [63:0] value;
    bit [3:0] port_bits;
    bit [5:0] tenant_bits;
    bit [15:0] length_bits;
    port_bits = port[3:0];
    tenant_bits = tenant[5:0];
    length_bits = length[15:0];
    value = 64'd0;
    value[3:0] = port_bits;
    value[9:4] = tenant_bits;
    value[10] = cfg;
    value[31:16] = length_bits;
    value[63:32] = sequence_number;
    return value;
  endfunction

  function automatic bit [1023:0] cfg_write_packet(int bank, int row, bit [63:0] value);
    bit [1023:0] data;
    bit [1:0] bank_bits;
    bit [7:0] row_bits;
    bank_bits = bank[1:0];
    row_bits = row[7:0];
    data = '0;
    data[1:0] = OP_WRITE;
    data[3:2] = bank_bits;
    data[15:8] = row_bits;
    data[127:64] = value;
    return data;
  endfunction

  function automatic bit [1023:0] cfg_read_packet(int bank, int row, int partition);
    bit [1023:0] data;
    bit [1:0] bank_bits;
    bit [7:0] row_bits;
    bit [2:0] partition_bits;
    bank_bits = bank[1:0];
    row_bits = row[7:0];
    partition_bits = partition[2:0];
    data = '0;
    data[1:0] = OP_READ;
    data[3:2] = bank_bits;
    data[15:8] = row_bits;
    data[18:16] = partition_bits;
    return data;
  endfunction

  // Configuration packet fields
  function automatic bit [1:0] packet_operation(bit [1023:0] data);
    return data[1:0];
  endfunction

  function automatic int packet_bank(bit [1023:0] data);
    return int'(data[3:2]);
  endfunction

  function automatic int packet_row(bit [1023:0] data);
    return int'(data[15:8]);
  endfunction

  function automatic int packet_partition(bit [1023:0] data);
    return int'(data[18:16]);
  endfunction

  function automatic bit [63:0] packet_value(bit [1023:0] data);
    return data[127:64];
  endfunction

  class prs_model;

    bit [63:0] entries [4][256];

    // Fields applied per step; follows the built EXTRACTS, may be set for a test
    int extracts;

    function new();
      extracts = EXTRACTS;
    endfunction

    function void write_entry(int bank, int row, bit [63:0] value);
      entries[bank & 3][row & 255] = value;
    endfunction

    function bit [63:0] read_entry(int bank, int row);
      return entries[bank & 3][row & 255];
    endfunction

    // Entry e of tenant t
    function void write_tenant_entry(int tenant, int entry, bit [63:0] value);
      write_entry(entry_bank(entry), entry_row(tenant, entry), value);
    endfunction

    function bit [63:0] read_tenant_entry(int tenant, int entry);
      return read_entry(entry_bank(entry), entry_row(tenant, entry));
    endfunction

    // Parse one header; steps = number of steps taken (1..16)
    function void parse(input bit [1023:0] data, input bit [63:0] meta,
                        output bit [383:0] vector, output bit [1:0] kind, output int steps);
      int tenant;
      int end_byte;
      int state;
      int offset;
      int step;
      bit done;
      bit [7:0] window [WINDOW_BYTES + 8];
      bit [63:0] transition;
      bit [15:0] arm0_key;
      bit [15:0] arm1_key;
      bit [15:0] key;
      bit arm0_match;
      bit arm1_match;
      int key_offset;
      int next_state;
      int length;
      int length_byte;
      bit [7:0] length_value;
      int next_offset;
      int extract_index;
      bit [15:0] fields [8];
      int field_count;

      tenant = meta_tenant(meta);
      end_byte = header_end(meta);
      state = 0;
      offset = 0;
      vector = '0;
      kind = KIND_PARSED;
      steps = 0;
      done = 1'b0;

      for (step = 1; step <= MAX_STEPS && !done; step++) begin
        steps = step;
        transition = read_tenant_entry(tenant, state);

        // Window: 32 bytes from the offset, zero at or past the end; bytes 32 and above zero
        for (int i = 0; i < WINDOW_BYTES + 8; i++) begin
          if (i < WINDOW_BYTES) begin
            window[i] = header_byte(data, end_byte, offset + i);
          end else begin
            window[i] = 8'h00;
          end
        end

        // Key and next state
        arm0_key = transition[15:0];
        arm1_key = transition[31:16];
        key_offset = int'(transition[48:44]);
        if (transition[49]) begin
          arm0_match = (window[key_offset] == arm0_key[15:8]);
          arm1_match = (window[key_offset] == arm1_key[15:8]);
        end else begin
          key = {window[key_offset], window[key_offset + 1]};
          arm0_match = (key == arm0_key);
          arm1_match = (key == arm1_key);
        end
        if (arm0_match) begin
          next_state = int'(transition[35:32]);
        end else if (arm1_match) begin
          next_state = int'(transition[39:36]);
        end else begin
          next_state = int'(transition[43:40]);
        end

        // Length and next offset
        if (transition[50]) begin
          length_byte = int'(transition[55:51]);
          length_value = window[length_byte];
          if (transition[56]) begin
            length = int'(length_value[7:4]) * 4;
          end else begin
            length = int'(length_value[3:0]) * 4;
          end
        end else begin
          length = int'(transition[56:51]);
        end
        next_offset = offset + length;

        // Extracts: fields 0 to 3 of entry extract_index, then fields 0 to E-5 of the next entry
        if (transition[61]) begin
          extract_index = int'(transition[60:57]);
          field_count = 0;
          for (int f = 0; f < extracts; f++) begin
            bit [63:0] source_entry;
            if (f < 4) begin
              source_entry = read_tenant_entry(tenant, extract_index);
              fields[f] = source_entry[16 * f +: 16];
            end else begin
              source_entry = read_tenant_entry(tenant, (extract_index + 1) % 16);
              fields[f] = source_entry[16 * (f - 4) +: 16];
            end
            field_count++;
          end
          for (int f = 0; f < field_count; f++) begin
            int src;
            int size;
            int dst;
            src = int'(fields[f][4:0]);
            dst = int'(fields[f][12:7]);
            case (fields[f][6:5])
              2'd1: size = 1;
              2'd2: size = 2;
              2'd3: size = 4;
              default: size = 0;
            endcase
            for (int b = 0; b < size; b++) begin
              if (dst + b < VECTOR_BYTES) begin
                vector[8 * (dst + b) +: 8] = window[src + b];
              end
            end
          end
        end

        // End of parse
        if (next_state == 0) begin
          kind = KIND_PARSED;
          done = 1'b1;
        end else if (next_offset >= end_byte || step == MAX_STEPS) begin
          kind = KIND_ERROR;
          done = 1'b1;
        end else begin
          state = next_state;
          offset = next_offset;
        end
      end
    endfunction

    // One packet as the pool treats it: a header gives a vector; a write changes the tables and
    // gives nothing; a read gives a response of kind 2; no operation gives nothing.
    function void apply_packet(input bit [1023:0] data, input bit [63:0] meta,
                               output bit has_output, output bit [383:0] vector,
                               output bit [1:0] kind);
      int steps;
      vector = '0;
      kind = KIND_PARSED;
      has_output = 1'b0;
      if (!meta_cfg(meta)) begin
        parse(data, meta, vector, kind, steps);
        has_output = 1'b1;
      end else begin
        case (packet_operation(data))
          OP_WRITE: begin
            write_entry(packet_bank(data), packet_row(data), packet_value(data));
          end
          OP_READ: begin
            vector[63:0] = read_entry(packet_bank(data), packet_row(data));
            kind = KIND_READ;
            has_output = 1'b1;
          end
          default: begin
          end
        endcase
      end
    endfunction

  endclass

endpackage
