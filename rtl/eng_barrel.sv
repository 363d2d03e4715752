// Barrel sequencer: the phase counter and the control of the four stages.
// Thread t is in S0 when the phase is t, in S1 one cycle later, and so on; a step takes
// four cycles. S0 binds a free thread to a ready landing entry and drives the store and
// transition requests, S2 requests the extract read and decides the step, S3 writes the
// thread context; a step whose read lost arbitration leaves no trace and is repeated.
// A thread lets go of its landing entry in the S1 cycle of its second store write, since
// the store then holds all four beats, or at S3 when the parse ends in its first step.
// The S0 context register is loaded in the thread's S3 cycle, from its context as updated
// at that edge, so that S0 starts from registers and the arbiter and SRAM pins follow.
module eng_barrel
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  output logic [1:0]          phase,

  // Thread contexts
  input  logic [THREADS-1:0]  thread_busy,
  input  logic [THREADS-1:0]  thread_finished,
  input  logic [THREADS-1:0]  thread_held,
  input  logic [THREADS-1:0]  thread_entry,
  input  logic [STATE_W-1:0]  thread_state  [THREADS],
  input  logic [OFFSET_W-1:0] thread_offset [THREADS],
  input  logic [COUNT_W-1:0]  thread_count  [THREADS],
  input  logic [TAG_W-1:0]    thread_tag    [THREADS],
  input  logic [META_W-1:0]   thread_meta   [THREADS],
  input  logic [THREADS-1:0]  thread_free,

  // Thread writes
  output logic [THREADS-1:0]  thread_bind,
  output logic [THREADS-1:0]  thread_update,
  output logic [STATE_W-1:0]  update_state,
  output logic [OFFSET_W-1:0] update_offset,
  output logic                update_end,
  output logic                update_error,
  output logic                update_landing_done,
  output logic [THREADS-1:0]  thread_unhold,
  output logic [THREADS-1:0]  thread_vector_load,
  output logic                vector_clear,
  output logic [THREADS-1:0]  thread_done,

  // Landing buffer
  input  logic                next_ready,
  input  logic                next_entry,
  input  logic [5:0]          next_tenant,
  input  logic [15:0]         next_length,
  output logic                binding,
  output logic                s0_entry,
  output logic                store_second,
  output logic [SELECT_COPIES-1:0] window_entry,
  output logic [SELECT_COPIES-1:0] window_upper,
  output logic                landing_release,
  output logic                landing_release_entry,
  output logic                landing_end_release,
  output logic                landing_end_entry,

  // Header store (S0)
  output logic                store_ce,
  output logic                store_write,
  output logic                store_even_row,
  output logic                store_odd_row,

  // Window and transition entry (S1)
  output logic                s1_from_landing,
  output logic [SELECT_COPIES-1:0][5:0] s1_rotate,
  output logic [5:0]          s1_valid_bytes,
  output logic [1:0]          s1_bank,

  // Arbiter
  output logic                tr_request,
  output logic [1:0]          tr_bank,
  output logic [ROW_W-1:0]    tr_row,
  input  logic                tr_grant,
  output logic                ext_request,
  output logic [3:0]          ext_index,
  output logic [5:0]          ext_tenant,
  input  logic                ext_grant,

  // Match (S2)
  output logic [OFFSET_W-1:0] s2_offset,
  output logic [END_W-1:0]    s2_end,
  output logic [COUNT_W-1:0]  s2_count,
  input  logic [STATE_W-1:0]  match_state,
  input  logic [OFFSET_W-1:0] match_offset,
  input  logic                match_end,
  input  logic                match_error,
  input  logic                match_extract,
  input  logic [3:0]          match_index,

  // Field select (S3)
  output logic                s3_extract,
  output logic [1:0]          s3_bank,

  // Completion report (partition ports)
  output logic                cmp_vec_valid,
  output logic [TAG_W-1:0]    cmp_vec_tag
);

  // Threads per stage
  logic [1:0]          s0_thread;
  logic [1:0]          s1_thread;
  logic [1:0]          s2_thread;
  logic [1:0]          s3_thread;

  // Pre-S0 (thread in S3)
  logic [1:0]          pre_thread;
  logic                pre_busy;
  logic                pre_finished;
  logic                pre_bind;
  logic                pre_active;
  logic [STATE_W-1:0]  pre_state;
  logic [OFFSET_W-1:0] pre_offset;
  logic                pre_second;
  logic                pre_held;
  logic                pre_entry;
  logic [5:0]          pre_tenant;
  logic [5:0]          pre_valid_bytes;
  logic [STATE_W-1:0]  updated_state;
  logic [OFFSET_W-1:0] updated_offset;
  logic [5:0]          updated_valid_bytes;
  logic [5:0]          bind_valid_bytes;

  // S0 context register
  logic                s0_active;
  logic [5:0]          s0_tenant;
  logic [STATE_W-1:0]  s0_state;
  logic [OFFSET_W-1:0] s0_offset;
  logic                s0_held;
  logic [5:0]          s0_valid_bytes;
  logic [1:0]          s0_word;

  // S1, S2, S3 and X2
  logic                s1_step;
  logic                s1_release;
  logic                s1_entry;
  (* keep *) logic [SELECT_COPIES-1:0] entry_copies;
  (* keep *) logic [SELECT_COPIES-1:0] upper_copies;
  (* keep *) logic [SELECT_COPIES-1:0][5:0] rotate_copies;
  logic                s2_step;
  logic                s2_ok;
  logic [15:0]         s2_length;
  logic                s3_ok;
  logic [STATE_W-1:0]  s3_state;
  logic [OFFSET_W-1:0] s3_offset;
  logic                s3_end;
  logic                s3_error;
  logic                x2_valid;

  // Header end, at most 128
  function automatic logic [END_W-1:0] header_end(input logic [15:0] length);
    return (length[15:7] != '0) ? END_W'(HEADER_BYTES) : {1'b0, length[6:0]};
  endfunction

  // Valid window bytes
  function automatic logic [5:0] valid_bytes(input logic [15:0] length,
                                             input logic [OFFSET_W-1:0] offset);
    logic [END_W:0] remaining;
    remaining = {1'b0, header_end(length)} - (END_W + 1)'(offset);
    if (remaining[END_W]) begin
      return '0;
    end else if (remaining >= (END_W + 1)'(WINDOW_BYTES)) begin
      return 6'(WINDOW_BYTES);
    end
    return remaining[5:0];
  endfunction

  // Phase counter
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign s0_thread = phase;
  assign s1_thread = phase - 2'd1;
  assign s2_thread = phase - 2'd2;
  assign s3_thread = phase - 2'd3;
  assign pre_thread = s3_thread;

  // Pre-S0: updated context or binding
  assign pre_busy = thread_busy[pre_thread] && !thread_free[pre_thread];
  assign pre_finished = s3_ok ? s3_end : thread_finished[pre_thread];
  assign pre_bind = next_ready && !pre_busy;
  assign pre_active = pre_bind || (pre_busy && !pre_finished);

  // Both candidates ready before the late binding decision
  assign updated_state = s3_ok ? s3_state : thread_state[pre_thread];
  assign updated_offset = s3_ok ? s3_offset : thread_offset[pre_thread];
  assign updated_valid_bytes = valid_bytes(thread_meta[pre_thread][META_LENGTH_LSB +: 16],
                                          updated_offset);
  assign bind_valid_bytes = valid_bytes(next_length, '0);

  always_comb begin
    if (pre_bind) begin
      pre_state = '0;
      pre_offset = '0;
      pre_second = 1'b0;
      pre_held = 1'b1;
      pre_entry = next_entry;
      pre_tenant = next_tenant;
      pre_valid_bytes = bind_valid_bytes;
    end else begin
      pre_state = updated_state;
      pre_offset = updated_offset;
      pre_second = thread_count[pre_thread][0] ^ s3_ok;
      pre_held = thread_held[pre_thread] && !landing_end_release;
      pre_entry = thread_entry[pre_thread];
      pre_tenant = thread_meta[pre_thread][META_TENANT_LSB +: 6];
      pre_valid_bytes = updated_valid_bytes;
    end
  end

  // S0 context register
  always_ff @(posedge clk) begin
    if (reset) begin
      binding <= 1'b0;
      s0_active <= 1'b0;
      s0_state <= '0;
      s0_offset <= '0;
      store_second <= 1'b0;
      s0_held <= 1'b0;
      s0_entry <= 1'b0;
      s0_tenant <= '0;
      s0_valid_bytes <= '0;
    end else begin
      binding <= pre_bind;
      s0_active <= pre_active;
      s0_state <= pre_state;
      s0_offset <= pre_offset;
      store_second <= pre_second;
      s0_held <= pre_held;
      s0_entry <= pre_entry;
      s0_tenant <= pre_tenant;
      s0_valid_bytes <= pre_valid_bytes;
    end
  end

  // S0 binding
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_bind[t] = binding && s0_thread == 2'(t);
    end
  end

  // S0 store write or read
  assign s0_word = s0_offset[6:5];
  assign store_ce = s0_active;
  assign store_write = s0_held;
  assign store_even_row = s0_held ? store_second : s0_word[1] ^ s0_word[0];
  assign store_odd_row = s0_held ? store_second : s0_word[1];

  // S0 transition read
  assign tr_request = s0_active;
  assign tr_bank = s0_state[1:0];
  assign tr_row = {s0_tenant, s0_state[3:2]};

  // S1 controls
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_step <= 1'b0;
      s1_release <= 1'b0;
      s1_entry <= 1'b0;
      s1_bank <= '0;
      s1_from_landing <= 1'b0;
      entry_copies <= '0;
      upper_copies <= '0;
      rotate_copies <= '0;
      s1_valid_bytes <= '0;
    end else begin
      s1_step <= tr_grant;
      s1_release <= s0_held && store_second;
      s1_entry <= s0_entry;
      s1_bank <= tr_bank;
      s1_from_landing <= s0_held;
      entry_copies <= {SELECT_COPIES{s0_entry}};
      upper_copies <= {SELECT_COPIES{s0_offset[5]}};
      rotate_copies <= {SELECT_COPIES{s0_offset[5:0]}};
      s1_valid_bytes <= s0_valid_bytes;
    end
  end

  // Landing words: the offset is below 64 while the entry is held
  assign window_entry = entry_copies;
  assign window_upper = upper_copies;
  assign s1_rotate = rotate_copies;

  // S2 controls
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_step <= 1'b0;
    end else begin
      s2_step <= s1_step;
    end
  end

  // S2 thread context
  assign s2_length = thread_meta[s2_thread][META_LENGTH_LSB +: 16];
  assign s2_offset = thread_offset[s2_thread];
  assign s2_count = thread_count[s2_thread];
  assign s2_end = header_end(s2_length);

  // S2 extract read, step decision
  assign ext_request = s2_step && match_extract;
  assign ext_index = match_index;
  assign ext_tenant = thread_meta[s2_thread][META_TENANT_LSB +: 6];
  assign s2_ok = s2_step && (!match_extract || ext_grant);

  // S3 controls, completion report (tag zero when idle)
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_ok <= 1'b0;
      s3_state <= '0;
      s3_offset <= '0;
      s3_end <= 1'b0;
      s3_error <= 1'b0;
      s3_extract <= 1'b0;
      s3_bank <= '0;
      cmp_vec_valid <= 1'b0;
      cmp_vec_tag <= '0;
    end else begin
      s3_ok <= s2_ok;
      s3_state <= match_state;
      s3_offset <= match_offset;
      s3_end <= match_end;
      s3_error <= match_error;
      s3_extract <= s2_ok && match_extract;
      s3_bank <= match_index[1:0];
      cmp_vec_valid <= s2_ok && match_end;
      cmp_vec_tag <= s2_step ? thread_tag[s2_thread] : '0;
    end
  end

  // S1 landing release, whether or not the step goes on
  assign landing_release = s1_release;
  assign landing_release_entry = s1_entry;

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_unhold[t] = s1_release && s1_thread == 2'(t);
    end
  end

  // S3 context update, landing release at a first-step end
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_update[t] = s3_ok && s3_thread == 2'(t);
    end
  end

  assign update_state = s3_state;
  assign update_offset = s3_offset;
  assign update_end = s3_end;
  assign update_error = s3_error;
  assign update_landing_done = thread_held[s3_thread] && s3_end;
  assign landing_end_release = s3_ok && update_landing_done;
  assign landing_end_entry = thread_entry[s3_thread];

  // X2 in next S0 slot
  always_ff @(posedge clk) begin
    if (reset) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= s3_extract;
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      thread_vector_load[t] = s0_thread == 2'(t) && (binding || x2_valid);
      thread_done[t] = thread_busy[t] && thread_finished[t] && !(x2_valid && s0_thread == 2'(t));
    end
  end

  assign vector_clear = binding;

endmodule
