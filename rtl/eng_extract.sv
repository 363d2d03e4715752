// One field extract. X1 (S3): the field's four bytes are selected from the window by a byte
// rotator (one-hot stages of 8, 2 and 1 bytes) and registered with the field's size and
// destination. X2 (next cycle): the bytes are turned to the byte lanes of their destination
// (vector byte b lies in lane b mod 4) and the vector bytes the field covers are decoded;
// eng_place merges the fields.
module eng_extract
  import eng_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // X1
  input  logic [WINDOW_W-1:0]  window,
  input  logic [FIELD_W-1:0]   field,
  input  logic                 enable,

  // X2
  output logic [VEC_BYTES-1:0] hit,
  output logic [31:0]          lanes
);

  logic [WINDOW_W+23:0]  window_ext;
  logic [4:0]            src;
  logic [1:0]            size;
  logic [5:0]            dst;
  logic [87:0]           stage_a;
  logic [39:0]           stage_b;
  logic [31:0]           selected;

  logic [31:0]           data;
  logic [1:0]            size_q;
  logic [5:0]            dst_q;
  logic [VEC_BYTES+2:0]  start;

  assign src = field[FIELD_SRC_LSB +: 5];
  assign size = enable ? field[FIELD_SIZE_LSB +: 2] : 2'd0;
  assign dst = field[FIELD_DST_LSB +: 6];

  // X1 select, zero past byte 31
  assign window_ext = {24'h000000, window};

  always_comb begin
    stage_a = '0;
    for (int i = 0; i < 11; i++) begin
      for (int q = 0; q < 4; q++) begin
        stage_a[8 * i +: 8] |= (src[4:3] == 2'(q)) ? window_ext[8 * (i + 8 * q) +: 8] : 8'h00;
      end
    end
    stage_b = '0;
    for (int i = 0; i < 5; i++) begin
      for (int q = 0; q < 4; q++) begin
        stage_b[8 * i +: 8] |= (src[2:1] == 2'(q)) ? stage_a[8 * (i + 2 * q) +: 8] : 8'h00;
      end
    end
    selected = src[0] ? stage_b[39:8] : stage_b[31:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      data <= '0;
      size_q <= '0;
      dst_q <= '0;
    end else begin
      data <= selected;
      size_q <= size;
      dst_q <= dst;
    end
  end

  // X2: byte k to lane (dst + k) mod 4
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] k;
      k = 2'(j) - dst_q[1:0];
      lanes[8 * j +: 8] = data[8 * k +: 8];
    end
  end

  // X2 covered vector bytes
  always_comb begin
    start = '0;
    for (int b = 0; b < VEC_BYTES; b++) begin
      start[b + 3] = dst_q == 6'(b);
    end
  end

  // Vector byte b is byte k of the field when it starts at b - k
  always_comb begin
    for (int b = 0; b < VEC_BYTES; b++) begin
      hit[b] = (start[b + 3] && size_q != 2'd0)
            || (start[b + 2] && size_q[1])
            || ((start[b + 1] || start[b]) && size_q == 2'd3);
    end
  end

endmodule
