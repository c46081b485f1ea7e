// Calabar-AEQ top: port registers, window distribution, tap update, registers and the eight tiles.
module aeq
  import aeq_pkg::TAPS;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          in_valid,
  input  logic [255:0]  in_data,
  output logic          out_valid,
  output logic [159:0]  out_data,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  input  logic          scan_en,
  input  logic [4:0]    scan_in,
  output logic [4:0]    scan_out
);

  localparam int WIN      = 32 * TAPS;
  localparam int TAP_BITS = 40 * TAPS;
  localparam int SLOT     = 21 + WIN;   // cfg_wdata, cfg_addr and window

  // RESETS
  logic core_sync_n;
  logic core_rst_n;
  logic core_clear;
  logic fabric_rst_n;
  logic fabric_pin_n;

  aeq_reset_sync u_reset_sync_core (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_sync_n),
    .pin_rst_n   ()
  );

  // Core reset register, with one copy for each unit so that every reset
  // net stays local. All copies load from the synchronizer on the same edge.
  logic reset_in_n;
  logic reset_tap_x_n;
  logic reset_tap_y_n;
  logic reset_cfg_n;
  logic reset_out_x_n;
  logic reset_out_y_n;
  logic reset_slot_n [8];

  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  assign core_clear = ~core_rst_n;

  aeq_pipe #(.WIDTH(1)) u_reset_in (
    .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_in_n)
  );
  aeq_pipe #(.WIDTH(1)) u_reset_tap_x (
    .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_tap_x_n)
  );
  aeq_pipe #(.WIDTH(1)) u_reset_tap_y (
    .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_tap_y_n)
  );
  aeq_pipe #(.WIDTH(1)) u_reset_cfg (
    .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_cfg_n)
  );
  aeq_pipe #(.WIDTH(1)) u_reset_out_x (
    .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_out_x_n)
  );
  aeq_pipe #(.WIDTH(1)) u_reset_out_y (
    .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_out_y_n)
  );

  for (genvar t = 0; t < 8; t++) begin : gen_reset_slot
    aeq_pipe #(.WIDTH(1)) u_reset_slot (
      .clk (clk), .clear (1'b0), .d (core_sync_n), .q (reset_slot_n[t])
    );
  end

  aeq_reset_sync u_reset_sync_fabric (
    .clk         (hclk),
    .async_rst_n (hresetn),
    .rst_n       (fabric_rst_n),
    .pin_rst_n   (fabric_pin_n)
  );

  // SAMPLE INPUT
  logic [256:0] in_port;
  logic [256:0] in_xport;

  aeq_pipe #(.WIDTH(257), .CLEARED(1)) u_port_in (
    .clk   (clk),
    .clear (~reset_in_n),
    .d     ({in_data, in_valid}),
    .q     (in_port)
  );

  aeq_pipe #(.WIDTH(257), .CLEARED(1)) u_xport_in (
    .clk   (clk),
    .clear (~reset_in_n),
    .d     (in_port),
    .q     (in_xport)
  );

  // WINDOWS
  logic              block_start;
  logic              seq_commit;
  logic              seq_we;
  logic [4:0]        seq_addr;
  logic [15:0]       seq_wdata;
  logic              win_valid;
  logic              win_block;
  logic              win_commit;
  logic              win_cfg_we;
  logic [4:0]        win_cfg_addr;
  logic [15:0]       win_cfg_wdata;
  logic [4*WIN-1:0]  win_lanes;

  aeq_window #(.TAPS(TAPS)) u_window (
    .clk           (clk),
    .clear         (core_clear),
    .block_start   (block_start),
    .beat_valid    (in_xport[0]),
    .beat_data     (in_xport[256:1]),
    .cfg_commit_in (seq_commit),
    .cfg_we_in     (seq_we),
    .cfg_addr_in   (seq_addr),
    .cfg_wdata_in  (seq_wdata),
    .win_valid     (win_valid),
    .win_block     (win_block),
    .win_commit    (win_commit),
    .win_cfg_we    (win_cfg_we),
    .win_cfg_addr  (win_cfg_addr),
    .win_cfg_wdata (win_cfg_wdata),
    .win_lanes     (win_lanes)
  );

  // TILE SLOTS
  // Slot t is lane t mod 4, polarization X for t < 4 and Y above. The tile
  // is a hardened block, instantiated without a parameter override; it takes
  // TAPS from aeq_pkg like the top.
  logic [3:0]      slot_ctl [8];
  logic [SLOT-1:0] slot_win [8];
  logic            tile_rst_n [8];
  logic [3:0]      tile_ctl [8];
  logic [SLOT-1:0] tile_win [8];
  logic            tile_sym_valid [8];
  logic [19:0]     tile_sym_data [8];
  logic            tile_grad_valid [8];
  logic [48:0]     tile_grad_data [8];
  logic [3:0]      tile_scan_out [8];
  logic [20:0]     sym_xport [8];
  logic [49:0]     grad_xport [8];
  logic [TAP_BITS:0] tap_xport_x;
  logic [TAP_BITS:0] tap_xport_y;

  for (genvar t = 0; t < 8; t++) begin : gen_slot_bus
    assign slot_ctl[t] = {win_cfg_we, win_commit, win_block, win_valid};
    assign slot_win[t] = {win_cfg_wdata, win_cfg_addr, win_lanes[WIN*(t%4) +: WIN]};
  end

  // TILE X0
  aeq_pipe #(.WIDTH(1)) u_xport_rst_x0 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[0]), .q (tile_rst_n[0])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_x0 (
    .clk (clk), .clear (~reset_slot_n[0]), .d (slot_ctl[0]), .q (tile_ctl[0])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_x0 (
    .clk (clk), .clear (1'b0), .d (slot_win[0]), .q (tile_win[0])
  );

  aeq_tile u_tile_x0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .win_valid  (tile_ctl[0][0]),
    .win_block  (tile_ctl[0][1]),
    .win_data   (tile_win[0][WIN-1:0]),
    .tap_load   (tap_xport_x[0]),
    .tap_data   (tap_xport_x[TAP_BITS:1]),
    .cfg_we     (tile_ctl[0][3]),
    .cfg_addr   (tile_win[0][WIN +: 5]),
    .cfg_wdata  (tile_win[0][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[0][2]),
    .sym_valid  (tile_sym_valid[0]),
    .sym_data   (tile_sym_data[0]),
    .grad_valid (tile_grad_valid[0]),
    .grad_data  (tile_grad_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (tile_scan_out[0])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_x0 (
    .clk (clk), .clear (~reset_slot_n[0]), .d ({tile_sym_data[0], tile_sym_valid[0]}), .q (sym_xport[0])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_x0 (
    .clk (clk), .clear (~reset_slot_n[0]), .d ({tile_grad_data[0], tile_grad_valid[0]}), .q (grad_xport[0])
  );

  // TILE X1
  aeq_pipe #(.WIDTH(1)) u_xport_rst_x1 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[1]), .q (tile_rst_n[1])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_x1 (
    .clk (clk), .clear (~reset_slot_n[1]), .d (slot_ctl[1]), .q (tile_ctl[1])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_x1 (
    .clk (clk), .clear (1'b0), .d (slot_win[1]), .q (tile_win[1])
  );

  aeq_tile u_tile_x1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .win_valid  (tile_ctl[1][0]),
    .win_block  (tile_ctl[1][1]),
    .win_data   (tile_win[1][WIN-1:0]),
    .tap_load   (tap_xport_x[0]),
    .tap_data   (tap_xport_x[TAP_BITS:1]),
    .cfg_we     (tile_ctl[1][3]),
    .cfg_addr   (tile_win[1][WIN +: 5]),
    .cfg_wdata  (tile_win[1][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[1][2]),
    .sym_valid  (tile_sym_valid[1]),
    .sym_data   (tile_sym_data[1]),
    .grad_valid (tile_grad_valid[1]),
    .grad_data  (tile_grad_data[1]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[0]),
    .scan_out   (tile_scan_out[1])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_x1 (
    .clk (clk), .clear (~reset_slot_n[1]), .d ({tile_sym_data[1], tile_sym_valid[1]}), .q (sym_xport[1])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_x1 (
    .clk (clk), .clear (~reset_slot_n[1]), .d ({tile_grad_data[1], tile_grad_valid[1]}), .q (grad_xport[1])
  );

  // TILE X2
  aeq_pipe #(.WIDTH(1)) u_xport_rst_x2 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[2]), .q (tile_rst_n[2])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_x2 (
    .clk (clk), .clear (~reset_slot_n[2]), .d (slot_ctl[2]), .q (tile_ctl[2])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_x2 (
    .clk (clk), .clear (1'b0), .d (slot_win[2]), .q (tile_win[2])
  );

  aeq_tile u_tile_x2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .win_valid  (tile_ctl[2][0]),
    .win_block  (tile_ctl[2][1]),
    .win_data   (tile_win[2][WIN-1:0]),
    .tap_load   (tap_xport_x[0]),
    .tap_data   (tap_xport_x[TAP_BITS:1]),
    .cfg_we     (tile_ctl[2][3]),
    .cfg_addr   (tile_win[2][WIN +: 5]),
    .cfg_wdata  (tile_win[2][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[2][2]),
    .sym_valid  (tile_sym_valid[2]),
    .sym_data   (tile_sym_data[2]),
    .grad_valid (tile_grad_valid[2]),
    .grad_data  (tile_grad_data[2]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[1]),
    .scan_out   (tile_scan_out[2])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_x2 (
    .clk (clk), .clear (~reset_slot_n[2]), .d ({tile_sym_data[2], tile_sym_valid[2]}), .q (sym_xport[2])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_x2 (
    .clk (clk), .clear (~reset_slot_n[2]), .d ({tile_grad_data[2], tile_grad_valid[2]}), .q (grad_xport[2])
  );

  // TILE X3
  aeq_pipe #(.WIDTH(1)) u_xport_rst_x3 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[3]), .q (tile_rst_n[3])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_x3 (
    .clk (clk), .clear (~reset_slot_n[3]), .d (slot_ctl[3]), .q (tile_ctl[3])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_x3 (
    .clk (clk), .clear (1'b0), .d (slot_win[3]), .q (tile_win[3])
  );

  aeq_tile u_tile_x3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .win_valid  (tile_ctl[3][0]),
    .win_block  (tile_ctl[3][1]),
    .win_data   (tile_win[3][WIN-1:0]),
    .tap_load   (tap_xport_x[0]),
    .tap_data   (tap_xport_x[TAP_BITS:1]),
    .cfg_we     (tile_ctl[3][3]),
    .cfg_addr   (tile_win[3][WIN +: 5]),
    .cfg_wdata  (tile_win[3][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[3][2]),
    .sym_valid  (tile_sym_valid[3]),
    .sym_data   (tile_sym_data[3]),
    .grad_valid (tile_grad_valid[3]),
    .grad_data  (tile_grad_data[3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[2]),
    .scan_out   (tile_scan_out[3])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_x3 (
    .clk (clk), .clear (~reset_slot_n[3]), .d ({tile_sym_data[3], tile_sym_valid[3]}), .q (sym_xport[3])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_x3 (
    .clk (clk), .clear (~reset_slot_n[3]), .d ({tile_grad_data[3], tile_grad_valid[3]}), .q (grad_xport[3])
  );

  // TILE Y0
  aeq_pipe #(.WIDTH(1)) u_xport_rst_y0 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[4]), .q (tile_rst_n[4])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_y0 (
    .clk (clk), .clear (~reset_slot_n[4]), .d (slot_ctl[4]), .q (tile_ctl[4])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_y0 (
    .clk (clk), .clear (1'b0), .d (slot_win[4]), .q (tile_win[4])
  );

  aeq_tile u_tile_y0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .win_valid  (tile_ctl[4][0]),
    .win_block  (tile_ctl[4][1]),
    .win_data   (tile_win[4][WIN-1:0]),
    .tap_load   (tap_xport_y[0]),
    .tap_data   (tap_xport_y[TAP_BITS:1]),
    .cfg_we     (tile_ctl[4][3]),
    .cfg_addr   (tile_win[4][WIN +: 5]),
    .cfg_wdata  (tile_win[4][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[4][2]),
    .sym_valid  (tile_sym_valid[4]),
    .sym_data   (tile_sym_data[4]),
    .grad_valid (tile_grad_valid[4]),
    .grad_data  (tile_grad_data[4]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[3]),
    .scan_out   (tile_scan_out[4])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_y0 (
    .clk (clk), .clear (~reset_slot_n[4]), .d ({tile_sym_data[4], tile_sym_valid[4]}), .q (sym_xport[4])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_y0 (
    .clk (clk), .clear (~reset_slot_n[4]), .d ({tile_grad_data[4], tile_grad_valid[4]}), .q (grad_xport[4])
  );

  // TILE Y1
  aeq_pipe #(.WIDTH(1)) u_xport_rst_y1 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[5]), .q (tile_rst_n[5])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_y1 (
    .clk (clk), .clear (~reset_slot_n[5]), .d (slot_ctl[5]), .q (tile_ctl[5])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_y1 (
    .clk (clk), .clear (1'b0), .d (slot_win[5]), .q (tile_win[5])
  );

  aeq_tile u_tile_y1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .win_valid  (tile_ctl[5][0]),
    .win_block  (tile_ctl[5][1]),
    .win_data   (tile_win[5][WIN-1:0]),
    .tap_load   (tap_xport_y[0]),
    .tap_data   (tap_xport_y[TAP_BITS:1]),
    .cfg_we     (tile_ctl[5][3]),
    .cfg_addr   (tile_win[5][WIN +: 5]),
    .cfg_wdata  (tile_win[5][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[5][2]),
    .sym_valid  (tile_sym_valid[5]),
    .sym_data   (tile_sym_data[5]),
    .grad_valid (tile_grad_valid[5]),
    .grad_data  (tile_grad_data[5]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[4]),
    .scan_out   (tile_scan_out[5])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_y1 (
    .clk (clk), .clear (~reset_slot_n[5]), .d ({tile_sym_data[5], tile_sym_valid[5]}), .q (sym_xport[5])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_y1 (
    .clk (clk), .clear (~reset_slot_n[5]), .d ({tile_grad_data[5], tile_grad_valid[5]}), .q (grad_xport[5])
  );

  // TILE Y2
  aeq_pipe #(.WIDTH(1)) u_xport_rst_y2 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[6]), .q (tile_rst_n[6])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_y2 (
    .clk (clk), .clear (~reset_slot_n[6]), .d (slot_ctl[6]), .q (tile_ctl[6])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_y2 (
    .clk (clk), .clear (1'b0), .d (slot_win[6]), .q (tile_win[6])
  );

  aeq_tile u_tile_y2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .win_valid  (tile_ctl[6][0]),
    .win_block  (tile_ctl[6][1]),
    .win_data   (tile_win[6][WIN-1:0]),
    .tap_load   (tap_xport_y[0]),
    .tap_data   (tap_xport_y[TAP_BITS:1]),
    .cfg_we     (tile_ctl[6][3]),
    .cfg_addr   (tile_win[6][WIN +: 5]),
    .cfg_wdata  (tile_win[6][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[6][2]),
    .sym_valid  (tile_sym_valid[6]),
    .sym_data   (tile_sym_data[6]),
    .grad_valid (tile_grad_valid[6]),
    .grad_data  (tile_grad_data[6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[5]),
    .scan_out   (tile_scan_out[6])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_y2 (
    .clk (clk), .clear (~reset_slot_n[6]), .d ({tile_sym_data[6], tile_sym_valid[6]}), .q (sym_xport[6])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_y2 (
    .clk (clk), .clear (~reset_slot_n[6]), .d ({tile_grad_data[6], tile_grad_valid[6]}), .q (grad_xport[6])
  );

  // TILE Y3
  aeq_pipe #(.WIDTH(1)) u_xport_rst_y3 (
    .clk (clk), .clear (1'b0), .d (reset_slot_n[7]), .q (tile_rst_n[7])
  );
  aeq_pipe #(.WIDTH(4), .CLEARED(4)) u_xport_ctl_y3 (
    .clk (clk), .clear (~reset_slot_n[7]), .d (slot_ctl[7]), .q (tile_ctl[7])
  );
  aeq_pipe #(.WIDTH(SLOT)) u_xport_win_y3 (
    .clk (clk), .clear (1'b0), .d (slot_win[7]), .q (tile_win[7])
  );

  aeq_tile u_tile_y3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .win_valid  (tile_ctl[7][0]),
    .win_block  (tile_ctl[7][1]),
    .win_data   (tile_win[7][WIN-1:0]),
    .tap_load   (tap_xport_y[0]),
    .tap_data   (tap_xport_y[TAP_BITS:1]),
    .cfg_we     (tile_ctl[7][3]),
    .cfg_addr   (tile_win[7][WIN +: 5]),
    .cfg_wdata  (tile_win[7][WIN+5 +: 16]),
    .cfg_commit (tile_ctl[7][2]),
    .sym_valid  (tile_sym_valid[7]),
    .sym_data   (tile_sym_data[7]),
    .grad_valid (tile_grad_valid[7]),
    .grad_data  (tile_grad_data[7]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_out[6]),
    .scan_out   (tile_scan_out[7])
  );

  aeq_pipe #(.WIDTH(21), .CLEARED(1)) u_xport_sym_y3 (
    .clk (clk), .clear (~reset_slot_n[7]), .d ({tile_sym_data[7], tile_sym_valid[7]}), .q (sym_xport[7])
  );
  aeq_pipe #(.WIDTH(50), .CLEARED(1)) u_xport_grad_y3 (
    .clk (clk), .clear (~reset_slot_n[7]), .d ({tile_grad_data[7], tile_grad_valid[7]}), .q (grad_xport[7])
  );

  // TAP UPDATE
  logic [3:0]          grad_valid_x;
  logic [3:0]          grad_valid_y;
  logic [4*49-1:0]     grad_data_x;
  logic [4*49-1:0]     grad_data_y;
  logic                adapt_en;
  logic [15:0]         step_min;
  logic [15:0]         step_max;
  logic [15:0]         step_init;
  logic                reinit_now;
  logic                step_load_now;
  logic                tap_load_x;
  logic                tap_load_y;
  logic [TAP_BITS-1:0] tap_data_x;
  logic [TAP_BITS-1:0] tap_data_y;

  for (genvar k = 0; k < 4; k++) begin : gen_grad_bus
    assign grad_valid_x[k]        = grad_xport[k][0];
    assign grad_valid_y[k]        = grad_xport[4+k][0];
    assign grad_data_x[49*k +: 49] = grad_xport[k][49:1];
    assign grad_data_y[49*k +: 49] = grad_xport[4+k][49:1];
  end

  aeq_tap_update #(.TAPS(TAPS), .INIT_INDEX(1)) u_tap_update_x (
    .clk        (clk),
    .clear      (~reset_tap_x_n),
    .scan_en    (scan_en),
    .grad_valid (grad_valid_x),
    .grad_data  (grad_data_x),
    .adapt_en   (adapt_en),
    .step_min   (step_min),
    .step_max   (step_max),
    .step_init  (step_init),
    .reinit     (reinit_now),
    .step_load  (step_load_now),
    .tap_load   (tap_load_x),
    .tap_data   (tap_data_x)
  );

  aeq_tap_update #(.TAPS(TAPS), .INIT_INDEX(TAPS + 1)) u_tap_update_y (
    .clk        (clk),
    .clear      (~reset_tap_y_n),
    .scan_en    (scan_en),
    .grad_valid (grad_valid_y),
    .grad_data  (grad_data_y),
    .adapt_en   (adapt_en),
    .step_min   (step_min),
    .step_max   (step_max),
    .step_init  (step_init),
    .reinit     (reinit_now),
    .step_load  (step_load_now),
    .tap_load   (tap_load_y),
    .tap_data   (tap_data_y)
  );

  aeq_pipe #(.WIDTH(TAP_BITS + 1), .CLEARED(1)) u_xport_tap_x (
    .clk (clk), .clear (~reset_tap_x_n), .d ({tap_data_x, tap_load_x}), .q (tap_xport_x)
  );
  aeq_pipe #(.WIDTH(TAP_BITS + 1), .CLEARED(1)) u_xport_tap_y (
    .clk (clk), .clear (~reset_tap_y_n), .d ({tap_data_y, tap_load_y}), .q (tap_xport_y)
  );

  // OUTPUT
  // The output port holds 0 until the output of beat 0 arrives, eleven
  // cycles after the first beat is captured.
  logic [3:0]  out_delay;
  logic        out_live;
  logic [79:0] out_next_x;
  logic [79:0] out_next_y;
  logic [7:0]  sym_valid_all;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      out_delay <= '0;
    end else if (~out_live) begin
      out_delay <= out_delay + 4'd1;
    end
  end

  assign out_live = out_delay == 4'd11;

  for (genvar k = 0; k < 4; k++) begin : gen_out_bus
    assign out_next_x[20*k +: 20] = sym_xport[k][20:1];
    assign out_next_y[20*k +: 20] = sym_xport[4+k][20:1];
  end

  for (genvar t = 0; t < 8; t++) begin : gen_sym_valid
    assign sym_valid_all[t] = sym_xport[t][0];
  end

  aeq_pipe #(.WIDTH(80), .CLEARED(80)) u_port_out_x (
    .clk (clk), .clear (~reset_out_x_n | ~out_live), .d (out_next_x), .q (out_data[79:0])
  );
  aeq_pipe #(.WIDTH(80), .CLEARED(80)) u_port_out_y (
    .clk (clk), .clear (~reset_out_y_n | ~out_live), .d (out_next_y), .q (out_data[159:80])
  );
  aeq_pipe #(.WIDTH(1), .CLEARED(1)) u_port_out_valid (
    .clk (clk), .clear (~reset_out_x_n), .d (&sym_valid_all), .q (out_valid)
  );

  // CONFIGURATION AND READBACK, CORE SIDE
  logic             reset_status;
  logic             reset_seen;
  logic             cfg_req;
  logic             cfg_ack;
  logic             cfg_need;
  logic             tap_req;
  logic [4:0]       tap_index;
  logic             tap_ack;
  logic [19:0]      tap_hold;
  logic             snap_adapt_en;
  logic             snap_reinit;
  logic             snap_format;
  logic [15:0]      snap_band;
  logic [7:0]       snap_weight;
  logic [15:0]      snap_step_min;
  logic [15:0]      snap_step_max;
  logic [15:0]      snap_step_init;
  logic [9*16-1:0]  snap_r2;
  logic [8*16-1:0]  snap_edge;

  aeq_core_cfg #(.TAPS(TAPS)) u_core_cfg (
    .clk            (clk),
    .clear          (~reset_cfg_n),
    .scan_en        (scan_en),
    .fabric_rst_n   (fabric_rst_n),
    .reset_status   (reset_status),
    .reset_seen     (reset_seen),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .snap_adapt_en  (snap_adapt_en),
    .snap_reinit    (snap_reinit),
    .snap_format    (snap_format),
    .snap_band      (snap_band),
    .snap_weight    (snap_weight),
    .snap_step_min  (snap_step_min),
    .snap_step_max  (snap_step_max),
    .snap_step_init (snap_step_init),
    .snap_r2        (snap_r2),
    .snap_edge      (snap_edge),
    .tap_req        (tap_req),
    .tap_index      (tap_index),
    .tap_ack        (tap_ack),
    .tap_hold       (tap_hold),
    .taps_x         (tap_data_x),
    .taps_y         (tap_data_y),
    .block_start    (block_start),
    .cfg_commit     (seq_commit),
    .cfg_we         (seq_we),
    .cfg_addr       (seq_addr),
    .cfg_wdata      (seq_wdata),
    .adapt_en       (adapt_en),
    .step_min       (step_min),
    .step_max       (step_max),
    .step_init      (step_init),
    .reinit_now     (reinit_now),
    .step_load_now  (step_load_now)
  );

  // REGISTERS, FABRIC SIDE
  aeq_regs #(.TAPS(TAPS)) u_regs (
    .hclk              (hclk),
    .rst_n             (fabric_rst_n),
    .pin_rst_n         (fabric_pin_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_reset_status (reset_status),
    .core_reset_seen   (reset_seen),
    .cfg_ack           (cfg_ack),
    .cfg_need          (cfg_need),
    .cfg_req           (cfg_req),
    .tap_ack           (tap_ack),
    .tap_hold          (tap_hold),
    .tap_req           (tap_req),
    .tap_index         (tap_index),
    .snap_adapt_en     (snap_adapt_en),
    .snap_reinit       (snap_reinit),
    .snap_format       (snap_format),
    .snap_band         (snap_band),
    .snap_weight       (snap_weight),
    .snap_step_min     (snap_step_min),
    .snap_step_max     (snap_step_max),
    .snap_step_init    (snap_step_init),
    .snap_r2           (snap_r2),
    .snap_edge         (snap_edge)
  );

  // SCAN
  // The chains run x0 to y3 through the tiles; the flow stitches the top's
  // own flops and the chain ends.
  logic unused_scan;

  assign unused_scan = ^{scan_in[4], tile_scan_out[7]};
  assign scan_out    = '0;

endmodule
