`timescale 1ns/1ps

module aeq_reset_tb;

  // TIMING AND LIMITS
  localparam realtime ClkHigh = 0.455;
  localparam realtime ClkLow = 0.454;
  localparam realtime HclkHalf = 1.25;
  localparam realtime InResetLimit = 6 * 0.909 + 3 * 2.5;   // last CORE_IN_RESET read after rst_n rises
  localparam realtime DriveDelay = 0.2;
  localparam int MaxWaits = 200;
  localparam int MaxErrors = 40;
  localparam realtime IterationLimit = 6000.0;

  // REGISTER MAP
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrApply = 12'h008;
  localparam logic [11:0] AddrStatus = 12'h00C;
  localparam logic [11:0] AddrBand = 12'h010;
  localparam logic [11:0] AddrWeight = 12'h014;
  localparam logic [11:0] AddrR2 = 12'h040;
  localparam logic [11:0] AddrEdge = 12'h080;
  localparam logic [31:0] AdaptEn = 32'h1;
  localparam logic [31:0] Reinit = 32'h2;
  localparam logic [31:0] Format64 = 32'h4;
  localparam logic [31:0] ApplyBusy = 32'h1;
  localparam logic [31:0] CoreInReset = 32'h2;
  localparam logic [15:0] BandDefault = 16'h0100;
  localparam logic [7:0] WeightDefault = 8'h80;
  localparam logic [15:0] StepMinDefault = 16'h0040;
  localparam logic [15:0] StepMaxDefault = 16'hFFFF;
  localparam logic [15:0] StepInitDefault = 16'h1000;
  localparam logic [15:0] R2Default [9] = '{512, 2560, 4608, 6144, 6144, 6144, 6144, 6144, 6144};
  localparam logic [15:0] EdgeDefault [8] = '{1536, 3584, 5376, 6144, 6144, 6144, 6144, 6144};

  // 64QAM with points at odd multiples of 0.125, each edge halfway between two rings
  localparam logic [15:0] R2Qam64 [9] = '{128, 640, 1152, 1664, 2176, 3200, 3712, 4736, 6272};
  localparam logic [15:0] EdgeQam64 [8] = '{384, 896, 1408, 1920, 2688, 3456, 4224, 5504};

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

  assign ahb_hready = ahb_hreadyout;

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

  // RUN CONTROL
  string test;
  int errors = 0;
  int iteration = 0;
  int failed_iterations = 0;
  string first_failure = "";
  realtime iteration_start = 0.0;

  task automatic fail(input string message);
    errors++;
    if (first_failure == "") begin
      first_failure = $sformatf("iteration %0d: %s", iteration, message);
    end
    if (errors <= MaxErrors) begin
      $display("ERROR %0.3f ns: iteration %0d: %s", $realtime, iteration, message);
    end
  endtask

  task automatic abort(input string message);
    $display("BENCH FAIL %s: %s", test, message);
    $error("%s: %s", test, message);
    $finish;
  endtask

  // CLOCKS
  // The periods are nearly commensurate (11 clk against 4 hclk), and their phase drifts by only about 1 ps
  // every 10 ns. The sweeps therefore move hclk to a given phase after a rising edge of clk, while both domains
  // are in reset.
  realtime hclk_phase = 0.613;
  bit hclk_align = 1'b0;

  initial begin
    forever begin
      #(ClkLow) clk = 1'b1;
      #(ClkHigh) clk = 1'b0;
    end
  end

  initial begin
    int phase_ps;
    if ($value$plusargs("hclk_phase_ps=%d", phase_ps)) begin
      hclk_phase = phase_ps / 1000.0;
    end
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(HclkHalf) hclk = 1'b0;
      #(HclkHalf);
      if (hclk_align) begin
        hclk_align = 1'b0;
        @(posedge clk);
        #(hclk_phase);
      end
    end
  end

  // BEATS
  // Beat 0 is the fourth rising edge of clk at which rst_n is high. rst_n only changes away from that edge.
  int high_edges = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      high_edges++;
    end else begin
      high_edges = 0;
    end
  end

  function automatic int beat();
    return high_edges - 4;
  endfunction

  // AHB-LITE MASTER
  // Every task starts and returns 0.2 ns after a rising edge of hclk with the slave ready for an address
  // phase, so back-to-back transfers follow each other without an idle cycle.
  realtime address_time;

  task automatic next_edge();
    @(posedge hclk);
    #(DriveDelay);
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = 12'h014;
    ahb_hsize = 3'd2;
  endtask

  task automatic drive_address(input bit write, input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
  endtask

  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic response, output int waits);
    bit error_first;
    drive_address(write, address);
    next_edge();
    address_time = $realtime - DriveDelay;
    drive_idle();
    ahb_hwdata = write ? wdata : 32'hA5C3_0000 ^ 32'(iteration);
    waits = 0;
    error_first = 1'b0;
    while (!ahb_hreadyout) begin
      error_first = ahb_hresp;
      waits++;
      if (waits > MaxWaits) begin
        abort($sformatf("iteration %0d: transfer at %03h hangs in wait states", iteration, address));
      end
      next_edge();
    end
    response = ahb_hresp;
    rdata = ahb_hrdata;
    if (response && !error_first) begin
      fail($sformatf("transfer at %03h: ERROR without its first cycle", address));
    end
  endtask

  function automatic string response_name(input logic response);
    if (response) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  function automatic string direction(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expected);
    logic [31:0] rdata;
    logic response;
    int waits;
    transfer(1'b1, address, data, rdata, response, waits);
    if (response !== expected) begin
      fail($sformatf("write %08h to %03h got %s, expected %s", data, address, response_name(response),
                     response_name(expected)));
    end
  endtask

  // +trace prints every change of STATUS with its beat.
  bit trace = 1'b0;
  logic [31:0] last_status = '0;

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic response;
    int waits;
    transfer(1'b0, address, 32'h0, data, response, waits);
    if (response !== 1'b0) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
    if (trace && address == AddrStatus && data !== last_status) begin
      $display("%0.3f ns: beat %0d: STATUS %h", address_time, beat(), data);
      last_status = data;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %03h reads %h, expected %h", when, address, data, expected));
    end
  endtask

  task automatic idle_edges(input int count);
    drive_idle();
    repeat (count) begin
      next_edge();
    end
  endtask

  // Returns at the first read at which STATUS is 0, or fails after the given number of beats.
  task automatic wait_apply_done(input int beats, input string when);
    logic [31:0] status;
    int start;
    start = beat();
    forever begin
      read_register(AddrStatus, status);
      if (status === 32'h0) begin
        return;
      end
      if (beat() - start > beats) begin
        fail($sformatf("%s: STATUS still %h after %0d beats", when, status, beats));
        return;
      end
    end
  endtask

  // BOTH DOMAINS IN RESET
  // hresetn stays low for four hclk edges while rst_n is low, so the snapshot takes its defaults. The core then
  // requests that set again, and the task returns once it is committed and STATUS reads 0.
  task automatic reset_both(input realtime phase);
    drive_idle();
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_phase = phase;
    hclk_align = 1'b1;
    repeat (4) begin
      next_edge();
    end
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    idle_edges(4);
    wait_apply_done(600, "after both resets");
  endtask

  task automatic start_iteration();
    iteration++;
    iteration_start = $realtime;
  endtask

  task automatic end_iteration(input int errors_before, input string label);
    if (errors != errors_before) begin
      failed_iterations++;
      $display("%s: FAIL", label);
    end else begin
      $display("%s: pass", label);
    end
  endtask

  // APPLY BUSY ACROSS A CORE RESET
  // Starts right after an APPLY write, with a core reset under way or pending, and returns once the set that the
  // core requested again is committed and STATUS reads 0. The task that pulses rst_n sets core_rise_time and
  // core_pulse_done.
  realtime core_rise_time;
  bit core_pulse_done;

  task automatic expect_reapply();
    logic [31:0] status;
    bit seen_in_reset;
    seen_in_reset = 1'b0;
    expect_register(AddrStatus, ApplyBusy, "right after APPLY");

    // Poll through the core reset up to beat 40
    forever begin
      read_register(AddrStatus, status);
      if (status & CoreInReset) begin
        seen_in_reset = 1'b1;
        if (core_pulse_done && address_time > core_rise_time + InResetLimit) begin
          fail($sformatf("CORE_IN_RESET reads 1 %0.2f ns after rst_n rose", address_time - core_rise_time));
        end
      end
      if (!(status & (ApplyBusy | CoreInReset))) begin
        if (core_pulse_done) begin
          fail($sformatf("STATUS reads %h %0.2f ns after rst_n rose, beat %0d", status,
                         $realtime - core_rise_time, beat()));
        end else begin
          fail($sformatf("STATUS reads %h while the core reset is pending", status));
        end
      end
      if (core_pulse_done && beat() >= 40) begin
        break;
      end
    end
    if (!seen_in_reset) begin
      fail("CORE_IN_RESET never read 1");
    end

    // Software at beat 40
    expect_register(AddrStatus, ApplyBusy, "at beat 40");
    write_register(AddrCtrl, AdaptEn, 1'b0);
    write_register(AddrApply, 32'h1, 1'b1);

    // Busy until the commit at beat 256, then free
    while (beat() < 256) begin
      read_register(AddrStatus, status);
      if (status !== ApplyBusy) begin
        fail($sformatf("STATUS reads %h at beat %0d, before the commit at beat 256", status, beat()));
      end
    end
    wait_apply_done(64, "after the commit at beat 256");
  endtask

  // SHORT CORE RESET DURING AN APPLY
  task automatic core_pulse(input int delay_cycles, input int pulse_edges);
    @(posedge hclk);
    repeat (delay_cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (pulse_edges) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    core_pulse_done = 1'b1;
  endtask

  task automatic short_core_reset(input int delay_cycles, input int pulse_edges, input realtime phase);
    int errors_before;
    string label;
    errors_before = errors;
    label = $sformatf("pulse %0d clk edges, %0d cycles after APPLY, hclk phase %0.3f ns", pulse_edges,
                      delay_cycles, phase);
    reset_both(phase);

    // 64QAM set with REINIT
    for (int r = 0; r < 9; r++) begin
      write_register(AddrR2 + 12'(4 * r), 32'(R2Qam64[r]), 1'b0);
    end
    for (int i = 0; i < 8; i++) begin
      write_register(AddrEdge + 12'(4 * i), 32'(EdgeQam64[i]), 1'b0);
    end
    write_register(AddrCtrl, AdaptEn | Reinit | Format64, 1'b0);

    // Apply well inside a block
    idle_edges(1);
    while ((beat() % 256) < 80 || (beat() % 256) > 150) begin
      next_edge();
    end
    write_register(AddrApply, 32'h1, 1'b0);
    core_pulse_done = 1'b0;
    fork
      core_pulse(delay_cycles, pulse_edges);
    join_none
    expect_reapply();

    // Retry
    write_register(AddrApply, 32'h1, 1'b0);
    expect_register(AddrStatus, ApplyBusy, "right after the retried APPLY");
    wait_apply_done(400, "after the retried APPLY");
    end_iteration(errors_before, label);
  endtask

  // The reset starts a whole number of clk cycles after an hclk edge. The hclk phase alone therefore moves it
  // over only one clk period of the hclk cycle, and three delays are needed to cover the whole of it.
  task automatic run_short_core_reset();
    int first_pulse = 1;
    int last_pulse = 10;
    int first_delay = 19;
    int last_delay = 21;
    int phases = 22;
    int step_ps = 41;
    int base_ps = 613;
    void'($value$plusargs("pulse_from=%d", first_pulse));
    void'($value$plusargs("pulse_to=%d", last_pulse));
    void'($value$plusargs("delay_from=%d", first_delay));
    void'($value$plusargs("delay_to=%d", last_delay));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("phase_step_ps=%d", step_ps));
    void'($value$plusargs("hclk_phase_ps=%d", base_ps));
    for (int pulse = first_pulse; pulse <= last_pulse; pulse++) begin
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        for (int p = 0; p < phases; p++) begin
          start_iteration();
          short_core_reset(delay, pulse, ((base_ps + p * step_ps) % 909) / 1000.0);
        end
      end
    end
  endtask

  // FABRIC RESET SHORTLY AFTER A CORE RESET
  typedef struct packed {
    logic adapt_en;
    logic reinit;
    logic format;
    logic [15:0] band;
    logic [7:0] weight;
    logic [15:0] step_min;
    logic [15:0] step_max;
    logic [15:0] step_init;
    logic [9*16-1:0] r2;
    logic [8*16-1:0] edges;
  } set_t;

  function automatic set_t default_set();
    set_t set;
    set.adapt_en = 1'b1;
    set.reinit = 1'b0;
    set.format = 1'b0;
    set.band = BandDefault;
    set.weight = WeightDefault;
    set.step_min = StepMinDefault;
    set.step_max = StepMaxDefault;
    set.step_init = StepInitDefault;
    for (int r = 0; r < 9; r++) begin
      set.r2[16*r +: 16] = R2Default[r];
    end
    for (int i = 0; i < 8; i++) begin
      set.edges[16*i +: 16] = EdgeDefault[i];
    end
    return set;
  endfunction

  // The snapshot has no register address and is read inside the register block.
  function automatic set_t snapshot();
    set_t set;
    set.adapt_en = dut.u_regs.snap_adapt_en;
    set.reinit = dut.u_regs.snap_reinit;
    set.format = dut.u_regs.snap_format;
    set.band = dut.u_regs.snap_band;
    set.weight = dut.u_regs.snap_weight;
    set.step_min = dut.u_regs.snap_step_min;
    set.step_max = dut.u_regs.snap_step_max;
    set.step_init = dut.u_regs.snap_step_init;
    set.r2 = dut.u_regs.snap_r2;
    set.edges = dut.u_regs.snap_edge;
    return set;
  endfunction

  function automatic string describe(input set_t set);
    return $sformatf("ADAPT_EN %0d REINIT %0d FORMAT %0d BAND %h WEIGHT %h STEP %h/%h/%h R2 %h EDGE %h",
                     set.adapt_en, set.reinit, set.format, set.band, set.weight, set.step_min, set.step_max,
                     set.step_init, set.r2, set.edges);
  endfunction

  task automatic fabric_after_core_reset(input realtime fall_delay, input realtime phase);
    set_t applied;
    set_t defaults;
    set_t held;
    int errors_before;
    string label;
    string outcome;
    errors_before = errors;
    label = $sformatf("hresetn falls %0.3f ns after rst_n rises, hclk phase %0.3f ns", fall_delay, phase);
    defaults = default_set();
    applied = defaults;
    applied.band = 16'h1111;
    applied.reinit = 1'b1;
    reset_both(phase);

    // Applied set
    write_register(AddrBand, 32'h1111, 1'b0);
    write_register(AddrCtrl, AdaptEn | Reinit, 1'b0);
    write_register(AddrApply, 32'h1, 1'b0);
    wait_apply_done(400, "after APPLY");
    if (snapshot() !== applied) begin
      fail($sformatf("snapshot after APPLY: %s", describe(snapshot())));
    end

    // Unapplied write
    write_register(AddrBand, 32'h3333, 1'b0);

    // Core reset, then the fabric reset across three hclk edges
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    #(fall_delay);
    hresetn = 1'b0;
    repeat (3) begin
      @(posedge hclk);
    end
    #(DriveDelay);
    hresetn = 1'b1;
    idle_edges(4);

    // Snapshot whole
    held = snapshot();
    if (held === applied) begin
      outcome = "kept";
    end else if (held === defaults) begin
      outcome = "defaults";
    end else begin
      outcome = "mixed";
      fail($sformatf("%s: snapshot mixed: %s", label, describe(held)));
    end
    expect_register(AddrBand, 32'(BandDefault), "after the fabric reset");
    expect_register(AddrCtrl, AdaptEn, "after the fabric reset");
    end_iteration(errors_before, $sformatf("%s: snapshot %s", label, outcome));
  endtask

  // The fall is swept over almost three hclk periods, which hold the last hclk cycle in which the fabric still
  // sees the core in reset, and at three phases of hclk.
  task automatic run_fabric_after_core_reset();
    int first_ps = 3000;
    int last_ps = 10000;
    int step_ps = 100;
    int phases = 3;
    int phase_step_ps = 303;
    int base_ps = 613;
    void'($value$plusargs("fall_from_ps=%d", first_ps));
    void'($value$plusargs("fall_to_ps=%d", last_ps));
    void'($value$plusargs("fall_step_ps=%d", step_ps));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    void'($value$plusargs("hclk_phase_ps=%d", base_ps));
    for (int p = 0; p < phases; p++) begin
      for (int fall_ps = first_ps; fall_ps <= last_ps; fall_ps += step_ps) begin
        start_iteration();
        fabric_after_core_reset(fall_ps / 1000.0, ((base_ps + p * phase_step_ps) % 909) / 1000.0);
      end
    end
  endtask

  // FABRIC RESET AGAIN IN THE RESET WINDOW
  task automatic expect_ready(input string when);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b", when, ahb_hreadyout, ahb_hresp));
    end
  endtask

  task automatic reset_window_refall(input bit write, input int take_edge, input int fall_edge,
                                     input realtime fall_offset);
    int errors_before;
    string label;
    errors_before = errors;
    label = $sformatf("%s taken at edge %0d, hresetn falls %0.2f ns after edge %0d", direction(write), take_edge,
                      fall_offset, fall_edge);

    // Fabric reset across three edges
    drive_idle();
    hresetn = 1'b0;
    repeat (3) begin
      next_edge();
      expect_ready("hresetn low");
    end
    hresetn = 1'b1;

    // Transfer taken in the window
    for (int edge_number = 1; edge_number <= fall_edge; edge_number++) begin
      if (edge_number == take_edge) begin
        drive_address(write, AddrBand);
      end
      next_edge();
      if (edge_number == take_edge) begin
        drive_idle();
        ahb_hwdata = write ? 32'h123 : 32'h0;
      end
      if (edge_number >= take_edge && (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("%s: ahb_hreadyout %b ahb_hresp %b at edge %0d, expected a wait state", label,
                       ahb_hreadyout, ahb_hresp, edge_number));
      end
    end

    // Reset again, the master idle
    #(fall_offset - DriveDelay);
    hresetn = 1'b0;
    repeat (3) begin
      next_edge();
      expect_ready($sformatf("%s, hresetn low again", label));
    end
    hresetn = 1'b1;
    repeat (3) begin
      next_edge();
      expect_ready($sformatf("%s, edges after the release", label));
    end

    // Transfer dropped, later accesses plain
    expect_register(AddrBand, 32'(BandDefault), label);
    expect_register(AddrCtrl, AdaptEn, label);
    write_register(AddrWeight, 32'h5A, 1'b0);
    expect_register(AddrWeight, 32'h5A, label);
    expect_register(AddrStatus, 32'h0, label);
    end_iteration(errors_before, label);
  endtask

  task automatic run_reset_window_refall();
    realtime offsets [3] = '{0.3, 1.25, 2.2};
    reset_both(hclk_phase);
    foreach (offsets[k]) begin
      for (int w = 0; w < 2; w++) begin
        for (int take_edge = 1; take_edge <= 2; take_edge++) begin
          for (int fall_edge = take_edge; fall_edge <= 2; fall_edge++) begin
            start_iteration();
            reset_window_refall(w == 0, take_edge, fall_edge, offsets[k]);
          end
        end
      end
    end
  endtask

  // CORE RESET RIGHT AFTER AN APPLY
  // rst_n falls a few tenths of a nanosecond after the edge that ends the data phase of the APPLY write, which is
  // the edge at which the fabric sets APPLY_BUSY, and before its request has reached the core.
  int apply_offset_ps;
  int commits = 0;
  int reinit_commits = 0;

  // Commit strobes, sampled away from the edge that changes them
  always @(negedge clk) begin
    if (dut.u_core_cfg.commit_now === 1'b1) begin
      commits++;
      if (dut.u_core_cfg.reinit_now === 1'b1) begin
        reinit_commits++;
      end
    end
  end

  // $realtime is copied first, because Verilator 5.046 truncates it to whole nanoseconds in a product.
  function automatic int ps_after_clk_rise();
    realtime now;
    longint now_ps;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    return int'((now_ps - longint'(ClkLow * 1000.0)) % longint'((ClkLow + ClkHigh) * 1000.0));
  endfunction

  // Forked just before the APPLY write, so the second hclk edge ends its data phase when it has no wait state.
  // A fall that lands on a rising edge of clk is moved 2 ps later, so that the pulse spans a definite number of
  // edges.
  task automatic apply_edge_pulse(input realtime fall_delay, input int pulse_edges);
    repeat (2) begin
      @(posedge hclk);
    end
    apply_offset_ps = ps_after_clk_rise();
    #(fall_delay);
    if (ps_after_clk_rise() == 0) begin
      #(0.002);
    end
    rst_n = 1'b0;
    commits = 0;
    reinit_commits = 0;
    repeat (pulse_edges) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    core_rise_time = $realtime;
    core_pulse_done = 1'b1;
  endtask

  task automatic core_reset_after_apply(input realtime fall_delay, input int pulse_edges, input realtime phase);
    set_t second;
    int errors_before;
    string label;
    errors_before = errors;
    second = default_set();
    reset_both(phase);

    // hclk is moved to the phase once more, outside reset. The hclk cycles that reset_both spends change with
    // the phase, and without this move the end of the APPLY would cover only part of the clk cycle. One low
    // half-period of hclk is stretched, which neither domain minds.
    hclk_align = 1'b1;
    idle_edges(1);

    // 16QAM set with REINIT
    write_register(AddrCtrl, AdaptEn | Reinit, 1'b0);

    // APPLY, then the core reset
    core_pulse_done = 1'b0;
    fork
      apply_edge_pulse(fall_delay, pulse_edges);
    join_none
    write_register(AddrApply, 32'h1, 1'b0);
    if ($realtime - DriveDelay > address_time + 0.001) begin
      fail("APPLY write had wait states, so the core reset came before the end of its data phase");
    end
    expect_reapply();

    // Applied set committed once, with its REINIT
    if (commits != 1 || reinit_commits != 1) begin
      fail($sformatf("%0d commits, %0d with REINIT, up to the commit at beat 256; expected 1 and 1", commits,
                     reinit_commits));
    end

    // Retry with the second set
    write_register(AddrApply, 32'h1, 1'b0);
    expect_register(AddrStatus, ApplyBusy, "right after the retried APPLY");
    wait_apply_done(400, "after the retried APPLY");
    if (snapshot() !== second) begin
      fail($sformatf("snapshot after the retried APPLY: %s", describe(snapshot())));
    end
    if (commits != 2 || reinit_commits != 1) begin
      fail($sformatf("%0d commits, %0d with REINIT, after the retried APPLY; expected 2 and 1", commits,
                     reinit_commits));
    end
    if (dut.u_core_cfg.copy_adapt_en !== 1'b1 || dut.u_core_cfg.copy_reinit !== 1'b0 ||
        dut.u_core_cfg.copy_format !== 1'b0 || dut.u_core_cfg.adapt_en !== 1'b1) begin
      fail($sformatf("core set after the retried APPLY: ADAPT_EN %b REINIT %b FORMAT %b, committed ADAPT_EN %b",
                     dut.u_core_cfg.copy_adapt_en, dut.u_core_cfg.copy_reinit, dut.u_core_cfg.copy_format,
                     dut.u_core_cfg.adapt_en));
    end

    label = $sformatf("pulse %0d clk edges, APPLY end %0d ps after clk, fall %0d ps after that", pulse_edges,
                      apply_offset_ps, int'(fall_delay * 1000.0));
    end_iteration(errors_before, label);
  endtask

  // The phases step over one clk period, and with them the end of the APPLY and the fall.
  task automatic run_core_reset_after_apply();
    int first_pulse = 1;
    int last_pulse = 2;
    int first_ps = 100;
    int last_ps = 800;
    int step_ps = 100;
    int phases = 26;
    int phase_step_ps = 35;
    int base_ps = 613;
    int failed_before;
    void'($value$plusargs("pulse_from=%d", first_pulse));
    void'($value$plusargs("pulse_to=%d", last_pulse));
    void'($value$plusargs("fall_from_ps=%d", first_ps));
    void'($value$plusargs("fall_to_ps=%d", last_ps));
    void'($value$plusargs("fall_step_ps=%d", step_ps));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    void'($value$plusargs("hclk_phase_ps=%d", base_ps));
    for (int pulse = first_pulse; pulse <= last_pulse; pulse++) begin
      for (int fall_ps = first_ps; fall_ps <= last_ps; fall_ps += step_ps) begin
        failed_before = failed_iterations;
        for (int p = 0; p < phases; p++) begin
          start_iteration();
          core_reset_after_apply(fall_ps / 1000.0, pulse, ((base_ps + p * phase_step_ps) % 909) / 1000.0);
        end
        $display("pulse %0d clk edges, fall %0d ps after the APPLY: %0d of %0d phases failed", pulse, fall_ps,
                 failed_iterations - failed_before, phases);
      end
    end
  endtask

  // MAIN
  initial begin
    trace = $test$plusargs("trace");
    drive_idle();
    void'($value$plusargs("test=%s", test));
    if (test != "short_core_reset" && test != "fabric_after_core_reset" && test != "reset_window_refall" &&
        test != "core_reset_after_apply") begin
      abort("missing or unknown +test");
    end else begin
      case (test)
        "short_core_reset": run_short_core_reset();
        "fabric_after_core_reset": run_fabric_after_core_reset();
        "core_reset_after_apply": run_core_reset_after_apply();
        default: run_reset_window_refall();
      endcase
      $display("%s: %0d iterations, %0d failed", test, iteration, failed_iterations);
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        abort($sformatf("%0d of %0d iterations failed, first %s", failed_iterations, iteration, first_failure));
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #(1000.0);
      if ($realtime - iteration_start > IterationLimit) begin
        abort($sformatf("watchdog in iteration %0d", iteration));
      end
    end
  end

endmodule
