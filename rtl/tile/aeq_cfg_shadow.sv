// Shadow and active configuration of the ring decision, with the commit and CLEAR.
module aeq_cfg_shadow (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              write_enable,   // tile input register
  input  logic [4:0]        write_address,
  input  logic [15:0]       write_data,
  input  logic              commit,
  output logic [8:0][15:0]  radius_sq,      // active set
  output logic [7:0][15:0]  ring_edge,
  output logic [7:0][17:0]  band_low,
  output logic [7:0][16:0]  band_high,
  output logic [7:0]        weight,
  output logic              format,
  output logic              clear_flags     // committed CLEAR, in the commit cycle
);

  localparam logic [143:0] RADIUS_SQ_DEFAULT = {
    16'd6144, 16'd6144, 16'd6144, 16'd6144, 16'd6144, 16'd6144, 16'd4608, 16'd2560, 16'd512
  };
  localparam logic [127:0] RING_EDGE_DEFAULT = {
    16'd6144, 16'd6144, 16'd6144, 16'd6144, 16'd6144, 16'd5376, 16'd3584, 16'd1536
  };
  localparam logic [15:0] BAND_DEFAULT = 16'd256;
  localparam logic [7:0]  WEIGHT_DEFAULT = 8'd128;

  localparam int ADDRESS_EDGE = 9;
  localparam int ADDRESS_BAND = 17;
  localparam int ADDRESS_WEIGHT = 18;
  localparam int ADDRESS_FORMAT = 19;
  localparam int ADDRESS_CLEAR = 31;

  function automatic logic [7:0][17:0] lower_limits(input logic [7:0][15:0] edges, input logic [15:0] band);
    for (int i = 0; i < 8; i++) begin
      lower_limits[i] = {2'b00, edges[i]} - {2'b00, band};
    end
  endfunction

  function automatic logic [7:0][16:0] upper_limits(input logic [7:0][15:0] edges, input logic [15:0] band);
    for (int i = 0; i < 8; i++) begin
      upper_limits[i] = {1'b0, edges[i]} + {1'b0, band};
    end
  endfunction

  // CLEAR REQUEST
  // A CLEAR write in the commit cycle belongs to the next commit.
  logic clear_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
    end else if (write_enable && (write_address == 5'(ADDRESS_CLEAR))) begin
      clear_request <= write_data[0];
    end else if (commit) begin
      clear_request <= 1'b0;
    end
  end

  assign clear_flags = commit & clear_request;

  // WRITE AND COMMIT DELAY
  // Writes and the commit travel together to the cycle before the ring compare,
  // so the active set changes exactly with the commit window's symbol. The
  // address is decoded in the last delay stage.
  localparam int DELAY = 5;

  logic [DELAY-1:0]       stage_enable;
  logic [DELAY:0]         stage_commit;
  logic [DELAY-1:0][4:0]  stage_address;
  logic [DELAY:0][15:0]   stage_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_enable <= '0;
      stage_commit <= '0;
    end else begin
      stage_enable <= {stage_enable[DELAY-2:0], write_enable};
      stage_commit <= {stage_commit[DELAY-1:0], commit};
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[DELAY-2:0], write_address};
    stage_data <= {stage_data[DELAY-1:0], write_data};
  end

  // WRITE DECODE
  logic [8:0] write_radius_sq;
  logic [7:0] write_edge;
  logic       write_band;
  logic       write_weight;
  logic       write_format;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_radius_sq <= '0;
      write_edge <= '0;
      write_band <= 1'b0;
      write_weight <= 1'b0;
      write_format <= 1'b0;
    end else begin
      for (int r = 0; r < 9; r++) begin
        write_radius_sq[r] <= stage_enable[DELAY-1] && (stage_address[DELAY-1] == 5'(r));
      end
      for (int i = 0; i < 8; i++) begin
        write_edge[i] <= stage_enable[DELAY-1] && (stage_address[DELAY-1] == 5'(ADDRESS_EDGE + i));
      end
      write_band <= stage_enable[DELAY-1] && (stage_address[DELAY-1] == 5'(ADDRESS_BAND));
      write_weight <= stage_enable[DELAY-1] && (stage_address[DELAY-1] == 5'(ADDRESS_WEIGHT));
      write_format <= stage_enable[DELAY-1] && (stage_address[DELAY-1] == 5'(ADDRESS_FORMAT));
    end
  end

  // SHADOW SET
  // The band limits EDGE - BAND and EDGE + BAND are formed when an edge or the
  // band is written, which keeps the adders out of the commit path.
  logic [8:0][15:0] shadow_radius_sq;
  logic [7:0][15:0] shadow_edge;
  logic [15:0]      shadow_band;
  logic [7:0][17:0] shadow_band_low;
  logic [7:0][16:0] shadow_band_high;
  logic [7:0]       shadow_weight;
  logic             shadow_format;
  logic [7:0][15:0] limit_edge;
  logic [15:0]      limit_band;
  logic [15:0]      write_value;

  assign write_value = stage_data[DELAY];

  always_comb begin
    limit_band = write_band ? write_value : shadow_band;
    for (int i = 0; i < 8; i++) begin
      limit_edge[i] = write_edge[i] ? write_value : shadow_edge[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_radius_sq <= RADIUS_SQ_DEFAULT;
      shadow_edge <= RING_EDGE_DEFAULT;
      shadow_band <= BAND_DEFAULT;
      shadow_band_low <= lower_limits(RING_EDGE_DEFAULT, BAND_DEFAULT);
      shadow_band_high <= upper_limits(RING_EDGE_DEFAULT, BAND_DEFAULT);
      shadow_weight <= WEIGHT_DEFAULT;
      shadow_format <= 1'b0;
    end else begin
      for (int r = 0; r < 9; r++) begin
        if (write_radius_sq[r]) begin
          shadow_radius_sq[r] <= write_value;
        end
      end
      shadow_edge <= limit_edge;
      shadow_band <= limit_band;
      shadow_band_low <= lower_limits(limit_edge, limit_band);
      shadow_band_high <= upper_limits(limit_edge, limit_band);
      if (write_weight) begin
        shadow_weight <= write_value[7:0];
      end
      if (write_format) begin
        shadow_format <= write_value[0];
      end
    end
  end

  // ACTIVE SET
  logic active_clk;

  aeq_icg u_active_gate (
    .clk       (clk),
    .enable    (stage_commit[DELAY] | reset),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset) begin
      radius_sq <= RADIUS_SQ_DEFAULT;
      ring_edge <= RING_EDGE_DEFAULT;
      band_low <= lower_limits(RING_EDGE_DEFAULT, BAND_DEFAULT);
      band_high <= upper_limits(RING_EDGE_DEFAULT, BAND_DEFAULT);
      weight <= WEIGHT_DEFAULT;
      format <= 1'b0;
    end else begin
      radius_sq <= shadow_radius_sq;
      ring_edge <= shadow_edge;
      band_low <= shadow_band_low;
      band_high <= shadow_band_high;
      weight <= shadow_weight;
      format <= shadow_format;
    end
  end

endmodule
