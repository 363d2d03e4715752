// Landing buffer: the hb_ input register and two header entries of four beats each.
// A header takes a free entry at beat 0 and becomes ready for binding once beat 1 is in and
// every write queued in eng_cfg at its beat 0 has gone to its bank (the entry's write fence).
// The thread that binds it copies the beats into the header store in its first two steps
// and takes its window from here meanwhile; it frees the entry afterwards. The entry that a
// thread can bind in the next cycle is given one cycle ahead, for the S0 context register.
// Two entries can be freed in one cycle (one at S1, one at a first-step end at S3); the
// second credit then leaves one cycle later.
module eng_landing
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Header beats (partition ports)
  input  logic                hb_valid,
  input  logic [1:0]          hb_beat,
  input  logic [BEAT_W-1:0]   hb_data,
  input  logic [META_W-1:0]   hb_meta,
  input  logic [TAG_W-1:0]    hb_tag,

  // Next bindable entry, bound entry
  output logic                next_ready,
  output logic                next_entry,
  output logic [5:0]          next_tenant,
  output logic [15:0]         next_length,
  input  logic                binding,
  output logic [META_W-1:0]   bind_meta,
  output logic [TAG_W-1:0]    bind_tag,

  // Write fences: set at beat 0, clear once the writes queued then are applied
  output logic [LANDING_ENTRIES-1:0] fence_set,
  input  logic [LANDING_ENTRIES-1:0] fence_clear,

  // S0 thread's entry
  input  logic                s0_entry,

  // Store write words (S0)
  input  logic                store_second,
  output logic [BEAT_W-1:0]   store_even,
  output logic [BEAT_W-1:0]   store_odd,

  // Window words (S1)
  input  logic [SELECT_COPIES-1:0] window_entry,
  input  logic [SELECT_COPIES-1:0] window_upper,
  output logic [BEAT_W-1:0]   window_even,
  output logic [BEAT_W-1:0]   window_odd,

  // Entry release (S1) and release at a first-step end (S3)
  input  logic                release_valid,
  input  logic                release_entry,
  input  logic                end_valid,
  input  logic                end_entry,
  output logic                cr_landing
);

  logic                hb_valid_q;
  logic [1:0]          hb_beat_q;
  logic [BEAT_W-1:0]   hb_data_q;
  logic [META_W-1:0]   hb_meta_q;
  logic [TAG_W-1:0]    hb_tag_q;

  logic                       first_used;
  logic [LANDING_ENTRIES-1:0] ready;
  logic [LANDING_ENTRIES-1:0] bound;
  logic                       fill_entry;
  logic                       younger;

  logic                       first_used_next;
  logic [LANDING_ENTRIES-1:0] ready_next;
  logic [LANDING_ENTRIES-1:0] bound_next;
  logic                       fill_entry_next;
  logic                       younger_next;

  logic [LANDING_ENTRIES-1:0] release_mask;
  logic [1:0]                 credit_due;
  logic                       credit_owed;
  logic                       new_entry;
  logic                       target_entry;
  logic [LANDING_ENTRIES-1:0] bindable;

  logic [BEAT_W-1:0]   beat_bus;
  logic [META_W-1:0]   meta_bus;
  logic [TAG_W-1:0]    tag_bus;

  logic [BEAT_W-1:0]   beat  [LANDING_ENTRIES][4];
  logic [META_W-1:0]   meta  [LANDING_ENTRIES];
  logic [TAG_W-1:0]    tag   [LANDING_ENTRIES];

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      hb_valid_q <= 1'b0;
      hb_beat_q <= '0;
      hb_data_q <= '0;
      hb_meta_q <= '0;
      hb_tag_q <= '0;
    end else begin
      hb_valid_q <= hb_valid;
      hb_beat_q <= hb_beat;
      hb_data_q <= hb_data;
      hb_meta_q <= hb_meta;
      hb_tag_q <= hb_tag;
    end
  end

  // Entry 0 if free
  assign new_entry = first_used;
  assign target_entry = (hb_beat_q == 2'd0) ? new_entry : fill_entry;

  // Entries freed in this cycle
  always_comb begin
    release_mask = '0;
    if (release_valid) begin
      release_mask[release_entry] = 1'b1;
    end
    if (end_valid) begin
      release_mask[end_entry] = 1'b1;
    end
  end

  assign credit_due = 2'(release_valid) + 2'(end_valid) + 2'(credit_owed);

  // Entry status after this edge
  always_comb begin
    first_used_next = first_used;
    ready_next = ready & ~release_mask;
    bound_next = bound & ~release_mask;
    fill_entry_next = fill_entry;
    younger_next = younger;
    if (release_mask[0]) begin
      first_used_next = 1'b0;
    end
    if (binding) begin
      bound_next[s0_entry] = 1'b1;
    end
    if (hb_valid_q && hb_beat_q == 2'd0) begin
      if (!new_entry) begin
        first_used_next = 1'b1;
      end
      fill_entry_next = new_entry;
      younger_next = new_entry;
    end
    if (hb_valid_q && hb_beat_q == 2'd1) begin
      ready_next[fill_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_used <= 1'b0;
      ready <= '0;
      bound <= '0;
      fill_entry <= 1'b0;
      younger <= 1'b0;
      cr_landing <= 1'b0;
      credit_owed <= 1'b0;
    end else begin
      first_used <= first_used_next;
      ready <= ready_next;
      bound <= bound_next;
      fill_entry <= fill_entry_next;
      younger <= younger_next;
      cr_landing <= credit_due != 2'd0;
      credit_owed <= credit_due == 2'd2;
    end
  end

  // Write fence of the entry that beat 0 enters
  always_comb begin
    fence_set = '0;
    if (hb_valid_q && hb_beat_q == 2'd0) begin
      fence_set[new_entry] = 1'b1;
    end
  end

  // Next binding, oldest first
  assign bindable = ready_next & ~bound_next & fence_clear;
  assign next_ready = bindable != '0 && !reset;
  assign next_entry = (bindable[0] && bindable[1]) ? ~younger_next : bindable[1];
  assign next_tenant = meta[next_entry][META_TENANT_LSB +: 6];
  assign next_length = meta[next_entry][META_LENGTH_LSB +: 16];
  assign bind_meta = meta[s0_entry];
  assign bind_tag = tag[s0_entry];

  // Beat data, zero in reset
  assign beat_bus = reset ? '0 : hb_data_q;
  assign meta_bus = reset ? '0 : hb_meta_q;
  assign tag_bus = reset ? '0 : hb_tag_q;

  // Beat registers, gated
  for (genvar e = 0; e < LANDING_ENTRIES; e++) begin : g_entry
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic load;
      logic beat_clk;
      logic [BEAT_W-1:0] beat_q;

      assign load = hb_valid_q && hb_beat_q == k[1:0] && target_entry == e[0];

      prs_icg u_clock_gate (
        .clk     (clk),
        .en      (load | reset),
        .test_en (scan_en),
        .gclk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= beat_bus;
      end

      assign beat[e][k] = beat_q;

      // Metadata, tag with beat 0
      if (k == 0) begin : g_meta
        logic [META_W-1:0] meta_q;
        logic [TAG_W-1:0] tag_q;

        always_ff @(posedge beat_clk) begin
          meta_q <= meta_bus;
          tag_q <= tag_bus;
        end

        assign meta[e] = meta_q;
        assign tag[e] = tag_q;
      end
    end
  end

  // Store words by step
  always_comb begin
    store_even = '0;
    store_odd = '0;
    for (int e = 0; e < LANDING_ENTRIES; e++) begin
      logic first;
      logic second;
      first = s0_entry == e[0] && !store_second;
      second = s0_entry == e[0] && store_second;
      store_even |= first ? beat[e][0] : '0;
      store_even |= second ? beat[e][2] : '0;
      store_odd |= first ? beat[e][1] : '0;
      store_odd |= second ? beat[e][3] : '0;
    end
  end

  // Window words: the offset is below 64 while the entry is held. Each 32-bit
  // slice takes its own copy of the selects.
  localparam int SLICE_W = BEAT_W / SELECT_COPIES;

  always_comb begin
    window_even = '0;
    window_odd = '0;
    for (int c = 0; c < SELECT_COPIES; c++) begin
      for (int e = 0; e < LANDING_ENTRIES; e++) begin
        logic chosen;
        chosen = window_entry[c] == e[0];
        window_even[SLICE_W * c +: SLICE_W] |= (chosen && !window_upper[c])
                                               ? beat[e][0][SLICE_W * c +: SLICE_W] : '0;
        window_even[SLICE_W * c +: SLICE_W] |= (chosen && window_upper[c])
                                               ? beat[e][2][SLICE_W * c +: SLICE_W] : '0;
        window_odd[SLICE_W * c +: SLICE_W] |= chosen ? beat[e][1][SLICE_W * c +: SLICE_W] : '0;
      end
    end
  end

  // The checks below start once this partition's reset has been seen. The flag
  // starts at 0 by its declaration: a simulation that starts every register at
  // a random value (gate-level runs of the top) would otherwise judge the port
  // in the cycles before the reset chain has acted. Only the checks read it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // Top's rules at the hb_ port (design review DR-3): beats of one header in
  // consecutive cycles, and a new header only into a free landing entry
  always_ff @(posedge clk) begin
    if (!reset && checks_armed) begin
      beat_order: assert (!(hb_valid && hb_beat != 2'd0) || (hb_valid_q && hb_beat_q == hb_beat - 2'd1));
      beat_zero_after_header: assert (!(hb_valid && hb_beat == 2'd0) || !hb_valid_q || hb_beat_q == 2'd3);
      entry_free: assert (!(hb_valid_q && hb_beat_q == 2'd0) || (!ready[new_entry] && !bound[new_entry]));
    end
  end

endmodule
