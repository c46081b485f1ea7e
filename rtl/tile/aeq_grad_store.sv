// Gradient store: picks, window FIFO, SRAM write and read schedule and written flags.
module aeq_grad_store #(
  parameter int TAPS = 3,
  parameter int INDEX_WIDTH = $clog2(2 * TAPS)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   block_start,        // win_block in the tile input register
  input  logic [32*TAPS-1:0]     window,
  input  logic [31:0]            error,              // {eQ, eI} of the window twelve cycles back
  input  logic                   error_valid,
  input  logic                   clear,              // committed CLEAR
  output logic [63:0]            read_word,
  output logic [1:0]             read_word_index,
  output logic                   read_first_record,
  output logic                   bank_load,
  output logic                   send_energy,
  output logic                   send_gradient,
  output logic [INDEX_WIDTH-1:0] gradient_index
);

  localparam int WINDOW_WIDTH = 32 * TAPS;
  localparam int LATENCY = 12;
  localparam int GRADIENT_FIRST = 8;
  localparam int GRADIENT_LAST = GRADIENT_FIRST + 2 * TAPS - 1;

  // PICKS
  logic [7:0] block_cycle;
  logic [7:0] block_cycle_next;
  logic       pick;

  always_comb begin
    block_cycle_next = block_start ? 8'd0 : block_cycle + 8'd1;
    pick = (block_cycle_next[1:0] == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_cycle <= '0;
    end else begin
      block_cycle <= block_cycle_next;
    end
  end

  // WINDOW FIFO
  // Four entries: the window of a pick is read up to fifteen cycles later,
  // after three more picks have arrived.
  logic [WINDOW_WIDTH-1:0] fifo [4];
  logic [1:0]              fifo_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_slot <= '0;
    end else if (pick) begin
      fifo_slot <= fifo_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (pick && (fifo_slot == 2'(j))) begin
        fifo[j] <= window;
      end
    end
  end

  // BLOCK MARK AND SLOT DOWN THE ERROR PIPELINE
  logic [LATENCY-1:0]      mark_pipe;
  logic [LATENCY-1:0][1:0] slot_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      mark_pipe <= '0;
      slot_pipe <= '0;
    end else begin
      mark_pipe <= {mark_pipe[LATENCY-2:0], block_start};
      slot_pipe <= {slot_pipe[LATENCY-2:0], fifo_slot};
    end
  end

  // WRITE SCHEDULE
  // The SRAM inputs are registers. The request in them during cycle X is taken at
  // the edge that ends X: address k of the burst is in cycle 256b+13+k.
  logic [7:0]              address;
  logic [7:0]              address_next;
  logic                    write_bank;
  logic                    write_bank_next;
  logic [1:0]              record_slot;
  logic [191:0]            record_window;
  logic [63:0]             write_word;
  logic [63:0]             write_word_next;
  logic                    sram_active;
  logic [1:0]              write_select;
  logic [1:0]              read_select;

  always_comb begin
    address_next = mark_pipe[LATENCY-1] ? 8'd0 : address + 8'd1;
    write_bank_next = mark_pipe[LATENCY-1] ? ~write_bank : write_bank;
    record_window = 192'(fifo[record_slot]);
    case (address_next[1:0])
      2'd0: write_word_next = {31'd0, error_valid, error};
      2'd1: write_word_next = record_window[63:0];
      2'd2: write_word_next = record_window[127:64];
      default: write_word_next = record_window[191:128];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address <= '0;
      write_bank <= 1'b1;
      record_slot <= '0;
      sram_active <= 1'b0;
    end else begin
      address <= address_next;
      write_bank <= write_bank_next;
      if (address_next[1:0] == 2'd0) begin
        record_slot <= slot_pipe[LATENCY-1];
      end
      sram_active <= 1'b1;
    end
  end

  // One SRAM is written while the other is read, in every cycle.
  assign write_select = {sram_active & write_bank, sram_active & ~write_bank};
  assign read_select = {sram_active & ~write_bank, sram_active & write_bank};

  always_ff @(posedge clk) begin
    write_word <= write_word_next;
  end

  // SRAMS
  logic [1:0][63:0] sram_read_data;

  aeq_sram_256x64 u_sram_0 (
    .clk          (clk),
    .read_enable  (read_select[0]),
    .write_enable (write_select[0]),
    .address      (address),
    .write_data   (write_word),
    .read_data    (sram_read_data[0])
  );

  aeq_sram_256x64 u_sram_1 (
    .clk          (clk),
    .read_enable  (read_select[1]),
    .write_enable (write_select[1]),
    .address      (address),
    .write_data   (write_word),
    .read_data    (sram_read_data[1])
  );

  // READ CAPTURE
  // The macro output is registered before any engine logic.
  logic       read_bank;
  logic [1:0] read_index_pipe;
  logic       read_first_pipe;

  always_ff @(posedge clk) begin
    read_bank <= ~write_bank;
    read_word <= sram_read_data[read_bank];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_index_pipe <= '0;
      read_first_pipe <= 1'b0;
      read_word_index <= '0;
      read_first_record <= 1'b0;
    end else begin
      read_index_pipe <= address[1:0];
      read_first_pipe <= (address < 8'd4);
      read_word_index <= read_index_pipe;
      read_first_record <= read_first_pipe;
    end
  end

  // WRITTEN FLAGS
  // The last stage of mark_pipe marks the last cycle of a burst. The SRAM of that burst is read
  // from the next cycle on, and the reads of the other one have just ended.
  logic       burst_end;
  logic       burst_clean;
  logic [1:0] written;
  logic       read_armed;
  logic       stream_armed;

  assign burst_end = mark_pipe[LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_clean <= 1'b0;
      written <= '0;
      read_armed <= 1'b0;
      stream_armed <= 1'b0;
    end else begin
      burst_clean <= burst_end | (burst_clean & ~clear);
      for (int j = 0; j < 2; j++) begin
        written[j] <= ~clear & (written[j] | (burst_end & burst_clean & (write_bank == 1'(j))));
      end
      read_armed <= ~clear & (burst_end ? (written[write_bank] | burst_clean) : read_armed);
      stream_armed <= ~clear & (burst_end ? read_armed : stream_armed);
    end
  end

  // STREAM SCHEDULE
  // Energy beat in the output register at cycle 256(b+2)+19, gradients from +22.
  // The bank takes the accumulators at the end of cycle +20, after the last
  // word group of the last record and before the first of the next block.
  logic at_energy;
  logic at_gradient;
  logic stream_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      at_energy <= 1'b0;
      bank_load <= 1'b0;
      at_gradient <= 1'b0;
      gradient_index <= '0;
    end else begin
      at_energy <= (address_next == 8'd5);
      bank_load <= (address_next == 8'd7);
      at_gradient <= (address_next >= 8'(GRADIENT_FIRST)) && (address_next <= 8'(GRADIENT_LAST));
      gradient_index <= INDEX_WIDTH'(address_next - 8'(GRADIENT_FIRST));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_on <= 1'b0;
    end else if (at_energy) begin
      stream_on <= stream_armed & ~clear;
    end
  end

  assign send_energy = at_energy & stream_armed & ~clear;
  assign send_gradient = at_gradient & stream_on;

endmodule
