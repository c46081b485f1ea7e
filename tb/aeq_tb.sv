`timescale 1ns/1ps

module aeq_tb;

  localparam int MaxCycles = 32768;
  localparam int MaxOps = 4096;
  localparam int SignalBeats = 16384;
  localparam int MaxErrors = 20;
  localparam int MaxWaits = 200;
  localparam realtime HclkHalf = 1.25;
  localparam realtime HclkPhase = 0.613;
  localparam realtime DriveDelay = 0.2;

  // AHB SCRIPT OPERATIONS
  localparam logic [3:0] OpEnd = 4'd0;
  localparam logic [3:0] OpWaitCycle = 4'd1;
  localparam logic [3:0] OpTransfer = 4'd2;
  localparam logic [3:0] OpIdle = 4'd3;
  localparam logic [3:0] OpFabricReset = 4'd4;
  localparam logic [3:0] OpNotReady = 4'd5;
  localparam logic [3:0] OpWaitRstLow = 4'd6;
  localparam logic [3:0] OpWaitRstHigh = 4'd7;
  localparam logic [3:0] OpTapAbort = 4'd8;
  localparam logic [1:0] RespError = 2'd1;
  localparam logic [1:0] RespEither = 2'd2;

  // CLOCKS AND PORTS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic [159:0] out_data;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [4:0] scan_out;
  logic hready_low = 1'b0;
  logic hready_other = 1'b0;            // another slave ends its transfer in this cycle

  assign ahb_hready = hready_other | (ahb_hreadyout & ~hready_low);

  aeq dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out)
  );

  // VECTORS
  logic [183:0] stimulus [MaxCycles];
  logic [255:0] signal [SignalBeats];
  logic [127:0] script [MaxOps];
  string test;
  string files [3];
  real period_ns;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MaxErrors) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
    if (errors == MaxErrors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test, errors);
      $finish;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    files = '{"tests/cases/signal.hex", {"tests/cases/", test, ".hex"}, {"tests/cases/", test, "_ahb.hex"}};
    foreach (files[i]) begin
      int fd;
      fd = $fopen(files[i], "r");
      if (fd == 0) begin
        $display("BENCH FAIL %s: %s missing", test, files[i]);
        $finish;
      end else begin
        $fclose(fd);
      end
    end
    $readmemh(files[0], signal);
    $readmemh(files[1], stimulus);
    $readmemh(files[2], script);
  end

  initial begin
    realtime high;
    realtime low;
    #0;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    #(HclkPhase);
    forever begin
      #(HclkHalf) hclk = ~hclk;
    end
  end

  // CORE SIDE: SAMPLES IN, OUTPUTS CHECKED EVERY CYCLE
  int cycle = 0;                        // index of the next rising clk edge
  bit stimulus_done = 1'b0;
  int valid_count = 0;
  int window_start = -1;
  int last_release = 0;

  task automatic drive_samples(input int index);
    logic [183:0] row;
    row = stimulus[index];
    if (row[163] && !rst_n) begin
      last_release = index;
    end
    rst_n = row[163];
    in_valid = row[162];
    in_data = signal[row[179:164]];
  endtask

  task automatic check_outputs(input int index);
    logic [183:0] row;
    row = stimulus[index];
    if (row[161] && (out_valid !== row[160] || out_data !== row[159:0])) begin
      fail($sformatf("cycle %0d: out_valid %b out_data %h, expected %b %h", index, out_valid, out_data,
                     row[160], row[159:0]));
    end
    if (index > last_release && out_valid === 1'b1) begin
      if (window_start < 0) begin
        window_start = index;
      end
      valid_count++;
    end
    if (rst_n == 1'b0) begin
      window_start = -1;
      valid_count = 0;
    end
  endtask

  initial begin
    #0;
    drive_samples(0);
    forever begin
      @(negedge clk);
      check_outputs(cycle);
      if (stimulus[cycle][180] || cycle == MaxCycles - 1) begin
        break;
      end
      cycle++;
      drive_samples(cycle);
    end
    stimulus_done = 1'b1;
  end

  // FABRIC SIDE: PIPELINED AHB-LITE MASTER
  int op_index = 0;
  bit script_done = 1'b0;
  bit dp_valid = 1'b0;
  logic [127:0] dp_op;
  int dp_number;
  int dp_waits;
  bit dp_error_first;
  bit dp_abort;
  bit wait_started = 1'b0;
  bit not_ready_started = 1'b0;
  int idle_left = 0;
  int reset_left = 0;
  bit in_fabric_reset = 1'b0;

  function automatic logic [3:0] op_kind(input logic [127:0] op);
    return op[3:0];
  endfunction

  task automatic drive_idle();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h014;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_address(input logic [127:0] op);
    ahb_hsel = op[5];
    ahb_htrans = op[7:6];
    ahb_hwrite = op[4];
    ahb_hsize = op[10:8];
    ahb_haddr = op[27:16];
  endtask

  // The assertion may lag the hclk edge by up to a period, because the pin is
  // asynchronous. The release always follows an hclk edge.
  realtime reset_delay;

  task automatic start_fabric_reset(input int cycles, input int delay_ps);
    drive_idle();
    reset_left = cycles;
    in_fabric_reset = 1'b1;
    if (delay_ps == 0) begin
      hresetn = 1'b0;
    end else begin
      reset_delay = delay_ps / 1000.0;
      fork
        #(reset_delay) hresetn = 1'b0;
      join_none
    end
  endtask

  task automatic finish_transfer(input logic response, input logic [31:0] rdata);
    logic [1:0] expected;
    logic [31:0] mask;
    expected = dp_op[13:12];
    mask = dp_op[127:96];
    if (response && !dp_error_first) begin
      fail($sformatf("op %0d: ERROR response without its first cycle", dp_number));
    end
    if (expected != RespEither && response != expected[0]) begin
      fail($sformatf("op %0d at %03h: response %0d, expected %0d", dp_number, dp_op[27:16], response,
                     expected));
    end
    if (dp_op[11] && dp_waits != dp_op[29:28] + (response ? 1 : 0)) begin
      fail($sformatf("op %0d at %03h: %0d wait states", dp_number, dp_op[27:16], dp_waits));
    end
    if (!dp_op[4] && !response && ((rdata ^ dp_op[95:64]) & mask) != 0) begin
      fail($sformatf("op %0d: read %03h returned %h, expected %h (mask %h)", dp_number, dp_op[27:16], rdata,
                     dp_op[95:64], mask));
    end
  endtask

  // Runs script operations until one of them drives the address phase of this cycle.
  task automatic issue(input bit completed);
    logic [127:0] op;
    forever begin
      op = script[op_index];
      case (op_kind(op))
        OpWaitCycle: begin
          if (!wait_started && cycle > op[63:32] + 1) begin
            fail($sformatf("op %0d: script late for cycle %0d (now %0d)", op_index, op[63:32], cycle));
          end
          wait_started = 1'b1;
          if (cycle < op[63:32]) begin
            drive_idle();
            return;
          end
          wait_started = 1'b0;
          op_index++;
        end
        OpWaitRstLow, OpWaitRstHigh: begin
          if (rst_n == (op_kind(op) == OpWaitRstLow)) begin
            drive_idle();
            return;
          end
          op_index++;
        end
        OpTransfer, OpTapAbort: begin
          drive_address(op);
          hready_other = op[14];
          dp_valid = 1'b1;
          dp_op = op;
          dp_number = op_index;
          dp_waits = 0;
          dp_error_first = 1'b0;
          dp_abort = op_kind(op) == OpTapAbort;
          op_index++;
          return;
        end
        OpIdle: begin
          if (idle_left == 0) begin
            idle_left = op[63:32];
          end
          drive_idle();
          idle_left--;
          if (idle_left == 0) begin
            op_index++;
          end
          return;
        end
        OpNotReady: begin
          if (completed && !not_ready_started) begin
            drive_idle();
            return;
          end
          if (!not_ready_started) begin
            drive_address(op);
            hready_low = 1'b1;
            not_ready_started = 1'b1;
            return;
          end
          not_ready_started = 1'b0;
          op_index++;
        end
        OpFabricReset: begin
          // The last data phase ends at the next edge, so the reset waits one cycle for it,
          // unless the script means to cut that data phase.
          if (completed && !op[11]) begin
            drive_idle();
            return;
          end
          start_fabric_reset(op[63:32], op[95:64]);
          op_index++;
          return;
        end
        default: begin
          drive_idle();
          script_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  task automatic master_step();
    logic ready;
    logic response;
    logic [31:0] rdata;
    bit completed;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    rdata = ahb_hrdata;
    hready_low = 1'b0;
    hready_other = 1'b0;
    completed = 1'b0;
    if (in_fabric_reset) begin
      if (!ready || response) begin
        fail($sformatf("ahb_hreadyout %b ahb_hresp %b while hresetn is low", ready, response));
      end
      reset_left--;
      if (reset_left > 0) begin
        return;
      end
      hresetn = 1'b1;
      in_fabric_reset = 1'b0;
      if (!script_done) begin
        issue(1'b0);
      end
      return;
    end
    if (dp_valid) begin
      ahb_hwdata = dp_op[4] ? dp_op[95:64] : 32'hA5C3_0000 ^ cycle;
      if (!ready) begin
        drive_idle();
        dp_waits++;
        if (response) begin
          dp_error_first = 1'b1;
        end else if (dp_error_first) begin
          fail($sformatf("op %0d: ERROR first cycle not followed by its second", dp_number));
        end
        if (dp_abort && dp_waits == dp_op[63:32]) begin
          dp_valid = 1'b0;
          start_fabric_reset(dp_op[95:64], 0);
        end else if (dp_waits > MaxWaits) begin
          $display("BENCH FAIL %s: op %0d hangs in wait states", test, dp_number);
          $finish;
        end
        return;
      end
      finish_transfer(response, rdata);
      dp_valid = 1'b0;
      completed = 1'b1;
    end else if (!ready && hresetn) begin
      fail("ahb_hreadyout low with no transfer in its data phase");
    end
    if (!script_done) begin
      issue(completed);
    end else begin
      drive_idle();
    end
  endtask

  initial begin
    drive_idle();
    forever begin
      @(posedge hclk);
      #(DriveDelay);
      if (stimulus_done) begin
        break;
      end
      master_step();
    end
  end

  // VERDICT
  initial begin
    wait (stimulus_done);
    #1;
    if (!script_done) begin
      fail($sformatf("AHB script stopped at op %0d", op_index));
    end
    $display("%s: %0d cycles, %0d AHB operations", test, cycle + 1, op_index);
    if (test == "workload" && window_start >= 0) begin
      $display("FIGURE symbols_per_cycle %0.3f", 4.0 * valid_count / (cycle - window_start + 1));
      $display("FIGURE cycles %0d", cycle + 1);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    $finish;
  end

  initial begin
    #(MaxCycles * 1.0 + 2000.0);
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

endmodule
