// Slot valid bits, stamps and sequence numbers of the batches in flight.
module adt_batch_table
  import adt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            shift_enable,
  input  logic            frame_end,

  input  logic            write,
  input  logic [2:0]      write_slot,
  input  logic [9:0]      write_stamp,
  input  logic [4:0]      write_sequence,

  input  logic [2:0]      read_slot,
  output logic            read_valid,
  output logic [9:0]      read_stamp,
  output logic [4:0]      read_sequence,

  output logic            busy
);

  // Three batches rotate at each frame end: the one being filled, the one
  // being computed, and the one whose results are being collected.
  logic [SLOTS-1:0]         fill_valid;
  logic [SLOTS-1:0]         compute_valid;
  logic [SLOTS-1:0]         collect_valid;
  wire  [SLOTS-1:0][9:0]    fill_stamp;
  logic [SLOTS-1:0][9:0]    compute_stamp;
  logic [SLOTS-1:0][9:0]    collect_stamp;
  wire  [SLOTS-1:0][4:0]    fill_sequence;
  logic [SLOTS-1:0][4:0]    compute_sequence;
  logic [SLOTS-1:0][4:0]    collect_sequence;
  logic                     rotate_clk;
  logic                     write_q;
  logic [2:0]               write_slot_q;
  logic [9:0]               write_stamp_q;
  logic [4:0]               write_sequence_q;

  // WRITE REGISTERS
  // The write comes from the event input in P0, across the die, and its slot
  // selects a clock gate here, whose clock runs ahead of the registers'. In
  // round 13's global route that path missed setup by 94.7 ps, with 420 ps
  // of wire and an enable checked 240 ps early. The write is registered here
  // first, so it lands at frame cycle LAST_START + 2 at the latest, still
  // before the frame end that rotates the table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    write_slot_q     <= write_slot;
    write_stamp_q    <= write_stamp;
    write_sequence_q <= write_sequence;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid    <= '0;
      compute_valid <= '0;
      collect_valid <= '0;
    end else if (frame_end) begin
      fill_valid    <= '0;
      compute_valid <= fill_valid;
      collect_valid <= compute_valid;
    end else if (write_q) begin
      fill_valid[write_slot_q] <= 1'b1;
    end
  end

  // STAMPS AND SEQUENCE NUMBERS
  // Clock gates replace the hold multiplexers: one for the two batches that
  // move at a frame end, and one for each slot of the batch being filled.
  adt_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (frame_end),
    .test_enable (shift_enable),
    .gated_clk   (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    compute_stamp    <= fill_stamp;
    collect_stamp    <= compute_stamp;
    compute_sequence <= fill_sequence;
    collect_sequence <= compute_sequence;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fill
    logic [9:0] stamp;
    logic [4:0] sequence_number;
    logic       slot_write;
    logic       slot_clk;

    assign slot_write = write_q && write_slot_q == 3'(s);

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (shift_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stamp           <= write_stamp_q;
      sequence_number <= write_sequence_q;
    end

    assign fill_stamp[s]    = stamp;
    assign fill_sequence[s] = sequence_number;
  end

  // COLLECTION READ
  assign read_valid    = collect_valid[read_slot];
  assign read_stamp    = collect_stamp[read_slot];
  assign read_sequence = collect_sequence[read_slot];

  assign busy = write_q | |fill_valid | |compute_valid;

endmodule
