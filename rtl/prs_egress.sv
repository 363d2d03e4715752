// Vector link master: a FIFO whose head register drives vec_.
// A vector that arrives while the FIFO is empty goes straight to the head register; otherwise it waits in
// one of the entries behind the head. Each vector that leaves returns a credit to prs_reorder, which
// releases no more vectors than the FIFO holds.
module prs_egress
  import prs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Return chain
  input  logic              in_valid,
  input  logic [VEC_W-1:0]  in_data,
  input  logic [META_W-1:0] in_meta,
  input  logic [KIND_W-1:0] in_kind,

  // Vector link
  output logic              vec_valid,
  input  logic              vec_ready,
  output logic [VEC_W-1:0]  vec_data,
  output logic [META_W-1:0] vec_meta,
  output logic [KIND_W-1:0] vec_kind,

  // Credit to prs_reorder
  output logic              credit
);

  localparam int STORE = EGRESS_DEPTH - 1;
  localparam int COUNT_W = $clog2(STORE + 1);
  localparam int WORD_W = VEC_W + META_W + KIND_W;

  logic               local_rst_n;
  logic [WORD_W-1:0]  in_word;
  logic [WORD_W-1:0]  store_word [STORE];
  logic [STORE-1:0]   store_clk;
  logic [STORE-1:0]   write_select;
  logic [STORE-1:0]   read_select;
  logic [COUNT_W-1:0] count;
  logic               stored;
  logic               head_free;
  logic               push;
  logic               pop;
  logic               head_load;
  logic               head_clk;
  logic [WORD_W-1:0]  head_word;

  // Local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign in_word = {in_kind, in_meta, in_data};

  // Entries behind the head, each behind a clock gate; one-hot pointers
  // An arriving vector is always written, and kept only when it does not go to the head
  for (genvar i = 0; i < STORE; i++) begin : g_entry
    prs_icg u_icg (
      .clk     (clk),
      .en      (in_valid & write_select[i]),
      .test_en (scan_en),
      .gclk    (store_clk[i])
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge store_clk[i]) begin
      word <= in_word;
    end

    assign store_word[i] = word;
  end

  // Head moves
  assign stored = count != '0;
  assign head_free = !vec_valid | vec_ready;
  assign push = in_valid & !(head_free & !stored);
  assign pop = head_free & stored;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      write_select <= STORE'(1);
      read_select <= STORE'(1);
      count <= '0;
      vec_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[STORE-2:0], write_select[STORE-1]};
      end
      if (pop) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      vec_valid <= !head_free | stored | in_valid;
      credit <= vec_valid & vec_ready;
    end
  end

  // Head register: loads when taken, or when a vector arrives at an empty head
  assign head_load = vec_valid ? vec_ready : in_valid;

  always_comb begin
    head_word = in_word & {WORD_W{!stored}};
    for (int i = 0; i < STORE; i++) begin
      head_word = head_word | (store_word[i] & {WORD_W{read_select[i] & stored}});
    end
  end

  prs_icg u_head_icg (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {vec_kind, vec_meta, vec_data} <= head_word;
  end

endmodule
