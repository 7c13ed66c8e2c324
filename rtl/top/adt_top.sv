// Top of the engine: eight tiles, the spine pipelines and the control.
module adt_top
  import adt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            ev_valid,
  input  logic [63:0]     ev_data,
  output logic            ev_ready,

  output logic            res_valid,
  output logic [31:0]     res_data,

  input  logic            reg_clk,
  input  logic            reg_rst_n,
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [15:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  input  logic            tck,
  input  logic            trst_n,
  input  logic            tms,
  input  logic            tdi,
  output logic            tdo,

  input  logic            scan_en,
  input  logic            test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]     scan_out
);

  localparam int COLUMNS = 4;
  localparam int RESULT_W = DIST_W + INDEX_W;

  logic                         core_rst_n;
  logic                         shift_enable;
  logic                         run;
  logic                         bist_active;
  logic [25:0]                  requant;
  logic                         bias_write;
  logic [5:0]                   bias_index;
  logic [15:0]                  bias_wdata;
  logic [15:0]                  bias_rdata;
  logic [2:0]                   bias_group;
  logic [127:0]                 bias_header;
  logic                         threshold_write;
  logic [5:0]                   threshold_index;
  logic [DIST_W-1:0]            threshold_wdata;
  logic [DIST_W-1:0]            threshold_rdata;
  logic [INDEX_W-1:0]           lookup_index;
  logic [DIST_W-1:0]            lookup_threshold;
  logic                         weight_rd_en;
  logic [7:0]                   weight_rd_addr;
  logic [127:0]                 weight_rd_data;
  logic                         centroid_rd_en;
  logic [6:0]                   centroid_rd_addr;
  logic [63:0]                  centroid_rd_data;

  logic                         active;
  logic [7:0]                   frame_cycle;
  logic                         frame_end;
  logic                         frame_parity;
  logic                         engine_drained;

  logic [127:0]                 weight_a;
  logic                         centroid_config;
  logic [63:0]                  centroid_a;
  logic [TAG_W-1:0]             tag_a;

  logic                         bus_valid;
  logic [2:0]                   bus_beat;
  logic [2:0]                   bus_slot;
  logic                         bus_half;
  logic [63:0]                  bus_data;
  logic                         input_idle;

  logic                         table_write;
  logic [2:0]                   table_slot;
  logic [9:0]                   table_stamp;
  logic [4:0]                   table_sequence;
  logic [2:0]                   read_slot;
  logic                         read_valid;
  logic [9:0]                   read_stamp;
  logic [4:0]                   read_sequence;
  logic                         table_busy;

  logic                         push;
  logic [9:0]                   push_release;
  logic [31:0]                  push_result;
  logic                         queue_empty;

  logic [COLUMNS-1:0][127:0]    bc_weight;
  logic [COLUMNS-1:0][63:0]     bc_centroid;
  logic [COLUMNS-1:0][TAG_W-1:0] bc_tag;
  logic [COLUMNS-1:0]           upper_ev_valid;
  logic [COLUMNS-1:0]           lower_ev_valid;
  logic [COLUMNS-1:0][2:0]      ev_beat;
  logic [COLUMNS-1:0]           ev_half;
  logic [COLUMNS-1:0][63:0]     ev_data_column;
  logic [COLUMNS-1:0]           tile_rst_n;
  logic [COLUMNS:0][RESULT_W-1:0] chain;

  logic [TILES-1:0]             tile_res_valid;
  logic [TILES-1:0][DIST_W-1:0] tile_res_dist;
  logic [TILES-1:0][INDEX_W-1:0] tile_res_index;

  // Scan chains are stitched after synthesis by the layout scripts.
  assign scan_out = '0;

  // The top's clock gates open for test only in shift mode, with test_mode
  // also set, because the registers behind them hold the configuration and
  // a scan_en pulse in functional mode must leave it intact.
  assign shift_enable = scan_en & test_mode;

  // CONTROL, REGISTERS, BIST AND TAP
  adt_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .tck              (tck),
    .trst_n           (trst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .shift_enable     (shift_enable),
    .core_rst_n       (core_rst_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .engine_active    (active),
    .engine_drained   (engine_drained),
    .run              (run),
    .bist_active      (bist_active),
    .requant          (requant),
    .bias_write       (bias_write),
    .bias_index       (bias_index),
    .bias_wdata       (bias_wdata),
    .bias_rdata       (bias_rdata),
    .threshold_write  (threshold_write),
    .threshold_index  (threshold_index),
    .threshold_wdata  (threshold_wdata),
    .threshold_rdata  (threshold_rdata),
    .weight_rd_en     (weight_rd_en),
    .weight_rd_addr   (weight_rd_addr),
    .weight_rd_data   (weight_rd_data),
    .centroid_rd_en   (centroid_rd_en),
    .centroid_rd_addr (centroid_rd_addr),
    .centroid_rd_data (centroid_rd_data),
    .spy_wr_en        (res_valid),
    .spy_wr_data      (res_data)
  );

  // ENGINE STATE
  // The engine is drained once RUN is clear and the frame counter has
  // stopped, which it does only with nothing left in the engine.
  assign engine_drained = ~run & ~active;

  // BIAS BANK (P1)
  adt_bias_bank u_bias_bank (
    .clk          (clk),
    .shift_enable (shift_enable),
    .write        (bias_write),
    .index        (bias_index),
    .write_data   (bias_wdata),
    .read_data    (bias_rdata),
    .header_group (bias_group),
    .header       (bias_header)
  );

  // SEQUENCER AND STAGE A (P1, P2)
  adt_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .run              (run),
    .input_idle       (input_idle),
    .table_busy       (table_busy),
    .queue_empty      (queue_empty),
    .bias_group       (bias_group),
    .bias_header      (bias_header),
    .weight_rd_en     (weight_rd_en),
    .weight_rd_addr   (weight_rd_addr),
    .weight_rd_data   (weight_rd_data),
    .centroid_rd_en   (centroid_rd_en),
    .centroid_rd_addr (centroid_rd_addr),
    .active           (active),
    .frame_cycle      (frame_cycle),
    .frame_end        (frame_end),
    .frame_parity     (frame_parity),
    .weight_a         (weight_a),
    .centroid_config  (centroid_config),
    .tag_a            (tag_a)
  );

  adt_centroid_stage u_centroid_stage (
    .clk              (clk),
    .centroid_config  (centroid_config),
    .requant          (requant),
    .centroid_rd_data (centroid_rd_data),
    .centroid_a       (centroid_a)
  );

  // EVENT INPUT (P0)
  adt_event_input u_event_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .shift_enable     (shift_enable),
    .run              (run),
    .bist_active      (bist_active),
    .active           (active),
    .frame_cycle      (frame_cycle),
    .frame_end        (frame_end),
    .frame_parity     (frame_parity),
    .ev_valid         (ev_valid),
    .ev_data          (ev_data),
    .ev_ready         (ev_ready),
    .bus_valid        (bus_valid),
    .bus_beat         (bus_beat),
    .bus_slot         (bus_slot),
    .bus_half         (bus_half),
    .bus_data         (bus_data),
    .table_write      (table_write),
    .table_slot       (table_slot),
    .table_stamp      (table_stamp),
    .table_sequence   (table_sequence),
    .idle             (input_idle)
  );

  // BATCHES IN FLIGHT
  adt_batch_table u_batch_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .shift_enable     (shift_enable),
    .frame_end        (frame_end),
    .write            (table_write),
    .write_slot       (table_slot),
    .write_stamp      (table_stamp),
    .write_sequence   (table_sequence),
    .read_slot        (read_slot),
    .read_valid       (read_valid),
    .read_stamp       (read_stamp),
    .read_sequence    (read_sequence),
    .busy             (table_busy)
  );

  // COLUMN SPINE REGISTERS
  assign chain[0] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    adt_column #(
      .COLUMN (c)
    ) u_column (
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .weight_a        (weight_a),
      .centroid_a      (centroid_a),
      .tag_a           (tag_a),
      .bc_weight       (bc_weight[c]),
      .bc_centroid     (bc_centroid[c]),
      .bc_tag          (bc_tag[c]),
      .bus_valid       (bus_valid),
      .bus_beat        (bus_beat),
      .bus_slot        (bus_slot),
      .bus_half        (bus_half),
      .bus_data        (bus_data),
      .upper_ev_valid  (upper_ev_valid[c]),
      .lower_ev_valid  (lower_ev_valid[c]),
      .ev_beat         (ev_beat[c]),
      .ev_half         (ev_half[c]),
      .ev_data         (ev_data_column[c]),
      .tile_rst_n      (tile_rst_n[c]),
      .upper_res_valid (tile_res_valid[c]),
      .upper_res_dist  (tile_res_dist[c]),
      .upper_res_index (tile_res_index[c]),
      .lower_res_valid (tile_res_valid[c + 4]),
      .lower_res_dist  (tile_res_dist[c + 4]),
      .lower_res_index (tile_res_index[c + 4]),
      .chain_in        (chain[c]),
      .chain_out       (chain[c + 1])
    );
  end

  // TILES
  // Tile t sits in column t mod 4, upper row for t below 4. Their scan
  // chains are joined to the top's by the layout scripts.
  // verilator lint_off PINCONNECTEMPTY
  adt_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .bc_weight   (bc_weight[0]),
    .bc_centroid (bc_centroid[0]),
    .bc_tag      (bc_tag[0]),
    .ev_valid    (upper_ev_valid[0]),
    .ev_beat     (ev_beat[0]),
    .ev_half     (ev_half[0]),
    .ev_data     (ev_data_column[0]),
    .res_valid   (tile_res_valid[0]),
    .res_dist    (tile_res_dist[0]),
    .res_index   (tile_res_index[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .bc_weight   (bc_weight[1]),
    .bc_centroid (bc_centroid[1]),
    .bc_tag      (bc_tag[1]),
    .ev_valid    (upper_ev_valid[1]),
    .ev_beat     (ev_beat[1]),
    .ev_half     (ev_half[1]),
    .ev_data     (ev_data_column[1]),
    .res_valid   (tile_res_valid[1]),
    .res_dist    (tile_res_dist[1]),
    .res_index   (tile_res_index[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .bc_weight   (bc_weight[2]),
    .bc_centroid (bc_centroid[2]),
    .bc_tag      (bc_tag[2]),
    .ev_valid    (upper_ev_valid[2]),
    .ev_beat     (ev_beat[2]),
    .ev_half     (ev_half[2]),
    .ev_data     (ev_data_column[2]),
    .res_valid   (tile_res_valid[2]),
    .res_dist    (tile_res_dist[2]),
    .res_index   (tile_res_index[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .bc_weight   (bc_weight[3]),
    .bc_centroid (bc_centroid[3]),
    .bc_tag      (bc_tag[3]),
    .ev_valid    (upper_ev_valid[3]),
    .ev_beat     (ev_beat[3]),
    .ev_half     (ev_half[3]),
    .ev_data     (ev_data_column[3]),
    .res_valid   (tile_res_valid[3]),
    .res_dist    (tile_res_dist[3]),
    .res_index   (tile_res_index[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .bc_weight   (bc_weight[0]),
    .bc_centroid (bc_centroid[0]),
    .bc_tag      (bc_tag[0]),
    .ev_valid    (lower_ev_valid[0]),
    .ev_beat     (ev_beat[0]),
    .ev_half     (ev_half[0]),
    .ev_data     (ev_data_column[0]),
    .res_valid   (tile_res_valid[4]),
    .res_dist    (tile_res_dist[4]),
    .res_index   (tile_res_index[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .bc_weight   (bc_weight[1]),
    .bc_centroid (bc_centroid[1]),
    .bc_tag      (bc_tag[1]),
    .ev_valid    (lower_ev_valid[1]),
    .ev_beat     (ev_beat[1]),
    .ev_half     (ev_half[1]),
    .ev_data     (ev_data_column[1]),
    .res_valid   (tile_res_valid[5]),
    .res_dist    (tile_res_dist[5]),
    .res_index   (tile_res_index[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .bc_weight   (bc_weight[2]),
    .bc_centroid (bc_centroid[2]),
    .bc_tag      (bc_tag[2]),
    .ev_valid    (lower_ev_valid[2]),
    .ev_beat     (ev_beat[2]),
    .ev_half     (ev_half[2]),
    .ev_data     (ev_data_column[2]),
    .res_valid   (tile_res_valid[6]),
    .res_dist    (tile_res_dist[6]),
    .res_index   (tile_res_index[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  adt_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .bc_weight   (bc_weight[3]),
    .bc_centroid (bc_centroid[3]),
    .bc_tag      (bc_tag[3]),
    .ev_valid    (lower_ev_valid[3]),
    .ev_beat     (ev_beat[3]),
    .ev_half     (ev_half[3]),
    .ev_data     (ev_data_column[3]),
    .res_valid   (tile_res_valid[7]),
    .res_dist    (tile_res_dist[7]),
    .res_index   (tile_res_index[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  // verilator lint_on PINCONNECTEMPTY

  // COLLECTION AND RELEASE (P3)
  adt_threshold_bank u_threshold_bank (
    .clk              (clk),
    .shift_enable     (shift_enable),
    .write            (threshold_write),
    .index            (threshold_index),
    .write_data       (threshold_wdata),
    .read_data        (threshold_rdata),
    .lookup_index     (lookup_index),
    .lookup_threshold (lookup_threshold)
  );

  // Tile 3 holds slot 0, so its result starts the collection.
  adt_collect u_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .load             (tile_res_valid[3]),
    .chain_head       (chain[COLUMNS]),
    .lookup_index     (lookup_index),
    .lookup_threshold (lookup_threshold),
    .read_slot        (read_slot),
    .read_valid       (read_valid),
    .read_stamp       (read_stamp),
    .read_sequence    (read_sequence),
    .push             (push),
    .push_release     (push_release),
    .push_result      (push_result)
  );

  adt_release_queue u_release_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .shift_enable     (shift_enable),
    .push             (push),
    .push_release     (push_release),
    .push_result      (push_result),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .empty            (queue_empty)
  );

endmodule
