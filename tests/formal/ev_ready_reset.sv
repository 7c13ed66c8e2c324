// Proof that ev_ready stays low in the cycle after the core reset releases.
module ev_ready_reset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift_enable,
  input  logic        run,
  input  logic        bist_active,
  input  logic        active,
  input  logic [7:0]  frame_cycle,
  input  logic        frame_end,
  input  logic        frame_parity,
  input  logic        ev_valid,
  input  logic [63:0] ev_data
);

  logic core_rst_n;
  logic ev_ready;
  logic started = 1'b0;
  logic core_rst_n_q;

  // FUNCTIONAL MODE
  // In test mode the synchronizer passes the pin through, and the path from
  // its register does not exist.
  adt_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  adt_event_input u_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .shift_enable   (shift_enable),
    .run            (run),
    .bist_active    (bist_active),
    .active         (active),
    .frame_cycle    (frame_cycle),
    .frame_end      (frame_end),
    .frame_parity   (frame_parity),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_ready       (ev_ready),
    .bus_valid      (),
    .bus_beat       (),
    .bus_slot       (),
    .bus_half       (),
    .bus_data       (),
    .table_write    (),
    .table_slot     (),
    .table_stamp    (),
    .table_sequence (),
    .idle           ()
  );

  // PROPERTY
  // A reset still asserted at a clock edge leaves ev_ready low for the next
  // cycle. The edge at which the synchronizer releases the reset is such an
  // edge, so ev_ready does not change there, and its path from the
  // synchronizer's register is false (constraints/adt_top_func.sdc).
  always_ff @(posedge clk) begin
    started      <= 1'b1;
    core_rst_n_q <= core_rst_n;
  end

  always_comb begin
    if (started && !core_rst_n_q) begin
      assert (!ev_ready);
    end
  end

endmodule
