// Equalizer partition of one symbol lane and one output polarization.
module aeq_tile
  import aeq_pkg::TAPS;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                win_valid,
  input  logic                win_block,
  input  logic [32*TAPS-1:0]  win_data,
  input  logic                tap_load,
  input  logic [40*TAPS-1:0]  tap_data,
  input  logic                cfg_we,
  input  logic [4:0]          cfg_addr,
  input  logic [15:0]         cfg_wdata,
  input  logic                cfg_commit,
  output logic                sym_valid,
  output logic [19:0]         sym_data,
  output logic                grad_valid,
  output logic [48:0]         grad_data,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]          scan_out
);

  localparam int INDEX_WIDTH = $clog2(2 * TAPS);

  // RESET REGISTER
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // TILE INPUT REGISTERS
  logic               win_valid_q;
  logic               win_block_q;
  logic [32*TAPS-1:0] win_data_q;
  logic               tap_load_q;
  logic [40*TAPS-1:0] tap_data_q;
  logic               cfg_we_q;
  logic [4:0]         cfg_addr_q;
  logic [15:0]        cfg_wdata_q;
  logic               cfg_commit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid_q <= 1'b0;
      win_block_q <= 1'b0;
      tap_load_q <= 1'b0;
      cfg_we_q <= 1'b0;
      cfg_commit_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      win_block_q <= win_block;
      tap_load_q <= tap_load;
      cfg_we_q <= cfg_we;
      cfg_commit_q <= cfg_commit;
    end
  end

  always_ff @(posedge clk) begin
    win_data_q <= win_data;
    tap_data_q <= tap_data;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // SYMBOL VALID
  // A window is valid once the working taps have been loaded since reset.
  logic       taps_loaded;
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      taps_loaded <= 1'b0;
      valid_pipe <= '0;
      sym_valid <= 1'b0;
    end else begin
      taps_loaded <= taps_loaded | tap_load_q;
      valid_pipe <= {valid_pipe[2:0], win_valid_q & taps_loaded};
      sym_valid <= valid_pipe[3];
    end
  end

  // FIR
  aeq_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .tap_load (tap_load_q),
    .tap_data (tap_data_q),
    .window   (win_data_q),
    .symbol   (sym_data)
  );

  // CONFIGURATION
  logic [8:0][15:0] radius_sq;
  logic [7:0][15:0] ring_edge;
  logic [7:0][17:0] band_low;
  logic [7:0][16:0] band_high;
  logic [7:0]       weight;
  logic             format;
  logic             clear_flags;

  aeq_cfg_shadow u_cfg_shadow (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_enable  (cfg_we_q),
    .write_address (cfg_addr_q),
    .write_data    (cfg_wdata_q),
    .commit        (cfg_commit_q),
    .radius_sq     (radius_sq),
    .ring_edge     (ring_edge),
    .band_low      (band_low),
    .band_high     (band_high),
    .weight        (weight),
    .format        (format),
    .clear_flags   (clear_flags)
  );

  // RING DECISION
  logic [31:0] error;
  logic        error_valid;

  aeq_ring_decision u_ring_decision (
    .clk          (clk),
    .reset        (reset),
    .symbol       (sym_data),
    .symbol_valid (sym_valid),
    .radius_sq    (radius_sq),
    .ring_edge    (ring_edge),
    .band_low     (band_low),
    .band_high    (band_high),
    .weight       (weight),
    .format       (format),
    .error        (error),
    .error_valid  (error_valid)
  );

  // GRADIENT STORE
  logic [63:0]            read_word;
  logic [1:0]             read_word_index;
  logic                   read_first_record;
  logic                   bank_load;
  logic                   send_energy;
  logic                   send_gradient;
  logic [INDEX_WIDTH-1:0] gradient_index;

  aeq_grad_store #(
    .TAPS        (TAPS),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_grad_store (
    .clk               (clk),
    .reset             (reset),
    .block_start       (win_block_q),
    .window            (win_data_q),
    .error             (error),
    .error_valid       (error_valid),
    .clear             (clear_flags),
    .read_word         (read_word),
    .read_word_index   (read_word_index),
    .read_first_record (read_first_record),
    .bank_load         (bank_load),
    .send_energy       (send_energy),
    .send_gradient     (send_gradient),
    .gradient_index    (gradient_index)
  );

  // GRADIENT ENGINE
  aeq_grad_engine #(
    .TAPS        (TAPS),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_grad_engine (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .read_word         (read_word),
    .read_word_index   (read_word_index),
    .read_first_record (read_first_record),
    .bank_load         (bank_load),
    .send_energy       (send_energy),
    .send_gradient     (send_gradient),
    .gradient_index    (gradient_index),
    .grad_valid        (grad_valid),
    .grad_data         (grad_data)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

endmodule
