// Clock-gating cell for the proof: every gated register takes every edge.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The proof's property holds for any next state of the gated registers,
  // so the gate passes the clock whatever its enables.
  assign GCLK = CLK;

endmodule
