// Partition choice and the header lanes.
// A header at the skid head goes to an eligible partition, one with a free thread, a free landing entry and
// no beat 0 in the last three cycles, in round-robin order. With every
// partition eligible the order is a fixed rotation, so each partition takes one header in eight cycles
// at full load, which its two landing entries and four threads sustain. Beat 0 leaves on lane 0 with
// the partition, tag and metadata, and beat k follows on lane k, k cycles later. Free tags come from prs_reorder into a small queue, which also gives
// prs_cfg the tags of its reads.
module prs_dispatch
  import prs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Skid head
  input  logic                              packet_valid,
  input  logic [HDR_W-1:0]                  packet_data,
  input  logic [META_W-1:0]                 packet_meta,
  output logic                              packet_take,

  // Credits from the partitions
  input  logic [NUM_ENG-1:0][1:0]           cr_thread,
  input  logic [NUM_ENG-1:0]                cr_landing,

  // Free tags
  input  logic                              tag_in_valid,
  input  logic [TAG_W-1:0]                  tag_in,
  output logic                              tag_valid,
  output logic [TAG_W-1:0]                  tag,
  input  logic                              tag_take_cfg,

  // Lanes
  output logic [BEATS-1:0]                  lane_valid,
  output logic [BEATS-1:0][PARTITION_W-1:0] lane_partition,
  output logic [BEATS-1:0][BEAT_W-1:0]      lane_data,
  output logic [META_W-1:0]                 lane_meta,
  output logic [TAG_W-1:0]                  lane_tag
);

  localparam int THREAD_W = $clog2(THREADS + 1);
  localparam int LANDING_W = $clog2(LANDING + 1);
  localparam int TAG_POINTER_W = $clog2(TAG_QUEUE);
  localparam int TAG_COUNT_W = $clog2(TAG_QUEUE + 1);

  logic                              local_rst_n;
  logic [NUM_ENG-1:0][THREAD_W-1:0]  thread_count;
  logic [NUM_ENG-1:0][LANDING_W-1:0] landing_count;
  logic [NUM_ENG-1:0]                busy;
  logic [NUM_ENG-1:0]                eligible;
  logic [NUM_ENG-1:0]                upper;
  logic [NUM_ENG-1:0]                first;
  logic [NUM_ENG-1:0]                grant;
  logic [NUM_ENG-1:0]                sent;
  logic [NUM_ENG-1:0]                priority_mask;
  logic [PARTITION_W-1:0]            grant_partition;
  logic                              fire;
  logic [TAG_W-1:0]                  tag_entry [TAG_QUEUE];
  logic [TAG_POINTER_W-1:0]          tag_write_pointer;
  logic [TAG_POINTER_W-1:0]          tag_read_pointer;
  logic [TAG_COUNT_W-1:0]            tag_count;
  logic                              tag_pop;

  // Local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Eligible partitions; lanes 0 to 2 hold the partitions of the last three headers
  always_comb begin
    for (int p = 0; p < NUM_ENG; p++) begin
      busy[p] = 1'b0;
      for (int k = 0; k < BEATS - 1; k++) begin
        busy[p] = busy[p] | (lane_valid[k] & (lane_partition[k] == PARTITION_W'(p)));
      end
      eligible[p] = (thread_count[p] != '0) & (landing_count[p] != '0) & !busy[p];
    end
  end

  // Round-robin among the eligible partitions
  assign upper = eligible & priority_mask;
  assign first = (upper != '0) ? upper : eligible;
  assign grant = first & (~first + 1'b1);

  always_comb begin
    grant_partition = '0;
    for (int p = 0; p < NUM_ENG; p++) begin
      grant_partition = grant_partition | (PARTITION_W'(p) & {PARTITION_W{grant[p]}});
    end
  end

  // Dispatch
  assign fire = packet_valid & !packet_meta[META_CFG_BIT] & (eligible != '0) & tag_valid;
  assign sent = grant & {NUM_ENG{fire}};
  assign packet_take = fire;

  // Credits and round-robin pointer
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int p = 0; p < NUM_ENG; p++) begin
        thread_count[p] <= THREAD_W'(THREADS);
        landing_count[p] <= LANDING_W'(LANDING);
      end
      priority_mask <= '1;
    end else begin
      for (int p = 0; p < NUM_ENG; p++) begin
        thread_count[p] <= thread_count[p] - THREAD_W'(sent[p]) + THREAD_W'(cr_thread[p]);
        landing_count[p] <= landing_count[p] - LANDING_W'(sent[p]) + LANDING_W'(cr_landing[p]);
      end
      if (fire) begin
        priority_mask <= ~(grant | (grant - 1'b1));
      end
    end
  end

  // Tag queue
  assign tag_valid = tag_count != '0;
  assign tag = tag_entry[tag_read_pointer];
  assign tag_pop = fire | tag_take_cfg;

  always_ff @(posedge clk) begin
    if (tag_in_valid) begin
      tag_entry[tag_write_pointer] <= tag_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
      tag_count <= '0;
    end else begin
      tag_write_pointer <= tag_write_pointer + TAG_POINTER_W'(tag_in_valid);
      tag_read_pointer <= tag_read_pointer + TAG_POINTER_W'(tag_pop);
      tag_count <= tag_count + TAG_COUNT_W'(tag_in_valid) - TAG_COUNT_W'(tag_pop);
    end
  end

  // Lane valid and partition, one stage per lane
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[BEATS-2:0], fire};
    end
  end

  always_ff @(posedge clk) begin
    lane_partition <= {lane_partition[BEATS-2:0], grant_partition};
    lane_meta <= packet_meta;
    lane_tag <= tag;
  end

  // Lane data: beat k passes k delay registers before its lane register
  for (genvar k = 0; k < BEATS; k++) begin : g_lane
    logic [k:0][BEAT_W-1:0] delay;

    always_ff @(posedge clk) begin
      delay[0] <= packet_data[k * BEAT_W +: BEAT_W];
      for (int s = 1; s <= k; s++) begin
        delay[s] <= delay[s - 1];
      end
    end

    assign lane_data[k] = delay[k];
  end

endmodule
