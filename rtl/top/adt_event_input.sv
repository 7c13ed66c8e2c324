// Event assembly, slot assignment and the event bus towards the tiles.
module adt_event_input
  import adt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            shift_enable,
  input  logic            run,
  input  logic            bist_active,

  input  logic            active,
  input  logic [7:0]      frame_cycle,
  input  logic            frame_end,
  input  logic            frame_parity,

  input  logic            ev_valid,
  input  logic [63:0]     ev_data,
  output logic            ev_ready,

  output logic            bus_valid,
  output logic [2:0]      bus_beat,
  output logic [2:0]      bus_slot,
  output logic            bus_half,
  output logic [63:0]     bus_data,

  output logic            table_write,
  output logic [2:0]      table_slot,
  output logic [9:0]      table_stamp,
  output logic [4:0]      table_sequence,

  output logic            idle
);

  logic                 ready_reg;
  logic                 take;
  logic                 last_take;
  logic [2:0]           beat_count;
  logic [2:0]           beat_next;
  logic                 event_full;
  logic                 full_next;
  wire  [63:0]          buffer [SLOTS];
  logic                 pending_clk;
  logic [9:0]           now;
  logic [9:0]           pending_stamp;
  logic [4:0]           sequence_count;
  logic [4:0]           pending_sequence;
  logic [3:0]           slots_used;
  logic [3:0]           slots_next;
  logic                 start;
  logic [7:0]           cycle_next;
  logic                 start_next;
  logic                 hold_last;
  logic                 ready_next;
  logic                 sending;
  logic [2:0]           send_beat;
  logic [2:0]           send_slot;

  // INPUT HANDSHAKE
  // ev_ready falls with the asynchronous core reset, so that no beat is
  // taken at an edge where the engine is in reset.
  assign ev_ready  = ready_reg & rst_n;
  assign take      = ev_valid & ready_reg;
  assign last_take = take & beat_count == 3'd7;

  // ASSEMBLY BUFFER
  // Each beat row has its own gate in place of hold multiplexers.
  for (genvar b = 0; b < 8; b++) begin : g_beat
    logic [63:0] row;
    logic        row_write;
    logic        row_clk;

    assign row_write = take && beat_count == 3'(b);

    adt_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (shift_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= ev_data;
    end

    assign buffer[b] = row;
  end

  adt_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (last_take),
    .test_enable (shift_enable),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_stamp    <= now;
    pending_sequence <= sequence_count;
  end

  // SLOTS
  // A transfer starts only if its eight beats end within the frame.
  assign start      = event_full & frame_cycle <= 8'(LAST_START) & slots_used < 4'(SLOTS);
  assign beat_next  = beat_count + 3'(take);
  assign full_next  = (event_full & ~start) | last_take;
  assign slots_next = frame_end ? 4'd0 : slots_used + 4'(start);
  assign cycle_next = frame_end ? 8'd0 : frame_cycle + 8'd1;
  assign start_next = active & cycle_next <= 8'(LAST_START) & slots_next < 4'(SLOTS);

  // Once the frame's slots are taken, the last beat is held until cycle
  // LAST_START, so that no event waits longer than the latency allows.
  assign hold_last = beat_next == 3'd7 & slots_next == 4'(SLOTS) & cycle_next < 8'(LAST_START);

  assign ready_next = (run | beat_next != 3'd0)
                    & ~bist_active
                    & ~(full_next & ~start_next)
                    & ~hold_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg      <= 1'b0;
      beat_count     <= '0;
      event_full     <= 1'b0;
      sequence_count <= '0;
      slots_used     <= '0;
      now            <= '0;
    end else begin
      ready_reg      <= ready_next;
      beat_count     <= beat_next;
      event_full     <= full_next;
      sequence_count <= sequence_count + 5'(last_take);
      slots_used     <= slots_next;
      now            <= now + 10'd1;
    end
  end

  // A beat may still arrive while ev_ready is high, so that counts as busy,
  // as does a batch-table write on its way.
  assign idle = beat_count == 3'd0 & ~event_full & ~ready_reg & ~table_write;

  // BATCH TABLE WRITE
  // The table stands in P3, across the die, so the write leaves from
  // registers here and lands one cycle after its transfer starts: at frame
  // cycle LAST_START + 1 at the latest, before the frame end that rotates
  // the table.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= start;
    end
  end

  always_ff @(posedge clk) begin
    table_slot     <= slots_used[2:0];
    table_stamp    <= pending_stamp;
    table_sequence <= pending_sequence;
  end

  // TRANSFER
  // Beat b leaves the buffer before beat b of the next event can be written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      send_beat <= '0;
    end else if (start) begin
      sending   <= 1'b1;
      send_beat <= 3'd1;
    end else if (sending) begin
      sending   <= send_beat != 3'd7;
      send_beat <= send_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      send_slot <= slots_used[2:0];
    end
  end

  // EVENT BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= start | sending;
    end
  end

  always_ff @(posedge clk) begin
    bus_beat <= send_beat;
    bus_slot <= start ? slots_used[2:0] : send_slot;
    bus_half <= frame_parity;
    bus_data <= buffer[send_beat];
  end

endmodule
