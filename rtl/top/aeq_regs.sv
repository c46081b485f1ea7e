// AHB-Lite slave, register file, snapshot and fabric side of the handshakes.
module aeq_regs #(
  parameter int TAPS = 3
) (
  input  logic                 hclk,
  input  logic                 rst_n,
  input  logic                 pin_rst_n,     // hresetn as one flop sees it, low at once
  input  logic                 scan_en,

  // AHB-Lite
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  // core side
  input  logic                 core_reset_status,
  output logic                 core_reset_seen,
  input  logic                 cfg_ack,
  input  logic                 cfg_need,
  output logic                 cfg_req,
  input  logic                 tap_ack,
  input  logic [19:0]          tap_hold,
  output logic                 tap_req,
  output logic [4:0]           tap_index,

  // snapshot
  output logic                 snap_adapt_en,
  output logic                 snap_reinit,
  output logic                 snap_format,
  output logic [15:0]          snap_band,
  output logic [7:0]           snap_weight,
  output logic [15:0]          snap_step_min,
  output logic [15:0]          snap_step_max,
  output logic [15:0]          snap_step_init,
  output logic [9*16-1:0]      snap_r2,
  output logic [8*16-1:0]      snap_edge
);

  // REGISTER MAP (WORD ADDRESSES)
  localparam logic [9:0] WORD_ID        = 10'd0;
  localparam logic [9:0] WORD_CTRL      = 10'd1;
  localparam logic [9:0] WORD_APPLY     = 10'd2;
  localparam logic [9:0] WORD_STATUS    = 10'd3;
  localparam logic [9:0] WORD_BAND      = 10'd4;
  localparam logic [9:0] WORD_WEIGHT    = 10'd5;
  localparam logic [9:0] WORD_STEP_MIN  = 10'd6;
  localparam logic [9:0] WORD_STEP_MAX  = 10'd7;
  localparam logic [9:0] WORD_STEP_INIT = 10'd8;
  localparam logic [9:0] WORD_R2        = 10'd16;
  localparam logic [9:0] WORD_EDGE      = 10'd32;
  localparam logic [9:0] WORD_TAP       = 10'd64;

  localparam logic [31:0] ID_VALUE = 32'h4145_0100 + 32'(TAPS);


  // FABRIC RESET
  // The banks and CTRL take the reset one edge late, from a register, so that
  // a reset falling in the data phase of an APPLY write leaves them unchanged
  // until the snapshot has decided. They leave reset with the others.
  logic fabric_reset;
  logic fabric_reset_q;
  logic register_reset;

  assign fabric_reset = ~rst_n;

  always_ff @(posedge hclk) begin
    fabric_reset_q <= fabric_reset;
  end

  assign register_reset = fabric_reset & fabric_reset_q;

  // SYNCHRONIZERS
  logic core_alive_n;
  logic ack_seen;
  logic need_seen;
  logic tap_ack_seen;
  logic core_in_reset;

  aeq_sync u_sync_core_reset (
    .clk (hclk),
    .d   (core_reset_status),
    .q   (core_alive_n)
  );

  aeq_sync u_sync_cfg_ack (
    .clk (hclk),
    .d   (cfg_ack),
    .q   (ack_seen)
  );

  aeq_sync u_sync_cfg_need (
    .clk (hclk),
    .d   (cfg_need),
    .q   (need_seen)
  );

  aeq_sync u_sync_tap_ack (
    .clk (hclk),
    .d   (tap_ack),
    .q   (tap_ack_seen)
  );

  assign core_in_reset   = core_alive_n;
  assign core_reset_seen = core_in_reset;

  // DATA PHASE OF A WRITE
  logic       dp_write;
  logic [9:0] dp_word;

  // write_to reads dp_write and dp_word from outside, so it is called only
  // from always_comb, which is sensitive to them. An assign would not be.
  function automatic logic write_to(input logic [9:0] word);
    return dp_write & (dp_word == word);
  endfunction

  // REGISTERS
  // BAND, WEIGHT, the step registers, R2 and EDGE are 16-bit banks, each
  // behind its own clock gate; bank k answers at word bank_word(k).
  localparam int BANKS = 22;

  function automatic logic [9:0] bank_word(input int k);
    case (k)
      0:       return WORD_BAND;
      1:       return WORD_WEIGHT;
      2:       return WORD_STEP_MIN;
      3:       return WORD_STEP_MAX;
      4:       return WORD_STEP_INIT;
      default: return (k < 14) ? WORD_R2 + 10'(k - 5) : WORD_EDGE + 10'(k - 14);
    endcase
  endfunction

  // Defaults: 16QAM with points at odd multiples of 0.25
  function automatic logic [15:0] bank_default(input int k);
    case (k)
      0:       return 16'h0100;
      1:       return 16'h0080;
      2:       return 16'h0040;
      3:       return 16'hFFFF;
      4:       return 16'h1000;
      5:       return 16'd512;
      6:       return 16'd2560;
      7:       return 16'd4608;
      14:      return 16'd1536;
      15:      return 16'd3584;
      16:      return 16'd5376;
      default: return 16'd6144;
    endcase
  endfunction

  logic [15:0] bank [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank
    logic        bank_enable;
    logic        bank_clk;
    logic [15:0] value;

    always_comb begin
      bank_enable = register_reset | write_to(bank_word(k));
    end

    aeq_icg u_icg (
      .clk       (hclk),
      .enable    (bank_enable),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (register_reset) begin
        value <= bank_default(k);
      end else begin
        value <= (k == 1) ? {8'd0, ahb_hwdata[7:0]} : ahb_hwdata[15:0];
      end
    end

    assign bank[k] = value;
  end

  // REINIT is a request bit: a write of 1 sets it, and APPLY clears it.
  logic ctrl_adapt_en;
  logic ctrl_reinit;
  logic ctrl_format;
  logic apply_write;
  logic apply_take;

  always_comb begin
    apply_write = write_to(WORD_APPLY) & ahb_hwdata[0];
    apply_take  = ~fabric_reset & apply_write;
  end

  always_ff @(posedge hclk) begin
    if (register_reset) begin
      ctrl_adapt_en <= 1'b1;
      ctrl_reinit   <= 1'b0;
      ctrl_format   <= 1'b0;
    end else begin
      if (write_to(WORD_CTRL)) begin
        ctrl_adapt_en <= ahb_hwdata[0];
        ctrl_format   <= ahb_hwdata[2];
      end
      ctrl_reinit <= ~apply_take & (ctrl_reinit | (write_to(WORD_CTRL) & ahb_hwdata[1]));
    end
  end

  // SNAPSHOT
  // The snapshot loads at the edge after the data phase of an APPLY write,
  // and its clock gate's enable comes from registers alone. A fabric reset
  // seen at the end of that data phase leaves it as it was, so a later core
  // reset brings back the set that the core had. When hresetn is low at an
  // edge at which the core is in reset, it takes the defaults.
  logic apply_q;
  logic reinit_q;
  logic both_reset_q;
  logic snap_enable;
  logic snap_clk;

  always_ff @(posedge hclk) begin
    apply_q      <= apply_write;
    reinit_q     <= ctrl_reinit;
    both_reset_q <= fabric_reset & core_in_reset;
  end

  assign snap_enable = both_reset_q | (apply_q & ~fabric_reset_q);

  aeq_icg u_icg_snapshot (
    .clk       (hclk),
    .enable    (snap_enable),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (both_reset_q) begin
      snap_adapt_en  <= 1'b1;
      snap_reinit    <= 1'b0;
      snap_format    <= 1'b0;
      snap_band      <= bank_default(0);
      snap_weight    <= 8'(bank_default(1));
      snap_step_min  <= bank_default(2);
      snap_step_max  <= bank_default(3);
      snap_step_init <= bank_default(4);
      for (int r = 0; r < 9; r++) begin
        snap_r2[16*r +: 16] <= bank_default(5 + r);
      end
      for (int i = 0; i < 8; i++) begin
        snap_edge[16*i +: 16] <= bank_default(14 + i);
      end
    end else begin
      snap_adapt_en  <= ctrl_adapt_en;
      snap_reinit    <= reinit_q;
      snap_format    <= ctrl_format;
      snap_band      <= bank[0];
      snap_weight    <= bank[1][7:0];
      snap_step_min  <= bank[2];
      snap_step_max  <= bank[3];
      snap_step_init <= bank[4];
      for (int r = 0; r < 9; r++) begin
        snap_r2[16*r +: 16] <= bank[5 + r];
      end
      for (int i = 0; i < 8; i++) begin
        snap_edge[16*i +: 16] <= bank[14 + i];
      end
    end
  end

  // CONFIGURATION HANDSHAKE
  // A request is raised for APPLY or when the core asks for the applied set
  // again after its reset. The core reset clears this side too.
  logic apply_busy;
  logic apply_busy_next;
  logic cfg_acked;
  logic handshake_clear;

  assign handshake_clear = fabric_reset | core_in_reset;

  always_comb begin
    apply_busy_next = apply_busy;
    if (handshake_clear) begin
      apply_busy_next = 1'b0;
    end else if (~apply_busy & (apply_take | need_seen)) begin
      apply_busy_next = 1'b1;
    end else if (cfg_acked & ~ack_seen) begin
      apply_busy_next = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    apply_busy <= apply_busy_next;
  end

  always_ff @(posedge hclk) begin
    if (handshake_clear) begin
      cfg_req   <= 1'b0;
      cfg_acked <= 1'b0;
    end else if (cfg_req & ack_seen) begin
      cfg_req   <= 1'b0;
      cfg_acked <= 1'b1;
    end else if (apply_busy & ~cfg_req & ~cfg_acked & ~ack_seen) begin
      cfg_req <= 1'b1;
    end else if (cfg_acked & ~ack_seen) begin
      cfg_acked <= 1'b0;
    end
  end

  // ADDRESS PHASE
  logic taken;

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];

  // RESET WINDOW
  // hresetn is high for two edges before the synchronized reset lets the
  // registers go. A transfer taken at one of them is held with HREADYOUT low
  // and carried out at the first edge after the release. The flags have no
  // hold term, so two idle edges in reset define them even if HREADY is
  // unknown at power-up. When hresetn falls again in the window, pin_rst_n is
  // low at the next edge, and the held transfer is dropped. AHB-Lite releases
  // hresetn just after an edge of hclk, so pin_rst_n is settled at edge 1.
  logic        window_taken;
  logic        window_held;
  logic        window_pending;
  logic [11:0] window_address;
  logic        window_write;
  logic [2:0]  window_size;

  always_ff @(posedge hclk) begin
    window_taken <= fabric_reset & taken;
    window_held  <= fabric_reset & window_taken & pin_rst_n;
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset & ~window_taken) begin
      window_address <= ahb_haddr;
      window_write   <= ahb_hwrite;
      window_size    <= ahb_hsize;
    end
  end

  assign window_pending = window_taken | window_held;

  // The held transfer stands in for the bus, whose HREADY is low meanwhile.
  logic        access;
  logic [11:0] access_address;
  logic        access_write;
  logic [2:0]  access_size;

  assign access         = window_pending | taken;
  assign access_address = window_pending ? window_address : ahb_haddr;
  assign access_write   = window_pending ? window_write : ahb_hwrite;
  assign access_size    = window_pending ? window_size : ahb_hsize;

  // DECODE
  logic [9:0]  word;
  logic        mapped;
  logic        read_only;
  logic        is_apply;
  logic        is_tap;
  logic        error;
  logic [31:0] read_value;

  // Only word transfers exist, and SEQ is taken like NONSEQ.
  logic unused_bus;

  assign unused_bus = ^{ahb_htrans[0], ahb_hwdata[31:16]};

  assign word      = access_address[11:2];
  assign is_apply  = word == WORD_APPLY;
  assign is_tap    = (word >= WORD_TAP) & (word < WORD_TAP + 10'(4*TAPS));
  assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | is_tap;
  assign mapped    = (access_address[1:0] == 2'b00) &
                     ((word <= WORD_STEP_INIT) |
                      ((word >= WORD_R2) & (word < WORD_R2 + 10'd9)) |
                      ((word >= WORD_EDGE) & (word < WORD_EDGE + 10'd8)) |
                      is_tap);

  assign error = (access_size != 3'b010) | ~mapped |
                 (access_write & read_only) |
                 (access_write & is_apply & apply_busy_next) |
                 (~access_write & is_tap & core_in_reset);

  // A read right after a write returns the register as that write leaves it,
  // taken from the data bus of the write. APPLY clears REINIT the same way.
  always_comb begin
    read_value = '0;
    if (word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (word == WORD_CTRL) begin
      read_value = {29'd0, ctrl_format, ctrl_reinit & ~apply_take, ctrl_adapt_en};
    end else if (word == WORD_STATUS) begin
      read_value = {30'd0, core_in_reset, apply_busy_next};
    end
    for (int k = 0; k < BANKS; k++) begin
      if (word == bank_word(k)) begin
        read_value = {16'd0, bank[k]};
      end
    end
    if (write_to(word)) begin
      if (word == WORD_CTRL) begin
        read_value = {29'd0, ahb_hwdata[2], ctrl_reinit | ahb_hwdata[1], ahb_hwdata[0]};
      end else if (word == WORD_WEIGHT) begin
        read_value = {24'd0, ahb_hwdata[7:0]};
      end else if (word != WORD_APPLY) begin
        read_value = {16'd0, ahb_hwdata[15:0]};
      end
    end
  end

  // RESPONSE
  // ERROR takes two cycles: HREADYOUT low with HRESP high, then both high.
  logic error_second;
  logic tap_active;

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      ahb_hreadyout <= ~(taken | (window_taken & pin_rst_n));
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      error_second  <= 1'b0;
      tap_active    <= 1'b0;
      dp_write      <= 1'b0;
      dp_word       <= '0;
      tap_index     <= '0;
    end else if (error_second) begin
      ahb_hreadyout <= 1'b1;
      error_second  <= 1'b0;
      dp_write      <= 1'b0;
    end else if (tap_active) begin
      dp_write <= 1'b0;
      if (core_in_reset) begin
        ahb_hresp    <= 1'b1;
        error_second <= 1'b1;
        tap_active   <= 1'b0;
      end else if (tap_req & tap_ack_seen) begin
        ahb_hreadyout <= 1'b1;
        ahb_hrdata    <= {{6{tap_hold[19]}}, tap_hold[19:10], {6{tap_hold[9]}}, tap_hold[9:0]};
        tap_active    <= 1'b0;
      end
    end else if (access & error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
      error_second  <= 1'b1;
      dp_write      <= 1'b0;
    end else if (access & ~access_write & is_tap) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      tap_active    <= 1'b1;
      tap_index     <= access_address[6:2];
      dp_write      <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      dp_write      <= access & access_write;
      dp_word       <= word;
      if (access & ~access_write) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  // RESET WINDOW CHECK
  // Armed after three edges in reset, which define the window flags, so that a random
  // power-up state is never judged.
  logic [1:0] window_check_edges = 2'd0;

  always @(posedge hclk) begin
    if (fabric_reset && (window_check_edges != 2'd3)) begin
      window_check_edges <= window_check_edges + 2'd1;
    end
    if ((window_check_edges == 2'd3) && window_pending) begin
      assert (!ahb_hreadyout)
        else $error("aeq_regs: data phase of a reset-window transfer ended before it was carried out");
    end
    if ((window_check_edges == 2'd3) && window_held) begin
      assert (!fabric_reset || !pin_rst_n)
        else $error("aeq_regs: reset-window transfer lost, the registers stayed in reset");
    end
  end

  // TAP READBACK HANDSHAKE
  // A new request waits until the acknowledge of the last one has fallen.
  always_ff @(posedge hclk) begin
    if (handshake_clear) begin
      tap_req <= 1'b0;
    end else if (tap_req & tap_ack_seen) begin
      tap_req <= 1'b0;
    end else if (tap_active & ~tap_ack_seen) begin
      tap_req <= 1'b1;
    end
  end

endmodule
