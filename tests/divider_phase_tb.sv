`timescale 1ns / 1ps

// Divider phase test of clock_reset alone: first divided edges after each
// release, phase with core_clk, and no short divided pulse when the core
// reset falls at any point of a quarter cycle
module divider_phase_tb;

  localparam real PERIOD = 8.0;

  logic core_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic half_rst_n = 1;
  logic quarter_rst_n = 1;
  wire root_clk;
  wire half_clk;
  wire quarter_clk;
  wire core_reset_n;
  wire half_reset_n;
  wire quarter_reset_n;
  wire half_phase;
  wire quarter_phase;
  wire quarter_end;

  clock_reset dut (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .quarter_rst_n  (quarter_rst_n),
    .root_clk       (root_clk),
    .half_clk       (half_clk),
    .quarter_clk    (quarter_clk),
    .core_reset_n   (core_reset_n),
    .half_reset_n   (half_reset_n),
    .quarter_reset_n(quarter_reset_n),
    .half_phase     (half_phase),
    .quarter_phase  (quarter_phase),
    .quarter_end    (quarter_end)
  );

  initial begin
    #1;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  int errors = 0;
  bit judged = 0;
  realtime last_core_rise = 0;
  realtime half_rise = 0;
  realtime quarter_rise = 0;
  bit half_high_known = 0;
  bit quarter_high_known = 0;

  // Edge times
  always @(posedge core_clk)
    last_core_rise = $realtime;

  always @(posedge half_clk) begin
    half_rise = $realtime;
    half_high_known = judged;
    if (judged && $realtime != last_core_rise) begin
      errors++;
      $display("ERROR half_clk rises at %0.3f ns, not at a core_clk edge", $realtime);
    end
  end

  always @(posedge quarter_clk) begin
    quarter_rise = $realtime;
    quarter_high_known = judged;
    if (judged && $realtime != last_core_rise) begin
      errors++;
      $display("ERROR quarter_clk rises at %0.3f ns, not at a core_clk edge", $realtime);
    end
  end

  // High phases: a half_clk pulse lasts one core period and a quarter_clk
  // pulse two
  always @(negedge half_clk)
    if (half_high_known && $realtime - half_rise < PERIOD - 0.01) begin
      errors++;
      $display("ERROR half_clk high for %0.3f ns at %0.3f ns", $realtime - half_rise, $realtime);
    end

  always @(negedge quarter_clk)
    if (quarter_high_known && $realtime - quarter_rise < 2.0 * PERIOD - 0.01) begin
      errors++;
      $display("ERROR quarter_clk high for %0.3f ns at %0.3f ns", $realtime - quarter_rise, $realtime);
    end

  // First rising edges after a release of core_rst_n
  task automatic first_edges(string name);
    realtime release_time;
    realtime first_core;
    realtime first_half;
    realtime first_quarter;
    int core_edges;
    release_time = $realtime;
    first_core = -1;
    first_half = -1;
    first_quarter = -1;
    core_edges = 0;
    fork
      begin
        @(posedge core_clk);
        first_core = $realtime;
      end
      begin
        @(posedge half_clk);
        first_half = $realtime;
      end
      begin
        @(posedge quarter_clk);
        first_quarter = $realtime;
      end
      begin
        repeat (20) @(posedge core_clk);
      end
    join_any
    repeat (12) @(posedge core_clk);
    disable fork;
    $display("%s: release at %0.3f ns, first rising edge of core_clk %0.3f ns, half_clk %0.3f ns, quarter_clk %0.3f ns",
             name, release_time, first_core, first_half, first_quarter);
    if (first_half < 0 || first_quarter < 0 || first_half != first_quarter) begin
      errors++;
      $display("ERROR the divided clocks do not first rise on the same edge");
    end else if (first_half != first_core + 3.0 * PERIOD) begin
      errors++;
      $display("ERROR the divided clocks first rise %0.3f ns after the first core edge, not at the fourth edge",
               first_half - first_core);
    end
  endtask

  initial begin
    // Power-up: the ports start high so that every synchronizer output falls
    repeat (3) @(negedge core_clk);
    core_rst_n = 0;
    half_rst_n = 0;
    quarter_rst_n = 0;
    repeat (10) @(negedge core_clk);
    judged = 1;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1;
    half_rst_n = 1;
    quarter_rst_n = 1;
    first_edges("power-up");

    // Core reset asserted at every point of a quarter cycle, in quarter
    // steps of the core period
    for (int step = 0; step < 16; step++) begin
      @(posedge quarter_clk);
      #(PERIOD / 4.0 * step + 0.5);
      core_rst_n = 0;
      repeat (16) @(negedge core_clk);
      core_rst_n = 1;
      first_edges($sformatf("core reset at %0.1f ns into a quarter cycle", PERIOD / 4.0 * step + 0.5));
    end

    // Half and quarter resets leave the dividers alone
    @(negedge core_clk);
    half_rst_n = 0;
    quarter_rst_n = 0;
    repeat (16) @(negedge core_clk);
    half_rst_n = 1;
    quarter_rst_n = 1;
    repeat (16) @(negedge core_clk);

    if (errors == 0)
      $display("DIVIDER PHASE PASS");
    else
      $error("DIVIDER PHASE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
