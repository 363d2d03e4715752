// Omuran-PRS header parser pool: the shared top and its eight engine partitions.
// prs_ingress takes packets into a skid; prs_dispatch sends headers on four lanes to the spine columns,
// prs_cfg sends configuration operations; the columns register both for their two partitions.
// prs_reorder releases completed tags in per-port order, the partitions return the vectors on the chain
// through the columns, and prs_egress drives the vector link.
module omuran_prs
  import prs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              hdr_valid,
  output logic              hdr_ready,
  input  logic [HDR_W-1:0]  hdr_data,
  input  logic [META_W-1:0] hdr_meta,
  output logic              vec_valid,
  input  logic              vec_ready,
  output logic [VEC_W-1:0]  vec_data,
  output logic [META_W-1:0] vec_meta,
  output logic [KIND_W-1:0] vec_kind,
  input  logic              scan_en,
  input  logic [39:0]       scan_in,
  output logic [39:0]       scan_out
);

  // Resets
  logic                              ingress_rst_n;
  logic                              dispatch_rst_n;
  logic                              cfg_rst_n;
  logic [NUM_COL-1:0]                column_rst_n;
  logic                              reorder_rst_n;
  logic                              egress_rst_n;
  logic [NUM_ENG-1:0]                eng_rst_n;

  // Skid head
  logic                              packet_valid;
  logic [HDR_W-1:0]                  packet_data;
  logic [META_W-1:0]                 packet_meta;
  logic                              packet_take_header;
  logic                              packet_take_cfg;

  // Tags
  logic                              tag_in_valid;
  logic [TAG_W-1:0]                  tag_in;
  logic                              tag_valid;
  logic [TAG_W-1:0]                  tag;
  logic                              tag_take_cfg;

  // Lanes
  logic [BEATS-1:0]                  lane_valid;
  logic [BEATS-1:0][PARTITION_W-1:0] lane_partition;
  logic [BEATS-1:0][BEAT_W-1:0]      lane_data;
  logic [META_W-1:0]                 lane_meta;
  logic [TAG_W-1:0]                  lane_tag;

  // Configuration operation
  logic [NUM_ENG-1:0]                cfg_valid;
  logic                              cfg_write;
  logic [1:0]                        cfg_bank;
  logic [ROW_W-1:0]                  cfg_addr;
  logic [ENTRY_W-1:0]                cfg_data;
  logic [TAG_W-1:0]                  cfg_tag;

  // Release
  logic                              rel_valid;
  logic [TAG_W-1:0]                  rel_tag;
  logic [PARTITION_W-1:0]            rel_partition;
  logic                              egress_credit;

  // Return chain: link c enters column c, link 4 enters the egress
  logic [NUM_COL:0]                  chain_valid;
  logic [NUM_COL:0][VEC_W-1:0]       chain_data;
  logic [NUM_COL:0][META_W-1:0]      chain_meta;
  logic [NUM_COL:0][KIND_W-1:0]      chain_kind;

  // Partition ports, per partition
  logic [NUM_ENG-1:0]                hb_valid;
  logic [NUM_ENG-1:0][1:0]           hb_beat;
  logic [NUM_ENG-1:0][BEAT_W-1:0]    hb_data;
  logic [NUM_ENG-1:0][1:0]           cr_thread;
  logic [NUM_ENG-1:0]                cr_landing;
  logic [NUM_ENG-1:0]                cr_cfg;
  logic [NUM_ENG-1:0]                eng_cfg_valid;
  logic [NUM_ENG-1:0]                cmp_vec_valid;
  logic [NUM_ENG-1:0][TAG_W-1:0]     cmp_vec_tag;
  logic [NUM_ENG-1:0]                cmp_rsp_valid;
  logic [NUM_ENG-1:0][TAG_W-1:0]     cmp_rsp_tag;
  logic [NUM_ENG-1:0]                eng_rel_valid;
  logic [NUM_ENG-1:0]                rv_valid;
  logic [NUM_ENG-1:0][VEC_W-1:0]     rv_data;
  logic [NUM_ENG-1:0][META_W-1:0]    rv_meta;
  logic [NUM_ENG-1:0][KIND_W-1:0]    rv_kind;

  // Partition ports, shared by the two partitions of a column
  logic [NUM_COL-1:0][META_W-1:0]    column_hb_meta;
  logic [NUM_COL-1:0][TAG_W-1:0]     column_hb_tag;
  logic [NUM_COL-1:0]                column_cfg_write;
  logic [NUM_COL-1:0][1:0]           column_cfg_bank;
  logic [NUM_COL-1:0][ROW_W-1:0]     column_cfg_addr;
  logic [NUM_COL-1:0][ENTRY_W-1:0]   column_cfg_data;
  logic [NUM_COL-1:0][TAG_W-1:0]     column_cfg_tag;
  logic [NUM_COL-1:0][TAG_W-1:0]     column_rel_tag;

  // Chains 32 to 39 are stitched through the top by the flow
  assign scan_out[39:32] = '0;

  // Nothing enters the chain west of column 0
  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;
  assign chain_meta[0] = '0;
  assign chain_kind[0] = '0;

  prs_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_rst_n  (ingress_rst_n),
    .dispatch_rst_n (dispatch_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .column_rst_n   (column_rst_n),
    .reorder_rst_n  (reorder_rst_n),
    .egress_rst_n   (egress_rst_n),
    .eng_rst_n      (eng_rst_n)
  );

  prs_ingress u_ingress (
    .clk                (clk),
    .rst_n              (ingress_rst_n),
    .scan_en            (scan_en),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_data           (hdr_data),
    .hdr_meta           (hdr_meta),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_meta        (packet_meta),
    .packet_take_header (packet_take_header),
    .packet_take_cfg    (packet_take_cfg)
  );

  prs_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (dispatch_rst_n),
    .packet_valid   (packet_valid),
    .packet_data    (packet_data),
    .packet_meta    (packet_meta),
    .packet_take    (packet_take_header),
    .cr_thread      (cr_thread),
    .cr_landing     (cr_landing),
    .tag_in_valid   (tag_in_valid),
    .tag_in         (tag_in),
    .tag_valid      (tag_valid),
    .tag            (tag),
    .tag_take_cfg   (tag_take_cfg),
    .lane_valid     (lane_valid),
    .lane_partition (lane_partition),
    .lane_data      (lane_data),
    .lane_meta      (lane_meta),
    .lane_tag       (lane_tag)
  );

  prs_cfg u_cfg (
    .clk          (clk),
    .rst_n        (cfg_rst_n),
    .packet_valid (packet_valid),
    .packet_data  (packet_data[CFG_W-1:0]),
    .packet_meta  (packet_meta),
    .packet_take  (packet_take_cfg),
    .tag_valid    (tag_valid),
    .tag          (tag),
    .tag_take     (tag_take_cfg),
    .cr_cfg       (cr_cfg),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_bank     (cfg_bank),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .cfg_tag      (cfg_tag)
  );

  // Column 0: u_eng0 north, u_eng4 south
  prs_spine_col #(
    .COLUMN (0)
  ) u_column0 (
    .clk             (clk),
    .rst_n           (column_rst_n[0]),
    .lane_valid      (lane_valid),
    .lane_partition  (lane_partition),
    .lane_data       (lane_data),
    .lane_meta       (lane_meta),
    .lane_tag        (lane_tag),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .rel_partition   (rel_partition),
    .chain_in_valid  (chain_valid[0]),
    .chain_in_data   (chain_data[0]),
    .chain_in_meta   (chain_meta[0]),
    .chain_in_kind   (chain_kind[0]),
    .chain_out_valid (chain_valid[1]),
    .chain_out_data  (chain_data[1]),
    .chain_out_meta  (chain_meta[1]),
    .chain_out_kind  (chain_kind[1]),
    .north_hb_valid  (hb_valid[0]),
    .north_hb_beat   (hb_beat[0]),
    .north_hb_data   (hb_data[0]),
    .south_hb_valid  (hb_valid[4]),
    .south_hb_beat   (hb_beat[4]),
    .south_hb_data   (hb_data[4]),
    .eng_hb_meta     (column_hb_meta[0]),
    .eng_hb_tag      (column_hb_tag[0]),
    .north_cfg_valid (eng_cfg_valid[0]),
    .south_cfg_valid (eng_cfg_valid[4]),
    .eng_cfg_write   (column_cfg_write[0]),
    .eng_cfg_bank    (column_cfg_bank[0]),
    .eng_cfg_addr    (column_cfg_addr[0]),
    .eng_cfg_data    (column_cfg_data[0]),
    .eng_cfg_tag     (column_cfg_tag[0]),
    .north_rel_valid (eng_rel_valid[0]),
    .south_rel_valid (eng_rel_valid[4]),
    .eng_rel_tag     (column_rel_tag[0]),
    .north_rv_valid  (rv_valid[0]),
    .north_rv_data   (rv_data[0]),
    .north_rv_meta   (rv_meta[0]),
    .north_rv_kind   (rv_kind[0]),
    .south_rv_valid  (rv_valid[4]),
    .south_rv_data   (rv_data[4]),
    .south_rv_meta   (rv_meta[4]),
    .south_rv_kind   (rv_kind[4])
  );

  // Column 1: u_eng1 north, u_eng5 south
  prs_spine_col #(
    .COLUMN (1)
  ) u_column1 (
    .clk             (clk),
    .rst_n           (column_rst_n[1]),
    .lane_valid      (lane_valid),
    .lane_partition  (lane_partition),
    .lane_data       (lane_data),
    .lane_meta       (lane_meta),
    .lane_tag        (lane_tag),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .rel_partition   (rel_partition),
    .chain_in_valid  (chain_valid[1]),
    .chain_in_data   (chain_data[1]),
    .chain_in_meta   (chain_meta[1]),
    .chain_in_kind   (chain_kind[1]),
    .chain_out_valid (chain_valid[2]),
    .chain_out_data  (chain_data[2]),
    .chain_out_meta  (chain_meta[2]),
    .chain_out_kind  (chain_kind[2]),
    .north_hb_valid  (hb_valid[1]),
    .north_hb_beat   (hb_beat[1]),
    .north_hb_data   (hb_data[1]),
    .south_hb_valid  (hb_valid[5]),
    .south_hb_beat   (hb_beat[5]),
    .south_hb_data   (hb_data[5]),
    .eng_hb_meta     (column_hb_meta[1]),
    .eng_hb_tag      (column_hb_tag[1]),
    .north_cfg_valid (eng_cfg_valid[1]),
    .south_cfg_valid (eng_cfg_valid[5]),
    .eng_cfg_write   (column_cfg_write[1]),
    .eng_cfg_bank    (column_cfg_bank[1]),
    .eng_cfg_addr    (column_cfg_addr[1]),
    .eng_cfg_data    (column_cfg_data[1]),
    .eng_cfg_tag     (column_cfg_tag[1]),
    .north_rel_valid (eng_rel_valid[1]),
    .south_rel_valid (eng_rel_valid[5]),
    .eng_rel_tag     (column_rel_tag[1]),
    .north_rv_valid  (rv_valid[1]),
    .north_rv_data   (rv_data[1]),
    .north_rv_meta   (rv_meta[1]),
    .north_rv_kind   (rv_kind[1]),
    .south_rv_valid  (rv_valid[5]),
    .south_rv_data   (rv_data[5]),
    .south_rv_meta   (rv_meta[5]),
    .south_rv_kind   (rv_kind[5])
  );

  // Column 2: u_eng2 north, u_eng6 south
  prs_spine_col #(
    .COLUMN (2)
  ) u_column2 (
    .clk             (clk),
    .rst_n           (column_rst_n[2]),
    .lane_valid      (lane_valid),
    .lane_partition  (lane_partition),
    .lane_data       (lane_data),
    .lane_meta       (lane_meta),
    .lane_tag        (lane_tag),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .rel_partition   (rel_partition),
    .chain_in_valid  (chain_valid[2]),
    .chain_in_data   (chain_data[2]),
    .chain_in_meta   (chain_meta[2]),
    .chain_in_kind   (chain_kind[2]),
    .chain_out_valid (chain_valid[3]),
    .chain_out_data  (chain_data[3]),
    .chain_out_meta  (chain_meta[3]),
    .chain_out_kind  (chain_kind[3]),
    .north_hb_valid  (hb_valid[2]),
    .north_hb_beat   (hb_beat[2]),
    .north_hb_data   (hb_data[2]),
    .south_hb_valid  (hb_valid[6]),
    .south_hb_beat   (hb_beat[6]),
    .south_hb_data   (hb_data[6]),
    .eng_hb_meta     (column_hb_meta[2]),
    .eng_hb_tag      (column_hb_tag[2]),
    .north_cfg_valid (eng_cfg_valid[2]),
    .south_cfg_valid (eng_cfg_valid[6]),
    .eng_cfg_write   (column_cfg_write[2]),
    .eng_cfg_bank    (column_cfg_bank[2]),
    .eng_cfg_addr    (column_cfg_addr[2]),
    .eng_cfg_data    (column_cfg_data[2]),
    .eng_cfg_tag     (column_cfg_tag[2]),
    .north_rel_valid (eng_rel_valid[2]),
    .south_rel_valid (eng_rel_valid[6]),
    .eng_rel_tag     (column_rel_tag[2]),
    .north_rv_valid  (rv_valid[2]),
    .north_rv_data   (rv_data[2]),
    .north_rv_meta   (rv_meta[2]),
    .north_rv_kind   (rv_kind[2]),
    .south_rv_valid  (rv_valid[6]),
    .south_rv_data   (rv_data[6]),
    .south_rv_meta   (rv_meta[6]),
    .south_rv_kind   (rv_kind[6])
  );

  // Column 3: u_eng3 north, u_eng7 south
  prs_spine_col #(
    .COLUMN (3)
  ) u_column3 (
    .clk             (clk),
    .rst_n           (column_rst_n[3]),
    .lane_valid      (lane_valid),
    .lane_partition  (lane_partition),
    .lane_data       (lane_data),
    .lane_meta       (lane_meta),
    .lane_tag        (lane_tag),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_bank        (cfg_bank),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .rel_valid       (rel_valid),
    .rel_tag         (rel_tag),
    .rel_partition   (rel_partition),
    .chain_in_valid  (chain_valid[3]),
    .chain_in_data   (chain_data[3]),
    .chain_in_meta   (chain_meta[3]),
    .chain_in_kind   (chain_kind[3]),
    .chain_out_valid (chain_valid[4]),
    .chain_out_data  (chain_data[4]),
    .chain_out_meta  (chain_meta[4]),
    .chain_out_kind  (chain_kind[4]),
    .north_hb_valid  (hb_valid[3]),
    .north_hb_beat   (hb_beat[3]),
    .north_hb_data   (hb_data[3]),
    .south_hb_valid  (hb_valid[7]),
    .south_hb_beat   (hb_beat[7]),
    .south_hb_data   (hb_data[7]),
    .eng_hb_meta     (column_hb_meta[3]),
    .eng_hb_tag      (column_hb_tag[3]),
    .north_cfg_valid (eng_cfg_valid[3]),
    .south_cfg_valid (eng_cfg_valid[7]),
    .eng_cfg_write   (column_cfg_write[3]),
    .eng_cfg_bank    (column_cfg_bank[3]),
    .eng_cfg_addr    (column_cfg_addr[3]),
    .eng_cfg_data    (column_cfg_data[3]),
    .eng_cfg_tag     (column_cfg_tag[3]),
    .north_rel_valid (eng_rel_valid[3]),
    .south_rel_valid (eng_rel_valid[7]),
    .eng_rel_tag     (column_rel_tag[3]),
    .north_rv_valid  (rv_valid[3]),
    .north_rv_data   (rv_data[3]),
    .north_rv_meta   (rv_meta[3]),
    .north_rv_kind   (rv_kind[3]),
    .south_rv_valid  (rv_valid[7]),
    .south_rv_data   (rv_data[7]),
    .south_rv_meta   (rv_meta[7]),
    .south_rv_kind   (rv_kind[7])
  );

  // Partition 0: column 0, north
  prs_engine u_eng0 (
    .clk           (clk),
    .rst_n         (eng_rst_n[0]),
    .hb_valid      (hb_valid[0]),
    .hb_beat       (hb_beat[0]),
    .hb_data       (hb_data[0]),
    .hb_meta       (column_hb_meta[0]),
    .hb_tag        (column_hb_tag[0]),
    .cr_thread     (cr_thread[0]),
    .cr_landing    (cr_landing[0]),
    .cr_cfg        (cr_cfg[0]),
    .cfg_valid     (eng_cfg_valid[0]),
    .cfg_write     (column_cfg_write[0]),
    .cfg_bank      (column_cfg_bank[0]),
    .cfg_addr      (column_cfg_addr[0]),
    .cfg_data      (column_cfg_data[0]),
    .cfg_tag       (column_cfg_tag[0]),
    .cmp_vec_valid (cmp_vec_valid[0]),
    .cmp_vec_tag   (cmp_vec_tag[0]),
    .cmp_rsp_valid (cmp_rsp_valid[0]),
    .cmp_rsp_tag   (cmp_rsp_tag[0]),
    .rel_valid     (eng_rel_valid[0]),
    .rel_tag       (column_rel_tag[0]),
    .rv_valid      (rv_valid[0]),
    .rv_data       (rv_data[0]),
    .rv_meta       (rv_meta[0]),
    .rv_kind       (rv_kind[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // Partition 1: column 1, north
  prs_engine u_eng1 (
    .clk           (clk),
    .rst_n         (eng_rst_n[1]),
    .hb_valid      (hb_valid[1]),
    .hb_beat       (hb_beat[1]),
    .hb_data       (hb_data[1]),
    .hb_meta       (column_hb_meta[1]),
    .hb_tag        (column_hb_tag[1]),
    .cr_thread     (cr_thread[1]),
    .cr_landing    (cr_landing[1]),
    .cr_cfg        (cr_cfg[1]),
    .cfg_valid     (eng_cfg_valid[1]),
    .cfg_write     (column_cfg_write[1]),
    .cfg_bank      (column_cfg_bank[1]),
    .cfg_addr      (column_cfg_addr[1]),
    .cfg_data      (column_cfg_data[1]),
    .cfg_tag       (column_cfg_tag[1]),
    .cmp_vec_valid (cmp_vec_valid[1]),
    .cmp_vec_tag   (cmp_vec_tag[1]),
    .cmp_rsp_valid (cmp_rsp_valid[1]),
    .cmp_rsp_tag   (cmp_rsp_tag[1]),
    .rel_valid     (eng_rel_valid[1]),
    .rel_tag       (column_rel_tag[1]),
    .rv_valid      (rv_valid[1]),
    .rv_data       (rv_data[1]),
    .rv_meta       (rv_meta[1]),
    .rv_kind       (rv_kind[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // Partition 2: column 2, north
  prs_engine u_eng2 (
    .clk           (clk),
    .rst_n         (eng_rst_n[2]),
    .hb_valid      (hb_valid[2]),
    .hb_beat       (hb_beat[2]),
    .hb_data       (hb_data[2]),
    .hb_meta       (column_hb_meta[2]),
    .hb_tag        (column_hb_tag[2]),
    .cr_thread     (cr_thread[2]),
    .cr_landing    (cr_landing[2]),
    .cr_cfg        (cr_cfg[2]),
    .cfg_valid     (eng_cfg_valid[2]),
    .cfg_write     (column_cfg_write[2]),
    .cfg_bank      (column_cfg_bank[2]),
    .cfg_addr      (column_cfg_addr[2]),
    .cfg_data      (column_cfg_data[2]),
    .cfg_tag       (column_cfg_tag[2]),
    .cmp_vec_valid (cmp_vec_valid[2]),
    .cmp_vec_tag   (cmp_vec_tag[2]),
    .cmp_rsp_valid (cmp_rsp_valid[2]),
    .cmp_rsp_tag   (cmp_rsp_tag[2]),
    .rel_valid     (eng_rel_valid[2]),
    .rel_tag       (column_rel_tag[2]),
    .rv_valid      (rv_valid[2]),
    .rv_data       (rv_data[2]),
    .rv_meta       (rv_meta[2]),
    .rv_kind       (rv_kind[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // Partition 3: column 3, north
  prs_engine u_eng3 (
    .clk           (clk),
    .rst_n         (eng_rst_n[3]),
    .hb_valid      (hb_valid[3]),
    .hb_beat       (hb_beat[3]),
    .hb_data       (hb_data[3]),
    .hb_meta       (column_hb_meta[3]),
    .hb_tag        (column_hb_tag[3]),
    .cr_thread     (cr_thread[3]),
    .cr_landing    (cr_landing[3]),
    .cr_cfg        (cr_cfg[3]),
    .cfg_valid     (eng_cfg_valid[3]),
    .cfg_write     (column_cfg_write[3]),
    .cfg_bank      (column_cfg_bank[3]),
    .cfg_addr      (column_cfg_addr[3]),
    .cfg_data      (column_cfg_data[3]),
    .cfg_tag       (column_cfg_tag[3]),
    .cmp_vec_valid (cmp_vec_valid[3]),
    .cmp_vec_tag   (cmp_vec_tag[3]),
    .cmp_rsp_valid (cmp_rsp_valid[3]),
    .cmp_rsp_tag   (cmp_rsp_tag[3]),
    .rel_valid     (eng_rel_valid[3]),
    .rel_tag       (column_rel_tag[3]),
    .rv_valid      (rv_valid[3]),
    .rv_data       (rv_data[3]),
    .rv_meta       (rv_meta[3]),
    .rv_kind       (rv_kind[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // Partition 4: column 0, south
  prs_engine u_eng4 (
    .clk           (clk),
    .rst_n         (eng_rst_n[4]),
    .hb_valid      (hb_valid[4]),
    .hb_beat       (hb_beat[4]),
    .hb_data       (hb_data[4]),
    .hb_meta       (column_hb_meta[0]),
    .hb_tag        (column_hb_tag[0]),
    .cr_thread     (cr_thread[4]),
    .cr_landing    (cr_landing[4]),
    .cr_cfg        (cr_cfg[4]),
    .cfg_valid     (eng_cfg_valid[4]),
    .cfg_write     (column_cfg_write[0]),
    .cfg_bank      (column_cfg_bank[0]),
    .cfg_addr      (column_cfg_addr[0]),
    .cfg_data      (column_cfg_data[0]),
    .cfg_tag       (column_cfg_tag[0]),
    .cmp_vec_valid (cmp_vec_valid[4]),
    .cmp_vec_tag   (cmp_vec_tag[4]),
    .cmp_rsp_valid (cmp_rsp_valid[4]),
    .cmp_rsp_tag   (cmp_rsp_tag[4]),
    .rel_valid     (eng_rel_valid[4]),
    .rel_tag       (column_rel_tag[0]),
    .rv_valid      (rv_valid[4]),
    .rv_data       (rv_data[4]),
    .rv_meta       (rv_meta[4]),
    .rv_kind       (rv_kind[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // Partition 5: column 1, south
  prs_engine u_eng5 (
    .clk           (clk),
    .rst_n         (eng_rst_n[5]),
    .hb_valid      (hb_valid[5]),
    .hb_beat       (hb_beat[5]),
    .hb_data       (hb_data[5]),
    .hb_meta       (column_hb_meta[1]),
    .hb_tag        (column_hb_tag[1]),
    .cr_thread     (cr_thread[5]),
    .cr_landing    (cr_landing[5]),
    .cr_cfg        (cr_cfg[5]),
    .cfg_valid     (eng_cfg_valid[5]),
    .cfg_write     (column_cfg_write[1]),
    .cfg_bank      (column_cfg_bank[1]),
    .cfg_addr      (column_cfg_addr[1]),
    .cfg_data      (column_cfg_data[1]),
    .cfg_tag       (column_cfg_tag[1]),
    .cmp_vec_valid (cmp_vec_valid[5]),
    .cmp_vec_tag   (cmp_vec_tag[5]),
    .cmp_rsp_valid (cmp_rsp_valid[5]),
    .cmp_rsp_tag   (cmp_rsp_tag[5]),
    .rel_valid     (eng_rel_valid[5]),
    .rel_tag       (column_rel_tag[1]),
    .rv_valid      (rv_valid[5]),
    .rv_data       (rv_data[5]),
    .rv_meta       (rv_meta[5]),
    .rv_kind       (rv_kind[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  // Partition 6: column 2, south
  prs_engine u_eng6 (
    .clk           (clk),
    .rst_n         (eng_rst_n[6]),
    .hb_valid      (hb_valid[6]),
    .hb_beat       (hb_beat[6]),
    .hb_data       (hb_data[6]),
    .hb_meta       (column_hb_meta[2]),
    .hb_tag        (column_hb_tag[2]),
    .cr_thread     (cr_thread[6]),
    .cr_landing    (cr_landing[6]),
    .cr_cfg        (cr_cfg[6]),
    .cfg_valid     (eng_cfg_valid[6]),
    .cfg_write     (column_cfg_write[2]),
    .cfg_bank      (column_cfg_bank[2]),
    .cfg_addr      (column_cfg_addr[2]),
    .cfg_data      (column_cfg_data[2]),
    .cfg_tag       (column_cfg_tag[2]),
    .cmp_vec_valid (cmp_vec_valid[6]),
    .cmp_vec_tag   (cmp_vec_tag[6]),
    .cmp_rsp_valid (cmp_rsp_valid[6]),
    .cmp_rsp_tag   (cmp_rsp_tag[6]),
    .rel_valid     (eng_rel_valid[6]),
    .rel_tag       (column_rel_tag[2]),
    .rv_valid      (rv_valid[6]),
    .rv_data       (rv_data[6]),
    .rv_meta       (rv_meta[6]),
    .rv_kind       (rv_kind[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  // Partition 7: column 3, south
  prs_engine u_eng7 (
    .clk           (clk),
    .rst_n         (eng_rst_n[7]),
    .hb_valid      (hb_valid[7]),
    .hb_beat       (hb_beat[7]),
    .hb_data       (hb_data[7]),
    .hb_meta       (column_hb_meta[3]),
    .hb_tag        (column_hb_tag[3]),
    .cr_thread     (cr_thread[7]),
    .cr_landing    (cr_landing[7]),
    .cr_cfg        (cr_cfg[7]),
    .cfg_valid     (eng_cfg_valid[7]),
    .cfg_write     (column_cfg_write[3]),
    .cfg_bank      (column_cfg_bank[3]),
    .cfg_addr      (column_cfg_addr[3]),
    .cfg_data      (column_cfg_data[3]),
    .cfg_tag       (column_cfg_tag[3]),
    .cmp_vec_valid (cmp_vec_valid[7]),
    .cmp_vec_tag   (cmp_vec_tag[7]),
    .cmp_rsp_valid (cmp_rsp_valid[7]),
    .cmp_rsp_tag   (cmp_rsp_tag[7]),
    .rel_valid     (eng_rel_valid[7]),
    .rel_tag       (column_rel_tag[3]),
    .rv_valid      (rv_valid[7]),
    .rv_data       (rv_data[7]),
    .rv_meta       (rv_meta[7]),
    .rv_kind       (rv_kind[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  prs_reorder u_reorder (
    .clk                (clk),
    .rst_n              (reorder_rst_n),
    .scan_en            (scan_en),
    .dispatch_valid     (lane_valid[0]),
    .dispatch_tag       (lane_tag),
    .dispatch_partition (lane_partition[0]),
    .dispatch_port      (lane_meta[META_PORT_LSB +: PORT_W]),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_tag            (cfg_tag),
    .cfg_port           (cfg_data[META_PORT_LSB +: PORT_W]),
    .cmp_vec_valid      (cmp_vec_valid),
    .cmp_vec_tag        (cmp_vec_tag),
    .cmp_rsp_valid      (cmp_rsp_valid),
    .cmp_rsp_tag        (cmp_rsp_tag),
    .egress_credit      (egress_credit),
    .rel_valid          (rel_valid),
    .rel_tag            (rel_tag),
    .rel_partition      (rel_partition),
    .tag_out_valid      (tag_in_valid),
    .tag_out            (tag_in)
  );

  prs_egress u_egress (
    .clk       (clk),
    .rst_n     (egress_rst_n),
    .scan_en   (scan_en),
    .in_valid  (chain_valid[NUM_COL]),
    .in_data   (chain_data[NUM_COL]),
    .in_meta   (chain_meta[NUM_COL]),
    .in_kind   (chain_kind[NUM_COL]),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data),
    .vec_meta  (vec_meta),
    .vec_kind  (vec_kind),
    .credit    (egress_credit)
  );

endmodule
