// Four-state reset bench: every input but the clocks and resets starts unknown.
`timescale 1ns/1ps
module reset_x_bench;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;
  logic          in_valid;
  logic [255:0]  in_data;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          scan_en;
  logic [4:0]    scan_in;
  wire           out_valid;
  wire  [159:0]  out_data;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;
  wire  [4:0]    scan_out;

  aeq dut (.*);

  // CLOCKS
  // The fabric clock is started 1.3 ns late so that its edges drift against the core clock.
  always #0.4545 clk = ~clk;
  initial begin
    #1.3;
    forever #1.25 hclk = ~hclk;
  end

  // SETTINGS
  integer core_reset_cycles = 16;
  integer fabric_reset_cycles = 4;
  integer run_cycles = 1200;
  bit     unknown_valid = 0;     // self-test: in_valid stays unknown after reset
  bit     core_released = 0;
  bit     fabric_released = 0;
  bit     checking = 1;
  integer failures = 0;
  integer core_cycle = 0;
  integer fabric_cycle = 0;
  integer out_known_from = -1;
  integer out_unknown_cycles = 0;
  integer hrdata_unknown_reads = 0;
  integer reads = 0;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    unknown_valid = $test$plusargs("unknown_valid");
  end

  // RESETS AND INPUTS
  // Every input but the clocks and resets starts unknown. The bus masters drive their control inputs idle for
  // the last two edges of their reset, as AHB-Lite asks of a master in reset, and data stays unknown. scan_en
  // goes to 0 with the first of them, because every scan flop of a netlist selects on it.
  initial begin
    in_valid = 1'bx;
    in_data = 'x;
    scan_en = 1'bx;
    scan_in = 'x;
    repeat (core_reset_cycles - 2) @(posedge clk);
    #0.1;
    scan_en = 1'b0;
    in_valid = unknown_valid ? 1'bx : 1'b0;
    repeat (2) @(posedge clk);
    #0.1 rst_n = 1'b1;
    core_released = 1;
    $display("core reset released at %0.3f ns", $realtime);
    repeat (64) @(negedge clk);
    forever begin
      @(negedge clk);
      in_valid = unknown_valid ? 1'bx : ($urandom_range(0, 7) != 0);
      for (int word = 0; word < 8; word++)
        in_data[32 * word +: 32] = $urandom;
    end
  end

  initial begin
    ahb_hsel = 1'bx;
    ahb_htrans = 'x;
    ahb_hready = 1'bx;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    repeat (fabric_reset_cycles - 2) @(posedge hclk);
    #0.1;
    scan_en = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    repeat (2) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    fabric_released = 1;
    $display("fabric reset released at %0.3f ns", $realtime);
  end

  // AHB-LITE MASTER
  // Idle with unknown address and data; then reads of ID, STATUS, CTRL and two taps.
  task automatic read_word(input logic [11:0] address);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    reads++;
    if ((^ahb_hrdata) === 1'bx) begin
      hrdata_unknown_reads++;
      $display("read of 0x%03h: hrdata %h unknown, hresp %b", address, ahb_hrdata, ahb_hresp);
    end else begin
      $display("read of 0x%03h: hrdata %h, hresp %b", address, ahb_hrdata, ahb_hresp);
    end
  endtask

  initial begin
    wait (fabric_released && core_released);
    repeat (200) @(negedge hclk);
    read_word(12'h000);
    read_word(12'h00C);
    read_word(12'h004);
    read_word(12'h100);
    read_word(12'h104);
  end

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (core_released && checking) begin
      core_cycle++;
      if ((^out_valid) === 1'bx) begin
        failures++;
        if (failures <= 10)
          $display("error: out_valid is %b at core cycle %0d after reset (%0.3f ns)", out_valid, core_cycle,
                   $realtime);
      end
      if ((^out_data) === 1'bx) begin
        out_unknown_cycles++;
        out_known_from = -1;
      end else if (out_known_from < 0) begin
        out_known_from = core_cycle;
      end
      if (core_cycle == run_cycles)
        checking = 0;
    end
  end

  always @(posedge hclk) begin
    if (fabric_released && checking) begin
      fabric_cycle++;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        failures++;
        if (failures <= 10)
          $display("error: hreadyout %b, hresp %b at fabric cycle %0d after reset (%0.3f ns)", ahb_hreadyout,
                   ahb_hresp, fabric_cycle, $realtime);
      end
    end
  end

  // VERDICT
  initial begin
    wait (core_released && !checking);
    #1;
    $display("core cycles checked %0d, fabric cycles checked %0d", core_cycle, fabric_cycle);
    $display("out_data unknown in %0d of %0d core cycles, fully known from core cycle %0d on", out_unknown_cycles,
             core_cycle, out_known_from);
    $display("ahb_hrdata unknown in %0d of %0d reads", hrdata_unknown_reads, reads);
    if (failures)
      $display("FAIL reset-x %0d samples of out_valid, ahb_hreadyout or ahb_hresp unknown after reset", failures);
    else if (reads < 5)
      $display("FAIL reset-x only %0d of 5 reads finished", reads);
    else
      $display("PASS reset-x out_valid, ahb_hreadyout and ahb_hresp known in every cycle after reset");
    $finish;
  end

endmodule
