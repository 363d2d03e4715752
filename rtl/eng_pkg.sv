// Parameters and entry layouts of the engine partition
package eng_pkg;

  // Build options (EXTRACTS 2 to 6)
  parameter int EXTRACTS = 2;
  parameter int STEP_LIMIT = 16;

  // Widths
  parameter int TAG_W = 6;
  parameter int META_W = 64;
  parameter int VEC_W = 384;
  parameter int VEC_BYTES = VEC_W / 8;
  parameter int BEAT_W = 256;
  parameter int WINDOW_BYTES = 32;
  parameter int WINDOW_W = 8 * WINDOW_BYTES;
  parameter int ENTRY_W = 64;
  parameter int ROW_W = 8;
  parameter int STORE_ADDR_W = 6;
  parameter int STATE_W = 4;
  parameter int OFFSET_W = 7;
  parameter int END_W = 8;
  parameter int COUNT_W = 5;
  parameter int FIELD_W = 16;

  // Sizes
  parameter int THREADS = 4;
  parameter int BANKS = 4;
  parameter int LANDING_ENTRIES = 2;
  parameter int SLOTS = 4;
  parameter int CFG_DEPTH = 4;
  parameter int CFG_AGE_LIMIT = 8;
  parameter int HEADER_BYTES = 128;

  // Copies of the S1 window selects, one per 32-bit slice of a word; one
  // register drove 1,500 select inputs over 300 ps of buffers (run 6 setup report)
  parameter int SELECT_COPIES = 8;

  // Fields from the second entry
  parameter int SECOND_FIELDS = (EXTRACTS > 4) ? EXTRACTS - 4 : 0;

  // Metadata fields
  parameter int META_TENANT_LSB = 4;
  parameter int META_LENGTH_LSB = 16;

  // Transition entry fields
  parameter int ARM0_KEY_LSB = 0;
  parameter int ARM1_KEY_LSB = 16;
  parameter int ARM0_NEXT_LSB = 32;
  parameter int ARM1_NEXT_LSB = 36;
  parameter int DEFAULT_NEXT_LSB = 40;
  parameter int KEY_OFFSET_LSB = 44;
  parameter int KEY_BYTE_BIT = 49;
  parameter int LENGTH_MODE_BIT = 50;
  parameter int LENGTH_LSB = 51;
  parameter int EXTRACT_INDEX_LSB = 57;
  parameter int EXTRACT_EN_BIT = 61;

  // Extract field layout
  parameter int FIELD_SRC_LSB = 0;
  parameter int FIELD_SIZE_LSB = 5;
  parameter int FIELD_DST_LSB = 7;

  // Read response kind
  parameter logic [1:0] KIND_RESPONSE = 2'd2;

endpackage
