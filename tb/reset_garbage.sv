// Garbage captures after a reset asserts, bound into nzara_dil
`timescale 1ns / 1ps

`ifndef NZARA_SPOTS
`define NZARA_SPOTS 16
`endif

// The paths from the half and core reset synchronizers through the clear
// pins of some other registers and into the memories have 2 core cycles, so
// a register or memory at their end may take garbage at the first edge after
// a synchronizer output falls. With +inject_reset_garbage we give such
// registers X at that edge if their clock ticks, and fill the SRAMs with X,
// for +reset_garbage_edges edges (1).
module reset_garbage #(
  parameter int SPOTS = `NZARA_SPOTS
) (
  input logic         root_clk,
  input logic         test_mode,
  input logic         half_sync,
  input logic         half_stage1,
  input logic         core_sync,
  input logic         core_stage1,
  input logic         quarter_sync,
  input logic         core_reset_n,
  input logic         quarter_reset_n,
  input logic [1:0]   phase_outputs,
  input logic [6:0]   axi_handshake,
  input logic [31:0]  axi_rdata,
  input logic [2:0]   swath_control,
  input logic [127:0] swath_data,
  input logic [15:0]  scan_out
);

  localparam int WORDS = 512;
  localparam realtime SETTLE = 0.1ns;

  // Groups, chosen by +inject_reset_garbage=NAME,...
  // The bare plusarg takes every group but done_counter, a register whose
  // value does matter, and close_inputs, which makes the readout's inputs
  // from the register file unknown instead of its registers.
  typedef enum int {
    LANES,
    FIXUP,
    HELD_COUNTER,
    READOUT,
    BANKS,
    DELAY_LINES,
    CLOSE_INPUTS,
    SPOT_INPUTS,
    DONE_COUNTER,
    GROUP_COUNT
  } group_t;

  localparam string GROUP_NAMES [GROUP_COUNT] = '{
    "lanes", "fixup", "held_counter", "readout", "banks", "delay_lines", "close_inputs", "spot_inputs", "done_counter"
  };

  bit enabled = 0;
  int garbage_edges = 1;
  bit on [GROUP_COUNT];
  longint injections [GROUP_COUNT];
  int errors = 0;
  longint edges = 0;
  bit judged = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("MISMATCH reset garbage: core edge %0d: %s", edges, text);
  endfunction

  function automatic bit choose_groups(string list);
    int start;
    bit known;
    string name;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        known = 0;
        for (int g = 0; g < GROUP_COUNT; g++) begin
          if (GROUP_NAMES[g] == name) begin
            on[g] = 1;
            known = 1;
          end
        end
        if (!known) begin
          $display("MISMATCH reset garbage: unknown group %s", name);
          return 0;
        end
        start = i + 1;
      end
    end
    return 1;
  endfunction

  initial begin
    string list;
    foreach (injections[g])
      injections[g] = 0;
    void'($value$plusargs("reset_garbage_edges=%d", garbage_edges));
    if ($value$plusargs("inject_reset_garbage=%s", list)) begin
      enabled = choose_groups(list);
      if (!enabled)
        $error("reset garbage: bad group list %s", list);
    end else if ($test$plusargs("inject_reset_garbage")) begin
      enabled = 1;
      for (int g = 0; g < GROUP_COUNT; g++)
        on[g] = g != DONE_COUNTER && g != CLOSE_INPUTS && g != SPOT_INPUTS;
    end
  end

  // Windows after the synchronizer outputs fall
  // An assertion is a fall from 1, so the first fall after an unknown start
  // in a four-state run is not counted. A synchronizer's first stage gives
  // its output after the next edge, so the window's last edge is known.
  int half_age = 0;
  bit half_open = 0;
  bit half_inject = 0;
  bit half_asserted = 0;
  int half_assertions = 0;
  int core_age = 0;
  bit core_open = 0;
  bit core_inject = 0;
  bit core_asserted = 0;
  int core_assertions = 0;
  bit quarter_steady = 0;
  bit core_steady = 0;

  logic half_was;
  logic core_was;
  logic quarter_clear_was;
  logic core_clear_was;

  event half_start;
  event half_edge;
  event half_end;
  event core_edge;

  function automatic void step_window(logic was, logic now, logic next, inout int age, inout bit open,
                                      output bit inject, output bit asserted);
    inject = 0;
    asserted = 0;
    if (was === 1'b1 && now === 1'b0) begin
      asserted = 1;
      open = 1;
      age = 0;
    end else if (open) begin
      age++;
      inject = age <= garbage_edges;
      open = age < garbage_edges;
    end
  endfunction

  always @(posedge root_clk) begin
    if (enabled && test_mode === 1'b0) begin
      half_was = half_sync;
      core_was = core_sync;
      quarter_clear_was = quarter_reset_n;
      core_clear_was = core_reset_n;
      #SETTLE;
      step_window(half_was, half_sync, half_stage1, half_age, half_open, half_inject, half_asserted);
      half_assertions += half_asserted;
      step_window(core_was, core_sync, core_stage1, core_age, core_open, core_inject, core_asserted);
      core_assertions += core_asserted;
      // A register whose own clear is active before or after the edge keeps
      // the clear's value, so it takes no deposit then.
      quarter_steady = quarter_clear_was === 1'b1 && quarter_reset_n === 1'b1;
      core_steady = core_clear_was === 1'b1 && core_reset_n === 1'b1;
      if (half_asserted) begin
        $display("reset garbage: half reset asserts at core edge %0d", edges);
        -> half_start;
      end
      if (core_asserted)
        $display("reset garbage: core reset asserts at core edge %0d", edges);
      if (half_inject)
        -> half_edge;
      if (half_inject && !half_open) begin
        $display("reset garbage: half window ends at core edge %0d", edges);
        -> half_end;
      end
      if (core_inject && !core_open)
        $display("reset garbage: core window ends at core edge %0d", edges);
      if (core_inject || core_asserted)
        -> core_edge;
    end
  end

  // A register takes garbage only at an edge at which its own clock ticks,
  // so a deposit waits for the clock gate to open. The lanes' products and
  // the fix-up's registers take it at every edge of the window whether they
  // load or not, which is harder on the claim. The count of each register
  // adds up over the lanes.
  longint captures [string];

`define RESET_GARBAGE_DEPOSIT(register, clock, group) \
  if (!captures.exists(`"register`")) \
    captures[`"register`"] = 0; \
  if ((clock) !== 1'b0) begin \
    force register = 'x; \
    release register; \
    if (!$isunknown(register)) \
      report(`"the deposit into register did not land`"); \
    injections[group]++; \
    captures[`"register`"]++; \
  end

  // Half reset: lane rotation products, at every edge of the window
  for (genvar s = 0; s < SPOTS; s++) begin : g_lane_garbage
    always @(half_edge) begin
      if (on[LANES] && quarter_steady) begin
        `RESET_GARBAGE_DEPOSIT(g_lane[s].u_lane.u_product_q, 1'b1, LANES)
        `RESET_GARBAGE_DEPOSIT(g_lane[s].u_lane.v_product_q, 1'b1, LANES)
        `RESET_GARBAGE_DEPOSIT(g_lane[s].u_lane.common_product_q, 1'b1, LANES)
      end
    end

    // The quarter registers take the position whenever the lane runs, so an
    // unknown product that passes the fix-up's flags shows here even when no
    // sample is in the lane.
    always @(posedge g_lane[s].u_lane.clock) begin
      if (judged && quarter_reset_n === 1'b1 && test_mode === 1'b0
          && $isunknown({g_lane[s].u_lane.position_x, g_lane[s].u_lane.position_y}))
        report($sformatf("lane %0d position unknown at a quarter edge", s));
    end
  end

  // Half reset: rotation fix-up
  always @(half_edge) begin
    if (on[FIXUP] && quarter_steady) begin
      `RESET_GARBAGE_DEPOSIT(u_rotation_fixup.fix_product, 1'b1, FIXUP)
      `RESET_GARBAGE_DEPOSIT(u_rotation_fixup.fix_u, 1'b1, FIXUP)
      `RESET_GARBAGE_DEPOSIT(u_rotation_fixup.fix_v, 1'b1, FIXUP)
    end
  end

  // Half reset: readout registers that take close_event
  // Their paths through a clear keep one core cycle. Garbage here shows in
  // CLOSES_HELD and in the readout, which is why they are not let go.
  always @(half_edge) begin
    if (on[HELD_COUNTER] && core_steady) begin
      `RESET_GARBAGE_DEPOSIT(u_readout.u_held_counter.count, u_readout.clock, HELD_COUNTER)
    end
    if (on[READOUT] && core_steady) begin
      `RESET_GARBAGE_DEPOSIT(u_readout.switch_wait, u_readout.clock, READOUT)
      `RESET_GARBAGE_DEPOSIT(u_readout.pending, u_readout.clock, READOUT)
      `RESET_GARBAGE_DEPOSIT(u_readout.capture_origin, u_readout.capture_clock, READOUT)
      `RESET_GARBAGE_DEPOSIT(u_readout.held_origin, u_readout.held_clock, READOUT)
    end
    if (on[CLOSE_INPUTS] && core_steady)
      injections[CLOSE_INPUTS]++;
  end

  // Half reset: a counter that takes no close_event, for the faulty run
  always @(half_edge) begin
    if (on[DONE_COUNTER] && core_steady) begin
      `RESET_GARBAGE_DEPOSIT(u_readout.u_done_counter.count, u_readout.clock, DONE_COUNTER)
    end
  end

`undef RESET_GARBAGE_DEPOSIT

  // Half reset: the readout's inputs from the register file, unknown from
  // the assertion to the last edge of the window
  always @(half_start) begin
    if (on[CLOSE_INPUTS]) begin
      force u_readout.close_toggle = 'x;
      force u_readout.next_origin_x = 'x;
      force u_readout.next_origin_y = 'x;
    end
  end

  // The toggle's copy takes the toggle at every edge, so it must be unknown
  // now, and the released inputs must follow the register file again.
  always @(half_end) begin
    if (on[CLOSE_INPUTS]) begin
      if (core_steady && !$isunknown(u_readout.toggle_seen))
        report("close inputs: the readout did not take the unknown toggle");
      release u_readout.close_toggle;
      release u_readout.next_origin_x;
      release u_readout.next_origin_y;
      #0;
      if ($isunknown({u_readout.close_toggle, u_readout.next_origin_x, u_readout.next_origin_y}))
        report("close inputs: still unknown after the release");
    end
  end

  // Half reset: the spot offsets and gains at the lanes and the offsets at
  // the fix-up, unknown for a quarter cycle from the assertion. The offsets
  // reach the gained register only through the multiplier's operand select,
  // which takes dark and gain in slot 3, the slot whose last edge loads it,
  // and under the half reset the register takes the sample itself, so in
  // slot 3 the gained value must be the one of dark, gain and the sample.
  localparam int SPOT_EDGES = 4;

  int spot_age = 0;
  longint spot_checks = 0;

  always @(half_start) begin
    if (on[SPOT_INPUTS] && quarter_steady) begin
      force u_rotation_fixup.spot_offset_u = 'x;
      force u_rotation_fixup.spot_offset_v = 'x;
      spot_age = SPOT_EDGES;
    end
  end

  always @(posedge root_clk) begin
    if (spot_age > 0) begin
      #SETTLE;
      spot_age--;
      if (spot_age == 0) begin
        release u_rotation_fixup.spot_offset_u;
        release u_rotation_fixup.spot_offset_v;
      end
    end
  end

  for (genvar s = 0; s < SPOTS; s++) begin : g_spot_garbage
    logic [32:0] expected_product;
    logic [15:0] expected_gained;

    always @(half_start) begin
      if (on[SPOT_INPUTS] && quarter_steady) begin
        force g_lane[s].u_lane.offset_u = 'x;
        force g_lane[s].u_lane.offset_v = 'x;
        force g_lane[s].u_lane.gain = 'x;
        injections[SPOT_INPUTS]++;
      end
    end

    always @(posedge root_clk) begin
      if (spot_age == 1) begin
        #SETTLE;
        release g_lane[s].u_lane.offset_u;
        release g_lane[s].u_lane.offset_v;
        release g_lane[s].u_lane.gain;
      end
    end

    always @(negedge root_clk) begin
      if (spot_age > 0 && g_lane[s].u_lane.slot_q === 2'b00) begin
        expected_product = g_lane[s].u_lane.dark_corrected_q * g_lane[s].u_lane.gain;
        if (g_lane[s].u_lane.spot_reset_core)
          expected_gained = g_lane[s].u_lane.sample_q;
        else if (expected_product[31:28] != 4'd0)
          expected_gained = 16'hFFFF;
        else
          expected_gained = expected_product[27:12];
        if (g_lane[s].u_lane.gained !== expected_gained)
          report($sformatf("lane %0d gained %h in slot 3 with unknown spot inputs, expected %h",
                           s, g_lane[s].u_lane.gained, expected_gained));
        spot_checks++;
      end
    end
  end

  // Core reset: every word and the read data of the SRAMs
  for (genvar b = 0; b < 8; b++) begin : g_bank_garbage
    always @(core_edge) begin
      if (on[BANKS]) begin
        for (int a = 0; a < WORDS; a++)
          g_bank[b].u_bank_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 'x;
        g_bank[b].u_bank_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = 'x;
        if (!$isunknown(g_bank[b].u_bank_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[WORDS - 1]))
          report($sformatf("bank %0d: the fill did not land", b));
        injections[BANKS]++;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_delay_garbage
    always @(core_edge) begin
      if (on[DELAY_LINES]) begin
        for (int a = 0; a < WORDS; a++)
          g_delay[k].u_delay_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = 'x;
        g_delay[k].u_delay_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r = 'x;
        if (!$isunknown(g_delay[k].u_delay_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[WORDS - 1]))
          report($sformatf("delay line %0d: the fill did not land", k));
        injections[DELAY_LINES]++;
      end
    end
  end

  // Outputs known once every domain has left its first reset
  bit [2:0] seen_low = '0;
  int unknown_edges = 0;

  always @(posedge root_clk) begin
    string names;
    if (enabled) begin
      edges++;
      names = "";
      if ($isunknown(phase_outputs))
        names = {names, " phase"};
      if ($isunknown(axi_handshake))
        names = {names, " AXI handshake"};
      if ($isunknown(axi_rdata))
        names = {names, $sformatf(" axi_rdata (axi_rvalid %b)", axi_handshake[0])};
      if ($isunknown(swath_control))
        names = {names, " swath_valid, _last or _window_end"};
      if ($isunknown(swath_data))
        names = {names, $sformatf(" swath_data (swath_valid %b)", swath_control[0])};
      if ($isunknown(scan_out))
        names = {names, " scan_out"};
      if (judged && names != "") begin
        unknown_edges++;
        report({"unknown output:", names});
      end
      seen_low |= {core_sync === 1'b0, half_sync === 1'b0, quarter_sync === 1'b0};
      if (&seen_low && {core_sync, half_sync, quarter_sync} === 3'b111)
        judged = 1;
    end
  end

  // Reset length
  // The constraints give a path through a clear into a register of the same
  // reset 8 core cycles, half the minimum reset length of 16, so every
  // synchronized reset must stay asserted that long. A reset counts from a
  // fall after the level was seen high, so the power-up state is left out.
  localparam string RESET_NAMES [3] = '{"core", "half", "quarter"};
  int synchronized_low [3] = '{0, 0, 0};
  bit synchronized_high [3] = '{0, 0, 0};
  int reset_lengths = 0;

  always @(posedge root_clk) begin
    logic [2:0] level;
    #SETTLE;
    level = {quarter_sync, half_sync, core_sync};
    for (int r = 0; r < 3; r++) begin
      if (level[r] === 1'b1) begin
        if (synchronized_low[r] > 0 && test_mode === 1'b0) begin
          reset_lengths++;
          if (synchronized_low[r] < 16)
            report($sformatf("synchronized %s reset low for %0d core cycles", RESET_NAMES[r],
                             synchronized_low[r]));
        end
        synchronized_low[r] = 0;
        synchronized_high[r] = 1;
      end else if (synchronized_high[r]) begin
        synchronized_low[r]++;
      end
    end
  end

  final begin
    string counts;
    bit missing;
    if (enabled) begin
      counts = "";
      missing = 0;
      for (int g = 0; g < GROUP_COUNT; g++) begin
        if (on[g]) begin
          counts = {counts, $sformatf(" %s %0d", GROUP_NAMES[g], injections[g])};
          missing |= injections[g] == 0;
        end
      end
      $display("reset garbage: half reset asserted %0d times, core reset %0d times", half_assertions,
               core_assertions);
      $display("reset garbage: injections%s", counts);
      foreach (captures[name])
        $display("reset garbage: %s took garbage %0d times", name, captures[name]);
      $display("reset garbage: %0d core edges with an unknown output, %0d mismatches", unknown_edges, errors);
      $display("reset garbage: %0d synchronized resets measured", reset_lengths);
      if (on[SPOT_INPUTS])
        $display("reset garbage: %0d checks of the gained value in slot 3 with unknown spot inputs", spot_checks);
      missing |= on[SPOT_INPUTS] && spot_checks == 0;
      missing |= reset_lengths == 0;
      if (missing || errors > 0 || !judged)
        $display("RESET GARBAGE FAIL");
      else
        $display("RESET GARBAGE PASS");
    end
  end

endmodule

bind nzara_dil reset_garbage #(.SPOTS(SPOTS)) u_reset_garbage (
  .root_clk       (root_clk),
  .test_mode      (test_mode),
  .half_sync      (u_clock_reset.half_sync),
  .half_stage1    (u_clock_reset.u_half_sync.stage1_q),
  .core_sync      (u_clock_reset.core_sync),
  .core_stage1    (u_clock_reset.u_core_sync.stage1_q),
  .quarter_sync   (u_clock_reset.quarter_sync),
  .core_reset_n   (core_reset_n),
  .quarter_reset_n(quarter_reset_n),
  .phase_outputs  ({quarter_phase, half_phase}),
  .axi_handshake  ({axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rresp, axi_rvalid}),
  .axi_rdata      (axi_rdata),
  .swath_control  ({swath_last, swath_window_end, swath_valid}),
  .swath_data     (swath_data),
  .scan_out       (scan_out)
);
