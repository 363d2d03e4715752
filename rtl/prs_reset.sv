// Reset distribution: synchronizer, one distribution register, one register per destination
module prs_reset
  import prs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               ingress_rst_n,
  output logic               dispatch_rst_n,
  output logic               cfg_rst_n,
  output logic [NUM_COL-1:0] column_rst_n,
  output logic               reorder_rst_n,
  output logic               egress_rst_n,
  output logic [NUM_ENG-1:0] eng_rst_n
);

  logic sync_n;
  logic distribution_n;

  // Synchronizer, edges 1 and 2
  prs_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (sync_n)
  );

  // Distribution, edge 3
  always_ff @(posedge clk) begin
    distribution_n <= sync_n;
  end

  // Destinations, edge 4; kept apart so that each can stand by its destination
  (* keep *)
  always_ff @(posedge clk) begin
    ingress_rst_n <= distribution_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dispatch_rst_n <= distribution_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cfg_rst_n <= distribution_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    reorder_rst_n <= distribution_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    egress_rst_n <= distribution_n;
  end

  for (genvar c = 0; c < NUM_COL; c++) begin : g_column
    (* keep *)
    always_ff @(posedge clk) begin
      column_rst_n[c] <= distribution_n;
    end
  end

  for (genvar p = 0; p < NUM_ENG; p++) begin : g_eng
    (* keep *)
    always_ff @(posedge clk) begin
      eng_rst_n[p] <= distribution_n;
    end
  end

endmodule
