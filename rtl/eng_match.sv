// S2 match: the transition entry register and the step's decisions.
// The key is compared with both arms for the next state; the length, fixed or a nibble
// of the window times four, gives the next offset; the parse ends on accept, on an offset
// at or past the end, or after the last allowed step.
module eng_match
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // S1 transition entry
  input  logic [ENTRY_W-1:0]  transition_data,

  // S2: window and thread context
  input  logic [WINDOW_W-1:0] window,
  input  logic [OFFSET_W-1:0] offset,
  input  logic [END_W-1:0]    header_end,
  input  logic [COUNT_W-1:0]  count,

  // S2 results
  output logic [STATE_W-1:0]  next_state,
  output logic [OFFSET_W-1:0] next_offset,
  output logic                parse_end,
  output logic                parse_error,
  output logic                extract_en,
  output logic [3:0]          extract_index
);

  logic [ENTRY_W-1:0]  entry;
  logic [WINDOW_W+7:0] window_ext;
  logic [4:0]          key_offset;
  logic [15:0]         key;
  logic                arm0_hit;
  logic                arm1_hit;
  logic [7:0]          length_byte;
  logic [3:0]          nibble;
  logic [5:0]          length;
  logic [END_W-1:0]    offset_sum;

  // Transition entry register
  always_ff @(posedge clk) begin
    if (reset) begin
      entry <= '0;
    end else begin
      entry <= transition_data;
    end
  end

  // Key, byte 32 zero
  assign window_ext = {8'h00, window};
  assign key_offset = entry[KEY_OFFSET_LSB +: 5];
  assign key = {window_ext[8 * key_offset +: 8], window_ext[8 * key_offset + 8 +: 8]};

  // Arms
  always_comb begin
    if (entry[KEY_BYTE_BIT]) begin
      arm0_hit = key[15:8] == entry[ARM0_KEY_LSB + 8 +: 8];
      arm1_hit = key[15:8] == entry[ARM1_KEY_LSB + 8 +: 8];
    end else begin
      arm0_hit = key == entry[ARM0_KEY_LSB +: 16];
      arm1_hit = key == entry[ARM1_KEY_LSB +: 16];
    end
  end

  always_comb begin
    if (arm0_hit) begin
      next_state = entry[ARM0_NEXT_LSB +: STATE_W];
    end else if (arm1_hit) begin
      next_state = entry[ARM1_NEXT_LSB +: STATE_W];
    end else begin
      next_state = entry[DEFAULT_NEXT_LSB +: STATE_W];
    end
  end

  // Length and next offset
  assign length_byte = window[8 * entry[LENGTH_LSB +: 5] +: 8];
  assign nibble = entry[LENGTH_LSB + 5] ? length_byte[7:4] : length_byte[3:0];
  assign length = entry[LENGTH_MODE_BIT] ? {nibble, 2'b00} : entry[LENGTH_LSB +: 6];
  assign offset_sum = END_W'(offset) + END_W'(length);
  assign next_offset = offset_sum[OFFSET_W-1:0];

  // End of parse
  assign parse_error = next_state != '0;
  assign parse_end = !parse_error
                  || offset_sum >= header_end
                  || count == COUNT_W'(STEP_LIMIT - 1);

  // Extract entry of this step
  assign extract_en = entry[EXTRACT_EN_BIT];
  assign extract_index = entry[EXTRACT_INDEX_LSB +: 4];

endmodule
