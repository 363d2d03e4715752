// Table banks: four 256x64 SRAMs and the steering of their read data.
// Each bank's read data belongs to the access granted at the previous edge: the transition
// read of the thread now in S1, the extract read of the thread now in S3, or a configuration read.
module eng_banks
  import eng_pkg::*;
(
  input  logic                     clk,

  // SRAM pins from the arbiter
  input  logic [BANKS-1:0]         ce,
  input  logic [BANKS-1:0]         we,
  input  logic [BANKS-1:0][ROW_W-1:0] addr,
  input  logic [ENTRY_W-1:0]       wdata,

  // Read data steering
  input  logic [1:0]               transition_bank,
  input  logic [1:0]               extract_bank,
  input  logic [1:0]               response_bank,
  output logic [ENTRY_W-1:0]       transition_data,
  output logic [ENTRY_W-1:0]       extract_first,
  output logic [ENTRY_W-1:0]       extract_second,
  output logic [ENTRY_W-1:0]       response_data
);

  logic [ENTRY_W-1:0] rdata [BANKS];

  prs_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (addr[0]),
    .wdata (wdata),
    .rdata (rdata[0])
  );

  prs_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (addr[1]),
    .wdata (wdata),
    .rdata (rdata[1])
  );

  prs_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (we[2]),
    .addr  (addr[2]),
    .wdata (wdata),
    .rdata (rdata[2])
  );

  prs_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (we[3]),
    .addr  (addr[3]),
    .wdata (wdata),
    .rdata (rdata[3])
  );

  // Second entry in the next bank
  assign transition_data = rdata[transition_bank];
  assign extract_first = rdata[extract_bank];
  assign extract_second = rdata[extract_bank + 2'd1];
  assign response_data = rdata[response_bank];

endmodule
