// Header store: two 64x256 SRAMs, even words 0 and 2, odd words 1 and 3.
// Thread t owns rows {t, 0000} to {t, 1111}; word w of its header lies at row {t, 000, w[1]}.
module eng_hdr_store
  import eng_pkg::*;
(
  input  logic              clk,
  input  logic              ce,
  input  logic              write,
  input  logic [1:0]        thread,
  input  logic              even_row,
  input  logic              odd_row,
  input  logic [BEAT_W-1:0] write_even,
  input  logic [BEAT_W-1:0] write_odd,
  output logic [BEAT_W-1:0] read_even,
  output logic [BEAT_W-1:0] read_odd
);

  logic [STORE_ADDR_W-1:0] even_addr;
  logic [STORE_ADDR_W-1:0] odd_addr;

  assign even_addr = {thread, 3'b000, even_row};
  assign odd_addr = {thread, 3'b000, odd_row};

  prs_sram_64x256 u_store_even (
    .clk   (clk),
    .ce    (ce),
    .we    (write),
    .addr  (even_addr),
    .wdata (write_even),
    .rdata (read_even)
  );

  prs_sram_64x256 u_store_odd (
    .clk   (clk),
    .ce    (ce),
    .we    (write),
    .addr  (odd_addr),
    .wdata (write_odd),
    .rdata (read_odd)
  );

endmodule
