// Header link slave: a two-entry skid buffer with a registered ready.
// The ready register is 1 while the skid will hold fewer than two packets after the edge, so one packet
// per cycle passes without a bubble. The head goes to prs_dispatch (headers) and prs_cfg (configuration
// packets); whichever takes it removes it.
module prs_ingress
  import prs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Header link
  input  logic              hdr_valid,
  output logic              hdr_ready,
  input  logic [HDR_W-1:0]  hdr_data,
  input  logic [META_W-1:0] hdr_meta,

  // Skid head
  output logic              packet_valid,
  output logic [HDR_W-1:0]  packet_data,
  output logic [META_W-1:0] packet_meta,
  input  logic              packet_take_header,
  input  logic              packet_take_cfg
);

  // The head select drives 1,088 mux bits, so it is kept in one copy per 64-bit slice.
  localparam int SLICE_W = 64;
  localparam int DATA_SLICES = HDR_W / SLICE_W;
  localparam int SELECT_COPIES = DATA_SLICES + 1;

  logic              local_rst_n;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              push;
  logic              pop;
  logic [1:0]        entry_clk;
  logic [HDR_W-1:0]  entry_data [2];
  logic [META_W-1:0] entry_meta [2];
  (* keep *) logic [SELECT_COPIES-1:0] read_select;

  // Local reset
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign push = hdr_valid & hdr_ready;
  assign pop = packet_take_header | packet_take_cfg;

  // Entries, each behind a clock gate
  for (genvar i = 0; i < 2; i++) begin : g_entry
    prs_icg u_icg (
      .clk     (clk),
      .en      (push & (write_pointer == 1'(i))),
      .test_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [HDR_W-1:0]  data;
    logic [META_W-1:0] meta;

    always_ff @(posedge entry_clk[i]) begin
      data <= hdr_data;
      meta <= hdr_meta;
    end

    assign entry_data[i] = data;
    assign entry_meta[i] = meta;
  end

  // Occupancy and pointers
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_select <= '0;
      hdr_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      read_select <= {SELECT_COPIES{read_pointer ^ pop}};
      hdr_ready <= count_next != 2'd2;
    end
  end

  // Head
  assign packet_valid = count != 2'd0;
  for (genvar slice = 0; slice < DATA_SLICES; slice++) begin : g_head_slice
    assign packet_data[slice*SLICE_W +: SLICE_W] = entry_data[read_select[slice]][slice*SLICE_W +: SLICE_W];
  end

  assign packet_meta = entry_meta[read_select[DATA_SLICES]];

endmodule
