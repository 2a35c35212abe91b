`timescale 1ns / 1ps

`ifndef NZARA_SPOTS
`define NZARA_SPOTS 16
`endif

// Release 2.1 (bank map ECO) against release 2.0, compared by transactions
module eco_diff_tb;

  localparam int SPOTS = `NZARA_SPOTS;
  localparam int SLOTS = (SPOTS + 3) / 4;
  localparam real PERIOD = 8.0;
  localparam int REPORT_LIMIT = 20;
  localparam int POWER_UP_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int BEATS = 512;
  localparam int ECO = 0;
  localparam int RELEASE = 1;

  // Registers (interface document, section Registers)
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_NEXT_ORIGIN_X = 12'h010;
  localparam logic [11:0] ADDR_NEXT_ORIGIN_Y = 12'h014;
  localparam logic [11:0] ADDR_QUEUE_DROPS = 12'h020;
  localparam logic [11:0] ADDR_CLEAR_DROPS = 12'h024;
  localparam logic [11:0] ADDR_OUTSIDE_SAMPLES = 12'h028;
  localparam logic [11:0] ADDR_CLOSES_HELD = 12'h02C;
  localparam logic [11:0] ADDR_WINDOWS_DONE = 12'h030;
  localparam logic [11:0] ADDR_FRAMES = 12'h034;
  localparam logic [11:0] ADDR_SPOT_BASE = 12'h100;
  localparam int SPOT_STRIDE = 'h20;
  localparam int FIELD_DELAY = 0;
  localparam int FIELD_DARK = 1;
  localparam int FIELD_GAIN = 2;
  localparam int FIELD_OFFSET_U = 3;
  localparam int FIELD_OFFSET_V = 4;

  // STATUS bits READOUT, CLOSE_PENDING and DRAINING
  localparam logic [31:0] STATUS_BUSY = 32'h16;

  // Inputs shared by both designs
  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         half_rst_n = 1'b0;
  logic         quarter_rst_n = 1'b0;
  logic [63:0]  smp_data = '0;
  logic         smp_slot0 = 1'b0;
  logic         smp_valid = 1'b0;
  logic [31:0]  enc_angle = '0;
  logic [23:0]  enc_radius = '0;
  logic         enc_valid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Each design has its own sink
  logic         e_swath_ready = 1'b0;
  logic         r_swath_ready = 1'b0;

  // Outputs of the ECO design
  logic         e_quarter_phase;
  logic         e_half_phase;
  logic         e_axi_awready;
  logic         e_axi_wready;
  logic [1:0]   e_axi_bresp;
  logic         e_axi_bvalid;
  logic         e_axi_arready;
  logic [31:0]  e_axi_rdata;
  logic [1:0]   e_axi_rresp;
  logic         e_axi_rvalid;
  logic [127:0] e_swath_data;
  logic         e_swath_valid;
  logic         e_swath_last;
  logic         e_swath_window_end;
  logic [15:0]  e_scan_out;

  // Outputs of release 2.0
  logic         r_quarter_phase;
  logic         r_half_phase;
  logic         r_axi_awready;
  logic         r_axi_wready;
  logic [1:0]   r_axi_bresp;
  logic         r_axi_bvalid;
  logic         r_axi_arready;
  logic [31:0]  r_axi_rdata;
  logic [1:0]   r_axi_rresp;
  logic         r_axi_rvalid;
  logic [127:0] r_swath_data;
  logic         r_swath_valid;
  logic         r_swath_last;
  logic         r_swath_window_end;
  logic [15:0]  r_scan_out;

  nzara_dil #(.SPOTS(SPOTS)) eco_dut (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .half_rst_n      (half_rst_n),
    .quarter_rst_n   (quarter_rst_n),
    .smp_data        (smp_data),
    .smp_slot0       (smp_slot0),
    .smp_valid       (smp_valid),
    .enc_angle       (enc_angle),
    .enc_radius      (enc_radius),
    .enc_valid       (enc_valid),
    .quarter_phase   (e_quarter_phase),
    .half_phase      (e_half_phase),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (e_axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (e_axi_wready),
    .axi_bresp       (e_axi_bresp),
    .axi_bvalid      (e_axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (e_axi_arready),
    .axi_rdata       (e_axi_rdata),
    .axi_rresp       (e_axi_rresp),
    .axi_rvalid      (e_axi_rvalid),
    .axi_rready      (axi_rready),
    .swath_data      (e_swath_data),
    .swath_valid     (e_swath_valid),
    .swath_ready     (e_swath_ready),
    .swath_last      (e_swath_last),
    .swath_window_end(e_swath_window_end),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (e_scan_out)
  );

  r2_nzara_dil #(.SPOTS(SPOTS)) release_dut (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .half_rst_n      (half_rst_n),
    .quarter_rst_n   (quarter_rst_n),
    .smp_data        (smp_data),
    .smp_slot0       (smp_slot0),
    .smp_valid       (smp_valid),
    .enc_angle       (enc_angle),
    .enc_radius      (enc_radius),
    .enc_valid       (enc_valid),
    .quarter_phase   (r_quarter_phase),
    .half_phase      (r_half_phase),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (r_axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (r_axi_wready),
    .axi_bresp       (r_axi_bresp),
    .axi_bvalid      (r_axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (r_axi_arready),
    .axi_rdata       (r_axi_rdata),
    .axi_rresp       (r_axi_rresp),
    .axi_rvalid      (r_axi_rvalid),
    .axi_rready      (axi_rready),
    .swath_data      (r_swath_data),
    .swath_valid     (r_swath_valid),
    .swath_ready     (r_swath_ready),
    .swath_last      (r_swath_last),
    .swath_window_end(r_swath_window_end),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (r_scan_out)
  );

  initial begin
    #1;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state and reporting
  // ---------------------------------------------------------------------------

  int seed = 1;
  longint run_cycles = 60000;
  bit held_mode = 1'b0;
  int min_windows = 8;
  int min_reads = 200;

  longint cycle = 0;
  int mismatches = 0;
  int reported = 0;
  int stimulus_errors = 0;
  int timeouts = 0;
  bit finishing = 1'b0;

  function automatic void mismatch(string text);
    mismatches++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("MISMATCH %s", text);
    end
  endfunction

  function automatic void stimulus_error(string text);
    stimulus_errors++;
    if (stimulus_errors <= REPORT_LIMIT)
      $display("STIMULUS ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void timeout(string text);
    timeouts++;
    if (timeouts <= REPORT_LIMIT)
      $display("TIMEOUT cycle %0d: %s", cycle, text);
  endfunction

  function automatic string design_name(int side);
    return side == ECO ? "eco" : "release";
  endfunction

  // ---------------------------------------------------------------------------
  // Ports that keep their cycles
  // ---------------------------------------------------------------------------

  // The ECO leaves the dividers and the register file alone, and the shared
  // AXI sequence relies on both answering in the same cycles.
  localparam int TIMED_PORTS = 9;
  int timed_differences [TIMED_PORTS] = '{default: 0};

  function automatic void check_timed(int index, string name, logic [31:0] eco_value, logic [31:0] release_value);
    if (eco_value === release_value)
      return;
    timed_differences[index]++;
    if (timed_differences[index] <= 3)
      mismatch($sformatf("cycle %0d: %s eco %0h release %0h", cycle, name, eco_value, release_value));
    else
      mismatches++;
  endfunction

  function automatic void compare_timed_ports();
    check_timed(0, "quarter_phase", 32'(e_quarter_phase), 32'(r_quarter_phase));
    check_timed(1, "half_phase", 32'(e_half_phase), 32'(r_half_phase));
    check_timed(2, "axi_awready", 32'(e_axi_awready), 32'(r_axi_awready));
    check_timed(3, "axi_wready", 32'(e_axi_wready), 32'(r_axi_wready));
    check_timed(4, "axi_bvalid", 32'(e_axi_bvalid), 32'(r_axi_bvalid));
    check_timed(5, "axi_bresp", 32'(e_axi_bresp), 32'(r_axi_bresp));
    check_timed(6, "axi_arready", 32'(e_axi_arready), 32'(r_axi_arready));
    check_timed(7, "axi_rvalid", 32'(e_axi_rvalid), 32'(r_axi_rvalid));
    check_timed(8, "axi_rresp", 32'(e_axi_rresp), 32'(r_axi_rresp));
  endfunction

  // ---------------------------------------------------------------------------
  // Edges
  // ---------------------------------------------------------------------------

  bit edge_half = 1'b0;
  bit edge_quarter = 1'b0;
  bit next_half = 1'b0;
  bit next_quarter = 1'b0;
  longint quarter_edges = 0;

  // ---------------------------------------------------------------------------
  // Swath sinks
  // ---------------------------------------------------------------------------

  // One ready pattern, indexed by the cycles in which a design offers a beat,
  // so both sinks treat their own beats alike. It has its own generator so
  // the shared stimulus does not depend on either design's timing.
  logic [31:0] ready_state = 32'h2545F491;
  bit          ready_pattern [$];
  longint      pattern_base = 0;
  longint      offered [2] = '{0, 0};
  int          ready_percent = 100;
  int          ready_run = 0;

  function automatic int ready_random(int range);
    ready_state ^= ready_state << 13;
    ready_state ^= ready_state >> 17;
    ready_state ^= ready_state << 5;
    return int'(ready_state % 32'(range));
  endfunction

  function automatic bit ready_at(longint index);
    while (pattern_base + ready_pattern.size() <= index) begin
      if (ready_run <= 0) begin
        case (ready_random(6))
          0, 1, 2: ready_percent = 100;
          3: ready_percent = 90;
          4: ready_percent = 60;
          default: ready_percent = 25;
        endcase
        ready_run = 100 + ready_random(1500);
      end
      ready_run--;
      ready_pattern.push_back(ready_random(100) < ready_percent);
    end
    return ready_pattern[index - pattern_base];
  endfunction

  function automatic void trim_pattern();
    longint oldest;
    oldest = offered[ECO] < offered[RELEASE] ? offered[ECO] : offered[RELEASE];
    while (pattern_base < oldest && ready_pattern.size() > 0) begin
      void'(ready_pattern.pop_front());
      pattern_base++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Windows as they leave each design
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [127:0] data [BEATS];
    bit           last [BEATS];
    bit           window_end [BEATS];
    longint       end_cycle;
  } window_t;

  window_t filling [2];
  int      filled [2] = '{0, 0};
  window_t finished [2][$];
  int      windows_out [2] = '{0, 0};
  longint  beats_out [2] = '{0, 0};
  int      structure_errors = 0;

  // Comparison counts
  int      windows_compared = 0;
  longint  beats_compared = 0;
  int      windows_shifted = 0;
  longint  largest_shift = 0;
  longint  nonzero_cells = 0;
  int      windows_with_cells = 0;

  function automatic void take_beat(int side, logic [127:0] data, logic last, logic window_end, longint edge_cycle);
    int b;
    b = filled[side];
    if (last !== ((b % 16) == 15) || window_end !== (b == BEATS - 1)) begin
      structure_errors++;
      mismatch($sformatf("%s window %0d beat %0d: swath_last %b swath_window_end %b, the line and window do not end there",
                         design_name(side), windows_out[side], b, last, window_end));
    end
    filling[side].data[b] = data;
    filling[side].last[b] = last;
    filling[side].window_end[b] = window_end;
    beats_out[side]++;
    filled[side]++;
    if (filled[side] == BEATS) begin
      filling[side].end_cycle = edge_cycle;
      finished[side].push_back(filling[side]);
      filled[side] = 0;
      windows_out[side]++;
      window_left(side, edge_cycle);
    end
  endfunction

  function automatic string cell_text(logic [31:0] word);
    return $sformatf("peak %0d sum %0d", word[31:24], word[23:0]);
  endfunction

  // Main mode: every beat of the window equal, in order
  function automatic void compare_exact(int index, ref window_t eco_window, ref window_t release_window);
    int differing;
    differing = 0;
    for (int b = 0; b < BEATS; b++) begin
      if (eco_window.data[b] !== release_window.data[b] || eco_window.last[b] !== release_window.last[b]
          || eco_window.window_end[b] !== release_window.window_end[b]) begin
        differing++;
        if (differing <= 4)
          mismatch($sformatf("window %0d beat %0d (line %0d, x %0d to %0d): eco data %h last %b end %b, release data %h last %b end %b",
                             index, b, b / 16, 4 * (b % 16), 4 * (b % 16) + 3,
                             eco_window.data[b], eco_window.last[b], eco_window.window_end[b],
                             release_window.data[b], release_window.last[b], release_window.window_end[b]));
        else
          mismatches++;
      end
    end
    if (differing > 4)
      $display("MISMATCH window %0d: %0d beats differ in all", index, differing);
  endfunction

  function automatic void compare_windows();
    window_t eco_window;
    window_t release_window;
    longint shift;
    int cells;
    while (finished[ECO].size() > 0 && finished[RELEASE].size() > 0) begin
      eco_window = finished[ECO].pop_front();
      release_window = finished[RELEASE].pop_front();
      shift = eco_window.end_cycle - release_window.end_cycle;
      if (shift != 0)
        windows_shifted++;
      if (shift < 0)
        shift = -shift;
      if (shift > largest_shift)
        largest_shift = shift;
      cells = 0;
      for (int b = 0; b < BEATS; b++)
        for (int j = 0; j < 4; j++)
          if (release_window.data[b][32 * j +: 32] != '0)
            cells++;
      nonzero_cells += cells;
      if (cells > 0)
        windows_with_cells++;
      check_switch(windows_compared);
      if (held_mode)
        compare_held(windows_compared, eco_window, release_window);
      else
        compare_exact(windows_compared, eco_window, release_window);
      windows_compared++;
      beats_compared += BEATS;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Held closes: switches that may move
  // ---------------------------------------------------------------------------

  // For each window, by index of the window that a held close ends: the
  // quarter edge of the switch in each design, found from the interface
  // document's rule (first quarter edge at least three core edges after the
  // readout's last beat is accepted).
  bit     held_for_window [int];
  longint held_threshold [2] = '{-1, -1};
  int     held_window [2] = '{-1, -1};
  longint held_switch [2][int];
  int     held_closes = 0;
  int     held_moved = 0;
  longint held_moved_edges = 0;
  longint held_largest_move = 0;
  int     held_moved_windows = 0;
  int     held_equal_windows = 0;
  longint held_cells_differing = 0;

  // The window tag inside each design, to check the switches found from the
  // ports. The tag changes one core edge before the switch's quarter edge.
  logic   tag_seen [2] = '{1'b0, 1'b0};
  longint tag_changes [2][$];
  int     switches_checked = 0;

  function automatic void watch_tags();
    if (eco_dut.u_readout.tag !== tag_seen[ECO]) begin
      tag_seen[ECO] = eco_dut.u_readout.tag;
      tag_changes[ECO].push_back(cycle);
    end
    if (release_dut.u_readout.tag !== tag_seen[RELEASE]) begin
      tag_seen[RELEASE] = release_dut.u_readout.tag;
      tag_changes[RELEASE].push_back(cycle);
    end
  endfunction

  // Switch k ends window k. A close at an idle readout switches on the same
  // quarter edge in both designs, and a held one where the rule says.
  function automatic void check_switch(int k);
    if (tag_changes[ECO].size() <= k || tag_changes[RELEASE].size() <= k) begin
      mismatch($sformatf("window %0d left without a switch of the tag", k));
      return;
    end
    switches_checked++;
    if (!held_for_window.exists(k)) begin
      if (tag_changes[ECO][k] != tag_changes[RELEASE][k])
        mismatch($sformatf("switch %0d after a close at an idle readout: tag changed at cycle %0d in eco, %0d in release",
                           k, tag_changes[ECO][k], tag_changes[RELEASE][k]));
      return;
    end
    for (int side = 0; side < 2; side++)
      if (!held_switch[side].exists(k) || held_switch[side][k] != tag_changes[side][k] + 1)
        mismatch($sformatf("held switch %0d in %s: tag changed at cycle %0d, the rule gives the quarter edge of cycle %0d",
                           k, design_name(side), tag_changes[side][k],
                           held_switch[side].exists(k) ? held_switch[side][k] : -1));
  endfunction

  // Quarter edges by which the held switches so far have moved, counting a
  // switch that only one design has made up to now
  function automatic longint moved_edges_now();
    longint edges;
    longint move;
    edges = 0;
    foreach (held_for_window[k]) begin
      if (held_switch[ECO].exists(k) && held_switch[RELEASE].exists(k))
        move = (held_switch[ECO][k] - held_switch[RELEASE][k]) / 4;
      else if (held_switch[ECO].exists(k))
        move = (cycle - held_switch[ECO][k]) / 4 + 1;
      else if (held_switch[RELEASE].exists(k))
        move = (cycle - held_switch[RELEASE][k]) / 4 + 1;
      else
        move = 0;
      edges += move < 0 ? -move : move;
    end
    return edges;
  endfunction

  function automatic void window_left(int side, longint edge_cycle);
    // Window k leaving while a held close waits: that close ends window k + 1
    int k;
    k = windows_out[side] - 1;
    if (held_for_window.exists(k + 1)) begin
      held_threshold[side] = edge_cycle + 3;
      held_window[side] = k + 1;
    end
  endfunction

  function automatic void quarter_edge_seen(longint edge_cycle);
    for (int side = 0; side < 2; side++) begin
      if (held_threshold[side] >= 0 && edge_cycle >= held_threshold[side]) begin
        held_switch[side][held_window[side]] = edge_cycle;
        held_threshold[side] = -1;
      end
    end
  endfunction

  // Quarter edges by which a boundary of window k moved, ECO minus release,
  // for its end (switch k) and its start (switch k - 1)
  function automatic longint boundary_move(int k);
    if (!held_switch[ECO].exists(k) || !held_switch[RELEASE].exists(k))
      return 0;
    return (held_switch[ECO][k] - held_switch[RELEASE][k]) / 4;
  endfunction

  // A frame that one design places in window k and the other does not can
  // only add to window k's cells: the design whose window took more frames
  // has each cell at least as high, and the cells that differ are at most
  // one per spot and moved frame.
  function automatic void compare_held(int index, ref window_t eco_window, ref window_t release_window);
    longint end_move;
    longint start_move;
    int differing;
    int wrong_way;
    int allowed;
    int larger;
    logic [31:0] eco_cell;
    logic [31:0] release_cell;
    end_move = boundary_move(index);
    start_move = boundary_move(index - 1);
    if (end_move != 0 && start_move != 0)
      larger = -1;
    else if (end_move > 0 || start_move < 0)
      larger = ECO;
    else if (end_move < 0 || start_move > 0)
      larger = RELEASE;
    else
      larger = -1;
    allowed = SPOTS * int'((end_move < 0 ? -end_move : end_move) + (start_move < 0 ? -start_move : start_move));
    differing = 0;
    wrong_way = 0;
    for (int b = 0; b < BEATS; b++) begin
      if (eco_window.last[b] !== release_window.last[b] || eco_window.window_end[b] !== release_window.window_end[b])
        mismatch($sformatf("window %0d beat %0d: eco last %b end %b, release last %b end %b", index, b,
                           eco_window.last[b], eco_window.window_end[b], release_window.last[b],
                           release_window.window_end[b]));
      for (int j = 0; j < 4; j++) begin
        eco_cell = eco_window.data[b][32 * j +: 32];
        release_cell = release_window.data[b][32 * j +: 32];
        if (eco_cell === release_cell)
          continue;
        differing++;
        if (larger == ECO && (eco_cell[31:24] < release_cell[31:24] || eco_cell[23:0] < release_cell[23:0])
            || larger == RELEASE && (release_cell[31:24] < eco_cell[31:24] || release_cell[23:0] < eco_cell[23:0])) begin
          wrong_way++;
          mismatch($sformatf("window %0d cell (%0d, %0d): eco %s, release %s, but the %s window took the moved frame",
                             index, 4 * (b % 16) + j, b / 16, cell_text(eco_cell), cell_text(release_cell),
                             design_name(larger)));
        end
      end
    end
    held_cells_differing += differing;
    if (end_move != 0 || start_move != 0) begin
      held_moved_windows++;
      $display("HELD window %0d: start moved %0d, end moved %0d quarter edges (eco minus release), %0d cells differ (at most %0d allowed)%s",
               index, start_move, end_move, differing, allowed,
               larger >= 0 ? $sformatf(", the %s window holds the moved frame", design_name(larger)) : "");
    end else if (held_for_window.exists(index) || held_for_window.exists(index + 1)) begin
      held_equal_windows++;
    end
    if (differing > allowed)
      mismatch($sformatf("window %0d: %0d cells differ, at most %0d allowed by %0d moved quarter edges", index,
                         differing, allowed, allowed / SPOTS));
  endfunction

  function automatic void report_switches();
    longint move;
    foreach (held_for_window[k]) begin
      if (!held_switch[ECO].exists(k) || !held_switch[RELEASE].exists(k)) begin
        stimulus_error($sformatf("switch of held close for window %0d not seen in both designs", k));
        continue;
      end
      move = boundary_move(k);
      $display("HELD close ending window %0d: switch at quarter edge of cycle %0d in eco, %0d in release%s",
               k, held_switch[ECO][k], held_switch[RELEASE][k], move != 0 ? $sformatf(", moved by %0d", move) : "");
      if (move < 0)
        move = -move;
      if (move != 0)
        held_moved++;
      held_moved_edges += move;
      if (move > held_largest_move)
        held_largest_move = move;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } write_t;

  write_t setup_queue [$];
  write_t close_queue [$];

  // Write channel
  bit     w_active = 1'b0;
  int     w_idle = 0;
  bit     w_aw_done = 1'b0;
  bit     w_w_done = 1'b0;
  int     w_aw_wait = 0;
  int     w_w_wait = 0;
  int     w_b_wait = 0;
  longint w_start = 0;
  write_t w_current;
  bit     w_is_close = 1'b0;

  // Read channel
  bit          r_active = 1'b0;
  int          r_idle = 0;
  bit          r_ar_done = 1'b0;
  int          r_ar_wait = 0;
  int          r_r_wait = 0;
  longint      r_start = 0;
  logic [11:0] r_address = '0;
  int          r_closes = 0;
  logic [11:0] final_reads [$];

  // Handshakes of the coming edge
  bit hs_aw = 1'b0;
  bit hs_w = 1'b0;
  bit hs_b = 1'b0;
  bit hs_ar = 1'b0;
  bit hs_r [2] = '{1'b0, 1'b0};

  // Closes
  int     closes_issued = 0;
  int     fresh_closes = 0;
  longint quiet_since = 0;
  bit     status_idle = 1'b0;
  int     close_wait = 0;
  int     held_asked_for = -1;

  // Reads, matched by order. A STATUS answer counts only if no close took
  // effect since its read began.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int          closes;
  } read_t;

  read_t  answers [2][$];
  int     reads_compared = 0;
  int     reads_of_register [int];
  int     reads_differing [int];
  logic [31:0] last_read [2][int];
  longint outside_largest_difference = 0;

  int writes_done = 0;
  int writes_to_spots = 0;
  int writes_config = 0;
  int writes_origin = 0;
  int writes_no_close = 0;

  function automatic bit is_close(write_t w);
    return w.address == ADDR_COMMAND && w.data[0] && w.strobe[0];
  endfunction

  // Every close is known to the bench, so a readout is idle in both designs
  // when each has sent as many windows as there were closes. A close or a
  // read of a register that follows the readout's timing waits for that,
  // and a little longer so that the readout's state has settled.
  function automatic bit quiet();
    return windows_out[ECO] == closes_issued && windows_out[RELEASE] == closes_issued && close_queue.size() == 0
           && !(w_active && w_is_close) && cycle - quiet_since >= 16;
  endfunction

  function automatic bit timing_register(logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_WINDOWS_DONE;
  endfunction

  function automatic int signed_cells(int low, int high);
    return $urandom_range(0, high - low) + low;
  endfunction

  function automatic logic [31:0] small_offset();
    return 32'(signed_cells(-6 * 256, 6 * 256));
  endfunction

  function automatic logic [3:0] random_strobe();
    if ($urandom_range(0, 99) < 70)
      return 4'hF;
    return 4'($urandom);
  endfunction

  function automatic write_t make_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    write_t w;
    w.address = address;
    w.data = data;
    w.strobe = strobe;
    return w;
  endfunction

  function automatic write_t spot_write(int spot, int field, logic [31:0] data, logic [3:0] strobe);
    return make_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot + 4 * field), data, strobe);
  endfunction

  function automatic int random_spot();
    if ($urandom_range(0, 99) < 90)
      return $urandom_range(0, SPOTS - 1);
    return $urandom_range(SPOTS < 16 ? SPOTS : 16, 23);
  endfunction

  // Spots in a short line near the turntable centre, and a window origin
  // that puts the centre inside the window
  function automatic void queue_setup();
    setup_queue.push_back(make_write(ADDR_CONFIG, 32'($urandom_range(2, 7)), 4'hF));
    for (int s = 0; s < SPOTS; s++) begin
      setup_queue.push_back(spot_write(s, FIELD_OFFSET_U, small_offset(), 4'hF));
      setup_queue.push_back(spot_write(s, FIELD_OFFSET_V, 32'((2 * s - SPOTS) * 96), 4'hF));
      setup_queue.push_back(spot_write(s, FIELD_DARK, 32'($urandom_range(0, 600)), 4'hF));
      setup_queue.push_back(spot_write(s, FIELD_GAIN, 32'($urandom_range('h0C00, 'h1400)), 4'hF));
    end
    setup_queue.push_back(make_write(ADDR_NEXT_ORIGIN_X, 32'(signed_cells(-36, -28)), 4'hF));
    setup_queue.push_back(make_write(ADDR_NEXT_ORIGIN_Y, 32'(signed_cells(-18, -14)), 4'hF));
  endfunction

  // Any write but a close. COMMAND is written with CLOSE clear now and then.
  function automatic write_t random_write();
    int r;
    int spot;
    logic [11:0] address;
    r = $urandom_range(0, 999);
    spot = random_spot();
    if (r < 200)
      return spot_write(spot, FIELD_OFFSET_U, ($urandom_range(0, 99) < 90) ? small_offset() : $urandom, random_strobe());
    if (r < 400)
      return spot_write(spot, FIELD_OFFSET_V, ($urandom_range(0, 99) < 90) ? small_offset() : $urandom, random_strobe());
    if (r < 520)
      return spot_write(spot, FIELD_DARK, ($urandom_range(0, 99) < 85) ? 32'($urandom_range(0, 2000)) : $urandom,
                        random_strobe());
    if (r < 620)
      return spot_write(spot, FIELD_GAIN, ($urandom_range(0, 99) < 85) ? 32'($urandom_range('h0800, 'h1800)) : $urandom,
                        random_strobe());
    if (r < 660)
      return spot_write(spot, FIELD_DELAY, ($urandom_range(0, 99) < 85) ? 32'($urandom_range(0, 6)) : $urandom,
                        random_strobe());
    if (r < 720)
      return make_write(ADDR_CONFIG, ($urandom_range(0, 99) < 80) ? 32'($urandom_range(1, 8)) : $urandom, random_strobe());
    if (r < 800)
      return make_write(ADDR_NEXT_ORIGIN_X, ($urandom_range(0, 99) < 85) ? 32'(signed_cells(-40, -24)) : $urandom,
                        random_strobe());
    if (r < 880)
      return make_write(ADDR_NEXT_ORIGIN_Y, ($urandom_range(0, 99) < 85) ? 32'(signed_cells(-22, -10)) : $urandom,
                        random_strobe());
    if (r < 910)
      return make_write(ADDR_COMMAND, $urandom & 32'hFFFF_FFFE, random_strobe());
    // Any other address, mapped or not
    do
      address = 12'($urandom) & 12'hFFC;
    while (address == ADDR_COMMAND);
    return make_write(address, $urandom, random_strobe());
  endfunction

  function automatic logic [11:0] random_read_address();
    int r;
    logic [11:0] address;
    do begin
      r = $urandom_range(0, 99);
      if (r < 45)
        address = ADDR_SPOT_BASE + 12'(SPOT_STRIDE * random_spot() + 4 * $urandom_range(0, 7));
      else if (r < 92)
        address = 12'(4 * $urandom_range(0, 15));
      else
        address = 12'($urandom) & 12'hFFC;
    end while (timing_register(address) && !quiet());
    return address;
  endfunction

  function automatic int random_wait();
    int r;
    r = $urandom_range(0, 99);
    if (r < 60)
      return 0;
    if (r < 90)
      return $urandom_range(1, 2);
    return $urandom_range(3, 6);
  endfunction

  function automatic void write_took_effect();
    writes_done++;
    if (w_current.address >= ADDR_SPOT_BASE)
      writes_to_spots++;
    else if (w_current.address == ADDR_CONFIG)
      writes_config++;
    else if (w_current.address == ADDR_NEXT_ORIGIN_X || w_current.address == ADDR_NEXT_ORIGIN_Y)
      writes_origin++;
    else if (w_current.address == ADDR_COMMAND && !is_close(w_current))
      writes_no_close++;
    if (is_close(w_current)) begin
      closes_issued++;
      status_idle = 1'b0;
    end
  endfunction

  task automatic drive_write_channel();
    if (w_active && cycle - w_start > WATCHDOG_CYCLES) begin
      timeout($sformatf("write of 0x%03h not answered", w_current.address));
      w_active = 1'b0;
      w_is_close = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
    end
    if (!edge_half)
      return;
    if (w_active) begin
      if (hs_aw) begin
        axi_awvalid = 1'b0;
        w_aw_done = 1'b1;
      end
      if (hs_w) begin
        axi_wvalid = 1'b0;
        w_w_done = 1'b1;
      end
      if ((hs_aw || hs_w) && w_aw_done && w_w_done)
        write_took_effect();
      if (hs_b) begin
        axi_bready = 1'b0;
        w_active = 1'b0;
        w_is_close = 1'b0;
        w_idle = ($urandom_range(0, 99) < 50) ? 0 : $urandom_range(1, 4);
        return;
      end
      if (!w_aw_done && !axi_awvalid && --w_aw_wait <= 0)
        axi_awvalid = 1'b1;
      if (!w_w_done && !axi_wvalid && --w_w_wait <= 0)
        axi_wvalid = 1'b1;
      if (r_axi_bvalid === 1'b1 && !axi_bready && --w_b_wait <= 0)
        axi_bready = 1'b1;
      return;
    end
    if (close_queue.size() > 0)
      w_current = close_queue.pop_front();
    else if (w_idle > 0) begin
      w_idle--;
      return;
    end else if (setup_queue.size() > 0)
      w_current = setup_queue.pop_front();
    else if (finishing)
      return;
    else
      w_current = random_write();
    w_active = 1'b1;
    w_is_close = is_close(w_current);
    w_start = cycle;
    w_aw_done = 1'b0;
    w_w_done = 1'b0;
    w_aw_wait = random_wait();
    w_w_wait = random_wait();
    w_b_wait = random_wait();
    axi_awaddr = w_current.address;
    axi_wdata = w_current.data;
    axi_wstrb = w_current.strobe;
    axi_awvalid = w_aw_wait == 0;
    axi_wvalid = w_w_wait == 0;
    axi_bready = w_b_wait == 0;
  endtask

  task automatic drive_read_channel();
    if (r_active && cycle - r_start > WATCHDOG_CYCLES) begin
      timeout($sformatf("read of 0x%03h not answered", r_address));
      r_active = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
    end
    if (!edge_half)
      return;
    if (r_active) begin
      if (hs_ar) begin
        axi_arvalid = 1'b0;
        r_ar_done = 1'b1;
      end
      if (hs_r[RELEASE]) begin
        axi_rready = 1'b0;
        r_active = 1'b0;
        r_idle = ($urandom_range(0, 99) < 40) ? 0 : $urandom_range(1, 6);
        return;
      end
      if (!r_ar_done && !axi_arvalid && --r_ar_wait <= 0)
        axi_arvalid = 1'b1;
      if (r_axi_rvalid === 1'b1 && !axi_rready && --r_r_wait <= 0)
        axi_rready = 1'b1;
      return;
    end
    if (finishing) begin
      if (final_reads.size() == 0 || !quiet() || w_active)
        return;
      r_address = final_reads.pop_front();
    end else if (close_wanted() && quiet() && !status_idle) begin
      // STATUS must show the readout idle in both before a close
      r_address = ADDR_STATUS;
    end else if (r_idle > 0) begin
      r_idle--;
      return;
    end else begin
      r_address = random_read_address();
    end
    r_active = 1'b1;
    r_start = cycle;
    r_closes = closes_issued;
    r_ar_done = 1'b0;
    r_ar_wait = random_wait();
    r_r_wait = random_wait();
    axi_araddr = r_address;
    axi_arvalid = r_ar_wait == 0;
    axi_rready = r_r_wait == 0;
  endtask

  // Registers that a held close may change (interface document, section
  // Changes from release 2.0), and the one that follows the readout's cycles
  function automatic bit held_may_differ(logic [11:0] address);
    return address == ADDR_STATUS || address == ADDR_CLOSES_HELD || address == ADDR_OUTSIDE_SAMPLES
           || address == ADDR_WINDOWS_DONE;
  endfunction

  function automatic void compare_reads();
    read_t eco_read;
    read_t release_read;
    longint difference;
    while (answers[ECO].size() > 0 && answers[RELEASE].size() > 0) begin
      eco_read = answers[ECO].pop_front();
      release_read = answers[RELEASE].pop_front();
      reads_compared++;
      if (!reads_of_register.exists(release_read.address))
        reads_of_register[release_read.address] = 0;
      reads_of_register[release_read.address]++;
      last_read[ECO][eco_read.address] = eco_read.data;
      last_read[RELEASE][release_read.address] = release_read.data;
      if (eco_read.address == ADDR_STATUS && release_read.address == ADDR_STATUS && !finishing
          && release_read.closes == closes_issued)
        status_idle = (eco_read.data & STATUS_BUSY) == 0 && (release_read.data & STATUS_BUSY) == 0;
      if (eco_read.address === release_read.address && eco_read.data === release_read.data)
        continue;
      if (!reads_differing.exists(release_read.address))
        reads_differing[release_read.address] = 0;
      reads_differing[release_read.address]++;
      if (held_mode && eco_read.address === release_read.address && held_may_differ(release_read.address)) begin
        if (release_read.address == ADDR_OUTSIDE_SAMPLES) begin
          difference = longint'(eco_read.data) - longint'(release_read.data);
          if (difference < 0)
            difference = -difference;
          if (difference > outside_largest_difference)
            outside_largest_difference = difference;
          if (difference > SPOTS * moved_edges_now())
            mismatch($sformatf("read %0d of OUTSIDE_SAMPLES: eco %0d, release %0d, more apart than %0d spots times %0d moved quarter edges",
                               reads_compared, eco_read.data, release_read.data, SPOTS, moved_edges_now()));
        end
        continue;
      end
      mismatch($sformatf("read %0d of 0x%03h: eco 0x%08h, release 0x%08h%s", reads_compared, release_read.address,
                         eco_read.data, release_read.data,
                         eco_read.address !== release_read.address ? $sformatf(" (eco answered 0x%03h)", eco_read.address) : ""));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Closes
  // ---------------------------------------------------------------------------

  function automatic bit close_wanted();
    return !finishing && setup_queue.size() == 0 && close_wait <= 0;
  endfunction

  function automatic void drive_closes();
    int k;
    if (windows_out[ECO] != closes_issued || windows_out[RELEASE] != closes_issued)
      quiet_since = cycle;
    if (quiet() && close_wait > 0)
      close_wait--;
    if (close_wanted() && quiet() && status_idle && !(r_active && timing_register(r_address))) begin
      close_queue.push_back(make_write(ADDR_COMMAND, 32'd1, 4'hF));
      fresh_closes++;
      close_wait = $urandom_range(0, 600);
    end
    // A held close while both designs are well inside the readout of the
    // window that a fresh close ended
    k = closes_issued - 1;
    if (held_mode && !finishing && held_asked_for != k && closes_issued > 0 && !held_for_window.exists(k)
        && windows_out[ECO] == k && windows_out[RELEASE] == k && filled[ECO] >= 32 && filled[RELEASE] >= 32
        && filled[ECO] <= 300 && filled[RELEASE] <= 300 && close_queue.size() == 0 && !w_is_close) begin
      held_asked_for = k;
      if ($urandom_range(0, 99) < 85) begin
        close_queue.push_back(make_write(ADDR_COMMAND, 32'd1, 4'hF));
        held_for_window[k + 1] = 1'b1;
        held_closes++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sample frames
  // ---------------------------------------------------------------------------

  int frame_beat = -1;
  int frame_gap = 0;
  int frames_sent = 0;
  int frames_aborted = 0;
  int frames_cut = 0;
  int stray_beats = 0;
  int frame_mode = 0;
  int frame_mode_left = 0;

  function automatic logic [15:0] random_sample();
    int r;
    r = $urandom_range(0, 99);
    if (r < 3)
      return 16'h0000;
    if (r < 6)
      return 16'hFFFF;
    if (r < 15)
      return 16'($urandom);
    return 16'($urandom_range(300, 9000));
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_sample(), random_sample(), random_sample(), random_sample()};
  endfunction

  // Modes 0 and 3 send about one frame a quarter cycle, mode 1 slower
  // frames, mode 2 a burst faster than the lanes take them
  function automatic int gap_after_frame();
    if ($urandom_range(0, 999) < 5)
      return $urandom_range(20, 200);
    case (frame_mode)
      0, 3: return (SLOTS < 4 ? 4 - SLOTS : 0) + $urandom_range(0, 1);
      1: return $urandom_range(2, 12);
      default: return $urandom_range(0, 1);
    endcase
  endfunction

  task automatic drive_samples();
    int r;
    if (frame_mode_left <= 0) begin
      frame_mode = $urandom_range(0, 3);
      frame_mode_left = $urandom_range(200, 3000);
    end
    frame_mode_left--;
    smp_valid = 1'b0;
    smp_slot0 = $urandom_range(0, 1);
    smp_data = {$urandom, $urandom};
    if (frame_gap > 0) begin
      frame_gap--;
      return;
    end
    r = $urandom_range(0, 999);
    if (frame_beat < 0) begin
      smp_valid = 1'b1;
      smp_data = random_beat();
      if (r < 8) begin
        smp_slot0 = 1'b0;
        stray_beats++;
        frame_gap = $urandom_range(0, 3);
      end else begin
        smp_slot0 = 1'b1;
        frame_beat = 1;
        if (SLOTS == 1) begin
          frame_beat = -1;
          frames_sent++;
          frame_gap = gap_after_frame();
        end
      end
      return;
    end
    if (r < 5) begin
      // Slot 0 before the frame is complete
      smp_valid = 1'b1;
      smp_slot0 = 1'b1;
      smp_data = random_beat();
      frame_beat = 1;
      frames_aborted++;
      return;
    end
    if (r < 8) begin
      frame_beat = -1;
      frames_cut++;
      frame_gap = $urandom_range(0, 8);
      return;
    end
    if (r < 100) begin
      frame_gap = $urandom_range(0, 2);
      return;
    end
    smp_valid = 1'b1;
    smp_slot0 = 1'b0;
    smp_data = random_beat();
    frame_beat++;
    if (frame_beat == SLOTS) begin
      frame_beat = -1;
      frames_sent++;
      frame_gap = gap_after_frame();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Encoder words, changed only after quarter edges
  // ---------------------------------------------------------------------------

  int enc_mode = 0;
  int enc_mode_left = 0;
  logic [31:0] enc_step = '0;
  int encoder_words = 0;

  task automatic drive_encoder();
    if (!edge_quarter)
      return;
    if (enc_mode_left <= 0) begin
      enc_mode = ($urandom_range(0, 99) < 60) ? 0 : 1;
      enc_mode_left = $urandom_range(50, 600);
      enc_step = 32'($urandom_range(1 << 18, 1 << 25));
      if ($urandom_range(0, 1))
        enc_step = -enc_step;
      enc_radius = 24'($urandom_range(0, 10 * 256));
    end
    enc_mode_left--;
    encoder_words++;
    enc_valid = $urandom_range(0, 99) < 85;
    if (enc_mode == 0) begin
      // Random positions, mostly near the turntable centre, so that
      // combining fails and every spot sends an operation each frame
      enc_angle = $urandom;
      if ($urandom_range(0, 99) < 95)
        enc_radius = 24'($urandom_range(0, 10 * 256));
      else
        enc_radius = 24'($urandom);
    end else begin
      // A smooth scan, so that spots stay in a cell for a few frames
      enc_angle = enc_angle + enc_step;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // One step at each falling edge: check the ports of the rising edge just
  // passed, then drive the inputs of the next one and note what it will take
  task automatic step();
    bit eco_beat;
    bit release_beat;
    compare_timed_ports();
    edge_half = next_half;
    edge_quarter = next_quarter;
    if (edge_quarter)
      quarter_edges++;
    watch_tags();
    compare_windows();
    compare_reads();
    drive_closes();
    drive_write_channel();
    drive_read_channel();
    drive_samples();
    drive_encoder();
    e_swath_ready = ready_at(offered[ECO]);
    r_swath_ready = ready_at(offered[RELEASE]);
    if (e_swath_valid === 1'b1)
      offered[ECO]++;
    if (r_swath_valid === 1'b1)
      offered[RELEASE]++;
    trim_pattern();

    // The coming edge
    next_half = r_half_phase === 1'b1;
    next_quarter = r_quarter_phase === 1'b1;
    if (next_quarter)
      quarter_edge_seen(cycle + 1);
    hs_aw = next_half && axi_awvalid && r_axi_awready === 1'b1;
    hs_w = next_half && axi_wvalid && r_axi_wready === 1'b1;
    hs_b = next_half && axi_bready && r_axi_bvalid === 1'b1;
    hs_ar = next_half && axi_arvalid && r_axi_arready === 1'b1;
    hs_r[ECO] = next_half && axi_rready && e_axi_rvalid === 1'b1;
    hs_r[RELEASE] = next_half && axi_rready && r_axi_rvalid === 1'b1;
    if (hs_r[ECO])
      answers[ECO].push_back('{address: r_address, data: e_axi_rdata, closes: r_closes});
    if (hs_r[RELEASE])
      answers[RELEASE].push_back('{address: r_address, data: r_axi_rdata, closes: r_closes});
    eco_beat = e_swath_ready && e_swath_valid === 1'b1;
    release_beat = r_swath_ready && r_swath_valid === 1'b1;
    if (eco_beat)
      take_beat(ECO, e_swath_data, e_swath_last, e_swath_window_end, cycle + 1);
    if (release_beat)
      take_beat(RELEASE, r_swath_data, r_swath_last, r_swath_window_end, cycle + 1);
  endtask

  function automatic longint read_value(int side, logic [11:0] address);
    if (!last_read[side].exists(address))
      return -1;
    return longint'(last_read[side][address]);
  endfunction

  function automatic void report();
    int passed;
    longint drops [2];
    longint held [2];
    longint outside [2];
    string mode;
    mode = held_mode ? "held closes" : "closes at an idle readout";
    $display("SPOTS %0d, seed %0d, %0d core cycles, %s", SPOTS, seed, cycle, mode);
    $display("frames: %0d complete, %0d aborted by slot 0, %0d cut short, %0d stray beats; encoder words %0d",
             frames_sent, frames_aborted, frames_cut, stray_beats, encoder_words);
    $display("writes: %0d in all, %0d to spot registers, %0d CONFIG, %0d origin, %0d COMMAND without CLOSE",
             writes_done, writes_to_spots, writes_config, writes_origin, writes_no_close);
    $display("closes: %0d issued, %0d at an idle readout, %0d held", closes_issued, fresh_closes, held_closes);
    $display("windows: eco %0d, release %0d, %0d compared (%0d beats), %0d with cells, %0d nonzero cells",
             windows_out[ECO], windows_out[RELEASE], windows_compared, beats_compared, windows_with_cells, nonzero_cells);
    $display("timing: the last beat left at another cycle in %0d windows, by up to %0d core cycles",
             windows_shifted, largest_shift);
    $display("switches: %0d checked against the window tag of both designs", switches_checked);
    $display("reads: %0d compared, %0d registers read, %0d registers differed in some read",
             reads_compared, reads_of_register.num(), reads_differing.num());
    foreach (reads_differing[address])
      $display("  reads of 0x%03h: %0d of %0d differ", address, reads_differing[address], reads_of_register[address]);
    for (int side = 0; side < 2; side++) begin
      drops[side] = read_value(side, ADDR_QUEUE_DROPS);
      held[side] = read_value(side, ADDR_CLOSES_HELD);
      outside[side] = read_value(side, ADDR_OUTSIDE_SAMPLES);
    end
    $display("final registers: QUEUE_DROPS eco %0d release %0d, CLOSES_HELD eco %0d release %0d, OUTSIDE_SAMPLES eco %0d release %0d",
             drops[ECO], drops[RELEASE], held[ECO], held[RELEASE], outside[ECO], outside[RELEASE]);

    // The comparison holds only without queue drops, and in the main mode
    // only if no close was held
    if (drops[ECO] != 0 || drops[RELEASE] != 0)
      stimulus_error("operations were dropped at a full queue, or QUEUE_DROPS was not read at the end");
    if (!held_mode && (held[ECO] != 0 || held[RELEASE] != 0))
      stimulus_error("a close was held, or CLOSES_HELD was not read at the end");
    if (windows_out[ECO] != closes_issued || windows_out[RELEASE] != closes_issued)
      timeout($sformatf("%0d closes, but eco sent %0d windows and release %0d", closes_issued, windows_out[ECO],
                        windows_out[RELEASE]));
    if (answers[ECO].size() != answers[RELEASE].size())
      mismatch($sformatf("eco answered %0d reads that release did not, or the other way", answers[ECO].size()
                         + answers[RELEASE].size()));
    if (windows_compared < min_windows)
      stimulus_error($sformatf("%0d windows compared, at least %0d needed", windows_compared, min_windows));
    if (reads_compared < min_reads)
      stimulus_error($sformatf("%0d reads compared, at least %0d needed", reads_compared, min_reads));
    if (windows_with_cells * 2 < windows_compared || nonzero_cells == 0)
      stimulus_error("most windows are empty: the stimulus proves little");

    if (held_mode) begin
      report_switches();
      $display("held: %0d held closes, %0d switches moved (by %0d quarter edges in all, up to %0d), %0d windows with a moved boundary, %0d windows next to a held close equal, %0d cells differed in all",
               held_closes, held_moved, held_moved_edges, held_largest_move, held_moved_windows, held_equal_windows,
               held_cells_differing);
      $display("held: OUTSIDE_SAMPLES differed by up to %0d in a read, each read within %0d spots times the quarter edges moved until then",
               outside_largest_difference, SPOTS);
      if (outside[ECO] < 0 || outside[RELEASE] < 0)
        stimulus_error("OUTSIDE_SAMPLES not read at the end");
      // Every held close is issued well inside a readout, so both hold it
      if (held[ECO] != held_closes || held[RELEASE] != held_closes)
        stimulus_error($sformatf("CLOSES_HELD is not the %0d held closes in both designs", held_closes));
      if (held_moved == 0)
        stimulus_error("no held close moved its switch: the run does not show the shift");
    end

    passed = mismatches == 0 && stimulus_errors == 0 && timeouts == 0;
    if (passed && held_mode)
      $display("ECO DIFF HELD PASS %0d held closes %0d moved", held_closes, held_moved);
    else if (passed)
      $display("ECO DIFF PASS %0d windows %0d reads", windows_compared, reads_compared);
    else begin
      $display("ECO DIFF FAIL %0d mismatches, %0d timeouts, %0d stimulus errors", mismatches, timeouts, stimulus_errors);
      $error("the comparison failed");
    end
  endfunction

  // Plusargs: +seed=N, +cycles=N, +held, +min_windows=N, +min_reads=N
  initial begin
    longint limit;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 60000;
    if (!$value$plusargs("min_windows=%d", min_windows))
      min_windows = 8;
    if (!$value$plusargs("min_reads=%d", min_reads))
      min_reads = 200;
    held_mode = $test$plusargs("held");
    void'($urandom(seed));
    ready_state ^= 32'(seed) * 32'h9E3779B9;
    if (ready_state == 0)
      ready_state = 1;
    close_wait = $urandom_range(200, 1500);

    // Power-up: every reset held, then released together
    repeat (POWER_UP_CYCLES) begin
      @(negedge core_clk);
      cycle++;
    end
    core_rst_n = 1'b1;
    half_rst_n = 1'b1;
    quarter_rst_n = 1'b1;
    queue_setup();
    for (; cycle <= run_cycles; cycle++) begin
      @(negedge core_clk);
      step();
    end

    // Let the last windows leave, then read every register of the block
    finishing = 1'b1;
    for (logic [11:0] address = 0; address < 12'h040; address += 4)
      final_reads.push_back(address);
    limit = cycle + 40000;
    while (cycle < limit && (final_reads.size() > 0 || r_active || w_active || close_queue.size() > 0
                             || answers[ECO].size() != answers[RELEASE].size()
                             || windows_out[ECO] != closes_issued || windows_out[RELEASE] != closes_issued)) begin
      @(negedge core_clk);
      step();
      cycle++;
    end
    repeat (8) begin
      @(negedge core_clk);
      step();
      cycle++;
    end
    if (cycle >= limit)
      timeout("the last windows or reads did not finish");
    report();
    $finish;
  end

endmodule
