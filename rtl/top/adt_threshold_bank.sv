// Anomaly thresholds beside the result collection, with their lookup and register read.
module adt_threshold_bank
  import adt_pkg::*;
(
  input  logic              clk,
  input  logic              shift_enable,

  input  logic              write,
  input  logic [5:0]        index,
  input  logic [DIST_W-1:0] write_data,
  output logic [DIST_W-1:0] read_data,

  input  logic [5:0]        lookup_index,
  output logic [DIST_W-1:0] lookup_threshold
);

  wire  [CENTROIDS-1:0][DIST_W-1:0] entry;
  logic [UNITS-1:0][DIST_W-1:0]     row;
  logic [2:0]                       column;

  // ENTRIES
  // Each threshold has its own gate, so a write needs no hold multiplexers.
  for (genvar c = 0; c < CENTROIDS; c++) begin : g_entry
    logic [DIST_W-1:0] threshold;
    logic              entry_write;
    logic              entry_clk;

    assign entry_write = write && index == 6'(c);

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (shift_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      threshold <= write_data;
    end

    assign entry[c] = threshold;
  end

  // REGISTER READ
  // Registered here, as the bias bank's: the register file waits a cycle.
  always_ff @(posedge clk) begin
    read_data <= entry[index];
  end

  // LOOKUP
  // The 64:1 select is split over two cycles, the row of eight first and
  // the column next.
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      row[u] <= entry[{lookup_index[5:3], 3'(u)}];
    end
    column <= lookup_index[2:0];
  end

  always_ff @(posedge clk) begin
    lookup_threshold <= row[column];
  end

endmodule
