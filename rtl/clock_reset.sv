// Clock and reset unit
//
// The root mux picks scan_clk in test mode. Two divider registers step
// through (0,0), (1,1), (0,1), (1,0) on the root clock, so both divided clocks
// rise together every fourth core edge, and each divided clock passes a
// bypass mux that gives the root in test mode. The three reset ports are
// synchronized on the root clock for assertion and release, and the core
// reset stops the dividers only at the end of a quarter cycle.
module clock_reset (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic half_rst_n,
  input  logic quarter_rst_n,
  output logic root_clk,
  output logic half_clk,
  output logic quarter_clk,
  output logic core_reset_n,
  output logic half_reset_n,
  output logic quarter_reset_n,
  output logic half_phase,
  output logic quarter_phase,
  output logic quarter_end,
  output logic [1:0] divider_next
);

  // Root clock
  clock_mux u_root_mux (
    .clock_0  (core_clk),
    .clock_1  (scan_clk),
    .select   (test_mode),
    .clock_out(root_clk)
  );

  // Reset synchronizers
  logic core_sync;
  logic half_sync;
  logic quarter_sync;

  sync_cell u_core_sync (
    .clock   (root_clk),
    .data_in (core_rst_n),
    .data_out(core_sync)
  );

  sync_cell u_half_sync (
    .clock   (root_clk),
    .data_in (half_rst_n),
    .data_out(half_sync)
  );

  sync_cell u_quarter_sync (
    .clock   (root_clk),
    .data_in (quarter_rst_n),
    .data_out(quarter_sync)
  );

  assign core_reset_n = core_sync | test_mode;
  assign half_reset_n = half_sync | test_mode;
  assign quarter_reset_n = quarter_sync | test_mode;

  // Divider
  // The dividers hold (0,0) while the core reset is active, so they stop
  // only at the end of a quarter cycle.
  logic half_q;
  logic quarter_q;
  logic divider_run_q;
  logic divider_clear_q;
  logic divider_hold;
  logic half_next;
  logic quarter_next;

  assign divider_hold = ~divider_run_q & ((~half_q & ~quarter_q) | divider_clear_q);
  assign half_next = ~divider_hold & ~half_q;
  assign quarter_next = ~divider_hold & (half_q ~^ quarter_q);

  // Next divider state, for the copies that name the core cycle of a quarter
  // cycle in the lanes
  assign divider_next = {half_next, quarter_next};

  always_ff @(posedge root_clk) begin
    half_q <= half_next;
    quarter_q <= quarter_next;
  end

  // The dividers follow the synchronized core reset one cycle late, so that
  // the phase outputs can announce their first edge from the synchronizer's
  // output alone.
  always_ff @(posedge root_clk) begin
    divider_run_q <= core_reset_n;
  end

  // Divider clear for simulation
  // The divider registers have no reset, so a four-state simulation would
  // keep them unknown. We force (0,0) once the core reset has been active
  // for eight cycles, when the dividers have stopped anyway. The age chain
  // has no reset either: it must count while the core reset is held, and it
  // fills with ones from any start.
  logic [6:0] reset_age_q;

  always_ff @(posedge root_clk) begin
    if (core_reset_n) begin
      reset_age_q <= '0;
      divider_clear_q <= 1'b0;
    end else begin
      reset_age_q <= {reset_age_q[5:0], 1'b1};
      divider_clear_q <= reset_age_q[6];
    end
  end

  // Phase outputs
  // A divided edge comes one core edge after the divider's next state,
  // provided the dividers still run then, which the synchronized core reset
  // tells one cycle ahead. The phase registers take no reset, so that they
  // announce every edge that the dividers still give after the core reset
  // asserts.
  logic release_next;
  logic quarter_rise_next;
  logic half_rise_next;
  logic half_phase_q;
  logic quarter_phase_q;
  logic quarter_end_q;

  assign release_next = core_reset_n;
  assign quarter_rise_next = release_next & ~half_next & ~quarter_next;
  assign half_rise_next = quarter_rise_next | (~half_next & quarter_next);

  always_ff @(posedge root_clk) begin
    half_phase_q <= half_rise_next;
    quarter_phase_q <= quarter_rise_next;
    quarter_end_q <= quarter_rise_next;
  end

  assign half_phase = half_phase_q;
  assign quarter_phase = quarter_phase_q;
  assign quarter_end = quarter_end_q;

  // Divided clocks with their bypass legs
  logic half_bypass;
  logic quarter_bypass;

  clock_delay u_half_delay (
    .clock_in (root_clk),
    .clock_out(half_bypass)
  );

  clock_delay u_quarter_delay (
    .clock_in (root_clk),
    .clock_out(quarter_bypass)
  );

  clock_mux u_half_mux (
    .clock_0  (half_q),
    .clock_1  (half_bypass),
    .select   (test_mode),
    .clock_out(half_clk)
  );

  clock_mux u_quarter_mux (
    .clock_0  (quarter_q),
    .clock_1  (quarter_bypass),
    .select   (test_mode),
    .clock_out(quarter_clk)
  );

  // Divided clock high phases
  // A half_clk high phase lasts one core cycle (8 ns) and a quarter_clk high
  // phase two (16 ns), also around a core reset.
  property half_high_phase;
    @(posedge root_clk) disable iff (test_mode)
      $rose(half_clk) |=> !half_clk;
  endproperty

  property quarter_high_phase;
    @(posedge root_clk) disable iff (test_mode)
      $fell(quarter_clk) && !$isunknown({$past(quarter_clk, 2), $past(quarter_clk, 3)})
        |-> $past(quarter_clk, 2) && !$past(quarter_clk, 3);
  endproperty

  assert property (half_high_phase);
  assert property (quarter_high_phase);

endmodule
