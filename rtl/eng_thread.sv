// One thread context. The vector, metadata and tag sit behind the thread's clock gate and
// change only in the thread's S0 slot (binding, or X2 of the previous step); the step
// state is written at S3 and on release, so it stays on the free-running clock.
module eng_thread
  import eng_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Binding (S0)
  input  logic                binding,
  input  logic                bind_entry,
  input  logic [META_W-1:0]   bind_meta,
  input  logic [TAG_W-1:0]    bind_tag,

  // Step update (S3)
  input  logic                update,
  input  logic [STATE_W-1:0]  next_state,
  input  logic [OFFSET_W-1:0] next_offset,
  input  logic                parse_end,
  input  logic                parse_error,
  input  logic                landing_done,
  input  logic                unhold,

  // Vector write (S0 slot); the bus is zero in reset and on binding
  input  logic                vector_load,
  input  logic [VEC_W-1:0]    vector_bus,

  // Release or move
  input  logic                free,

  // Context
  output logic                busy,
  output logic                finished,
  output logic                error,
  output logic [STATE_W-1:0]  state,
  output logic [OFFSET_W-1:0] offset,
  output logic [COUNT_W-1:0]  count,
  output logic                held,
  output logic                entry,
  output logic [TAG_W-1:0]    tag,
  output logic [META_W-1:0]   meta,
  output logic [VEC_W-1:0]    vector
);

  logic gated_clk;

  // Step state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      finished <= 1'b0;
      error <= 1'b0;
      state <= '0;
      offset <= '0;
      count <= '0;
      entry <= 1'b0;
    end else if (binding) begin
      busy <= 1'b1;
      finished <= 1'b0;
      error <= 1'b0;
      state <= '0;
      offset <= '0;
      count <= '0;
      entry <= bind_entry;
    end else if (update) begin
      finished <= parse_end;
      error <= parse_error;
      state <= next_state;
      offset <= next_offset;
      count <= count + COUNT_W'(1);
    end else if (free) begin
      busy <= 1'b0;
    end
  end

  // Landing entry held: set on binding, cleared at S1 of the second store write or at
  // the end of a one-step parse
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else if (binding) begin
      held <= 1'b1;
    end else if (unhold || (update && landing_done)) begin
      held <= 1'b0;
    end
  end

  // Vector, metadata and tag
  prs_icg u_clock_gate (
    .clk     (clk),
    .en      (vector_load | reset),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    vector <= vector_bus;
    if (reset) begin
      tag <= '0;
      meta <= '0;
    end else if (binding) begin
      tag <= bind_tag;
      meta <= bind_meta;
    end
  end

endmodule
