// Spine column: the registers between the spine and the partitions u_eng<COLUMN> (north) and u_eng<COLUMN+4>
// (south), and one link of the return chain.
// Each partition's hb_ register takes the lane whose beat is addressed to it; cfg_ and rel_ are
// registered for both. Columns 2 and 3 add a second rel_ stage and columns 1 and 3 register the chain,
// so that every partition's vector reaches the egress the same number of cycles after its release.
module prs_spine_col
  import prs_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Lanes
  input  logic [BEATS-1:0]                  lane_valid,
  input  logic [BEATS-1:0][PARTITION_W-1:0] lane_partition,
  input  logic [BEATS-1:0][BEAT_W-1:0]      lane_data,
  input  logic [META_W-1:0]                 lane_meta,
  input  logic [TAG_W-1:0]                  lane_tag,

  // Configuration operation
  input  logic [NUM_ENG-1:0]                cfg_valid,
  input  logic                              cfg_write,
  input  logic [1:0]                        cfg_bank,
  input  logic [ROW_W-1:0]                  cfg_addr,
  input  logic [ENTRY_W-1:0]                cfg_data,
  input  logic [TAG_W-1:0]                  cfg_tag,

  // Release
  input  logic                              rel_valid,
  input  logic [TAG_W-1:0]                  rel_tag,
  input  logic [PARTITION_W-1:0]            rel_partition,

  // Return chain from the west
  input  logic                              chain_in_valid,
  input  logic [VEC_W-1:0]                  chain_in_data,
  input  logic [META_W-1:0]                 chain_in_meta,
  input  logic [KIND_W-1:0]                 chain_in_kind,

  // Return chain to the east
  output logic                              chain_out_valid,
  output logic [VEC_W-1:0]                  chain_out_data,
  output logic [META_W-1:0]                 chain_out_meta,
  output logic [KIND_W-1:0]                 chain_out_kind,

  // Header beats
  output logic                              north_hb_valid,
  output logic [1:0]                        north_hb_beat,
  output logic [BEAT_W-1:0]                 north_hb_data,
  output logic                              south_hb_valid,
  output logic [1:0]                        south_hb_beat,
  output logic [BEAT_W-1:0]                 south_hb_data,
  output logic [META_W-1:0]                 eng_hb_meta,
  output logic [TAG_W-1:0]                  eng_hb_tag,

  // Configuration
  output logic                              north_cfg_valid,
  output logic                              south_cfg_valid,
  output logic                              eng_cfg_write,
  output logic [1:0]                        eng_cfg_bank,
  output logic [ROW_W-1:0]                  eng_cfg_addr,
  output logic [ENTRY_W-1:0]                eng_cfg_data,
  output logic [TAG_W-1:0]                  eng_cfg_tag,

  // Release
  output logic                              north_rel_valid,
  output logic                              south_rel_valid,
  output logic [TAG_W-1:0]                  eng_rel_tag,

  // Returned vectors
  input  logic                              north_rv_valid,
  input  logic [VEC_W-1:0]                  north_rv_data,
  input  logic [META_W-1:0]                 north_rv_meta,
  input  logic [KIND_W-1:0]                 north_rv_kind,
  input  logic                              south_rv_valid,
  input  logic [VEC_W-1:0]                  south_rv_data,
  input  logic [META_W-1:0]                 south_rv_meta,
  input  logic [KIND_W-1:0]                 south_rv_kind
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + NUM_COL;
  localparam bit REL_EXTRA = COLUMN >= 2;
  localparam bit CHAIN_REGISTER = (COLUMN % 2) == 1;
  localparam bit CHAIN_FIRST = COLUMN == 0;

  logic              local_rst_n;
  logic [BEATS-1:0]  north_select;
  logic [BEATS-1:0]  south_select;
  logic [1:0]        north_beat;
  logic [1:0]        south_beat;
  logic [BEAT_W-1:0] north_data;
  logic [BEAT_W-1:0] south_data;
  logic              stage_north_valid;
  logic              stage_south_valid;
  logic [TAG_W-1:0]  stage_tag;
  logic              merge_valid;
  logic [VEC_W-1:0]  merge_data;
  logic [META_W-1:0] merge_meta;
  logic [KIND_W-1:0] merge_kind;

  // Local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Lane select: at most one lane per partition
  always_comb begin
    north_beat = '0;
    south_beat = '0;
    north_data = '0;
    south_data = '0;
    for (int k = 0; k < BEATS; k++) begin
      north_select[k] = lane_valid[k] & (lane_partition[k] == PARTITION_W'(NORTH));
      south_select[k] = lane_valid[k] & (lane_partition[k] == PARTITION_W'(SOUTH));
      north_beat = north_beat | (2'(k) & {2{north_select[k]}});
      south_beat = south_beat | (2'(k) & {2{south_select[k]}});
      north_data = north_data | (lane_data[k] & {BEAT_W{north_select[k]}});
      south_data = south_data | (lane_data[k] & {BEAT_W{south_select[k]}});
    end
  end

  // hb_ registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      north_hb_valid <= 1'b0;
      south_hb_valid <= 1'b0;
    end else begin
      north_hb_valid <= north_select != '0;
      south_hb_valid <= south_select != '0;
    end
  end

  always_ff @(posedge clk) begin
    north_hb_beat <= north_beat;
    south_hb_beat <= south_beat;
    north_hb_data <= north_data;
    south_hb_data <= south_data;
    eng_hb_meta <= lane_meta;
    eng_hb_tag <= lane_tag;
  end

  // cfg_ registers
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      north_cfg_valid <= 1'b0;
      south_cfg_valid <= 1'b0;
    end else begin
      north_cfg_valid <= cfg_valid[NORTH];
      south_cfg_valid <= cfg_valid[SOUTH];
    end
  end

  always_ff @(posedge clk) begin
    eng_cfg_write <= cfg_write;
    eng_cfg_bank <= cfg_bank;
    eng_cfg_addr <= cfg_addr;
    eng_cfg_data <= cfg_data;
    eng_cfg_tag <= cfg_tag;
  end

  // rel_ register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stage_north_valid <= 1'b0;
      stage_south_valid <= 1'b0;
    end else begin
      stage_north_valid <= rel_valid & (rel_partition == PARTITION_W'(NORTH));
      stage_south_valid <= rel_valid & (rel_partition == PARTITION_W'(SOUTH));
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= rel_tag;
  end

  // Second rel_ stage in columns 2 and 3
  if (REL_EXTRA) begin : g_rel_extra
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        north_rel_valid <= 1'b0;
        south_rel_valid <= 1'b0;
      end else begin
        north_rel_valid <= stage_north_valid;
        south_rel_valid <= stage_south_valid;
      end
    end

    always_ff @(posedge clk) begin
      eng_rel_tag <= stage_tag;
    end
  end else begin : g_rel_direct
    assign north_rel_valid = stage_north_valid;
    assign south_rel_valid = stage_south_valid;
    assign eng_rel_tag = stage_tag;
  end

  // Return chain merge: idle partitions drive zero. Column 0 starts the chain and
  // leaves its chain inputs unread, so that the kept hierarchy builds no gates on a
  // constant (run 6 had one tie cell driving 452 inputs there).
  if (CHAIN_FIRST) begin : g_chain_start
    assign merge_valid = north_rv_valid | south_rv_valid;
    assign merge_data = north_rv_data | south_rv_data;
    assign merge_meta = north_rv_meta | south_rv_meta;
    assign merge_kind = north_rv_kind | south_rv_kind;
  end else begin : g_chain_merge
    assign merge_valid = chain_in_valid | north_rv_valid | south_rv_valid;
    assign merge_data = chain_in_data | north_rv_data | south_rv_data;
    assign merge_meta = chain_in_meta | north_rv_meta | south_rv_meta;
    assign merge_kind = chain_in_kind | north_rv_kind | south_rv_kind;
  end

  // Chain register in columns 1 and 3
  if (CHAIN_REGISTER) begin : g_chain_register
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        chain_out_valid <= 1'b0;
      end else begin
        chain_out_valid <= merge_valid;
      end
    end

    always_ff @(posedge clk) begin
      chain_out_data <= merge_data;
      chain_out_meta <= merge_meta;
      chain_out_kind <= merge_kind;
    end
  end else begin : g_chain_direct
    assign chain_out_valid = merge_valid;
    assign chain_out_data = merge_data;
    assign chain_out_meta = merge_meta;
    assign chain_out_kind = merge_kind;
  end

endmodule
