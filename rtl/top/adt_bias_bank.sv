// Layer biases in P0, giving the sequencer one bias header at a time.
module adt_bias_bank (
  input  logic         clk,
  input  logic         shift_enable,

  input  logic         write,
  input  logic [5:0]   index,
  input  logic [15:0]  write_data,
  output logic [15:0]  read_data,

  input  logic [2:0]   header_group,
  output logic [127:0] header
);

  localparam int BIASES       = 48;
  localparam int HEADER_LANES = 8;

  wire [BIASES-1:0][15:0] entry;

  // ENTRIES
  // Each bias has its own gate, so a write needs no hold multiplexers.
  for (genvar n = 0; n < BIASES; n++) begin : g_entry
    logic [15:0] bias;
    logic        entry_write;
    logic        entry_clk;

    assign entry_write = write && index == 6'(n);

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (shift_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bias <= write_data;
    end

    assign entry[n] = bias;
  end

  // REGISTER READ
  // The register file stands in P2, across the die, so the read is
  // registered here and the register file waits a cycle for it.
  always_ff @(posedge clk) begin
    read_data <= entry[index];
  end

  // HEADER
  // Group g holds biases 8g to 8g+7, lane l in bits 16l+15:16l. The header
  // leaves from registers, since stage A stands in P1: the sequencer names
  // the group a cycle ahead.
  always_ff @(posedge clk) begin
    for (int l = 0; l < HEADER_LANES; l++) begin
      header[16*l+:16] <= entry[{header_group, 3'(l)}];
    end
  end

endmodule
