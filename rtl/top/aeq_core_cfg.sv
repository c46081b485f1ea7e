// Core side of the configuration and tap readback handshakes, shadow writes and commit.
module aeq_core_cfg #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 scan_en,

  // other domain
  input  logic                 fabric_rst_n,
  output logic                 reset_status,
  input  logic                 reset_seen,    // reset_status as the fabric has seen it

  // configuration handshake and snapshot
  input  logic                 cfg_req,
  output logic                 cfg_ack,
  output logic                 cfg_need,
  input  logic                 snap_adapt_en,
  input  logic                 snap_reinit,
  input  logic                 snap_format,
  input  logic [15:0]          snap_band,
  input  logic [7:0]           snap_weight,
  input  logic [15:0]          snap_step_min,
  input  logic [15:0]          snap_step_max,
  input  logic [15:0]          snap_step_init,
  input  logic [9*16-1:0]      snap_r2,
  input  logic [8*16-1:0]      snap_edge,

  // tap readback handshake
  input  logic                 tap_req,
  input  logic [4:0]           tap_index,
  output logic                 tap_ack,
  output logic [19:0]          tap_hold,
  input  logic [40*TAPS-1:0]   taps_x,
  input  logic [40*TAPS-1:0]   taps_y,

  // beat in the input port register
  input  logic                 block_start,

  // shadow writes and commit, registered beside the input transport register
  output logic                 cfg_commit,
  output logic                 cfg_we,
  output logic [4:0]           cfg_addr,
  output logic [15:0]          cfg_wdata,

  // committed top configuration and commit strobes
  output logic                 adapt_en,
  output logic [15:0]          step_min,
  output logic [15:0]          step_max,
  output logic [15:0]          step_init,
  output logic                 reinit_now,
  output logic                 step_load_now
);

  localparam int WRITES = 21;   // addresses 0 to 19 and CLEAR
  localparam int DRAIN  = 3;    // window, transport and tile input registers

  // SYNCHRONIZERS
  logic req_seen;
  logic tap_req_seen;
  logic fabric_alive;
  logic fabric_reset;
  logic reset_returned;

  aeq_sync u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (req_seen)
  );

  aeq_sync u_sync_tap_req (
    .clk (clk),
    .d   (tap_req),
    .q   (tap_req_seen)
  );

  aeq_sync u_sync_fabric_reset (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_alive)
  );

  aeq_sync u_sync_reset_seen (
    .clk (clk),
    .d   (reset_seen),
    .q   (reset_returned)
  );

  assign fabric_reset = ~fabric_alive;

  // RESET STATUS
  // Held for three cycles after the core reset ends, so that a short core
  // reset still lasts longer than one fabric clock period.
  logic [2:0] reset_shift;

  always_ff @(posedge clk) begin
    if (clear) begin
      reset_shift <= 3'b111;
    end else begin
      reset_shift <= {reset_shift[1:0], 1'b0};
    end
  end

  assign reset_status = reset_shift[2];

  // CONFIGURATION HANDSHAKE
  logic seq_busy;
  logic [4:0] seq_count;
  logic commit_ready;
  logic cfg_taken;
  logic take;
  logic commit_now;

  logic return_seen;
  logic req_armed;
  logic tap_armed;

  // A request is taken only if the fabric raised it after it saw this reset.
  // A request raised just before the reset can still arrive after a short
  // reset has ended, so the arms wait until the fabric's copy of the reset
  // status has come back high and low, and the request has been seen low.
  always_ff @(posedge clk) begin
    if (clear) begin
      return_seen <= 1'b0;
      req_armed   <= 1'b0;
      tap_armed   <= 1'b0;
    end else begin
      return_seen <= return_seen | reset_returned;
      req_armed   <= req_armed | (return_seen & ~reset_returned & ~req_seen);
      tap_armed   <= tap_armed | (return_seen & ~reset_returned & ~tap_req_seen);
    end
  end

  assign take = req_seen & req_armed & ~cfg_taken & ~cfg_ack & ~seq_busy & ~commit_ready & ~fabric_reset;

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_need <= 1'b1;
    end else if (take) begin
      cfg_need <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear | fabric_reset) begin
      cfg_taken <= 1'b0;
      cfg_ack   <= 1'b0;
    end else if (take) begin
      cfg_taken <= 1'b1;
    end else if (commit_now & cfg_taken) begin
      cfg_ack <= 1'b1;
    end else if (cfg_ack & ~req_seen) begin
      cfg_taken <= 1'b0;
      cfg_ack   <= 1'b0;
    end
  end

  // SNAPSHOT COPY
  // The snapshot is stable while the request is high, and the copy is
  // clocked only by the synchronized request.
  logic        copy_clk;
  logic        copy_adapt_en;
  logic        copy_reinit;
  logic        copy_format;
  logic [15:0] copy_band;
  logic [7:0]  copy_weight;
  logic [15:0] copy_step_min;
  logic [15:0] copy_step_max;
  logic [15:0] copy_step_init;
  logic [15:0] copy_r2 [9];
  logic [15:0] copy_edge [8];

  aeq_icg u_icg_copy (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_adapt_en  <= snap_adapt_en;
    copy_reinit    <= snap_reinit;
    copy_format    <= snap_format;
    copy_band      <= snap_band;
    copy_weight    <= snap_weight;
    copy_step_min  <= snap_step_min;
    copy_step_max  <= snap_step_max;
    copy_step_init <= snap_step_init;
    for (int r = 0; r < 9; r++) begin
      copy_r2[r] <= snap_r2[16*r +: 16];
    end
    for (int i = 0; i < 8; i++) begin
      copy_edge[i] <= snap_edge[16*i +: 16];
    end
  end

  // SHADOW WRITE SEQUENCER
  // Writes go out on 21 consecutive cycles, then the commit waits until the
  // last write has reached the tile input registers.
  logic [15:0] write_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      seq_busy     <= 1'b0;
      seq_count    <= '0;
      commit_ready <= 1'b0;
    end else if (take) begin
      seq_busy  <= 1'b1;
      seq_count <= '0;
    end else if (seq_busy) begin
      seq_count <= seq_count + 5'd1;
      if (seq_count == 5'(WRITES + DRAIN - 1)) begin
        seq_busy     <= 1'b0;
        commit_ready <= 1'b1;
      end
    end else if (commit_now) begin
      commit_ready <= 1'b0;
    end
  end

  always_comb begin
    if (seq_count < 5'd9) begin
      write_data = copy_r2[seq_count[3:0]];
    end else if (seq_count < 5'd17) begin
      write_data = copy_edge[3'(seq_count - 5'd9)];
    end else if (seq_count == 5'd17) begin
      write_data = copy_band;
    end else if (seq_count == 5'd18) begin
      write_data = {8'h00, copy_weight};
    end else if (seq_count == 5'd19) begin
      write_data = {15'd0, copy_format};
    end else begin
      write_data = {15'd0, copy_reinit};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_we <= 1'b0;
    end else begin
      cfg_we <= seq_busy & (seq_count < 5'(WRITES));
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr  <= (seq_count == 5'(WRITES - 1)) ? 5'd31 : seq_count;
    cfg_wdata <= write_data;
  end

  // COMMIT
  logic first_commit;

  assign commit_now    = commit_ready & block_start;
  assign reinit_now    = commit_now & copy_reinit;
  assign step_load_now = commit_now & (copy_reinit | first_commit);
  assign step_init     = copy_step_init;

  always_ff @(posedge clk) begin
    if (clear) begin
      cfg_commit <= 1'b0;
    end else begin
      cfg_commit <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      first_commit <= 1'b1;
      adapt_en     <= 1'b1;
      step_min     <= 16'h0040;
      step_max     <= 16'hFFFF;
    end else if (commit_now) begin
      first_commit <= 1'b0;
      adapt_en     <= copy_adapt_en;
      step_min     <= copy_step_min;
      step_max     <= copy_step_max;
    end
  end

  // TAP READBACK
  // The index is held by the fabric while the request is high.
  logic [19:0] tap_words [4*TAPS];
  logic        tap_take;
  logic        hold_clk;

  for (genvar s = 0; s < 2*TAPS; s++) begin : gen_tap_word
    assign tap_words[s]          = taps_x[20*s +: 20];
    assign tap_words[2*TAPS + s] = taps_y[20*s +: 20];
  end

  assign tap_take = tap_req_seen & tap_armed & ~tap_ack & ~fabric_reset;

  always_ff @(posedge clk) begin
    if (clear | fabric_reset) begin
      tap_ack <= 1'b0;
    end else if (tap_take) begin
      tap_ack <= 1'b1;
    end else if (~tap_req_seen) begin
      tap_ack <= 1'b0;
    end
  end

  aeq_icg u_icg_hold (
    .clk       (clk),
    .enable    (tap_take),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  logic [19:0] tap_selected;

  always_comb begin
    tap_selected = '0;
    for (int t = 0; t < 4*TAPS; t++) begin
      if (tap_index == 5'(t)) begin
        tap_selected = tap_words[t];
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    tap_hold <= tap_selected;
  end

endmodule
