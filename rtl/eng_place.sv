// X2 placement: the fields' bytes merged over the vector of the thread in its S0 slot.
// Each vector byte takes the last field that covers it, or keeps its old value; the result
// is the write bus of all four thread contexts, zero in reset and on binding.
module eng_place
  import eng_pkg::*;
(
  input  logic                 reset,
  input  logic                 clear,
  input  logic [1:0]           thread,
  input  logic [VEC_W-1:0]     thread_vector [THREADS],
  input  logic [VEC_BYTES-1:0] field_hit     [EXTRACTS],
  input  logic [31:0]          field_lanes   [EXTRACTS],
  output logic [VEC_W-1:0]     vector_bus
);

  logic [VEC_W-1:0]     base;
  logic [VEC_W-1:0]     fields;
  logic [VEC_BYTES-1:0] covered;

  // Old vector of the thread
  always_comb begin
    base = '0;
    for (int t = 0; t < THREADS; t++) begin
      base |= (thread == 2'(t)) ? thread_vector[t] : '0;
    end
  end

  // Last covering field
  always_comb begin
    fields = '0;
    for (int b = 0; b < VEC_BYTES; b++) begin
      logic later;
      later = 1'b0;
      for (int f = EXTRACTS - 1; f >= 0; f--) begin
        if (field_hit[f][b] && !later) begin
          fields[8 * b +: 8] = field_lanes[f][8 * (b % 4) +: 8];
        end
        later = later || field_hit[f][b];
      end
      covered[b] = later;
    end
  end

  // Write bus
  always_comb begin
    for (int b = 0; b < VEC_BYTES; b++) begin
      if (reset || clear) begin
        vector_bus[8 * b +: 8] = '0;
      end else if (covered[b]) begin
        vector_bus[8 * b +: 8] = fields[8 * b +: 8];
      end else begin
        vector_bus[8 * b +: 8] = base[8 * b +: 8];
      end
    end
  end

endmodule
