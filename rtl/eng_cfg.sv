// Configuration queue and read response register.
// Operations wait in arrival order in a shifting queue whose entry 0 is the head; the head
// asks the arbiter for its bank, a read only while the response register is free. The
// head's age counts its cycles at the head and raises its priority after CFG_AGE_LIMIT
// cycles. Read data lands in the response register one cycle after the grant and stays
// there until its tag is released. In reset the queue drains instead of clearing: the head
// goes to its bank in every reset cycle, so a broadcast write that reached the queues is
// applied in every partition, and reads are dropped.
// Write fences: when a header's beat 0 enters landing entry e, every write then queued
// (the input register included) is marked for e. The entry may be bound only once no marked
// write is left, so a header's table reads follow every write that reached the partition's
// cfg_ port no later than its beat 0 reached the hb_ port.
module eng_cfg
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Operations (partition ports)
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [1:0]          cfg_bank,
  input  logic [ROW_W-1:0]    cfg_addr,
  input  logic [ENTRY_W-1:0]  cfg_data,
  input  logic [TAG_W-1:0]    cfg_tag,

  // Head to the arbiter
  output logic                head_request,
  output logic                head_aged,
  output logic                head_write,
  output logic [1:0]          head_bank,
  output logic [ROW_W-1:0]    head_row,
  output logic [ENTRY_W-1:0]  head_data,
  input  logic                head_grant,

  // Write fences, one per landing entry
  input  logic [LANDING_ENTRIES-1:0] fence_set,
  output logic [LANDING_ENTRIES-1:0] fence_clear,

  // Response bank read data
  output logic [1:0]          response_bank,
  input  logic [ENTRY_W-1:0]  response_data,

  // Response register
  output logic                rsp_valid,
  output logic [TAG_W-1:0]    rsp_tag,
  output logic [ENTRY_W-1:0]  rsp_data,
  output logic [META_W-1:0]   rsp_meta,
  input  logic                rsp_release,

  // Reports (partition ports)
  output logic                cr_cfg,
  output logic                cmp_rsp_valid,
  output logic [TAG_W-1:0]    cmp_rsp_tag
);

  typedef struct packed {
    logic               write;
    logic [1:0]         bank;
    logic [ROW_W-1:0]   row;
    logic [ENTRY_W-1:0] data;
    logic [TAG_W-1:0]   tag;
  } operation_t;

  logic                 arriving_valid;
  operation_t           arriving;
  operation_t           queue       [CFG_DEPTH];
  operation_t           queue_next  [CFG_DEPTH];
  operation_t           head;
  logic [CFG_DEPTH-1:0] queue_valid;
  logic [CFG_DEPTH-1:0] valid_next;
  logic [CFG_DEPTH-1:0] shifted_valid;

  logic [LANDING_ENTRIES-1:0] fence      [CFG_DEPTH];
  logic [LANDING_ENTRIES-1:0] fence_kept [CFG_DEPTH];
  logic [LANDING_ENTRIES-1:0] fence_next [CFG_DEPTH];
  logic [CFG_DEPTH-1:0]       write_next;
  logic [LANDING_ENTRIES-1:0] fence_left;

  logic [3:0]           age;
  logic                 rsp_pending;
  logic                 read_served;
  logic [CFG_DEPTH-2:0] reset_seen;
  logic                 drained;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      arriving_valid <= 1'b0;
      arriving <= '0;
    end else begin
      arriving_valid <= cfg_valid;
      arriving <= '{cfg_write, cfg_bank, cfg_addr, cfg_data, cfg_tag};
    end
  end

  // Queue shifts on service
  always_comb begin
    for (int i = 0; i < CFG_DEPTH; i++) begin
      if (head_grant && i < CFG_DEPTH - 1) begin
        queue_next[i] = queue[i + 1];
        valid_next[i] = queue_valid[i + 1];
      end else if (head_grant) begin
        queue_next[i] = '0;
        valid_next[i] = 1'b0;
      end else begin
        queue_next[i] = queue[i];
        valid_next[i] = queue_valid[i];
      end
    end
    shifted_valid = valid_next;
    for (int i = 0; i < CFG_DEPTH; i++) begin
      if (arriving_valid && !shifted_valid[i] && (i == 0 || shifted_valid[i - 1])) begin
        queue_next[i] = arriving;
        valid_next[i] = 1'b1;
      end
    end
  end

  // Write fences: marks shift with their operations; a beat 0 marks every write queued after
  // this edge for its entry. Invalid slots hold no mark. Whole slots are read here, since
  // Icarus Verilog stops on a field select of an unpacked array element.
  function automatic logic slot_write(input operation_t slot);
    return slot.write;
  endfunction

  always_comb begin
    fence_left = '0;
    for (int i = 0; i < CFG_DEPTH; i++) begin
      if (head_grant && i < CFG_DEPTH - 1) begin
        fence_kept[i] = fence[i + 1];
      end else if (head_grant) begin
        fence_kept[i] = '0;
      end else begin
        fence_kept[i] = fence[i];
      end
      write_next[i] = valid_next[i] && slot_write(queue_next[i]);
      if (valid_next[i]) begin
        fence_next[i] = (fence_kept[i] & ~fence_set) | (fence_set & {LANDING_ENTRIES{write_next[i]}});
      end else begin
        fence_next[i] = '0;
      end
      fence_left = fence_left | fence_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < CFG_DEPTH; i++) begin
        fence[i] <= '0;
      end
      fence_clear <= '1;
    end else begin
      for (int i = 0; i < CFG_DEPTH; i++) begin
        fence[i] <= fence_next[i];
      end
      fence_clear <= ~fence_left;
    end
  end

  // Reset cycles seen before this one. The CFG_DEPTH-th reset cycle grants the last queued
  // operation and clears the queue at its edge; the clear matters only for the unknown queue
  // of power-up, whose banks hold unknown content anyway.
  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[CFG_DEPTH-3:0], reset};
  end

  assign drained = reset && (&reset_seen);

  always_ff @(posedge clk) begin
    for (int i = 0; i < CFG_DEPTH; i++) begin
      queue[i] <= queue_next[i];
    end
    if (drained) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= valid_next;
    end
  end

  // Head request
  // The head is read through one whole struct because Icarus Verilog, used for the
  // four-state run, stops on a field select of an unpacked array element.
  assign head = queue[0];
  assign head_write = head.write;
  assign head_bank = head.bank;
  assign head_row = head.row;
  assign head_data = head.data;
  assign head_request = queue_valid[0] && (head_write || (!rsp_valid && !rsp_pending) || reset);
  assign head_aged = age >= 4'(CFG_AGE_LIMIT) || reset;

  // Head age, credit
  always_ff @(posedge clk) begin
    if (reset) begin
      age <= '0;
      cr_cfg <= 1'b0;
    end else begin
      if (head_grant || !queue_valid[0]) begin
        age <= '0;
      end else if (!head_aged) begin
        age <= age + 4'd1;
      end
      cr_cfg <= head_grant;
    end
  end

  // Response register
  assign read_served = head_grant && !head_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_pending <= 1'b0;
      rsp_valid <= 1'b0;
      response_bank <= '0;
      rsp_tag <= '0;
      rsp_meta <= '0;
      rsp_data <= '0;
      cmp_rsp_valid <= 1'b0;
      cmp_rsp_tag <= '0;
    end else begin
      rsp_pending <= read_served;
      if (read_served) begin
        response_bank <= head_bank;
        rsp_tag <= head.tag;
        rsp_meta <= head_data;
      end
      if (rsp_pending) begin
        rsp_data <= response_data;
        rsp_valid <= 1'b1;
      end else if (rsp_release) begin
        rsp_valid <= 1'b0;
      end
      cmp_rsp_valid <= rsp_pending;
      cmp_rsp_tag <= rsp_pending ? rsp_tag : '0;
    end
  end

endmodule
