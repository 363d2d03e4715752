// Configuration decode: a write goes to all eight partitions, a read to one partition with a tag.
// A write waits at the skid head until every partition's configuration queue has a free entry, a read
// until its partition's queue has one and a tag is free; a packet without an operation is dropped.
// For a read, cfg_data carries the packet's metadata, which the partition returns with the entry.
// A write leaves in the same cycle for all eight partitions, on the same number of registers as a
// header's beat 0; each partition orders its header reads after the writes that reached it first.
module prs_cfg
  import prs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Skid head
  input  logic               packet_valid,
  input  logic [CFG_W-1:0]   packet_data,
  input  logic [META_W-1:0]  packet_meta,
  output logic               packet_take,

  // Tags
  input  logic               tag_valid,
  input  logic [TAG_W-1:0]   tag,
  output logic               tag_take,

  // Queue credits from the partitions
  input  logic [NUM_ENG-1:0] cr_cfg,

  // Configuration operation, to the columns
  output logic [NUM_ENG-1:0] cfg_valid,
  output logic               cfg_write,
  output logic [1:0]         cfg_bank,
  output logic [ROW_W-1:0]   cfg_addr,
  output logic [ENTRY_W-1:0] cfg_data,
  output logic [TAG_W-1:0]   cfg_tag
);

  localparam int CREDIT_W = $clog2(CFG_QUEUE + 1);

  logic                             local_rst_n;
  logic [NUM_ENG-1:0][CREDIT_W-1:0] credit;
  logic [NUM_ENG-1:0][CREDIT_W-1:0] credit_next;
  logic [NUM_ENG-1:0]               credit_ok;
  logic [NUM_ENG-1:0]               read_target;
  logic [1:0]                       operation;
  logic                             is_cfg;
  logic                             is_write;
  logic                             write_fire;
  logic                             read_fire;
  logic                             drop;
  logic [NUM_ENG-1:0]               send;

  // Local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Decode
  assign is_cfg = packet_valid & packet_meta[META_CFG_BIT];
  assign operation = packet_data[CFG_OPERATION_LSB +: 2];
  assign is_write = operation == OPERATION_WRITE;

  always_comb begin
    for (int p = 0; p < NUM_ENG; p++) begin
      credit_ok[p] = credit[p] != '0;
      read_target[p] = packet_data[CFG_PARTITION_LSB +: PARTITION_W] == PARTITION_W'(p);
    end
  end

  assign write_fire = is_cfg & is_write & (&credit_ok);
  assign read_fire = is_cfg & (operation == OPERATION_READ) & ((credit_ok & read_target) != '0) & tag_valid;
  assign drop = is_cfg & !is_write & (operation != OPERATION_READ);
  assign send = {NUM_ENG{write_fire}} | (read_target & {NUM_ENG{read_fire}});
  assign packet_take = write_fire | read_fire | drop;
  assign tag_take = read_fire;

  // Queue credits
  always_comb begin
    for (int p = 0; p < NUM_ENG; p++) begin
      credit_next[p] = credit[p] - CREDIT_W'(send[p]) + CREDIT_W'(cr_cfg[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int p = 0; p < NUM_ENG; p++) begin
        credit[p] <= CREDIT_W'(CFG_QUEUE);
      end
    end else begin
      credit <= credit_next;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= is_write;
    cfg_bank <= packet_data[CFG_BANK_LSB +: 2];
    cfg_addr <= packet_data[CFG_ROW_LSB +: ROW_W];
    cfg_data <= is_write ? packet_data[CFG_DATA_LSB +: ENTRY_W] : packet_meta;
    cfg_tag <= tag;
  end

endmodule
