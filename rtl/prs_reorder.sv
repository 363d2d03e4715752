// Per-port ordering of vectors and read responses, and the pool of free tags.
// Each header or read that leaves the west head appends its tag to the list of its port (next pointer
// and its partition per tag; head, its partition and done flag, successor and tail per port). Each cycle
// one port whose head has completed is released, round-robin, while the egress FIFO has a credit; the
// successor becomes the head at once, and its own successor and done bit are looked up in the next cycle.
// Released tags return to the free pool, which keeps the tag queue of prs_dispatch filled.
module prs_reorder
  import prs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Headers dispatched, from lane 0
  input  logic                          dispatch_valid,
  input  logic [TAG_W-1:0]              dispatch_tag,
  input  logic [PARTITION_W-1:0]        dispatch_partition,
  input  logic [PORT_W-1:0]             dispatch_port,

  // Configuration operations sent; a read carries its metadata in cfg_data
  input  logic [NUM_ENG-1:0]            cfg_valid,
  input  logic                          cfg_write,
  input  logic [TAG_W-1:0]              cfg_tag,
  input  logic [PORT_W-1:0]             cfg_port,

  // Completions
  input  logic [NUM_ENG-1:0]            cmp_vec_valid,
  input  logic [NUM_ENG-1:0][TAG_W-1:0] cmp_vec_tag,
  input  logic [NUM_ENG-1:0]            cmp_rsp_valid,
  input  logic [NUM_ENG-1:0][TAG_W-1:0] cmp_rsp_tag,

  // A vector left the egress
  input  logic                          egress_credit,

  // Release
  output logic                          rel_valid,
  output logic [TAG_W-1:0]              rel_tag,
  output logic [PARTITION_W-1:0]        rel_partition,

  // Free tags to prs_dispatch
  output logic                          tag_out_valid,
  output logic [TAG_W-1:0]              tag_out
);

  localparam int EGRESS_W = $clog2(EGRESS_DEPTH + 1);
  localparam int TAG_COUNT_W = $clog2(TAG_QUEUE + 1);

  logic                          local_rst_n;

  // Append register
  logic                          read_sent;
  logic [PARTITION_W-1:0]        read_partition;
  logic                          append_valid;
  logic [TAG_W-1:0]              append_tag;
  logic [PARTITION_W-1:0]        append_partition;
  logic [NUM_ENG-1:0]            append_partition_onehot;
  logic [PORT_W-1:0]             append_port;
  logic [PORTS-1:0]              append_here;
  logic [PORTS-1:0]              append_head;
  logic                          link;
  logic [TAG_W-1:0]              link_tail;

  // Completion register
  logic [NUM_ENG-1:0]            cmp_vec_valid_q;
  logic [NUM_ENG-1:0][TAG_W-1:0] cmp_vec_tag_q;
  logic [NUM_ENG-1:0]            cmp_rsp_valid_q;
  logic [NUM_ENG-1:0][TAG_W-1:0] cmp_rsp_tag_q;
  logic [TAGS-1:0]               done_now;

  // Per tag
  logic [TAGS-1:0]               done;
  logic [TAGS-1:0]               free;
  logic [TAGS-1:0]               released;
  logic [TAG_W-1:0]              next_tag [TAGS];
  logic [PARTITION_W-1:0]        next_partition [TAGS];

  // Per port
  logic [PORTS-1:0]              nonempty;
  logic [TAG_W-1:0]              head_tag [PORTS];
  logic [NUM_ENG-1:0]            head_partition_onehot [PORTS];
  logic [PORTS-1:0]              head_done;
  logic [TAG_W-1:0]              successor_tag [PORTS];
  logic [PARTITION_W-1:0]        successor_partition [PORTS];
  logic [TAG_W-1:0]              tail_tag [PORTS];
  logic [PORTS-1:0]              single;
  logic [PORTS-1:0]              looked;
  logic [TAG_W-1:0]              new_head_tag [PORTS];
  logic [NUM_ENG-1:0]            new_head_partition_onehot [PORTS];

  // Completions of each head's partition in this cycle
  logic [PORTS-1:0]              head_vec_valid;
  logic [TAG_W-1:0]              head_vec_tag [PORTS];
  logic [PORTS-1:0]              head_rsp_valid;
  logic [TAG_W-1:0]              head_rsp_tag [PORTS];
  logic [PORTS-1:0]              head_vec_hit;
  logic [PORTS-1:0]              head_rsp_hit;
  logic [PORTS-1:0]              head_done_now;

  // Release choice
  logic [PORTS-1:0]              ready;
  logic [PORTS-1:0]              port_mask;
  logic [PORTS-1:0]              upper;
  logic [PORTS-1:0]              first;
  logic [PORTS-1:0]              win;
  logic                          release_now;
  logic [EGRESS_W-1:0]           egress_count;
  logic [TAG_W-1:0]              win_tag;
  logic [NUM_ENG-1:0]            win_partition_onehot;
  logic [PARTITION_W-1:0]        win_partition;
  logic [PORT_W-1:0]             win_port;
  logic                          win_single;
  logic [TAG_W-1:0]              win_new_head;

  // Lookup for the port released last: successor and done of its new head
  logic                          last_valid;
  logic [PORT_W-1:0]             last_port;
  // The lookup after a release reads ten bits out of 64 tags, so the released port's
  // next head is kept in one copy per bit read, to spread its select load.
  localparam int LOOK_BITS = TAG_W + PARTITION_W + 1;
  (* keep *) logic [LOOK_BITS-1:0][TAG_W-1:0] last_head;
  logic [TAG_W-1:0]              look_tag;
  logic [PARTITION_W-1:0]        look_partition;
  logic                          look_done;

  // Free tags
  logic [TAGS-1:0]               pick;
  logic [TAG_W-1:0]              pick_tag;
  logic                          send;
  logic [TAG_COUNT_W-1:0]        tag_credit;

  // Local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Append register: a header, or a read
  assign read_sent = (cfg_valid != '0) & !cfg_write;

  always_comb begin
    read_partition = '0;
    for (int p = 0; p < NUM_ENG; p++) begin
      read_partition = read_partition | (PARTITION_W'(p) & {PARTITION_W{cfg_valid[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= dispatch_valid | read_sent;
    end
  end

  always_ff @(posedge clk) begin
    append_tag <= dispatch_valid ? dispatch_tag : cfg_tag;
    append_partition <= dispatch_valid ? dispatch_partition : read_partition;
    append_port <= dispatch_valid ? dispatch_port : cfg_port;
  end

  assign append_partition_onehot = NUM_ENG'(1) << append_partition;

  // Completion register
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cmp_vec_valid_q <= '0;
      cmp_rsp_valid_q <= '0;
    end else begin
      cmp_vec_valid_q <= cmp_vec_valid;
      cmp_rsp_valid_q <= cmp_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmp_vec_tag_q <= cmp_vec_tag;
    cmp_rsp_tag_q <= cmp_rsp_tag;
  end

  // Done per tag, this cycle's completions included
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      done_now[t] = done[t];
      for (int p = 0; p < NUM_ENG; p++) begin
        done_now[t] = done_now[t] | (cmp_vec_valid_q[p] & (cmp_vec_tag_q[p] == TAG_W'(t)));
        done_now[t] = done_now[t] | (cmp_rsp_valid_q[p] & (cmp_rsp_tag_q[p] == TAG_W'(t)));
      end
    end
  end

  // Completions reported by each head's partition
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      head_vec_valid[q] = 1'b0;
      head_vec_tag[q] = '0;
      head_rsp_valid[q] = 1'b0;
      head_rsp_tag[q] = '0;
      for (int p = 0; p < NUM_ENG; p++) begin
        head_vec_valid[q] = head_vec_valid[q] | (cmp_vec_valid_q[p] & head_partition_onehot[q][p]);
        head_vec_tag[q] = head_vec_tag[q] | (cmp_vec_tag_q[p] & {TAG_W{head_partition_onehot[q][p]}});
        head_rsp_valid[q] = head_rsp_valid[q] | (cmp_rsp_valid_q[p] & head_partition_onehot[q][p]);
        head_rsp_tag[q] = head_rsp_tag[q] | (cmp_rsp_tag_q[p] & {TAG_W{head_partition_onehot[q][p]}});
      end
    end
  end

  // Lookup for the port released last
  for (genvar b = 0; b < TAG_W; b++) begin : g_look_tag
    assign look_tag[b] = next_tag[last_head[b]][b];
  end

  for (genvar b = 0; b < PARTITION_W; b++) begin : g_look_partition
    assign look_partition[b] = next_partition[last_head[TAG_W + b]][b];
  end

  assign look_done = done[last_head[LOOK_BITS - 1]];

  // Heads: a head is ready when done, or when its vector completes in this cycle
  // A read response completing at the head is seen one cycle later, through head_done
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      single[q] = head_tag[q] == tail_tag[q];
      looked[q] = last_valid & (last_port == PORT_W'(q));
      new_head_tag[q] = looked[q] ? look_tag : successor_tag[q];
      new_head_partition_onehot[q] = NUM_ENG'(1) << (looked[q] ? look_partition : successor_partition[q]);
      append_here[q] = append_valid & (append_port == PORT_W'(q));
      head_vec_hit[q] = head_vec_valid[q] & (head_vec_tag[q] == head_tag[q]);
      head_rsp_hit[q] = head_rsp_valid[q] & (head_rsp_tag[q] == head_tag[q]);
      head_done_now[q] = looked[q] ? look_done : head_done[q];
      ready[q] = nonempty[q] & (head_done_now[q] | head_vec_hit[q]);
    end
  end

  // Round-robin over the ready ports, with an egress credit
  assign upper = ready & port_mask;
  assign first = (upper != '0) ? upper : ready;
  assign win = (first & (~first + 1'b1)) & {PORTS{egress_count != '0}};
  assign release_now = win != '0;

  always_comb begin
    win_tag = '0;
    win_partition_onehot = '0;
    win_partition = '0;
    win_port = '0;
    win_single = 1'b0;
    win_new_head = '0;
    for (int q = 0; q < PORTS; q++) begin
      win_tag = win_tag | (head_tag[q] & {TAG_W{win[q]}});
      win_partition_onehot = win_partition_onehot | (head_partition_onehot[q] & {NUM_ENG{win[q]}});
      win_port = win_port | (PORT_W'(q) & {PORT_W{win[q]}});
      win_single = win_single | (single[q] & win[q]);
      win_new_head = win_new_head | (new_head_tag[q] & {TAG_W{win[q]}});
    end
    for (int p = 0; p < NUM_ENG; p++) begin
      win_partition = win_partition | (PARTITION_W'(p) & {PARTITION_W{win_partition_onehot[p]}});
    end
  end

  // Release register, and the lookup of the next cycle
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      rel_valid <= 1'b0;
      last_valid <= 1'b0;
      port_mask <= '1;
      egress_count <= EGRESS_W'(EGRESS_DEPTH);
    end else begin
      rel_valid <= release_now;
      last_valid <= release_now & !win_single;
      if (release_now) begin
        port_mask <= ~(win | (win - 1'b1));
      end
      egress_count <= egress_count - EGRESS_W'(release_now) + EGRESS_W'(egress_credit);
    end
  end

  always_ff @(posedge clk) begin
    rel_tag <= win_tag;
    rel_partition <= win_partition;
    last_port <= win_port;
    last_head <= {LOOK_BITS{win_new_head}};
  end

  // Port lists; the new tag becomes the head of an empty list, or of one whose last tag leaves
  assign append_head = append_here & (~nonempty | (win & single));

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      nonempty <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        if (append_here[q]) begin
          nonempty[q] <= 1'b1;
        end else if (win[q] & single[q]) begin
          nonempty[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      // Head: the successor on release, the new tag on an empty list
      if (win[q] & !single[q]) begin
        head_tag[q] <= new_head_tag[q];
        head_partition_onehot[q] <= new_head_partition_onehot[q];
      end else if (append_head[q]) begin
        head_tag[q] <= append_tag;
        head_partition_onehot[q] <= append_partition_onehot;
      end

      // Head done: a new tag is not; after a release the lookup gives it
      if (append_head[q]) begin
        head_done[q] <= 1'b0;
      end else begin
        head_done[q] <= head_done_now[q] | head_vec_hit[q] | head_rsp_hit[q];
      end

      // Successor: the new tag behind a lone head, else the lookup
      if (append_here[q] & nonempty[q] & single[q] & !win[q]) begin
        successor_tag[q] <= append_tag;
        successor_partition[q] <= append_partition;
      end else if (looked[q]) begin
        successor_tag[q] <= look_tag;
        successor_partition[q] <= look_partition;
      end

      // Tail
      if (append_here[q]) begin
        tail_tag[q] <= append_tag;
      end
    end
  end

  // Next pointers, each behind a clock gate: the tail of a non-empty list points to the new tag
  assign link = append_valid & nonempty[append_port];
  assign link_tail = tail_tag[append_port];

  for (genvar t = 0; t < TAGS; t++) begin : g_next
    logic                   next_clk;
    logic [TAG_W-1:0]       tag_q;
    logic [PARTITION_W-1:0] partition_q;

    prs_icg u_icg (
      .clk     (clk),
      .en      (link & (link_tail == TAG_W'(t))),
      .test_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      tag_q <= append_tag;
      partition_q <= append_partition;
    end

    assign next_tag[t] = tag_q;
    assign next_partition[t] = partition_q;
  end

  // Done and free per tag; the release register clears done and frees the tag
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      released[t] = rel_valid & (rel_tag == TAG_W'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      done <= '0;
      free <= '1;
    end else begin
      done <= done_now & ~released;
      free <= (free & ~(pick & {TAGS{send}})) | released;
    end
  end

  // Free tag to the queue of prs_dispatch, while the queue has room
  assign pick = free & (~free + 1'b1);
  assign send = (free != '0) & ((tag_credit != '0) | append_valid);

  always_comb begin
    pick_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      pick_tag = pick_tag | (TAG_W'(t) & {TAG_W{pick[t]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      tag_credit <= TAG_COUNT_W'(TAG_QUEUE);
      tag_out_valid <= 1'b0;
    end else begin
      tag_credit <= tag_credit + TAG_COUNT_W'(append_valid) - TAG_COUNT_W'(send);
      tag_out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    tag_out <= pick_tag;
  end

endmodule
