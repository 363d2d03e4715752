// Egress: four slots for finished vectors, the release match and the rv_ register.
// A finished thread moves to a free slot, one move per cycle, which frees the thread. A
// registered release is matched against the slots, the finished threads and the response
// register; the match loads the rv_ register at the next edge and frees its holder. A
// release from a thread uses the move's thread select, so no move takes place in that
// cycle (the release wins) and at most one thread is freed per cycle.
module eng_egress
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Release (partition ports)
  input  logic                rel_valid,
  input  logic [TAG_W-1:0]    rel_tag,

  // Finished threads
  input  logic [THREADS-1:0]  thread_done,
  input  logic [THREADS-1:0]  thread_error,
  input  logic [TAG_W-1:0]    thread_tag    [THREADS],
  input  logic [META_W-1:0]   thread_meta   [THREADS],
  input  logic [VEC_W-1:0]    thread_vector [THREADS],
  output logic [THREADS-1:0]  thread_free,

  // Response register
  input  logic                rsp_valid,
  input  logic [TAG_W-1:0]    rsp_tag,
  input  logic [ENTRY_W-1:0]  rsp_data,
  input  logic [META_W-1:0]   rsp_meta,
  output logic                rsp_release,

  // Outputs (partition ports)
  output logic [1:0]          cr_thread,
  output logic                rv_valid,
  output logic [VEC_W-1:0]    rv_data,
  output logic [META_W-1:0]   rv_meta,
  output logic [1:0]          rv_kind
);

  logic                rel_valid_q;
  logic [TAG_W-1:0]    rel_tag_q;

  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0]    slot_error;
  logic [TAG_W-1:0]    slot_tag    [SLOTS];
  logic [META_W-1:0]   slot_meta   [SLOTS];
  logic [VEC_W-1:0]    slot_vector [SLOTS];

  logic [SLOTS-1:0]    slot_hit;
  logic [THREADS-1:0]  thread_hit;
  logic                thread_release;
  logic                rsp_hit;

  logic                move;
  logic [THREADS-1:0]  first_done;
  logic [THREADS-1:0]  take;
  logic [1:0]          move_slot;
  logic [SLOTS-1:0]    slot_load;

  logic                taken_error;
  logic [TAG_W-1:0]    taken_tag;
  logic [META_W-1:0]   taken_meta;
  logic [VEC_W-1:0]    taken_vector;

  logic [VEC_W-1:0]    return_data;
  logic [META_W-1:0]   return_meta;
  logic [1:0]          return_kind;

  // Release register
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid_q <= 1'b0;
      rel_tag_q <= '0;
    end else begin
      rel_valid_q <= rel_valid;
      rel_tag_q <= rel_tag;
    end
  end

  // Release match
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = rel_valid_q && slot_valid[s] && slot_tag[s] == rel_tag_q;
    end
    for (int t = 0; t < THREADS; t++) begin
      thread_hit[t] = rel_valid_q && thread_done[t] && thread_tag[t] == rel_tag_q;
    end
  end

  assign thread_release = thread_hit != '0;
  assign rsp_hit = rel_valid_q && rsp_valid && rsp_tag == rel_tag_q;
  assign rsp_release = rsp_hit;

  // Taken thread: released, else moved
  assign move = !thread_release && thread_done != '0 && slot_valid != '1;
  assign first_done = thread_done & ~(thread_done - THREADS'(1));
  assign take = thread_release ? thread_hit : (move ? first_done : '0);
  assign thread_free = take;

  always_comb begin
    move_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        move_slot = 2'(s);
      end
    end
  end

  assign slot_load = move ? SLOTS'(1) << move_slot : '0;

  // Taken context, zero in reset
  always_comb begin
    taken_error = 1'b0;
    taken_tag = '0;
    taken_meta = '0;
    taken_vector = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (take[t] && !reset) begin
        taken_error |= thread_error[t];
        taken_tag |= thread_tag[t];
        taken_meta |= thread_meta[t];
        taken_vector |= thread_vector[t];
      end
    end
  end

  // Slot valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_hit) | slot_load;
    end
  end

  // Slot contents, gated
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    logic error_q;
    logic [TAG_W-1:0] tag_q;
    logic [META_W-1:0] meta_q;
    logic [VEC_W-1:0] vector_q;

    prs_icg u_clock_gate (
      .clk     (clk),
      .en      (slot_load[s] | reset),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      error_q <= taken_error;
      tag_q <= taken_tag;
      meta_q <= taken_meta;
      vector_q <= taken_vector;
    end

    assign slot_error[s] = error_q;
    assign slot_tag[s] = tag_q;
    assign slot_meta[s] = meta_q;
    assign slot_vector[s] = vector_q;
  end

  // Return select, zero without match
  always_comb begin
    return_data = thread_release ? taken_vector : '0;
    return_meta = thread_release ? taken_meta : '0;
    return_kind = thread_release ? {1'b0, taken_error} : '0;
    for (int s = 0; s < SLOTS; s++) begin
      return_data |= slot_hit[s] ? slot_vector[s] : '0;
      return_meta |= slot_hit[s] ? slot_meta[s] : '0;
      return_kind |= slot_hit[s] ? {1'b0, slot_error[s]} : '0;
    end
    return_data |= rsp_hit ? VEC_W'(rsp_data) : '0;
    return_meta |= rsp_hit ? rsp_meta : '0;
    return_kind |= rsp_hit ? KIND_RESPONSE : '0;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rv_valid <= 1'b0;
      rv_data <= '0;
      rv_meta <= '0;
      rv_kind <= '0;
      cr_thread <= '0;
    end else begin
      rv_valid <= slot_hit != '0 || thread_release || rsp_hit;
      rv_data <= return_data;
      rv_meta <= return_meta;
      rv_kind <= return_kind;
      cr_thread <= 2'(take != '0);
    end
  end

endmodule
