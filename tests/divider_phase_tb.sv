`timescale 1ns / 1ps

// Divided clocks and phase outputs of the clock and reset unit around each reset release
module divider_phase_tb;

  localparam real PERIOD = 8.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 12;
  localparam int STATE_BITS = 20;
  localparam int HISTORY = 64;
  localparam int FIRST_EDGE = -2;
  localparam int LAST_EDGE = 16;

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

  // Levels at every falling core edge
  // Sample m holds the divided clocks after the rising edge before it and
  // the phase outputs of the cycle that the next rising edge ends.
  typedef struct packed {
    logic half;
    logic quarter;
    logic half_phase;
    logic quarter_phase;
  } levels_t;

  levels_t history [HISTORY];
  int sample = 0;

  function automatic levels_t at(int index);
    return history[index % HISTORY];
  endfunction

  // Phase outputs: high exactly in the cycles that end on a divided edge
  always @(negedge core_clk) begin
    sample++;
    history[sample % HISTORY] = '{half_clk, quarter_clk, half_phase, quarter_phase};
    if (judged && sample > 1) begin
      if (at(sample - 1).half_phase !== (at(sample).half && !at(sample - 1).half)) begin
        errors++;
        $display("ERROR half_phase %b before the core edge at %0.3f ns, where half_clk goes %b to %b",
                 at(sample - 1).half_phase, last_core_rise, at(sample - 1).half, at(sample).half);
      end
      if (at(sample - 1).quarter_phase !== (at(sample).quarter && !at(sample - 1).quarter)) begin
        errors++;
        $display("ERROR quarter_phase %b before the core edge at %0.3f ns, where quarter_clk goes %b to %b",
                 at(sample - 1).quarter_phase, last_core_rise, at(sample - 1).quarter, at(sample).quarter);
      end
    end
  end

  // Random start state
  // The register state of the unit is loaded at the next rising core edge.
  logic [STATE_BITS-1:0] state;

  task automatic random_start();
    state = {$urandom, $urandom};
`ifdef CLOCK_RESET_IN_NETLIST
    dut.load_state(state);
`else
    @(posedge core_clk);
    force dut.half_q = state[0];
    force dut.quarter_q = state[1];
    force dut.divider_run_q = state[2];
    force dut.divider_clear_q = state[3];
    force dut.reset_age_q = state[10:4];
    force dut.half_phase_q = state[11];
    force dut.quarter_phase_q = state[12];
    force dut.quarter_end_q = state[13];
    force dut.u_core_sync.stage1_q = state[14];
    force dut.u_core_sync.stage2_q = state[15];
    force dut.u_half_sync.stage1_q = state[16];
    force dut.u_half_sync.stage2_q = state[17];
    force dut.u_quarter_sync.stage1_q = state[18];
    force dut.u_quarter_sync.stage2_q = state[19];
    #(PERIOD / 8.0);
    release dut.half_q;
    release dut.quarter_q;
    release dut.divider_run_q;
    release dut.divider_clear_q;
    release dut.reset_age_q;
    release dut.half_phase_q;
    release dut.quarter_phase_q;
    release dut.quarter_end_q;
    release dut.u_core_sync.stage1_q;
    release dut.u_core_sync.stage2_q;
    release dut.u_half_sync.stage1_q;
    release dut.u_half_sync.stage2_q;
    release dut.u_quarter_sync.stage1_q;
    release dut.u_quarter_sync.stage2_q;
`endif
    $display("start state %b (sync stages, phase registers, reset age, divider clear and run, quarter_q, half_q)",
             state);
    if (half_clk !== state[0] || quarter_clk !== state[1] || core_reset_n !== state[15]) begin
      errors++;
      $display("ERROR the start state did not load: half_clk %b, quarter_clk %b, synchronized core reset %b",
               half_clk, quarter_clk, core_reset_n);
    end
  endtask

  // Reset ports
  task automatic assert_reset(bit all_resets);
    core_rst_n = 0;
    if (all_resets) begin
      half_rst_n = 0;
      quarter_rst_n = 0;
    end
  endtask

  task automatic release_reset();
    core_rst_n = 1;
    half_rst_n = 1;
    quarter_rst_n = 1;
  endtask

  // Divided clocks and phase outputs around a release
  // Edge 1 is the first rising core edge after the ports rise. Both divided
  // clocks first rise on edge 4, half_clk then on every second edge and
  // quarter_clk on every fourth, and each phase output is high in the cycle
  // before its clock rises.
  task automatic check_release(string name, bit print_table);
    int released;
    levels_t levels;
    string rows [4];
    string heading;
    bit wrong;
    #(PERIOD / 8.0);
    released = sample;
    repeat (LAST_EDGE) @(negedge core_clk);
    #(PERIOD / 8.0);
    heading = "";
    foreach (rows[row])
      rows[row] = "";
    wrong = 0;
    for (int edge_number = FIRST_EDGE; edge_number <= LAST_EDGE; edge_number++) begin
      logic half_expected;
      logic quarter_expected;
      logic half_before;
      logic quarter_before;
      levels = at(released + edge_number);
      half_expected = edge_number >= 4 && edge_number % 2 == 0;
      quarter_expected = edge_number >= 4 && edge_number % 4 < 2;
      half_before = edge_number - 1 >= 4 && (edge_number - 1) % 2 == 0;
      quarter_before = edge_number - 1 >= 4 && (edge_number - 1) % 4 < 2;
      heading = {heading, $sformatf(" %3d", edge_number)};
      rows[0] = {rows[0], $sformatf("   %b", levels.half)};
      rows[1] = {rows[1], $sformatf("   %b", levels.quarter)};
      rows[2] = {rows[2], $sformatf("   %b", at(released + edge_number - 1).half_phase)};
      rows[3] = {rows[3], $sformatf("   %b", at(released + edge_number - 1).quarter_phase)};
      if (levels.half !== half_expected) begin
        wrong = 1;
        $display("ERROR half_clk after release: %b after core edge %0d, expected %b", levels.half, edge_number,
                 half_expected);
      end
      if (levels.quarter !== quarter_expected) begin
        wrong = 1;
        $display("ERROR quarter_clk after release: %b after core edge %0d, expected %b", levels.quarter,
                 edge_number, quarter_expected);
      end
      if (at(released + edge_number - 1).half_phase !== (half_expected && !half_before)) begin
        wrong = 1;
        $display("ERROR half_phase after release: %b before core edge %0d", at(released + edge_number - 1).half_phase,
                 edge_number);
      end
      if (at(released + edge_number - 1).quarter_phase !== (quarter_expected && !quarter_before)) begin
        wrong = 1;
        $display("ERROR quarter_phase after release: %b before core edge %0d",
                 at(released + edge_number - 1).quarter_phase, edge_number);
      end
    end
    if (wrong)
      errors++;
    $display("%s: %s", name, wrong ? "WRONG" : "in phase");
    if (print_table || wrong) begin
      $display("  core edge     %s", heading);
      $display("  half_clk      %s", rows[0]);
      $display("  quarter_clk   %s", rows[1]);
      $display("  half_phase    %s", rows[2]);
      $display("  quarter_phase %s", rows[3]);
    end
  endtask

  // Quarter edge, then the falling edge in core cycle `cycle` of that quarter cycle
  task automatic into_quarter_cycle(int cycle);
    fork
      @(posedge quarter_clk);
      begin
        repeat (8) @(posedge core_clk);
        errors++;
        $display("ERROR no quarter_clk edge within eight core cycles at %0.3f ns", $realtime);
      end
    join_any
    disable fork;
    repeat (cycle + 1) @(negedge core_clk);
  endtask

  string groups [2] = '{"core reset alone", "all resets together"};
  int starts = 8;
  int seed = 1;

  initial begin
    void'($value$plusargs("starts=%d", starts));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
`ifndef CLOCK_RESET_IN_NETLIST
    $display("Design: RTL, with the kit's models of the clock cells");
`endif
    $display("Minimum reset length %0d core cycles, %0d random start states from seed %0d", RESET_CYCLES, starts,
             seed);
    $display("A table gives the levels after each rising core edge, numbered from the release of the ports, and");
    $display("the phase outputs in the cycle that the edge ends.");

    // Power-up from the simulator's start state
    repeat (3) @(negedge core_clk);
    assert_reset(1);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    judged = 1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
    release_reset();
    check_release("power-up, all resets together", 1);

    // Release in each core cycle of a quarter cycle
    for (int group = 0; group < 2; group++)
      for (int cycle = 0; cycle < 4; cycle++) begin
        into_quarter_cycle(cycle);
        assert_reset(group);
        repeat (RESET_CYCLES) @(negedge core_clk);
        release_reset();
        check_release($sformatf("%s, asserted and released in core cycle %0d of a quarter cycle", groups[group],
                                cycle), 1);
      end

    // Core reset asserted between core edges, in quarter steps of the core
    // period, and released after at least the minimum length
    for (int step = 0; step < 16; step++) begin
      @(posedge quarter_clk);
      #(PERIOD / 4.0 * step + 0.5);
      assert_reset(0);
      repeat (RESET_CYCLES + 1) @(negedge core_clk);
      release_reset();
      check_release($sformatf("core reset alone, asserted %0.1f ns into a quarter cycle", PERIOD / 4.0 * step + 0.5),
                    0);
    end

    // Random start states, each with the reset ports low from the start
    // A start state can give a short divided pulse before the dividers
    // stop, so our checks and the unit's own assertions are off until then.
    for (int start = 0; start < starts; start++) begin
      @(negedge core_clk);
      judged = 0;
      half_high_known = 0;
      quarter_high_known = 0;
      $assertoff(0, dut);
      assert_reset(start % 2);
      random_start();
      repeat (SETTLE_CYCLES) @(negedge core_clk);
      judged = 1;
      $asserton(0, dut);
      repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
      release_reset();
      check_release($sformatf("random start %0d, %s", start, groups[start % 2]), 1);
    end

    // Half and quarter resets leave the dividers running
    begin
      int half_edges;
      int quarter_edges;
      @(negedge core_clk);
      half_rst_n = 0;
      quarter_rst_n = 0;
      half_edges = 0;
      quarter_edges = 0;
      fork
        repeat (4 * RESET_CYCLES) @(negedge core_clk);
        forever @(posedge half_clk) half_edges++;
        forever @(posedge quarter_clk) quarter_edges++;
      join_any
      disable fork;
      half_rst_n = 1;
      quarter_rst_n = 1;
      $display("half and quarter resets: %0d half_clk and %0d quarter_clk edges in %0d core cycles", half_edges,
               quarter_edges, 4 * RESET_CYCLES);
      if (half_edges != 2 * RESET_CYCLES || quarter_edges != RESET_CYCLES) begin
        errors++;
        $display("ERROR the divided clocks paused in a half and quarter reset");
      end
    end
    repeat (RESET_CYCLES) @(negedge core_clk);

    if (errors == 0)
      $display("DIVIDER PHASE PASS");
    else
      $error("DIVIDER PHASE FAIL: %0d errors", errors);
    $finish;
  end

endmodule
