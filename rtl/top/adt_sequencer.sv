// Frame counter, weight and centroid streams, and weight stage A.
module adt_sequencer
  import adt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic                  input_idle,
  input  logic                  table_busy,
  input  logic                  queue_empty,

  output logic [2:0]            bias_group,
  input  logic [127:0]          bias_header,

  output logic                  weight_rd_en,
  output logic [7:0]            weight_rd_addr,
  input  logic [127:0]          weight_rd_data,
  output logic                  centroid_rd_en,
  output logic [6:0]            centroid_rd_addr,

  output logic                  active,
  output logic [7:0]            frame_cycle,
  output logic                  frame_end,
  output logic                  frame_parity,

  output logic [127:0]          weight_a,
  output logic                  centroid_config,
  output logic [TAG_W-1:0]      tag_a
);

  localparam int STOP_CYCLE = CT_START - 1;

  logic                 engine_empty;
  logic                 stop;
  logic                 active_next;
  logic [7:0]           frame_next;
  logic                 parity_next;
  logic                 header;
  logic                 header_hi;
  logic [1:0]           pass;
  logic [7:0]           pass_header;
  logic [7:0]           pass_end;
  logic [5:0]           word_offset;
  logic                 mac;
  logic [TAG_W-1:0]     tag_next;
  logic [TAG_W-1:0]     stream_tag;
  logic [TAG_W-1:0]     sram_tag;
  logic                 centroid_next;
  logic [6:0]           centroid_addr_next;
  logic [3:0]           centroid_dim_next;
  logic [1:0]           header_pass;

  // FRAME COUNTER
  // The counter stops only at STOP_CYCLE, where neither stream is running,
  // so that the tiles are never left inside a stream. The decision is
  // registered a cycle ahead to keep the engine state off the decode path,
  // which is safe because an idle event input cannot take a beat in the
  // next cycle while RUN is clear. The engine's state is gathered here, by
  // the register that uses it, since the event input and the batch table
  // stand in pockets at both ends of the spine.
  assign engine_empty = input_idle & ~table_busy & queue_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else begin
      stop <= active & ~run & engine_empty & frame_cycle == 8'(STOP_CYCLE - 1);
    end
  end

  assign active_next = run | (active & ~stop);
  assign frame_end   = active & frame_cycle == 8'(FRAME_CYCLES - 1);

  always_comb begin
    if (!active || !active_next || frame_end) begin
      frame_next = '0;
    end else begin
      frame_next = frame_cycle + 8'd1;
    end
  end

  assign parity_next = frame_parity ^ frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      frame_cycle  <= '0;
      frame_parity <= 1'b0;
    end else begin
      active       <= active_next;
      frame_cycle  <= frame_next;
      frame_parity <= parity_next;
    end
  end

  // WEIGHT STREAM DECODE
  // Decoded from the next frame cycle, so that address and tag are
  // registered in the stream cycle that they belong to.
  always_comb begin
    if (frame_next < 8'(WT_PASS1_HDR)) begin
      pass        = 2'd0;
      pass_header = 8'(WT_PASS0_HDR);
      pass_end    = 8'(WT_PASS1_HDR);
    end else if (frame_next < 8'(WT_PASS2_HDR)) begin
      pass        = 2'd1;
      pass_header = 8'(WT_PASS1_HDR);
      pass_end    = 8'(WT_PASS2_HDR);
    end else begin
      pass        = 2'd2;
      pass_header = 8'(WT_PASS2_HDR);
      pass_end    = 8'(WT_END);
    end
  end

  assign word_offset = 6'(frame_next - pass_header - 8'd2);
  assign header      = active_next & (frame_next == pass_header | frame_next == pass_header + 8'd1);
  assign header_hi   = frame_next == pass_header + 8'd1;
  assign mac         = active_next & frame_next >= pass_header + 8'd2 & frame_next < pass_end;

  // STREAM TAG
  always_comb begin
    tag_next                       = '0;
    tag_next[TAG_WT_BIAS]          = header;
    tag_next[TAG_WT_BIAS_HI]       = header & header_hi;
    tag_next[TAG_WT_MAC]           = mac;
    tag_next[TAG_WT_PASS +: 2]     = pass;
    tag_next[TAG_WT_LAST]          = mac & frame_next == pass_end - 8'd1;
    tag_next[TAG_WT_INDEX +: 6]    = word_offset;
    tag_next[TAG_RD_HALF]          = ~parity_next;
    tag_next[TAG_CT_DIST]          = centroid_next;
    tag_next[TAG_CT_DIM +: 4]      = centroid_dim_next;
    tag_next[TAG_CT_END]           = centroid_next & centroid_addr_next == 7'(CT_WORDS - 1);
    tag_next[TAG_CT_CFG]           = active_next & frame_next == 8'(CT_CFG_CYCLE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_rd_en <= 1'b0;
      stream_tag   <= '0;
    end else begin
      weight_rd_en <= mac;
      stream_tag   <= tag_next;
    end
  end

  always_ff @(posedge clk) begin
    weight_rd_addr <= {pass, word_offset};
  end

  // CENTROID STREAM
  // Runs from CT_START for 128 words, into the next frame.
  always_comb begin
    if (active_next && frame_next == 8'(CT_START)) begin
      centroid_next      = 1'b1;
      centroid_addr_next = '0;
    end else if (centroid_rd_en && centroid_rd_addr != 7'(CT_WORDS - 1)) begin
      centroid_next      = 1'b1;
      centroid_addr_next = centroid_rd_addr + 7'd1;
    end else begin
      centroid_next      = 1'b0;
      centroid_addr_next = '0;
    end
  end

  assign centroid_dim_next = centroid_addr_next[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centroid_rd_en   <= 1'b0;
      centroid_rd_addr <= '0;
    end else begin
      centroid_rd_en   <= centroid_next;
      centroid_rd_addr <= centroid_addr_next;
    end
  end

  // STAGE A
  // Biases replace the weight SRAM's output here. The bias bank in P0 gives
  // the header of the group named here from a register of its own, so the
  // group is named a cycle ahead, from the tag that goes with the SRAM read,
  // and the header stands ready with the read data. The centroid stage A
  // sits beside its own SRAM in P2 and takes only its select from here.
  assign header_pass  = stream_tag[TAG_WT_PASS +: 2];
  assign bias_group   = {header_pass, 1'b0} + {2'b0, stream_tag[TAG_WT_BIAS_HI]};

  always_ff @(posedge clk) begin
    sram_tag <= stream_tag;
    tag_a    <= sram_tag;
  end

  always_ff @(posedge clk) begin
    if (sram_tag[TAG_WT_BIAS]) begin
      weight_a <= bias_header;
    end else begin
      weight_a <= weight_rd_data;
    end
  end

  assign centroid_config = sram_tag[TAG_CT_CFG];

endmodule
