// Engine partition: four threads in a barrel parse headers against the table banks.
// Headers land in the landing buffer, are bound to a free thread and parsed in steps of
// four cycles (S0 address, S1 read and window, S2 match, S3 update); finished vectors wait
// in the egress slots or their thread until released on rel_. Configuration operations use
// the same banks through their own queue. Every input is registered before use and every
// output comes from a register.
module prs_engine
  import eng_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Header beats
  input  logic               hb_valid,
  input  logic [1:0]         hb_beat,
  input  logic [BEAT_W-1:0]  hb_data,
  input  logic [META_W-1:0]  hb_meta,
  input  logic [TAG_W-1:0]   hb_tag,

  // Credits
  output logic [1:0]         cr_thread,
  output logic               cr_landing,
  output logic               cr_cfg,

  // Configuration
  input  logic               cfg_valid,
  input  logic               cfg_write,
  input  logic [1:0]         cfg_bank,
  input  logic [ROW_W-1:0]   cfg_addr,
  input  logic [ENTRY_W-1:0] cfg_data,
  input  logic [TAG_W-1:0]   cfg_tag,

  // Completions
  output logic               cmp_vec_valid,
  output logic [TAG_W-1:0]   cmp_vec_tag,
  output logic               cmp_rsp_valid,
  output logic [TAG_W-1:0]   cmp_rsp_tag,

  // Release and return
  input  logic               rel_valid,
  input  logic [TAG_W-1:0]   rel_tag,
  output logic               rv_valid,
  output logic [VEC_W-1:0]   rv_data,
  output logic [META_W-1:0]  rv_meta,
  output logic [1:0]         rv_kind,

  // Scan
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  // Local reset
  logic                rst_n_q;
  logic                reset;

  // Barrel
  logic [1:0]          phase;

  // Thread contexts
  logic [THREADS-1:0]  thread_busy;
  logic [THREADS-1:0]  thread_finished;
  logic [THREADS-1:0]  thread_error;
  logic [THREADS-1:0]  thread_held;
  logic [THREADS-1:0]  thread_entry;
  logic [STATE_W-1:0]  thread_state  [THREADS];
  logic [OFFSET_W-1:0] thread_offset [THREADS];
  logic [COUNT_W-1:0]  thread_count  [THREADS];
  logic [TAG_W-1:0]    thread_tag    [THREADS];
  logic [META_W-1:0]   thread_meta   [THREADS];
  logic [VEC_W-1:0]    thread_vector [THREADS];

  // Thread writes
  logic [THREADS-1:0]  thread_bind;
  logic [THREADS-1:0]  thread_update;
  logic [STATE_W-1:0]  update_state;
  logic [OFFSET_W-1:0] update_offset;
  logic                update_end;
  logic                update_error;
  logic                update_landing_done;
  logic [THREADS-1:0]  thread_unhold;
  logic [THREADS-1:0]  thread_vector_load;
  logic                vector_clear;
  logic [THREADS-1:0]  thread_done;
  logic [THREADS-1:0]  thread_free;

  // Landing buffer
  logic                next_ready;
  logic                next_entry;
  logic [5:0]          next_tenant;
  logic [15:0]         next_length;
  logic [META_W-1:0]   bind_meta;
  logic [TAG_W-1:0]    bind_tag;
  logic                binding;
  logic                s0_entry;
  logic                store_second;
  logic [SELECT_COPIES-1:0] window_entry;
  logic [SELECT_COPIES-1:0] window_upper;
  logic                landing_release;
  logic                landing_release_entry;
  logic                landing_end_release;
  logic                landing_end_entry;
  logic [BEAT_W-1:0]   landing_store_even;
  logic [BEAT_W-1:0]   landing_store_odd;
  logic [BEAT_W-1:0]   landing_window_even;
  logic [BEAT_W-1:0]   landing_window_odd;

  // Header store
  logic                store_ce;
  logic                store_write;
  logic                store_even_row;
  logic                store_odd_row;
  logic [BEAT_W-1:0]   store_read_even;
  logic [BEAT_W-1:0]   store_read_odd;

  // Window
  logic                s1_from_landing;
  logic [SELECT_COPIES-1:0][5:0] s1_rotate;
  logic [5:0]          s1_valid_bytes;
  logic [1:0]          s1_bank;
  logic [WINDOW_W-1:0] window_s2;
  logic [WINDOW_W-1:0] window_s3;

  // Arbiter and banks
  logic                tr_request;
  logic [1:0]          tr_bank;
  logic [ROW_W-1:0]    tr_row;
  logic                tr_grant;
  logic                ext_request;
  logic [3:0]          ext_index;
  logic [5:0]          ext_tenant;
  logic                ext_grant;
  logic [BANKS-1:0]    bank_ce;
  logic [BANKS-1:0]    bank_we;
  logic [BANKS-1:0][ROW_W-1:0] bank_addr;
  logic [ENTRY_W-1:0]  transition_data;
  logic [ENTRY_W-1:0]  extract_first;
  logic [ENTRY_W-1:0]  extract_second;

  // Match
  logic [OFFSET_W-1:0] s2_offset;
  logic [END_W-1:0]    s2_end;
  logic [COUNT_W-1:0]  s2_count;
  logic [STATE_W-1:0]  match_state;
  logic [OFFSET_W-1:0] match_offset;
  logic                match_end;
  logic                match_error;
  logic                match_extract;
  logic [3:0]          match_index;

  // Extracts
  logic                s3_extract;
  logic [1:0]          s3_bank;
  logic [FIELD_W-1:0]  field       [EXTRACTS];
  logic [VEC_BYTES-1:0] field_hit  [EXTRACTS];
  logic [31:0]         field_lanes [EXTRACTS];
  logic [VEC_W-1:0]    vector_bus;

  // Configuration
  logic                head_request;
  logic                head_aged;
  logic                head_write;
  logic [1:0]          head_bank;
  logic [ROW_W-1:0]    head_row;
  logic [ENTRY_W-1:0]  head_data;
  logic                head_grant;
  logic [LANDING_ENTRIES-1:0] fence_set;
  logic [LANDING_ENTRIES-1:0] fence_clear;
  logic [1:0]          response_bank;
  logic [ENTRY_W-1:0]  response_data;
  logic                rsp_valid;
  logic [TAG_W-1:0]    rsp_tag;
  logic [ENTRY_W-1:0]  rsp_data;
  logic [META_W-1:0]   rsp_meta;
  logic                rsp_release;

  // Reset register, the only flop without reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Flow stitches the chains
  assign scan_out = '0;

  eng_barrel u_barrel (
    .clk                   (clk),
    .reset                 (reset),
    .phase                 (phase),
    .thread_busy           (thread_busy),
    .thread_finished       (thread_finished),
    .thread_held           (thread_held),
    .thread_entry          (thread_entry),
    .thread_state          (thread_state),
    .thread_offset         (thread_offset),
    .thread_count          (thread_count),
    .thread_tag            (thread_tag),
    .thread_meta           (thread_meta),
    .thread_free           (thread_free),
    .thread_bind           (thread_bind),
    .thread_update         (thread_update),
    .update_state          (update_state),
    .update_offset         (update_offset),
    .update_end            (update_end),
    .update_error          (update_error),
    .update_landing_done   (update_landing_done),
    .thread_unhold         (thread_unhold),
    .thread_vector_load    (thread_vector_load),
    .vector_clear          (vector_clear),
    .thread_done           (thread_done),
    .next_ready            (next_ready),
    .next_entry            (next_entry),
    .next_tenant           (next_tenant),
    .next_length           (next_length),
    .binding               (binding),
    .s0_entry              (s0_entry),
    .store_second          (store_second),
    .window_entry          (window_entry),
    .window_upper          (window_upper),
    .landing_release       (landing_release),
    .landing_release_entry (landing_release_entry),
    .landing_end_release   (landing_end_release),
    .landing_end_entry     (landing_end_entry),
    .store_ce              (store_ce),
    .store_write           (store_write),
    .store_even_row        (store_even_row),
    .store_odd_row         (store_odd_row),
    .s1_from_landing       (s1_from_landing),
    .s1_rotate             (s1_rotate),
    .s1_valid_bytes        (s1_valid_bytes),
    .s1_bank               (s1_bank),
    .tr_request            (tr_request),
    .tr_bank               (tr_bank),
    .tr_row                (tr_row),
    .tr_grant              (tr_grant),
    .ext_request           (ext_request),
    .ext_index             (ext_index),
    .ext_tenant            (ext_tenant),
    .ext_grant             (ext_grant),
    .s2_offset             (s2_offset),
    .s2_end                (s2_end),
    .s2_count              (s2_count),
    .match_state           (match_state),
    .match_offset          (match_offset),
    .match_end             (match_end),
    .match_error           (match_error),
    .match_extract         (match_extract),
    .match_index           (match_index),
    .s3_extract            (s3_extract),
    .s3_bank               (s3_bank),
    .cmp_vec_valid         (cmp_vec_valid),
    .cmp_vec_tag           (cmp_vec_tag)
  );

  // Thread contexts
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    eng_thread u_thread (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .binding      (thread_bind[t]),
      .bind_entry   (s0_entry),
      .bind_meta    (bind_meta),
      .bind_tag     (bind_tag),
      .update       (thread_update[t]),
      .next_state   (update_state),
      .next_offset  (update_offset),
      .parse_end    (update_end),
      .parse_error  (update_error),
      .landing_done (update_landing_done),
      .unhold       (thread_unhold[t]),
      .vector_load  (thread_vector_load[t]),
      .vector_bus   (vector_bus),
      .free         (thread_free[t]),
      .busy         (thread_busy[t]),
      .finished     (thread_finished[t]),
      .error        (thread_error[t]),
      .state        (thread_state[t]),
      .offset       (thread_offset[t]),
      .count        (thread_count[t]),
      .held         (thread_held[t]),
      .entry        (thread_entry[t]),
      .tag          (thread_tag[t]),
      .meta         (thread_meta[t]),
      .vector       (thread_vector[t])
    );
  end

  eng_landing u_landing (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .hb_valid      (hb_valid),
    .hb_beat       (hb_beat),
    .hb_data       (hb_data),
    .hb_meta       (hb_meta),
    .hb_tag        (hb_tag),
    .next_ready    (next_ready),
    .next_entry    (next_entry),
    .next_tenant   (next_tenant),
    .next_length   (next_length),
    .binding       (binding),
    .bind_meta     (bind_meta),
    .fence_set     (fence_set),
    .fence_clear   (fence_clear),
    .bind_tag      (bind_tag),
    .s0_entry      (s0_entry),
    .store_second  (store_second),
    .store_even    (landing_store_even),
    .store_odd     (landing_store_odd),
    .window_entry  (window_entry),
    .window_upper  (window_upper),
    .window_even   (landing_window_even),
    .window_odd    (landing_window_odd),
    .release_valid (landing_release),
    .release_entry (landing_release_entry),
    .end_valid     (landing_end_release),
    .end_entry     (landing_end_entry),
    .cr_landing    (cr_landing)
  );

  eng_hdr_store u_hdr_store (
    .clk        (clk),
    .ce         (store_ce),
    .write      (store_write),
    .thread     (phase),
    .even_row   (store_even_row),
    .odd_row    (store_odd_row),
    .write_even (landing_store_even),
    .write_odd  (landing_store_odd),
    .read_even  (store_read_even),
    .read_odd   (store_read_odd)
  );

  eng_rotator u_rotator (
    .clk          (clk),
    .reset        (reset),
    .store_even   (store_read_even),
    .store_odd    (store_read_odd),
    .landing_even (landing_window_even),
    .landing_odd  (landing_window_odd),
    .from_landing (s1_from_landing),
    .rotate       (s1_rotate),
    .valid_bytes  (s1_valid_bytes),
    .window_s2    (window_s2),
    .window_s3    (window_s3)
  );

  eng_bank_arb u_bank_arb (
    .cfg_request (head_request),
    .cfg_aged    (head_aged),
    .cfg_write   (head_write),
    .cfg_bank    (head_bank),
    .cfg_row     (head_row),
    .cfg_grant   (head_grant),
    .ext_request (ext_request),
    .ext_index   (ext_index),
    .ext_tenant  (ext_tenant),
    .ext_grant   (ext_grant),
    .tr_request  (tr_request),
    .tr_bank     (tr_bank),
    .tr_row      (tr_row),
    .tr_grant    (tr_grant),
    .bank_ce     (bank_ce),
    .bank_we     (bank_we),
    .bank_addr   (bank_addr)
  );

  eng_banks u_banks (
    .clk             (clk),
    .ce              (bank_ce),
    .we              (bank_we),
    .addr            (bank_addr),
    .wdata           (head_data),
    .transition_bank (s1_bank),
    .extract_bank    (s3_bank),
    .response_bank   (response_bank),
    .transition_data (transition_data),
    .extract_first   (extract_first),
    .extract_second  (extract_second),
    .response_data   (response_data)
  );

  eng_match u_match (
    .clk             (clk),
    .reset           (reset),
    .transition_data (transition_data),
    .window          (window_s2),
    .offset          (s2_offset),
    .header_end      (s2_end),
    .count           (s2_count),
    .next_state      (match_state),
    .next_offset     (match_offset),
    .parse_end       (match_end),
    .parse_error     (match_error),
    .extract_en      (match_extract),
    .extract_index   (match_index)
  );

  // Field sources
  for (genvar f = 0; f < EXTRACTS; f++) begin : g_field
    if (f < 4) begin : g_first
      assign field[f] = extract_first[FIELD_W * f +: FIELD_W];
    end else begin : g_second
      assign field[f] = extract_second[FIELD_W * (f - 4) +: FIELD_W];
    end
  end

  for (genvar f = 0; f < EXTRACTS; f++) begin : g_extract
    eng_extract u_extract (
      .clk    (clk),
      .reset  (reset),
      .window (window_s3),
      .field  (field[f]),
      .enable (s3_extract),
      .hit    (field_hit[f]),
      .lanes  (field_lanes[f])
    );
  end

  // X2 placement
  eng_place u_place (
    .reset         (reset),
    .clear         (vector_clear),
    .thread        (phase),
    .thread_vector (thread_vector),
    .field_hit     (field_hit),
    .field_lanes   (field_lanes),
    .vector_bus    (vector_bus)
  );

  eng_cfg u_cfg (
    .clk           (clk),
    .reset         (reset),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_bank      (cfg_bank),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data),
    .cfg_tag       (cfg_tag),
    .head_request  (head_request),
    .head_aged     (head_aged),
    .head_write    (head_write),
    .head_bank     (head_bank),
    .head_row      (head_row),
    .head_data     (head_data),
    .head_grant    (head_grant),
    .fence_set     (fence_set),
    .fence_clear   (fence_clear),
    .response_bank (response_bank),
    .response_data (response_data),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .rsp_meta      (rsp_meta),
    .rsp_release   (rsp_release),
    .cr_cfg        (cr_cfg),
    .cmp_rsp_valid (cmp_rsp_valid),
    .cmp_rsp_tag   (cmp_rsp_tag)
  );

  eng_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .rel_valid     (rel_valid),
    .rel_tag       (rel_tag),
    .thread_done   (thread_done),
    .thread_error  (thread_error),
    .thread_tag    (thread_tag),
    .thread_meta   (thread_meta),
    .thread_vector (thread_vector),
    .thread_free   (thread_free),
    .rsp_valid     (rsp_valid),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .rsp_meta      (rsp_meta),
    .rsp_release   (rsp_release),
    .cr_thread     (cr_thread),
    .rv_valid      (rv_valid),
    .rv_data       (rv_data),
    .rv_meta       (rv_meta),
    .rv_kind       (rv_kind)
  );

endmodule
