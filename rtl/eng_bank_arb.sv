// Bank arbiter: at most one access per bank and cycle, from the requests to the SRAM pins.
// Order per bank: an aged configuration head, the S2 extract read (all of its banks or
// none), the S0 transition read, then a configuration head that has not aged.
module eng_bank_arb
  import eng_pkg::*;
(
  // Configuration head
  input  logic                     cfg_request,
  input  logic                     cfg_aged,
  input  logic                     cfg_write,
  input  logic [1:0]               cfg_bank,
  input  logic [ROW_W-1:0]         cfg_row,
  output logic                     cfg_grant,

  // S2 extract read
  input  logic                     ext_request,
  input  logic [3:0]               ext_index,
  input  logic [5:0]               ext_tenant,
  output logic                     ext_grant,

  // S0 transition read
  input  logic                     tr_request,
  input  logic [1:0]               tr_bank,
  input  logic [ROW_W-1:0]         tr_row,
  output logic                     tr_grant,

  // SRAM pins
  output logic [BANKS-1:0]         bank_ce,
  output logic [BANKS-1:0]         bank_we,
  output logic [BANKS-1:0][ROW_W-1:0] bank_addr
);

  logic [3:0]       second_index;
  logic [BANKS-1:0] ext_need;
  logic [BANKS-1:0] ext_used;
  logic [BANKS-1:0] aged_bank;
  logic [BANKS-1:0] tr_used;
  logic [BANKS-1:0] cfg_used;

  // Banks of the extract read
  assign second_index = ext_index + 4'd1;

  always_comb begin
    ext_need = '0;
    ext_need[ext_index[1:0]] = ext_request;
    if (SECOND_FIELDS > 0) begin
      ext_need[second_index[1:0]] = ext_request;
    end
  end

  // Grants in priority order
  assign aged_bank = (cfg_request && cfg_aged) ? BANKS'(1) << cfg_bank : '0;
  assign ext_grant = ext_request && (ext_need & aged_bank) == '0;
  assign ext_used = ext_grant ? ext_need : '0;
  assign tr_grant = tr_request && !aged_bank[tr_bank] && !ext_used[tr_bank];
  assign tr_used = tr_grant ? BANKS'(1) << tr_bank : '0;
  assign cfg_grant = cfg_request && (cfg_aged || (!ext_used[cfg_bank] && !tr_used[cfg_bank]));
  assign cfg_used = cfg_grant ? BANKS'(1) << cfg_bank : '0;

  // SRAM pins
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = cfg_used[b] || ext_used[b] || tr_used[b];
      bank_we[b] = cfg_used[b] && cfg_write;
      if (cfg_used[b]) begin
        bank_addr[b] = cfg_row;
      end else if (ext_used[b] && ext_index[1:0] == b[1:0]) begin
        bank_addr[b] = {ext_tenant, ext_index[3:2]};
      end else if (ext_used[b]) begin
        bank_addr[b] = {ext_tenant, second_index[3:2]};
      end else begin
        bank_addr[b] = tr_row;
      end
    end
  end

endmodule
