// Beat counter and the four lane windows of the sample stream.
module aeq_window #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   clear,

  // beat in the input port register
  output logic                   block_start,

  // beat in the input transport register
  input  logic                   beat_valid,
  input  logic [255:0]           beat_data,
  input  logic                   cfg_commit_in,
  input  logic                   cfg_we_in,
  input  logic [4:0]             cfg_addr_in,
  input  logic [15:0]            cfg_wdata_in,

  // window register
  output logic                   win_valid,
  output logic                   win_block,
  output logic                   win_commit,
  output logic                   win_cfg_we,
  output logic [4:0]             win_cfg_addr,
  output logic [15:0]            win_cfg_wdata,
  output logic [4*32*TAPS-1:0]   win_lanes
);

  localparam int CARRY = TAPS - 2;   // samples taken from the last valid beat
  localparam int WIN   = 32 * TAPS;

  // BEAT COUNTER
  // The counter holds the index within its block of the beat in the input
  // port register. It starts with the first beat after reset.
  logic       running;
  logic [7:0] beat_count;
  logic       beat_block;

  always_ff @(posedge clk) begin
    if (clear) begin
      running    <= 1'b0;
      beat_count <= '0;
    end else begin
      running    <= 1'b1;
      beat_count <= running ? beat_count + 8'd1 : 8'd0;
    end
  end

  assign block_start = running & (beat_count == 8'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_block <= 1'b0;
    end else begin
      beat_block <= block_start;
    end
  end

  // LAST VALID BEAT
  logic [15:0] last_x [1:CARRY];
  logic [15:0] last_y [1:CARRY];

  always_ff @(posedge clk) begin
    for (int m = 1; m <= CARRY; m++) begin
      if (clear) begin
        last_x[m] <= '0;
        last_y[m] <= '0;
      end else if (beat_valid) begin
        last_x[m] <= beat_data[16*(8-m) +: 16];
        last_y[m] <= beat_data[128 + 16*(8-m) +: 16];
      end
    end
  end

  // LANE WINDOWS
  // Window sample j of lane k is sample 2k+1-j; a negative index m reaches
  // back into the last valid beat.
  logic [4*WIN-1:0] lanes_next;

  for (genvar k = 0; k < 4; k++) begin : gen_lane
    for (genvar j = 0; j < TAPS; j++) begin : gen_sample
      localparam int INDEX = 2*k + 1 - j;
      if (INDEX >= 0) begin : gen_current
        assign lanes_next[WIN*k + 16*j +: 16]        = beat_data[16*INDEX +: 16];
        assign lanes_next[WIN*k + 16*(TAPS+j) +: 16] = beat_data[128 + 16*INDEX +: 16];
      end else begin : gen_previous
        assign lanes_next[WIN*k + 16*j +: 16]        = last_x[-INDEX];
        assign lanes_next[WIN*k + 16*(TAPS+j) +: 16] = last_y[-INDEX];
      end
    end
  end

  // WINDOW REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      win_valid  <= 1'b0;
      win_block  <= 1'b0;
      win_commit <= 1'b0;
      win_cfg_we <= 1'b0;
    end else begin
      win_valid  <= beat_valid;
      win_block  <= beat_block;
      win_commit <= cfg_commit_in;
      win_cfg_we <= cfg_we_in;
    end
  end

  always_ff @(posedge clk) begin
    win_cfg_addr  <= cfg_addr_in;
    win_cfg_wdata <= cfg_wdata_in;
    win_lanes     <= lanes_next;
  end

endmodule
