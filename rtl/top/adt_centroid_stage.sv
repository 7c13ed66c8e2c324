// Centroid stage A of the broadcast, beside the centroid SRAM.
module adt_centroid_stage (
  input  logic        clk,
  input  logic        centroid_config,
  input  logic [25:0] requant,
  input  logic [63:0] centroid_rd_data,
  output logic [63:0] centroid_a
);

  logic [63:0] requant_word;

  // The requantization constants replace the SRAM output in the stream's
  // configuration word.
  assign requant_word = {35'd0, requant[25:21], requant[20:13], 3'd0, requant[12:8], requant[7:0]};

  always_ff @(posedge clk) begin
    if (centroid_config) begin
      centroid_a <= requant_word;
    end else begin
      centroid_a <= centroid_rd_data;
    end
  end

endmodule
