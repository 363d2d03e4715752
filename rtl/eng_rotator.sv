// S1 window: 64 source bytes (the word at the offset and the next one) rotated down by the
// offset's low six bits into the 32-byte window, bytes at or past the header's end zeroed.
// The source is the header store or, while the thread holds its landing entry, the landing
// buffer; {odd, even} rotated by offset[5:0] puts the word at the offset in the low half.
// The rotator is three stages of one-hot 4:1 selects (16, 4 and 1 bytes apart) whose
// selects come from registers, so only the data path follows the SRAM output. Each
// eighth of a stage decodes its own copy of the rotate amount.
module eng_rotator
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // S1 sources
  input  logic [BEAT_W-1:0]   store_even,
  input  logic [BEAT_W-1:0]   store_odd,
  input  logic [BEAT_W-1:0]   landing_even,
  input  logic [BEAT_W-1:0]   landing_odd,

  // S1 controls
  input  logic                from_landing,
  input  logic [SELECT_COPIES-1:0][5:0] rotate,
  input  logic [5:0]          valid_bytes,

  // Windows of S2 and S3
  output logic [WINDOW_W-1:0] window_s2,
  output logic [WINDOW_W-1:0] window_s3
);

  localparam int A_BYTES = WINDOW_BYTES + 15;
  localparam int B_BYTES = WINDOW_BYTES + 3;

  logic [2*BEAT_W-1:0] store_source;
  logic [2*BEAT_W-1:0] landing_source;
  logic [6*SELECT_COPIES-1:0] rotate_bits;
  logic [4*SELECT_COPIES-1:0] select_a;
  logic [4*SELECT_COPIES-1:0] select_b;
  logic [4*SELECT_COPIES-1:0] select_c;
  logic [8*A_BYTES-1:0] stage_a;
  logic [8*B_BYTES-1:0] stage_b;
  logic [WINDOW_W-1:0] window;

  assign store_source = {store_odd, store_even};
  assign landing_source = {landing_odd, landing_even};

  // One-hot selects, four a copy; flat vectors, because Icarus takes no
  // variable index into the outer dimension of a packed array
  assign rotate_bits = rotate;

  always_comb begin
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int q = 0; q < 4; q++) begin
        select_a[4 * c + q] = rotate_bits[6 * c + 4 +: 2] == 2'(q);
        select_b[4 * c + q] = rotate_bits[6 * c + 2 +: 2] == 2'(q);
        select_c[4 * c + q] = rotate_bits[6 * c +: 2] == 2'(q);
      end
    end
  end

  // Stage A: steps of 16 bytes
  always_comb begin
    stage_a = '0;
    for (int i = 0; i < A_BYTES; i++) begin
      int c;
      c = i * SELECT_COPIES / A_BYTES;
      for (int q = 0; q < 4; q++) begin
        stage_a[8 * i +: 8] |= (select_a[4 * c + q] && !from_landing)
                               ? store_source[8 * ((i + 16 * q) % 64) +: 8] : 8'h00;
        stage_a[8 * i +: 8] |= (select_a[4 * c + q] && from_landing)
                               ? landing_source[8 * ((i + 16 * q) % 64) +: 8] : 8'h00;
      end
    end
  end

  // Stage B: steps of 4 bytes
  always_comb begin
    stage_b = '0;
    for (int i = 0; i < B_BYTES; i++) begin
      int c;
      c = i * SELECT_COPIES / B_BYTES;
      for (int q = 0; q < 4; q++) begin
        stage_b[8 * i +: 8] |= select_b[4 * c + q] ? stage_a[8 * (i + 4 * q) +: 8] : 8'h00;
      end
    end
  end

  // Stage C: bytes, end mask
  always_comb begin
    window = '0;
    for (int i = 0; i < WINDOW_BYTES; i++) begin
      logic valid;
      int c;
      valid = 6'(i) < valid_bytes && !reset;
      c = i * SELECT_COPIES / WINDOW_BYTES;
      for (int q = 0; q < 4; q++) begin
        window[8 * i +: 8] |= (select_c[4 * c + q] && valid) ? stage_b[8 * (i + q) +: 8] : 8'h00;
      end
    end
  end

  // Window registers
  always_ff @(posedge clk) begin
    window_s2 <= window;
    if (reset) begin
      window_s3 <= '0;
    end else begin
      window_s3 <= window_s2;
    end
  end

endmodule
