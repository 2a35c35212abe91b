`timescale 1ns / 1ps

`ifndef NZARA_SPOTS
`define NZARA_SPOTS 10
`endif

// Self-checking testbench of nzara_dil. The reference model follows the
// ports: it takes every beat, encoder word and register write where the
// interface document says the block takes it, computes the expected map of
// each window and compares every beat read out.
module nzara_dil_tb;
  import nzara_tb_pkg::*;

  localparam int SPOTS = `NZARA_SPOTS;
  localparam int SLOTS = (SPOTS + 3) / 4;
  localparam int CLEAR_CYCLES = 512;
  localparam int CERTAIN_QUARTERS = 16;

  // Ports
  logic core_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 1;
  logic half_rst_n = 1;
  logic quarter_rst_n = 1;
  logic [63:0] smp_data = '0;
  logic smp_slot0 = 0;
  logic smp_valid = 0;
  logic [31:0] enc_angle = '0;
  logic [23:0] enc_radius = '0;
  logic enc_valid = 0;
  wire quarter_phase;
  wire half_phase;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 0;
  wire axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 0;
  wire [127:0] swath_data;
  wire swath_valid;
  logic swath_ready = 0;
  wire swath_last;
  wire swath_window_end;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  nzara_dil dut (.*);

  // Run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.0;
  longint timeout_cycles = 60000;
  bit trace_ops = 0;
  int trace_spot = -1;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = 60000;
    trace_ops = $test$plusargs("trace_ops");
    if (!$value$plusargs("trace_spot=%d", trace_spot))
      trace_spot = -1;
  end

  // Clocks
  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  // Failure reporting
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH cycle %0d: %s", cycle, text);
    if (errors == 2000) begin
      $display("MISMATCH cycle %0d: too many mismatches, run stopped", cycle);
      finish_run();
    end
  endfunction

  // Model state: resets, as seen at core edges
  int core_low = 0;
  int core_high = 0;
  bit core_in_reset = 1;
  int half_low = 0;
  int half_high = 0;
  bit half_in_reset = 1;
  int quarter_low = 0;
  int quarter_high = 0;
  bit quarter_in_reset = 1;
  bit core_judged = 0;
  bit half_judged = 0;
  longint core_release_edge = 0;
  longint core_fall_edge = 0;
  longint half_enter_edge = -10;
  bit core_entered = 0;
  bit half_entered = 0;
  bit quarter_entered = 0;

  // Releases not yet followed by reads of ID and REVISION
  localparam int IDENTITY_WAIT_LIMIT = 64;
  longint identity_due_edge = -1;
  string identity_due_resets = "";
  int identity_checks = 0;
  longint identity_wait_longest = 0;

  // Edge information for the drivers, valid from the negedge after an edge
  bit edge_half = 0;
  bit edge_quarter = 0;
  bit hs_aw = 0;
  bit hs_w = 0;
  bit hs_b = 0;
  bit hs_ar = 0;
  bit hs_r = 0;
  bit [31:0] hs_rdata = '0;
  longint hs_ar_edge = 0;
  longint hs_aw_edge = 0;
  longint quarter_count = 0;

  // Frame assembly and delay lines
  bit assembling = 0;
  int assembly_slot = 0;
  int assembly [16];
  longint waiting_edge [$];
  int waiting_number [$];
  int frames_completed = 0;
  int history [16][256];

  // Encoder word in use
  bit [31:0] word_angle = '0;
  longint word_radius = 0;
  int word_cos = 16384;
  int word_sin = 0;

  // Configuration: index 0 is in use now, index 1 before the last change
  int cfg_delay [2][16];
  int cfg_dark [2][16];
  int cfg_gain [2][16];
  int cfg_u [2][16];
  int cfg_v [2][16];
  int cfg_shift [2];
  int next_origin_x = 0;
  int next_origin_y = 0;

  // Frames handed over in the last 24 core cycles, which a configuration
  // change may still reach
  localparam int SETTLE_CYCLES = 24;

  typedef struct {
    longint handed_cycle;
    int number;
    longint radius;
    int cosine;
    int sine;
    int origin_x;
    int origin_y;
    longint baseline [16];
  } frame_record;

  frame_record recent_frames [$];

  // Lanes
  longint baseline [16];
  bit pend_valid [16];
  bit pend_tag [16];
  int pend_x [16];
  int pend_y [16];
  int pend_peak [16];
  int pend_sum [16];
  int pend_samples [16];

  // Bank queues as the specification describes them: the operation of lane
  // 4p + j reaches the queue of its bank in core cycle p of the quarter
  // cycle, as stream j, and each engine takes one operation a cycle. Whether
  // an entry that leaves at an edge makes room for one arriving at that edge
  // is not stated, so we follow both readings and accept the drops of either.
  localparam int QUEUE_DEPTH = 16;
  int queue_bank [16];
  int queue_level [2][8];
  longint queue_drops_model [2];
  longint bank_operations [8] = '{default: 0};

  // Operations not yet certain to reach a bank
  window_map fifo_window [$];
  int fifo_cell [$];
  int fifo_peak [$];
  int fifo_sum [$];
  longint fifo_quarter [$];

  // Windows
  bit open_tag = 0;
  int origin_x = 0;
  int origin_y = 0;
  window_map open_window [2];
  window_map readout_queue [$];
  int window_number = 0;
  bit busy = 0;
  bit switch_due = 0;
  longint switch_earliest = 0;
  int switch_origin_x = 0;
  int switch_origin_y = 0;
  bit close_pending = 0;
  int pending_origin_x = 0;
  int pending_origin_y = 0;
  longint clear_end = 0;
  longint last_switch_edge = 0;
  longint last_close_edge = 0;
  longint readout_end_edge = 0;
  int switches = 0;
  int readout_beats = 0;
  longint readout_start_edge = 0;
  longint longest_switch_to_end = 0;
  int windows_compared = 0;
  bit drop_tolerant = 0;
  int missing_cells = 0;
  int missing_ops_max = 0;
  int cells_differ = 0;
  int cells_missing = 0;

  // Model counters
  longint m_clear_drops = 0;
  longint m_outside = 0;
  longint m_closes_held = 0;
  longint m_windows_done = 0;
  longint m_frames = 0;
  longint m_frame_errors = 0;

  // Throughput measurement
  bit stat_on = 0;
  longint stat_inside = 0;
  longint stat_outside = 0;
  longint stat_quarters = 0;

  // AXI slave as the model sees it
  bit slave_aw = 0;
  bit slave_w = 0;
  bit [11:0] slave_awaddr = '0;
  bit [31:0] slave_wdata = '0;
  bit [3:0] slave_wstrb = '0;
  bit slave_wait_b = 0;
  bit slave_wait_r = 0;
  bit read_known = 0;
  bit [31:0] read_expected = '0;
  logic [38:0] axi_out_last = '0;
  bit axi_out_last_valid = 0;
  bit last_edge_half = 0;
  bit last_edge_half_enter = 0;

  // Phase pattern
  int phase_position = -1;

  // Swath port
  bit swath_held = 0;
  logic [130:0] swath_held_beat = '0;

  // Configuration at reset
  function automatic void config_reset(int index);
    for (int s = 0; s < 16; s++) begin
      cfg_delay[index][s] = 0;
      cfg_dark[index][s] = 0;
      cfg_gain[index][s] = 'h1000;
      cfg_u[index][s] = 0;
      cfg_v[index][s] = 0;
    end
    cfg_shift[index] = 4;
  endfunction

  function automatic void config_keep_old();
    for (int s = 0; s < 16; s++) begin
      cfg_delay[1][s] = cfg_delay[0][s];
      cfg_dark[1][s] = cfg_dark[0][s];
      cfg_gain[1][s] = cfg_gain[0][s];
      cfg_u[1][s] = cfg_u[0][s];
      cfg_v[1][s] = cfg_v[0][s];
    end
    cfg_shift[1] = cfg_shift[0];
  endfunction

  function automatic int sign16(int value);
    return int'(signed'(16'(value)));
  endfunction

  initial begin
    config_reset(0);
    config_reset(1);
    for (int s = 0; s < 16; s++) begin
      assembly[s] = 0;
      baseline[s] = 0;
      pend_valid[s] = 0;
      pend_tag[s] = 0;
      pend_x[s] = 0;
      pend_y[s] = 0;
      pend_peak[s] = 0;
      pend_sum[s] = 0;
      pend_samples[s] = 0;
      for (int n = 0; n < 256; n++)
        history[s][n] = 0;
    end
    open_window[0] = new(0, 0, 0, 0);
    open_window[1] = new(1, 1, 0, 0);
    window_number = 2;
    queue_reset();
  end

  // Register file model
  function automatic bit [31:0] register_value(bit [11:0] address, output bit known);
    int spot;
    known = 1;
    if (address >= ADDR_SPOT_BASE && address < ADDR_SPOT_BASE + 16 * SPOT_STRIDE) begin
      spot = (address - ADDR_SPOT_BASE) / SPOT_STRIDE;
      if (spot >= SPOTS)
        return 0;
      case ((address - ADDR_SPOT_BASE) % SPOT_STRIDE)
        'h00: return 32'(cfg_delay[0][spot]);
        'h04: return 32'(cfg_dark[0][spot]);
        'h08: return 32'(cfg_gain[0][spot]);
        'h0C: return {16'd0, 16'(cfg_u[0][spot])};
        'h10: return {16'd0, 16'(cfg_v[0][spot])};
        default: return 0;
      endcase
    end
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_REVISION: return REVISION_VALUE;
      ADDR_CONFIG: return 32'(cfg_shift[0]);
      ADDR_COMMAND: return 0;
      ADDR_NEXT_ORIGIN_X: return {16'd0, 16'(next_origin_x)};
      ADDR_NEXT_ORIGIN_Y: return {16'd0, 16'(next_origin_y)};
      ADDR_STATUS, ADDR_QUEUE_DROPS, ADDR_CLEAR_DROPS, ADDR_OUTSIDE_SAMPLES, ADDR_CLOSES_HELD,
      ADDR_WINDOWS_DONE, ADDR_FRAMES, ADDR_FRAME_ERRORS: begin
        known = 0;
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  function automatic int apply_strobe(int old_value, bit [31:0] data, bit [3:0] strobe, int width);
    bit [31:0] word;
    bit [31:0] mask;
    word = 32'(old_value);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        word[8*b +: 8] = data[8*b +: 8];
    mask = (width >= 32) ? 32'hFFFFFFFF : ((32'd1 << width) - 1);
    return int'(word & mask);
  endfunction

  function automatic void register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    int spot;
    int value;
    bit changed;
    changed = 0;
    if (address >= ADDR_SPOT_BASE && address < ADDR_SPOT_BASE + 16 * SPOT_STRIDE) begin
      spot = (address - ADDR_SPOT_BASE) / SPOT_STRIDE;
      if (spot >= SPOTS)
        return;
      config_keep_old();
      case ((address - ADDR_SPOT_BASE) % SPOT_STRIDE)
        'h00: begin
          value = apply_strobe(cfg_delay[0][spot], data, strobe, 8);
          changed = value != cfg_delay[0][spot];
          cfg_delay[0][spot] = value;
        end
        'h04: begin
          value = apply_strobe(cfg_dark[0][spot], data, strobe, 16);
          changed = value != cfg_dark[0][spot];
          cfg_dark[0][spot] = value;
        end
        'h08: begin
          value = apply_strobe(cfg_gain[0][spot], data, strobe, 16);
          changed = value != cfg_gain[0][spot];
          cfg_gain[0][spot] = value;
        end
        'h0C: begin
          value = sign16(apply_strobe(16'(cfg_u[0][spot]), data, strobe, 16));
          changed = value != cfg_u[0][spot];
          cfg_u[0][spot] = value;
        end
        'h10: begin
          value = sign16(apply_strobe(16'(cfg_v[0][spot]), data, strobe, 16));
          changed = value != cfg_v[0][spot];
          cfg_v[0][spot] = value;
        end
        default: ;
      endcase
      if (changed)
        config_changed(cycle);
      return;
    end
    case (address)
      ADDR_CONFIG: begin
        config_keep_old();
        value = apply_strobe(cfg_shift[0], data, strobe, 4);
        changed = value != cfg_shift[0];
        cfg_shift[0] = value;
        if (changed)
          config_changed(cycle);
      end
      ADDR_NEXT_ORIGIN_X: next_origin_x = sign16(apply_strobe(16'(next_origin_x), data, strobe, 16));
      ADDR_NEXT_ORIGIN_Y: next_origin_y = sign16(apply_strobe(16'(next_origin_y), data, strobe, 16));
      ADDR_COMMAND:
        if (strobe[0] && data[0])
          close_command();
      default: ;
    endcase
  endfunction

  // Window control
  function automatic void close_command();
    last_close_edge = cycle;
    if (busy || close_pending) begin
      m_closes_held++;
      close_pending = 1;
      pending_origin_x = next_origin_x;
      pending_origin_y = next_origin_y;
    end else if (switch_due) begin
      fail("bench: close issued while a switch is still due");
    end else begin
      switch_due = 1;
      switch_earliest = cycle + 3;
      switch_origin_x = next_origin_x;
      switch_origin_y = next_origin_y;
    end
  endfunction

  function automatic void send_pending(int spot);
    int cell_index;
    window_map target;
    if (!pend_valid[spot])
      return;
    cell_index = pend_y[spot] * WINDOW_WIDTH + pend_x[spot];
    target = open_window[pend_tag[spot]];
    if (queue_bank[spot] >= 0)
      fail($sformatf("bench: spot %0d sends two operations in one quarter cycle", spot));
    queue_bank[spot] = bank_of(pend_x[spot], pend_y[spot]);
    bank_operations[queue_bank[spot]]++;
    if (trace_ops)
      $display("op cycle %0d window %0d spot %0d cell (%0d, %0d) peak %0d sum %0d samples %0d", cycle, target.number,
               spot, pend_x[spot], pend_y[spot], pend_peak[spot], pend_sum[spot], pend_samples[spot]);
    target.add_hi(cell_index, pend_peak[spot], pend_sum[spot], pend_samples[spot]);
    fifo_window.push_back(target);
    fifo_cell.push_back(cell_index);
    fifo_peak.push_back(pend_peak[spot]);
    fifo_sum.push_back(pend_sum[spot]);
    fifo_quarter.push_back(quarter_count);
    pend_valid[spot] = 0;
  endfunction

  // The four core cycles of a quarter cycle at the bank queues, with the
  // operations sent at its quarter edge
  function automatic void queue_quarter();
    int arrivals;
    int leaving;
    int room;
    for (int p = 0; p < 4; p++)
      for (int reading = 0; reading < 2; reading++)
        for (int bank = 0; bank < 8; bank++) begin
          arrivals = 0;
          for (int j = 0; j < 4; j++)
            if (queue_bank[4 * p + j] == bank)
              arrivals++;
          leaving = (queue_level[reading][bank] > 0) ? 1 : 0;
          room = QUEUE_DEPTH - queue_level[reading][bank] + (reading == 1 ? leaving : 0);
          if (arrivals > room) begin
            queue_drops_model[reading] += arrivals - room;
            arrivals = room;
          end
          queue_level[reading][bank] += arrivals - leaving;
        end
    for (int s = 0; s < 16; s++)
      queue_bank[s] = -1;
  endfunction

  function automatic void queue_reset();
    for (int reading = 0; reading < 2; reading++) begin
      queue_drops_model[reading] = 0;
      for (int bank = 0; bank < 8; bank++)
        queue_level[reading][bank] = 0;
    end
    for (int s = 0; s < 16; s++)
      queue_bank[s] = -1;
  endfunction

  function automatic void commit_certain(longint older_than, window_map only);
    int keep;
    keep = 0;
    if (only == null) begin
      while (fifo_window.size() > 0 && fifo_quarter[0] <= older_than) begin
        fifo_window[0].add_lo(fifo_cell[0], fifo_peak[0], fifo_sum[0]);
        void'(fifo_window.pop_front());
        void'(fifo_cell.pop_front());
        void'(fifo_peak.pop_front());
        void'(fifo_sum.pop_front());
        void'(fifo_quarter.pop_front());
      end
      return;
    end
    while (fifo_window.size() > keep) begin
      if (fifo_window[keep] == only) begin
        fifo_window[keep].add_lo(fifo_cell[keep], fifo_peak[keep], fifo_sum[keep]);
        fifo_window.delete(keep);
        fifo_cell.delete(keep);
        fifo_peak.delete(keep);
        fifo_sum.delete(keep);
        fifo_quarter.delete(keep);
      end else begin
        keep++;
      end
    end
  endfunction

  function automatic void do_switch();
    window_map closed;
    for (int s = 0; s < SPOTS; s++)
      if (pend_valid[s] && pend_tag[s] == open_tag)
        send_pending(s);
    closed = open_window[open_tag];
    readout_queue.push_back(closed);
    open_tag = ~open_tag;
    origin_x = switch_origin_x;
    origin_y = switch_origin_y;
    open_window[open_tag] = new(window_number, open_tag, origin_x, origin_y);
    open_window[open_tag].lossy = drop_tolerant;
    window_number++;
    busy = 1;
    switch_due = 0;
    last_switch_edge = cycle;
    switches++;
  endfunction

  // One spot of a frame under one configuration
  function automatic void spot_result(int index, int spot, frame_record frame, output bit valid, output int value,
                                      output longint new_baseline, output int cell_x, output int cell_y);
    int delay;
    int sample;
    delay = cfg_delay[index][spot];
    valid = frame.number >= delay;
    sample = history[spot][(frame.number - delay) & 255];
    new_baseline = frame.baseline[spot];
    value = intensity(sample, cfg_dark[index][spot], cfg_gain[index][spot], cfg_shift[index], new_baseline);
    place(frame.radius, frame.cosine, frame.sine, cfg_u[index][spot], cfg_v[index][spot], frame.origin_x,
          frame.origin_y, cell_x, cell_y);
  endfunction

  // Frames handed over less than 24 core cycles before a change may use the
  // old or the new value of each field. We keep the stimulus out of that
  // window and stop the run where a frame would depend on the choice.
  function automatic void config_changed(longint change_edge);
    bit valid;
    int value;
    longint new_baseline;
    int cell_x;
    int cell_y;
    bit valid_old;
    int value_old;
    longint baseline_old;
    int cell_x_old;
    int cell_y_old;
    foreach (recent_frames[i]) begin
      if (change_edge - recent_frames[i].handed_cycle >= SETTLE_CYCLES
          || recent_frames[i].handed_cycle >= change_edge)
        continue;
      for (int s = 0; s < SPOTS; s++) begin
        spot_result(0, s, recent_frames[i], valid, value, new_baseline, cell_x, cell_y);
        spot_result(1, s, recent_frames[i], valid_old, value_old, baseline_old, cell_x_old, cell_y_old);
        if (valid != valid_old || (valid && (value != value_old || new_baseline != baseline_old
            || inside_window(cell_x, cell_y) != inside_window(cell_x_old, cell_y_old)
            || (value != 0 && (cell_x != cell_x_old || cell_y != cell_y_old)))))
          fail($sformatf("bench: frame %0d spot %0d handed over %0d core cycles before a configuration change",
                         recent_frames[i].number, s, change_edge - recent_frames[i].handed_cycle));
      end
    end
  endfunction

  function automatic void hand_over(int number, bit clearing, bit lost);
    bit valid;
    int value;
    longint new_baseline;
    int cell_x;
    int cell_y;
    bit in_window;
    frame_record frame;
    m_frames++;
    if (clearing)
      for (int s = 0; s < SPOTS; s++)
        pend_valid[s] = 0;

    frame.handed_cycle = cycle;
    frame.number = number;
    frame.radius = word_radius;
    frame.cosine = word_cos;
    frame.sine = word_sin;
    frame.origin_x = origin_x;
    frame.origin_y = origin_y;
    frame.baseline = baseline;
    while (recent_frames.size() > 0 && cycle - recent_frames[0].handed_cycle >= SETTLE_CYCLES)
      void'(recent_frames.pop_front());
    recent_frames.push_back(frame);

    for (int s = 0; s < SPOTS; s++) begin
      spot_result(0, s, frame, valid, value, new_baseline, cell_x, cell_y);
      if (s == trace_spot)
        $display("frame %0d cycle %0d spot %0d valid %0d sample %0d value %0d baseline %0d cell (%0d, %0d) tag %0d clear %0d lost %0d angle %h radius %0d",
                 number, cycle, s, valid, history[s][(number - cfg_delay[0][s]) & 255], value, new_baseline, cell_x,
                 cell_y, open_tag, clearing, lost, word_angle, word_radius);
      if (lost)
        continue;
      if (!valid) begin
        send_pending(s);
        continue;
      end
      baseline[s] = new_baseline;
      in_window = inside_window(cell_x, cell_y);
      if (clearing) begin
        m_clear_drops++;
        if (!in_window)
          fail("bench: a sample outside the window during the clear");
        continue;
      end
      if (stat_on) begin
        if (in_window)
          stat_inside++;
        else
          stat_outside++;
      end
      if (!in_window) begin
        m_outside++;
        send_pending(s);
        continue;
      end
      if (pend_valid[s] && pend_tag[s] == open_tag && pend_x[s] == cell_x && pend_y[s] == cell_y) begin
        if (value >> 8 > pend_peak[s])
          pend_peak[s] = value >> 8;
        pend_sum[s] = int'((longint'(pend_sum[s]) + value > SUM_MAX) ? SUM_MAX : longint'(pend_sum[s]) + value);
        pend_samples[s]++;
      end else begin
        send_pending(s);
        pend_valid[s] = 1;
        pend_tag[s] = open_tag;
        pend_x[s] = cell_x;
        pend_y[s] = cell_y;
        pend_peak[s] = value >> 8;
        pend_sum[s] = value;
        pend_samples[s] = 1;
      end
    end
  endfunction

  // Sample port
  function automatic void frame_complete();
    int number;
    number = frames_completed;
    frames_completed++;
    for (int s = 0; s < SPOTS; s++)
      history[s][number & 255] = assembly[s];
    waiting_edge.push_back(cycle);
    waiting_number.push_back(number);
  endfunction

  // Of the frames due at a quarter edge the newest is handed over and the
  // older ones are overtaken
  function automatic bit frame_due(output int number);
    bit found;
    found = 0;
    while (waiting_edge.size() > 0 && cycle - waiting_edge[0] >= 3) begin
      if (found)
        m_frame_errors++;
      found = 1;
      number = waiting_number.pop_front();
      void'(waiting_edge.pop_front());
    end
    return found;
  endfunction

  function automatic void take_beat(bit slot0, bit [63:0] data);
    if (slot0) begin
      if (assembling)
        m_frame_errors++;
      assembling = 1;
      assembly_slot = 0;
    end else if (!assembling) begin
      m_frame_errors++;
      return;
    end
    for (int k = 0; k < 4; k++)
      if (4 * assembly_slot + k < SPOTS)
        assembly[4 * assembly_slot + k] = int'(data[16*k +: 16]);
    assembly_slot++;
    if (assembly_slot == SLOTS) begin
      assembling = 0;
      frame_complete();
    end
  endfunction

  // Readout
  function automatic void compare_beat(logic [127:0] data, logic last, logic window_end);
    window_map expected;
    int line;
    int beat;
    int cell_index;
    bit [31:0] seen;
    bit [31:0] high;
    bit [31:0] low;
    if (readout_queue.size() == 0) begin
      fail($sformatf("a swath beat with no closed window (data %h)", data));
      return;
    end
    expected = readout_queue[0];
    if (readout_beats == 0) begin
      commit_certain(-1, expected);
      readout_start_edge = cycle;
      if (cycle < clear_end)
        fail("readout started while the clear runs");
    end
    line = readout_beats / 16;
    beat = readout_beats % 16;
    if (last !== (beat == 15) || window_end !== (line == 31 && beat == 15))
      fail($sformatf("window %0d line %0d beat %0d: swath_last %b swath_window_end %b", expected.number,
                     line, beat, last, window_end));
    for (int j = 0; j < 4; j++) begin
      cell_index = line * WINDOW_WIDTH + 4 * beat + j;
      seen = data[32*j +: 32];
      high = expected.hi[cell_index];
      low = expected.lo[cell_index];
      if ($isunknown(data[32*j +: 32])) begin
        fail($sformatf("window %0d cell (%0d, %0d) is unknown", expected.number, 4 * beat + j, line));
      end else if (expected.bounded) begin
        if (seen[31:24] > high[31:24] || seen[23:0] > high[23:0] || seen[31:24] < low[31:24]
            || seen[23:0] < low[23:0])
          fail($sformatf("window %0d cell (%0d, %0d): %h outside %h to %h", expected.number, 4 * beat + j,
                         line, seen, low, high));
      end else if (expected.lossy) begin
        if (seen != high) begin
          missing_cells++;
          missing_ops_max += expected.ops[cell_index];
          if (seen[31:24] > high[31:24] || seen[23:0] > high[23:0] || (expected.ops[cell_index] == 1 && seen != 0))
            fail($sformatf("window %0d cell (%0d, %0d): %h is no subset of %0d operations giving %h",
                           expected.number, 4 * beat + j, line, seen, expected.ops[cell_index], high));
        end
      end else if (seen != high) begin
        cells_differ++;
        if (seen == 0)
          cells_missing++;
        fail($sformatf("window %0d (tag %0d, origin %0d %0d) cell (%0d, %0d): got %h expected %h (%0d ops)",
                       expected.number, expected.tag, expected.origin_x, expected.origin_y, 4 * beat + j,
                       line, seen, high, expected.ops[cell_index]));
      end
    end
    readout_beats++;
    if (readout_beats == 512) begin
      if (cells_differ != 0)
        $display("MISMATCH cycle %0d: window %0d: %0d of %0d cells differ, %0d of them read zero", cycle,
                 expected.number, cells_differ, CELLS, cells_missing);
      cells_differ = 0;
      cells_missing = 0;
      void'(readout_queue.pop_front());
      readout_beats = 0;
      windows_compared++;
      m_windows_done++;
      busy = 0;
      readout_end_edge = cycle;
      if (cycle - last_switch_edge > longest_switch_to_end)
        longest_switch_to_end = cycle - last_switch_edge;
      if (close_pending) begin
        close_pending = 0;
        switch_due = 1;
        switch_earliest = cycle + 3;
        switch_origin_x = pending_origin_x;
        switch_origin_y = pending_origin_y;
      end
    end
  endfunction

  // Resets of the model's domains
  function automatic void core_reset_model();
    assembling = 0;
    waiting_edge.delete();
    waiting_number.delete();
    frames_completed = 0;
    m_clear_drops = 0;
    m_closes_held = 0;
    m_windows_done = 0;
    m_frames = 0;
    m_frame_errors = 0;
    open_tag = 0;
    origin_x = 0;
    origin_y = 0;
    busy = 0;
    switch_due = 0;
    close_pending = 0;
    readout_queue.delete();
    readout_beats = 0;
    for (int s = 0; s < 16; s++)
      pend_valid[s] = 0;
    recent_frames.delete();
    fifo_window.delete();
    fifo_cell.delete();
    fifo_peak.delete();
    fifo_sum.delete();
    fifo_quarter.delete();
    queue_reset();
    open_window[0] = new(window_number, 0, 0, 0);
    open_window[1] = new(window_number + 1, 1, 0, 0);
    open_window[0].lossy = drop_tolerant;
    open_window[1].lossy = drop_tolerant;
    window_number += 2;
    swath_held = 0;
  endfunction

  function automatic void quarter_reset_model();
    for (int s = 0; s < 16; s++) begin
      baseline[s] = 0;
      pend_valid[s] = 0;
    end
    recent_frames.delete();
    foreach (fifo_window[i])
      fifo_window[i].bounded = 1;
    fifo_window.delete();
    fifo_cell.delete();
    fifo_peak.delete();
    fifo_sum.delete();
    fifo_quarter.delete();
    word_angle = 0;
    word_radius = 0;
    sine_cosine(0, word_cos, word_sin);
    m_outside = 0;
  endfunction

  function automatic void half_reset_model();
    config_keep_old();
    config_reset(0);
    config_changed(cycle + 1);
    next_origin_x = 0;
    next_origin_y = 0;
    slave_aw = 0;
    slave_w = 0;
    slave_wait_b = 0;
    slave_wait_r = 0;
  endfunction

  // Phase outputs: the pattern of a quarter cycle is quarter and half edge,
  // idle, half edge, idle; the dividers may stop only where a quarter edge
  // would come, and restart with both at the fourth edge after release
  function automatic void check_phases(logic half_seen, logic quarter_seen);
    int position;
    if (!core_judged)
      return;
    if ($isunknown({half_seen, quarter_seen})) begin
      fail("phase output unknown");
      return;
    end
    if (quarter_seen && !half_seen)
      fail("quarter_phase high without half_phase");
    if (phase_position < 0) begin
      if (half_seen || quarter_seen) begin
        if (!(half_seen && quarter_seen))
          fail("divided clocks restart with a half edge alone");
        if (core_low > 0 || core_high != 4)
          fail($sformatf("divided clocks restart at core edge %0d after release, not the fourth", core_high));
        phase_position = 0;
      end else if (core_high == 4) begin
        fail("no divided edge at the fourth core edge after release");
      end
      return;
    end
    position = phase_position + 1;
    case (position)
      1, 3: if (half_seen || quarter_seen)
        fail($sformatf("short divided cycle: phase high %0d core cycles after a quarter edge", position));
      2: if (!half_seen || quarter_seen)
        fail("half edge missing in the middle of a quarter cycle");
      default: ;
    endcase
    if (position == 4) begin
      if (half_seen && quarter_seen) begin
        position = 0;
      end else if (!half_seen && !quarter_seen) begin
        if (core_low < 4 || core_low > 7)
          fail($sformatf("dividers stop %0d core edges after core_rst_n fell", core_low));
        position = -1;
      end else begin
        fail("half edge without quarter edge at the end of a quarter cycle");
      end
    end
    if (position > 0 && quarter_seen)
      position = 0;
    else if (position > 0 && position != 2 && half_seen)
      position = 2;
    phase_position = position;
    if (phase_position >= 0 && core_low > 6)
      fail("dividers still run six core edges into a core reset");
  endfunction

  // AXI slave as seen at a half edge, before the edge acts
  function automatic void half_edge_axi();
    bit known;
    if (slave_wait_b !== axi_bvalid)
      fail($sformatf("axi_bvalid %b, a write response %s pending", axi_bvalid, slave_wait_b ? "is" : "is not"));
    if (slave_wait_r !== axi_rvalid)
      fail($sformatf("axi_rvalid %b, a read response %s pending", axi_rvalid, slave_wait_r ? "is" : "is not"));
    if ((slave_aw || slave_wait_b) && axi_awready)
      fail("axi_awready high before the write response is accepted");
    if ((slave_w || slave_wait_b) && axi_wready)
      fail("axi_wready high before the write response is accepted");
    if (slave_wait_r && axi_arready)
      fail("axi_arready high before the read response is accepted");
    hs_b = axi_bvalid && axi_bready;
    hs_r = axi_rvalid && axi_rready;
    hs_aw = axi_awvalid && axi_awready;
    hs_w = axi_wvalid && axi_wready;
    hs_ar = axi_arvalid && axi_arready;
    if (hs_b) begin
      slave_wait_b = 0;
      if (axi_bresp !== 2'b00)
        fail($sformatf("axi_bresp %b", axi_bresp));
    end
    if (hs_r) begin
      slave_wait_r = 0;
      hs_rdata = axi_rdata;
      if (axi_rresp !== 2'b00)
        fail($sformatf("axi_rresp %b", axi_rresp));
      if (read_known && axi_rdata !== read_expected)
        fail($sformatf("read returned %h, expected %h", axi_rdata, read_expected));
    end
    if (hs_ar) begin
      read_expected = register_value(axi_araddr, known);
      read_known = known;
      slave_wait_r = 1;
      hs_ar_edge = cycle;
    end
    if (hs_aw) begin
      slave_aw = 1;
      slave_awaddr = axi_awaddr;
      hs_aw_edge = cycle;
    end
    if (hs_w) begin
      slave_w = 1;
      slave_wdata = axi_wdata;
      slave_wstrb = axi_wstrb;
    end
    if (slave_aw && slave_w) begin
      slave_aw = 0;
      slave_w = 0;
      slave_wait_b = 1;
      register_write(slave_awaddr, slave_wdata, slave_wstrb);
    end
  endfunction

  // AXI outputs change only at announced half edges or when the half reset acts
  function automatic void check_axi_outputs();
    logic [38:0] now;
    now = {axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid};
    if (half_judged && axi_out_last_valid && now !== axi_out_last && !last_edge_half && !last_edge_half_enter)
      fail($sformatf("AXI outputs changed at a core edge that was no announced half edge (%h to %h)",
                     axi_out_last, now));
    if (half_judged && half_in_reset && now !== '0)
      fail($sformatf("AXI outputs %h during the half reset", now));
    axi_out_last = now;
    axi_out_last_valid = half_judged;
  endfunction

  function automatic void check_swath();
    logic [130:0] beat;
    beat = {swath_data, swath_last, swath_window_end, swath_valid};
    if (!core_judged)
      return;
    if (core_in_reset) begin
      if (swath_valid !== 1'b0)
        fail("swath_valid high during the core reset");
      swath_held = 0;
      return;
    end
    if ($isunknown(swath_valid))
      fail("swath_valid unknown");
    if (swath_held && beat !== swath_held_beat)
      fail("swath beat changed or withdrawn before it was accepted");
    swath_held = swath_valid && !swath_ready;
    swath_held_beat = beat;
  endfunction

  // Domains that leave reset at one edge share one pair of reads
  function automatic void note_release(string domain);
    if (identity_due_edge >= 0 && identity_due_edge != cycle)
      fail($sformatf("bench: no ID and REVISION read after the %s reset released at core edge %0d",
                     identity_due_resets, identity_due_edge));
    if (identity_due_edge == cycle)
      identity_due_resets = {identity_due_resets, "/", domain};
    else
      identity_due_resets = domain;
    identity_due_edge = cycle;
  endfunction

  // Everything the block takes at a core edge, in the order it acts
  function automatic void model_edge();
    bit half_edge;
    bit quarter_edge;
    bit core_run;
    bit half_run;
    bit quarter_run;
    bit core_enter;
    bit core_leave;
    bit half_enter;
    bit quarter_enter;
    bit [31:0] angle;
    longint radius;
    int number;

    cycle++;
    half_edge = (half_phase === 1'b1);
    quarter_edge = (quarter_phase === 1'b1);

    // Reset synchronizers as the model sees them
    if (core_rst_n) begin
      core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
    end
    if (half_rst_n) begin
      half_high++;
      half_low = 0;
    end else begin
      half_low++;
      half_high = 0;
    end
    if (quarter_rst_n) begin
      quarter_high++;
      quarter_low = 0;
    end else begin
      quarter_low++;
      quarter_high = 0;
    end
    core_run = !core_in_reset;
    half_run = !half_in_reset;
    quarter_run = !quarter_in_reset;
    core_enter = core_low == 2;
    core_leave = core_high == 2 && core_in_reset;
    half_enter = half_low == 2;
    quarter_enter = quarter_low == 2;

    check_phases(half_phase, quarter_phase);
    check_axi_outputs();
    check_swath();

    if (quarter_edge)
      quarter_count++;

    // Sample beats
    if (core_run && smp_valid)
      take_beat(smp_slot0, smp_data);

    // Register file, ahead of the frame that the same edge hands over
    hs_aw = 0;
    hs_w = 0;
    hs_b = 0;
    hs_ar = 0;
    hs_r = 0;
    if (half_edge && half_run && half_judged)
      half_edge_axi();

    // Quarter edge: switch, encoder word, frame hand-over
    if (quarter_edge) begin
      commit_certain(quarter_count - CERTAIN_QUARTERS, null);
      if (core_run && switch_due && cycle >= switch_earliest)
        do_switch();
      if (quarter_run && enc_valid) begin
        angle = enc_angle;
        radius = longint'(enc_radius);
        if (angle != word_angle)
          sine_cosine(angle, word_cos, word_sin);
        word_angle = angle;
        word_radius = radius;
      end
      if (stat_on)
        stat_quarters++;
      if (core_run && frame_due(number)) begin
        if (cycle >= core_release_edge + 440 && cycle < core_release_edge + 600)
          fail("bench: a frame handed over at the end of the clear");
        hand_over(number, cycle < clear_end, !quarter_run || quarter_enter);
      end
      queue_quarter();
    end

    // Swath port
    if (core_run && swath_valid === 1'b1 && swath_ready)
      compare_beat(swath_data, swath_last, swath_window_end);

    edge_half = half_edge;
    edge_quarter = quarter_edge;
    last_edge_half = half_edge;
    last_edge_half_enter = half_enter;

    // Domains entering and leaving reset act after the edge
    if (core_enter) begin
      core_in_reset = 1;
      core_entered = 1;
      core_fall_edge = cycle;
      core_reset_model();
    end
    if (core_leave) begin
      core_in_reset = 0;
      core_release_edge = cycle;
      clear_end = cycle + CLEAR_CYCLES;
      if (core_entered)
        note_release("core");
      core_entered = 0;
    end
    if (core_low >= 16)
      core_judged = 1;
    if (half_enter) begin
      half_in_reset = 1;
      half_entered = 1;
      half_enter_edge = cycle;
      half_reset_model();
    end
    if (half_high == 2) begin
      half_in_reset = 0;
      if (half_entered)
        note_release("half");
      half_entered = 0;
    end
    if (half_low >= 2)
      half_judged = 1;
    if (quarter_enter) begin
      quarter_in_reset = 1;
      quarter_entered = 1;
      quarter_reset_model();
    end
    if (quarter_high == 2) begin
      quarter_in_reset = 0;
      if (quarter_entered)
        note_release("quarter");
      quarter_entered = 0;
    end

    if (cycle > timeout_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  endfunction

  // The model follows the ports in functional mode only
  bit model_paused = 0;

  always @(posedge core_clk)
    if (!model_paused)
      model_edge();

  // Judging starts afresh with the next reset
  function automatic void model_resume();
    model_paused = 0;
    core_judged = 0;
    half_judged = 0;
    phase_position = -1;
    axi_out_last_valid = 0;
    swath_held = 0;
    edge_half = 0;
    edge_quarter = 0;
  endfunction

  // Drivers
  // Sample stream: one frame per frame_period core cycles, slots in its
  // first cycles, spots of the frame made by make_sample
  bit traffic_on = 0;
  bit traffic_running = 0;
  int frame_period = 4;
  int period_position = 0;
  int driver_slot = 0;
  int driver_frame = 0;
  int frame_samples [16];
  int sample_style = 0;
  int sample_level = 2000;
  bit garbage_beats = 0;
  longint garbage_until = 0;
  longint traffic_from = 0;
  bit manual_beats = 0;

  function automatic int make_sample(int spot, int frame);
    case (sample_style)
      0: begin
        if ($urandom_range(0, 99) < 3)
          return $urandom_range(3000, 60000);
        return 500 + spot * 20 + $urandom_range(0, 300);
      end
      1: return sample_level + spot * 37 + $urandom_range(0, 255);
      2: return 0;
      default: return $urandom_range(0, 65535);
    endcase
  endfunction

  always @(negedge core_clk) begin
    bit [63:0] data;
    if (manual_beats) begin
    end else if (garbage_beats && cycle < garbage_until) begin
      smp_valid = $urandom_range(0, 3) != 0;
      smp_slot0 = $urandom_range(0, 2) == 0;
      smp_data = {$urandom, $urandom};
    end else if (traffic_running || (traffic_on && period_position == 0 && cycle >= traffic_from)) begin
      traffic_running = 1;
      if (period_position == 0 && driver_slot == 0)
        for (int s = 0; s < 16; s++)
          frame_samples[s] = make_sample(s, driver_frame);
      if (driver_slot < SLOTS && period_position == driver_slot) begin
        for (int k = 0; k < 4; k++)
          data[16*k +: 16] = (4 * driver_slot + k < SPOTS) ? 16'(frame_samples[4 * driver_slot + k]) : 16'($urandom);
        smp_valid = 1;
        smp_slot0 = driver_slot == 0;
        smp_data = data;
        driver_slot++;
      end else begin
        smp_valid = 0;
        smp_slot0 = 0;
      end
      period_position++;
      if (period_position >= frame_period) begin
        period_position = 0;
        driver_slot = 0;
        driver_frame++;
        if (!traffic_on)
          traffic_running = 0;
      end
    end else begin
      smp_valid = 0;
      smp_slot0 = 0;
    end
  end

  // Encoder: a new word after every quarter edge, from the head trajectory
  bit encoder_on = 0;
  int trajectory_index = 0;
  real head_angle_deg = 0.0;
  real head_angle_rate = 0.0;
  real head_radius = 1000.0;
  real head_radius_rate = 0.0;
  real head_radius_swing = 0.0;
  int swing_quarters = 1;

  function automatic real trajectory_angle(int index);
    return head_angle_deg + head_angle_rate * index;
  endfunction

  function automatic real trajectory_radius(int index);
    return head_radius + head_radius_rate * index + (((index / swing_quarters) % 2) ? head_radius_swing : 0.0);
  endfunction

  // With encoder_pair set, two fixed words are sent in turn instead
  bit encoder_pair = 0;
  bit [31:0] pair_angle [2] = '{0, 0};
  bit [23:0] pair_radius [2] = '{0, 0};

  always @(negedge core_clk) begin
    real turns;
    longint word;
    if (edge_quarter && encoder_on) begin
      if (encoder_pair) begin
        enc_angle = pair_angle[trajectory_index % 2];
        enc_radius = pair_radius[trajectory_index % 2];
      end else begin
        turns = trajectory_angle(trajectory_index) / 360.0;
        turns = turns - $floor(turns);
        word = longint'(turns * 4294967296.0);
        enc_angle = 32'(word);
        enc_radius = 24'(longint'(trajectory_radius(trajectory_index) * 256.0));
      end
      enc_valid = 1;
      trajectory_index++;
    end
  end

  // Swath sink: 0 always ready, 1 random, 2 held low, 3 driven by the test
  int ready_mode = 0;
  int ready_percent = 80;

  always @(negedge core_clk) begin
    case (ready_mode)
      0: swath_ready = 1;
      1: swath_ready = $urandom_range(0, 99) < ready_percent;
      2: swath_ready = 0;
      default: ;
    endcase
  end

  // AXI master: changes its outputs only after an announced half edge
  task automatic half_slot();
    do
      @(negedge core_clk);
    while (!edge_half);
  endtask

  // With axi_stalls set, the master holds back each valid and ready for up
  // to three half cycles, so that address and data come in either order
  bit axi_stalls = 0;

  function automatic int stall_slots();
    return axi_stalls ? $urandom_range(0, 3) : 0;
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int address_wait;
    int data_wait;
    int response_wait;
    address_done = 0;
    data_done = 0;
    address_wait = stall_slots();
    data_wait = stall_slots();
    response_wait = stall_slots();
    half_slot();
    axi_awaddr = address;
    axi_awvalid = address_wait == 0;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = data_wait == 0;
    axi_bready = response_wait == 0;
    forever begin
      half_slot();
      if (hs_aw) begin
        axi_awvalid = 0;
        address_done = 1;
      end
      if (hs_w) begin
        axi_wvalid = 0;
        data_done = 1;
      end
      if (hs_b) begin
        axi_bready = 0;
        break;
      end
      if (!address_done && !axi_awvalid) begin
        address_wait--;
        if (address_wait <= 0)
          axi_awvalid = 1;
      end
      if (!data_done && !axi_wvalid) begin
        data_wait--;
        if (data_wait <= 0)
          axi_wvalid = 1;
      end
      if (axi_bvalid === 1'b1 && !axi_bready) begin
        response_wait--;
        if (response_wait <= 0)
          axi_bready = 1;
      end
    end
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    bit address_done;
    int address_wait;
    int response_wait;
    address_done = 0;
    address_wait = stall_slots();
    response_wait = stall_slots();
    half_slot();
    axi_araddr = address;
    axi_arvalid = address_wait == 0;
    axi_rready = response_wait == 0;
    forever begin
      half_slot();
      if (hs_ar) begin
        axi_arvalid = 0;
        address_done = 1;
      end
      if (hs_r) begin
        axi_rready = 0;
        data = hs_rdata;
        break;
      end
      if (!address_done && !axi_arvalid) begin
        address_wait--;
        if (address_wait <= 0)
          axi_arvalid = 1;
      end
      if (axi_rvalid === 1'b1 && !axi_rready) begin
        response_wait--;
        if (response_wait <= 0)
          axi_rready = 1;
      end
    end
  endtask

  task automatic expect_register(bit [11:0] address, longint expected, string name);
    bit [31:0] data;
    axi_read(address, data);
    if (data !== 32'(expected))
      fail($sformatf("%s reads %0d (%h), expected %0d", name, data, data, expected));
  endtask

  // Every spot register read back against the model
  task automatic check_spot_registers();
    bit [31:0] data;
    for (int s = 0; s < 16; s++)
      for (int r = 0; r < 5; r++)
        axi_read(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s + 4 * r), data);
  endtask

  // Test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_resets(bit core, bit half, bit quarter, int length);
    @(negedge core_clk);
    if (core)
      core_rst_n = 0;
    if (half)
      half_rst_n = 0;
    if (quarter)
      quarter_rst_n = 0;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1;
    half_rst_n = 1;
    quarter_rst_n = 1;
    check_identity();
  endtask

  task automatic start_traffic();
    traffic_on = 1;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running)
      @(negedge core_clk);
  endtask

  task automatic set_spot(int spot, int delay, int dark, int gain, int offset_u, int offset_v);
    if (cfg_delay[0][spot] != delay)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot), 32'(delay));
    if (cfg_dark[0][spot] != dark)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot) + 12'h4, 32'(dark));
    if (cfg_gain[0][spot] != gain)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot) + 12'h8, 32'(gain));
    if (cfg_u[0][spot] != offset_u)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot) + 12'hC, 32'(16'(offset_u)));
    if (cfg_v[0][spot] != offset_v)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot) + 12'h10, 32'(16'(offset_v)));
  endtask

  // Spots in a line across the motion, as the front end places them
  task automatic spot_line(real pitch, bit realistic);
    int delay;
    int dark;
    int gain;
    int lead;
    for (int s = 0; s < SPOTS; s++) begin
      delay = 0;
      dark = 0;
      gain = 'h1000;
      lead = 0;
      if (realistic) begin
        delay = (s % 4) * 8;
        dark = 200 + 10 * s;
        gain = 'h0E00 + 'h40 * s;
        lead = -(s % 4) * 2 * 256;
      end
      set_spot(s, delay, dark, gain, lead, int'((s - (SPOTS - 1) / 2.0) * pitch * 256.0));
    end
  endtask

  // Window origin that centres the spots at a given trajectory index
  task automatic centre_origin(int index, output int x, output int y);
    real angle;
    real radius;
    real sum_x;
    real sum_y;
    real u;
    real v;
    angle = trajectory_angle(index) * 3.14159265358979 / 180.0;
    radius = trajectory_radius(index);
    sum_x = 0.0;
    sum_y = 0.0;
    for (int s = 0; s < SPOTS; s++) begin
      u = cfg_u[0][s] / 256.0;
      v = cfg_v[0][s] / 256.0;
      sum_x += (radius + u) * $cos(angle) - v * $sin(angle);
      sum_y += (radius + u) * $sin(angle) + v * $cos(angle);
    end
    x = int'($floor(sum_x / SPOTS)) - WINDOW_WIDTH / 2;
    y = int'($floor(sum_y / SPOTS)) - WINDOW_HEIGHT / 2;
  endtask

  task automatic close_window(int x, int y);
    if (next_origin_x != x)
      axi_write(ADDR_NEXT_ORIGIN_X, 32'(16'(x)));
    if (next_origin_y != y)
      axi_write(ADDR_NEXT_ORIGIN_Y, 32'(16'(y)));
    axi_write(ADDR_COMMAND, 1);
  endtask

  // Close when it cannot meet the end of a readout, centred ahead on the head
  task automatic close_following(int ahead_quarters);
    int x;
    int y;
    while (switch_due || (busy && readout_beats >= 470 - 2 * 16))
      @(negedge core_clk);
    centre_origin(trajectory_index + ahead_quarters, x, y);
    close_window(x, y);
  endtask

  task automatic wait_switched();
    while (switch_due)
      @(negedge core_clk);
  endtask

  task automatic wait_readouts();
    longint start;
    start = cycle;
    while (switch_due || busy || close_pending || readout_queue.size() != 0) begin
      @(negedge core_clk);
      if (cycle - start > 20000) begin
        fail("readout did not finish within 20000 core cycles");
        break;
      end
    end
  endtask

  // Close the open window, read it out, and compare every counter
  task automatic settle_and_check(longint queue_drops);
    stop_traffic();
    wait_cycles(120);
    wait_readouts();
    close_window(origin_x, origin_y);
    wait_readouts();
    wait_cycles(40);
    check_counters(queue_drops);
  endtask

  task automatic check_counters(longint queue_drops);
    longint drops;
    if (queue_drops >= 0)
      expect_register(ADDR_QUEUE_DROPS, queue_drops, "QUEUE_DROPS");
    read_counter(ADDR_QUEUE_DROPS, drops);
    if (drops != queue_drops_model[0] && drops != queue_drops_model[1])
      fail($sformatf("QUEUE_DROPS reads %0d, the bank queues drop %0d or %0d", drops, queue_drops_model[0],
                     queue_drops_model[1]));
    expect_register(ADDR_CLEAR_DROPS, m_clear_drops, "CLEAR_DROPS");
    expect_register(ADDR_OUTSIDE_SAMPLES, m_outside, "OUTSIDE_SAMPLES");
    expect_register(ADDR_CLOSES_HELD, m_closes_held, "CLOSES_HELD");
    expect_register(ADDR_WINDOWS_DONE, m_windows_done, "WINDOWS_DONE");
    expect_register(ADDR_FRAMES, m_frames, "FRAMES");
    expect_register(ADDR_FRAME_ERRORS, m_frame_errors, "FRAME_ERRORS");
  endtask

  function automatic bit [31:0] status_expected(bit clearing);
    return {27'd0, 1'b0, open_tag, close_pending, busy, clearing};
  endfunction

  task automatic check_status_idle();
    expect_register(ADDR_STATUS, status_expected(0), "STATUS");
  endtask

  task automatic read_counter(bit [11:0] address, output longint value);
    bit [31:0] data;
    axi_read(address, data);
    value = data;
  endtask

  // Reset of all domains at power-up. The ports start high for a few cycles
  // so that every synchronizer output falls once; a register with a non-zero
  // reset value is otherwise never cleared in a two-state simulator.
  task automatic power_up();
    // The design's own assertions are judged only once the resets have acted,
    // since a random start state need not satisfy them before.
    $assertoff;
    wait_cycles(4);
    core_rst_n = 0;
    half_rst_n = 0;
    quarter_rst_n = 0;
    wait_cycles(20);
    $asserton;
    core_rst_n = 1;
    half_rst_n = 1;
    quarter_rst_n = 1;
    wait_cycles(4);
    check_identity();
  endtask

  // ID and REVISION at their built values, read as soon as every domain has
  // left reset
  task automatic check_identity();
    bit [31:0] data;
    string resets;
    longint released;
    while (core_in_reset || half_in_reset || quarter_in_reset)
      @(negedge core_clk);
    resets = identity_due_resets;
    released = identity_due_edge;
    if (released < 0)
      fail("bench: ID and REVISION read with no reset released before");
    axi_read(ADDR_ID, data);
    if (released >= 0) begin
      if (hs_ar_edge - released > identity_wait_longest)
        identity_wait_longest = hs_ar_edge - released;
      if (hs_ar_edge - released > IDENTITY_WAIT_LIMIT)
        fail($sformatf("bench: ID read %0d core cycles after the %s reset released", hs_ar_edge - released,
                       resets));
    end
    if (data !== ID_VALUE)
      fail($sformatf("ID read 0x%08h expected 0x%08h after the %s reset", data, ID_VALUE, resets));
    axi_read(ADDR_REVISION, data);
    if (data !== REVISION_VALUE)
      fail($sformatf("REVISION read 0x%08h expected 0x%08h after the %s reset", data, REVISION_VALUE, resets));
    identity_checks++;
    if (identity_due_edge == released)
      identity_due_edge = -1;
  endtask

  task automatic wait_clear_done();
    while (cycle < core_release_edge + 600)
      @(negedge core_clk);
  endtask

  function automatic void start_measure();
    stat_on = 1;
    stat_inside = 0;
    stat_outside = 0;
    stat_quarters = 0;
  endfunction

  function automatic real samples_per_quarter();
    if (stat_quarters == 0)
      return 0.0;
    return real'(stat_inside + stat_outside) / real'(stat_quarters);
  endfunction

  // Workload: rotating head, spots along the radius, windows follow the head
  task automatic run_workload();
    longint drops;
    real figure;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 6);
    head_angle_deg = 10.0;
    head_radius = 2000.0;
    head_angle_rate = 0.25 / 2000.0 * 180.0 / 3.14159265358979;
    head_radius_rate = 0.0;
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, (s % 4) * 8, 200 + 10 * s, 'h0E00 + 'h40 * s,
               int'((s - (SPOTS - 1) / 2.0) * 1.4 * 256.0), (s % 4) * 2 * 256);
    ready_mode = 1;
    ready_percent = 90;
    sample_style = 0;
    encoder_on = 1;
    wait_cycles(8);
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(4 * 40);
    start_measure();
    for (int w = 0; w < 5; w++) begin
      wait_cycles(640);
      close_following(80);
    end
    stat_on = 0;
    figure = samples_per_quarter();
    $display("FIGURE samples_per_quarter %0.2f", figure);
    $display("FIGURE samples_per_spot_per_quarter %0.2f", figure / SPOTS);
    if (figure != real'(SPOTS))
      fail($sformatf("samples_per_quarter %0.2f, expected %0d", figure, SPOTS));
    if (figure / SPOTS != 1.0)
      fail($sformatf("samples_per_spot_per_quarter %0.2f, expected 1.00", figure / SPOTS));
    settle_and_check(0);
    $display("workload: %0d windows compared, longest switch to window end %0d core cycles", windows_compared,
             longest_switch_to_end);
  endtask

  // Fixed scan angle, spots in a line at that angle, moving across it
  task automatic scan_case(real angle_deg, real pitch, real motion, int windows, int period, bit tolerant,
                           output real figure);
    int x;
    int y;
    stop_traffic();
    drop_tolerant = tolerant;
    spot_line(pitch, 0);
    head_angle_deg = angle_deg - 90.0;
    head_angle_rate = 0.0;
    head_radius = 1000.0;
    head_radius_rate = motion;
    trajectory_index = 0;
    wait_cycles(40);
    close_following(period / 8);
    wait_switched();
    open_window[open_tag].lossy = tolerant;
    start_traffic();
    wait_cycles(12);
    start_measure();
    for (int w = 0; w < windows; w++) begin
      wait_cycles(period);
      close_following(period / 8);
    end
    stat_on = 0;
    figure = samples_per_quarter();
  endtask

  task automatic run_scan_set(bit slow_set);
    real figure;
    longint drops_before;
    longint drops_after;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 15);
    sample_style = 1;
    sample_level = 3000;
    ready_mode = 0;
    encoder_on = 1;
    if (!slow_set) begin
      for (int a = 0; a < 2; a++)
        for (int p = 0; p < 2; p++)
          for (int m = 0; m < 2; m++) begin
            read_counter(ADDR_QUEUE_DROPS, drops_before);
            scan_case(a ? 225.0 : 45.0, p ? 1.414 : 1.40, m ? 0.5 : 0.25, 1, 640, 0, figure);
            stop_traffic();
            wait_cycles(100);
            wait_readouts();
            read_counter(ADDR_QUEUE_DROPS, drops_after);
            $display("scan angle %0d pitch %0.3f motion %0.2f: samples_per_quarter %0.2f, QUEUE_DROPS %0d",
                     a ? 225 : 45, p ? 1.414 : 1.40, m ? 0.5 : 0.25, figure, drops_after - drops_before);
            if (figure != real'(SPOTS))
              fail($sformatf("samples_per_quarter %0.2f, expected %0d", figure, SPOTS));
            if (drops_after != drops_before)
              fail("operations dropped in the supported scan geometry");
          end
      settle_and_check(0);
    end else begin
      // Below the supported motion: drops must show in the counter
      for (int m = 0; m < 2; m++) begin
        missing_cells = 0;
        missing_ops_max = 0;
        read_counter(ADDR_QUEUE_DROPS, drops_before);
        scan_case(45.0, 1.414, m ? 0.05 : 0.0, 1, 640, 1, figure);
        stop_traffic();
        wait_cycles(100);
        wait_readouts();
        close_window(origin_x, origin_y);
        wait_readouts();
        read_counter(ADDR_QUEUE_DROPS, drops_after);
        $display("scan angle 45 pitch 1.414 motion %0.2f: QUEUE_DROPS %0d, cells short %0d (at most %0d ops)",
                 m ? 0.05 : 0.0, drops_after - drops_before, missing_cells, missing_ops_max);
        if (drops_after - drops_before < missing_cells || drops_after - drops_before > missing_ops_max)
          fail("QUEUE_DROPS does not account for what is missing from the map");
      end
      drop_tolerant = 0;
      // Readout active at 90 degrees and pitch 1.0: every buffer leaves within the period
      longest_switch_to_end = 0;
      read_counter(ADDR_QUEUE_DROPS, drops_before);
      scan_case(90.0, 1.0, 0.25, 3, 700, 0, figure);
      stop_traffic();
      wait_cycles(100);
      wait_readouts();
      read_counter(ADDR_QUEUE_DROPS, drops_after);
      $display("scan angle 90 pitch 1.0 motion 0.25: longest switch to window end %0d core cycles, CLOSES_HELD %0d",
               longest_switch_to_end, m_closes_held);
      if (longest_switch_to_end > 700)
        fail("a buffer did not leave within the window period of 700 core cycles");
      if (m_closes_held != 0)
        fail("a close was held at a window period of 700 core cycles");
      if (drops_after != drops_before)
        fail("operations dropped at 90 degrees");
      settle_and_check(-1);
    end
  endtask

  // R2: a close held pending behind a stalled readout
  task automatic run_held_close();
    int x;
    int y;
    bit [31:0] status;
    power_up();
    wait_clear_done();
    sample_style = 1;
    sample_level = 2500;
    axi_write(ADDR_CONFIG, 10);
    spot_line(1.2, 1);
    head_angle_deg = 30.0;
    head_radius = 1500.0;
    head_radius_rate = 0.25;
    encoder_on = 1;
    ready_mode = 0;
    wait_cycles(8);
    close_following(0);
    wait_switched();
    start_traffic();
    wait_readouts();
    wait_cycles(100);
    ready_mode = 2;
    close_following(60);
    wait_switched();
    wait_cycles(300);
    centre_origin(trajectory_index + 100, x, y);
    close_window(x, y);
    if (!close_pending)
      fail("bench: the second close was not held");
    expect_register(ADDR_CLOSES_HELD, m_closes_held, "CLOSES_HELD");
    if (m_closes_held != 1)
      fail("bench: one close held expected at this point");
    axi_read(ADDR_STATUS, status);
    if (status[2] !== 1'b1 || status[3] !== open_tag || status[1] !== 1'b1 || status[0] !== 1'b0
        || status[4] !== 1'b0)
      fail($sformatf("STATUS %h while a close is pending behind a stalled readout", status));
    // The pending close keeps its origin when NEXT_ORIGIN changes
    axi_write(ADDR_NEXT_ORIGIN_X, 32'(16'(x + 5)));
    axi_write(ADDR_NEXT_ORIGIN_Y, 32'(16'(y - 3)));
    wait_cycles(1000 - 300 - 60);
    ready_mode = 1;
    ready_percent = 70;
    wait_switched();
    wait_cycles(200);
    wait_readouts();
    // A second close while one is pending replaces its origin
    ready_mode = 2;
    close_following(40);
    wait_switched();
    wait_cycles(100);
    centre_origin(trajectory_index + 60, x, y);
    close_window(x + 7, y);
    close_window(x, y);
    expect_register(ADDR_CLOSES_HELD, m_closes_held, "CLOSES_HELD");
    wait_cycles(300);
    ready_mode = 0;
    wait_readouts();
    settle_and_check(0);
  endtask

  // Closes near the end of a readout (interface document, section Close
  // command). The sink takes every beat but the window's last, which waits
  // for the core edge E chosen for it, and the close takes effect at the half
  // edge w = E + late. STATUS is read at w + 2, or with early_reads at w and
  // w + 4, and w is a quarter edge when on_quarter is set.
  function automatic string close_case(int late);
    case (late)
      -1: return "w = E - 1";
      0: return "w = E";
      default: return "w = E + 1";
    endcase
  endfunction

  // STATUS after core edge k of a case, up to its switch. READOUT falls at
  // E + 1, and the close at w = E - 1 shows CLOSE_PENDING from E to E + 1.
  function automatic bit [31:0] close_edges_status(longint k, longint last_beat_edge, int late, bit tag);
    return {27'd0, 1'b0, tag, late < 0 && k == last_beat_edge, k <= last_beat_edge, 1'b0};
  endfunction

  task automatic hold_last_beat();
    longint start;
    start = cycle;
    forever begin
      if (swath_valid === 1'b1 && swath_window_end === 1'b1) begin
        swath_ready = 0;
        break;
      end
      swath_ready = 1;
      @(negedge core_clk);
      if (cycle - start > 4000) begin
        fail("bench: no last beat of a window within 4000 core cycles");
        break;
      end
    end
  endtask

  task automatic close_at_readout_end(int late, bit early_reads, bit on_quarter, inout longint held_expected);
    string name;
    longint first;
    longint w;
    longint last_beat_edge;
    longint switch_edge;
    longint held_before;
    int switches_before;
    int reads_taken;
    int index;
    bit old_tag;
    bit w_quarter;
    bit [31:0] status [3];
    bit [31:0] expected;
    bit [31:0] old_value;
    bit [31:0] data;
    longint read_edge;
    string read_name;
    string coincident;
    name = close_case(late);
    hold_last_beat();
    if (readout_beats != 511 || !busy || close_pending || switch_due)
      fail($sformatf("bench: close_edges %s: the readout is not waiting at its last beat (%0d beats taken)", name,
                     readout_beats));
    do
      half_slot();
    while (edge_quarter == on_quarter);
    first = cycle;
    w = first + 2;
    last_beat_edge = w - late;
    old_tag = open_tag;
    held_before = m_closes_held;
    switches_before = switches;
    reads_taken = 0;
    w_quarter = 0;
    status = '{default: 0};

    // One step per core edge, from the negedge after the half edge before w
    for (longint edge_now = first; edge_now <= w + 6; edge_now++) begin
      if (cycle != edge_now)
        fail($sformatf("bench: close_edges %s: step for core edge %0d taken at %0d", name, edge_now, cycle));
      if (edge_now == first) begin
        axi_awaddr = ADDR_COMMAND;
        axi_wdata = 1;
        axi_wstrb = 4'hF;
        axi_awvalid = 1;
        axi_wvalid = 1;
        axi_bready = 1;
        axi_araddr = ADDR_STATUS;
        axi_arvalid = early_reads;
        axi_rready = 1;
      end
      if (edge_now == w) begin
        if (!edge_half || !(hs_aw && hs_w) || last_close_edge != w)
          fail($sformatf("bench: close_edges %s: the close did not take effect at core edge %0d", name, w));
        w_quarter = edge_quarter;
        if (w_quarter != on_quarter)
          fail($sformatf("bench: close_edges %s: w at core edge %0d is %sa quarter edge", name, w,
                         w_quarter ? "" : "not "));
        axi_awvalid = 0;
        axi_wvalid = 0;
      end
      if (hs_ar) begin
        axi_arvalid = 0;
        reads_taken++;
        if (early_reads ? (edge_now != w && edge_now != w + 4) : edge_now != w + 2)
          fail($sformatf("bench: close_edges %s: STATUS read taken at core edge %0d, w is %0d", name, edge_now, w));
      end
      if (edge_now == (early_reads ? w + 2 : w))
        axi_arvalid = 1;
      if (hs_r) begin
        index = int'(hs_ar_edge - w) / 2;
        if (index >= 0 && index < 3)
          status[index] = hs_rdata;
      end
      if (hs_b)
        axi_bready = 0;
      swath_ready = edge_now + 1 == last_beat_edge;
      @(negedge core_clk);
    end
    axi_arvalid = 0;
    axi_rready = 0;
    axi_bready = 0;
    if (reads_taken != (early_reads ? 2 : 1))
      fail($sformatf("bench: close_edges %s: %0d reads of STATUS taken", name, reads_taken));

    // Held or not, and counted
    if (late <= 0)
      held_expected++;
    if (m_closes_held - held_before != (late <= 0 ? 1 : 0))
      fail($sformatf("bench: close_edges %s: the model holds %0d closes, expected %0d", name,
                     m_closes_held - held_before, late <= 0 ? 1 : 0));
    if (readout_end_edge != last_beat_edge)
      fail($sformatf("bench: close_edges %s: the last beat was taken at core edge %0d, not %0d", name,
                     readout_end_edge, last_beat_edge));
    axi_read(ADDR_CLOSES_HELD, data);
    if (data !== 32'(held_expected))
      fail($sformatf("close_edges %s: CLOSES_HELD reads %0d, expected %0d", name, data, held_expected));

    // STATUS at w or w + 2. A read accepted at the core edge where STATUS
    // changes returns the new value in a simulation without delays, while the
    // layout returns the old one (interface document, section AXI4-Lite
    // behaviour). Here that edge is E + 1, met by the read at w + 2 for
    // w = E - 1 and by the read at w for w = E + 1.
    read_edge = early_reads ? w : w + 2;
    read_name = early_reads ? string'("w") : string'("w + 2");
    expected = close_edges_status(read_edge, last_beat_edge, late, old_tag);
    old_value = close_edges_status(read_edge - 1, last_beat_edge, late, old_tag);
    if (status[early_reads ? 0 : 1] !== expected)
      fail($sformatf("close_edges %s: STATUS read at %s is 0x%08h, expected 0x%08h", name, read_name,
                     status[early_reads ? 0 : 1], expected));
    if (expected != old_value)
      coincident = $sformatf("the read at %s (E + %0d) expects the new value 0x%08h, not the layout's 0x%08h",
                             read_name, read_edge - last_beat_edge, expected, old_value);
    else
      coincident = {"none at the read at ", read_name};
    if (early_reads && (status[2] & 32'hFFFF_FFE7) != 0)
      fail($sformatf("close_edges %s: STATUS read at w + 4 is 0x%08h, expected READOUT, CLOSE_PENDING and CLEARING low",
                     name, status[2]));

    // Switch at the first quarter edge at least three core edges after w. A
    // switch at another quarter edge moves a frame into the other window,
    // which the readout of either window shows.
    switch_edge = w_quarter ? w + 4 : w + 6;
    if (switches != switches_before + 1 || last_switch_edge != switch_edge)
      fail($sformatf("bench: close_edges %s: the model switched %0d times, last at core edge %0d, expected once at %0d",
                     name, switches - switches_before, last_switch_edge, switch_edge));
    if (early_reads)
      $display("close_edges %s: core edges w %0d, E %0d, switch %0d, CLOSES_HELD %0d, STATUS at w %h, at w + 4 %h",
               name, w, last_beat_edge, last_switch_edge, data, status[0], status[2]);
    else
      $display("close_edges %s: core edges w %0d, E %0d, switch %0d, CLOSES_HELD %0d, STATUS at w + 2 %h", name, w,
               last_beat_edge, last_switch_edge, data, status[1]);
    if (early_reads && switch_edge == w + 4)
      coincident = {coincident, ", and the read at w + 4 meets the switch, where BUFFER and DRAINING are not checked"};
    $display("close_edges %s: STATUS at a coincident edge (simulation without delays): %s", name, coincident);
  endtask

  task automatic run_close_edges();
    longint held_expected;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 15);
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 0, 'h1000, (s % 8) * 3 * 256 + 128, (s / 8) * 4 * 256 + 128);
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 20.0;
    head_radius_rate = 0.0;
    sample_style = 1;
    sample_level = 3000;
    encoder_on = 1;
    ready_mode = 3;
    swath_ready = 1;
    held_expected = 0;
    wait_cycles(8);
    start_traffic();
    wait_cycles(4 * 30);
    close_window(0, 0);

    // Each close ends the window whose readout the next one meets
    for (int pass = 0; pass < 12; pass++)
      close_at_readout_end(pass % 3 - 1, (pass / 3) % 2, pass < 6, held_expected);
    ready_mode = 0;
    wait_readouts();
    settle_and_check(0);
  endtask

  // R3: random start, close during the clear, core reset mid-window
  task automatic run_core_reset();
    bit [31:0] status;
    bit [31:0] data;
    power_up();
    axi_read(ADDR_STATUS, status);
    if (status !== 32'h1)
      fail($sformatf("STATUS %h in the clear after reset", status));
    // A close during the clear switches; its buffer leaves after the clear
    close_window(0, 0);
    wait_switched();
    axi_write(ADDR_CONFIG, 5);
    spot_line(1.3, 1);
    head_angle_deg = 200.0;
    head_radius = 800.0;
    head_radius_rate = 0.3;
    sample_style = 0;
    ready_mode = 1;
    ready_percent = 85;
    encoder_on = 1;
    wait_readouts();
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(500);
    close_following(60);
    wait_switched();
    wait_cycles(300);
    // Core reset at its minimum length in mid-window, mid-traffic and mid-readout
    stop_traffic();
    wait_cycles(10);
    core_rst_n = 0;
    wait_cycles(3);
    garbage_until = 64'h7FFF_FFFF_FFFF_FFFF;
    garbage_beats = 1;
    while (phase_position >= 0)
      @(negedge core_clk);
    // A read waiting for the first half edge after the reset
    axi_araddr = ADDR_STATUS;
    axi_arvalid = 1;
    axi_rready = 1;
    while (core_low < 16)
      @(negedge core_clk);
    core_rst_n = 1;
    // The first beat is taken at the third edge after release
    garbage_until = cycle + 2;
    traffic_from = cycle + 2;
    head_angle_deg = 30.0;
    head_radius = 30.0;
    head_radius_rate = 0.25;
    trajectory_index = 0;
    start_traffic();
    forever begin
      half_slot();
      if (hs_ar)
        axi_arvalid = 0;
      if (hs_r) begin
        axi_rready = 0;
        data = hs_rdata;
        break;
      end
    end
    if (hs_ar_edge != core_release_edge + 1)
      $display("note: read after the core reset accepted %0d edges after release", hs_ar_edge - core_release_edge + 2);
    if (data !== 32'h1)
      fail($sformatf("STATUS %h read at the first half edge after the core reset", data));
    check_identity();
    axi_read(ADDR_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %h early in the clear", status));
    while (cycle < core_release_edge + 200)
      @(negedge core_clk);
    stop_traffic();
    garbage_beats = 0;
    while (cycle < core_release_edge + 700)
      @(negedge core_clk);
    axi_read(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h after the clear", status));
    expect_register(ADDR_CLEAR_DROPS, m_clear_drops, "CLEAR_DROPS");
    if (m_clear_drops == 0)
      fail("bench: no samples during the clear");
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(600);
    close_following(60);
    settle_and_check(0);
  endtask

  // Core reset with an operation pending in every lane. All spots share one
  // cell, which alternates between (20, 0) and (28, 0) in every frame, both
  // in bank 4, so the lanes hold SPOTS operations of one bank when the reset
  // comes. No frame follows, so nothing may be counted or merged after it.
  task automatic run_core_reset_stale();
    int first_frame;
    longint frames_before;
    power_up();
    axi_write(ADDR_CONFIG, 15);
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 0, 'h1000, 0, 0);
    close_window(980, 0);
    wait_clear_done();
    wait_readouts();

    // Radius 1000.5 and 1008.5 cells at angle 0
    encoder_pair = 1;
    pair_angle = '{32'h0, 32'h0};
    pair_radius = '{24'd256128, 24'd258176};
    encoder_on = 1;
    sample_style = 1;
    sample_level = 3000;
    ready_mode = 0;
    wait_cycles(8);

    // 24 frames at full rate, the last one started before the driver is stopped
    frames_before = m_frames;
    first_frame = driver_frame;
    start_traffic();
    while (driver_frame != first_frame + 23 || driver_slot == 0)
      @(negedge core_clk);
    traffic_on = 0;
    while (m_frames < frames_before + 24)
      @(negedge core_clk);
    $display("core_reset_stale: %0d frames, %0d operations, the bank queues drop %0d or %0d before the reset",
             m_frames - frames_before, open_window[open_tag].total_ops, queue_drops_model[0], queue_drops_model[1]);
    if (open_window[open_tag].total_ops < SPOTS * 20)
      fail($sformatf("bench: core_reset_stale sent fewer than %0d operations a frame", SPOTS));

    // Reset at the negedge after the hand-over of the last frame
    core_rst_n = 0;
    wait_cycles(16);
    core_rst_n = 1;
    check_identity();
    while (cycle < core_release_edge + 700)
      @(negedge core_clk);
    expect_register(ADDR_QUEUE_DROPS, 0, "QUEUE_DROPS");
    expect_register(ADDR_CLEAR_DROPS, 0, "CLEAR_DROPS");
    expect_register(ADDR_OUTSIDE_SAMPLES, 0, "OUTSIDE_SAMPLES");
    expect_register(ADDR_CLOSES_HELD, 0, "CLOSES_HELD");
    expect_register(ADDR_WINDOWS_DONE, 0, "WINDOWS_DONE");
    expect_register(ADDR_FRAMES, 0, "FRAMES");
    expect_register(ADDR_FRAME_ERRORS, 0, "FRAME_ERRORS");
    check_status_idle();

    // Both buffers read out empty
    close_window(0, 0);
    wait_readouts();
    close_window(0, 0);
    wait_readouts();
    wait_cycles(40);
    check_counters(0);
  endtask

  // Half reset alone in mid-traffic
  task automatic run_half_reset();
    bit [31:0] data;
    int x;
    int y;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 7);
    spot_line(1.1, 1);
    head_angle_deg = 300.0;
    head_radius = 1200.0;
    head_radius_rate = 0.25;
    sample_style = 0;
    ready_mode = 1;
    encoder_on = 1;
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(300);
    wait_readouts();
    centre_origin(trajectory_index + 40, x, y);
    axi_write(ADDR_NEXT_ORIGIN_X, 32'(16'(x)));
    axi_write(ADDR_NEXT_ORIGIN_Y, 32'(16'(y)));
    stop_traffic();
    wait_cycles(SETTLE_CYCLES + 16);

    // A close taken one core cycle before the half reset acts stands, with
    // the origin written before the reset
    half_slot();
    axi_awaddr = ADDR_COMMAND;
    axi_wdata = 1;
    axi_wstrb = 4'hF;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_bready = 1;
    @(negedge core_clk);
    half_rst_n = 0;
    @(negedge core_clk);
    if (!(hs_aw && hs_w) || !switch_due)
      fail("bench: the close was not taken one core cycle before the half reset");
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;

    // A read held through the reset, taken at the first half edge after it
    axi_araddr = ADDR_CONFIG;
    axi_arvalid = 1;
    axi_rready = 1;
    while (half_low < 16)
      @(negedge core_clk);
    half_rst_n = 1;
    forever begin
      half_slot();
      if (hs_ar)
        axi_arvalid = 0;
      if (hs_r) begin
        axi_rready = 0;
        data = hs_rdata;
        break;
      end
    end
    if (data !== 32'h4)
      fail($sformatf("CONFIG %h after the half reset", data));
    check_identity();
    wait_cycles(24);
    start_traffic();
    for (int s = 0; s < SPOTS; s++) begin
      expect_register(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s), 0, "SPOT_DELAY");
      expect_register(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 4, 0, "SPOT_DARK");
      expect_register(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 8, 'h1000, "SPOT_GAIN");
      expect_register(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12, 0, "SPOT_OFFSET_U");
      expect_register(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 16, 0, "SPOT_OFFSET_V");
    end
    expect_register(ADDR_NEXT_ORIGIN_X, 0, "NEXT_ORIGIN_X");
    expect_register(ADDR_NEXT_ORIGIN_Y, 0, "NEXT_ORIGIN_Y");
    wait_cycles(200);
    close_following(60);
    wait_cycles(700);
    settle_and_check(0);
  endtask

  // Quarter reset alone, with frames of the closed window still in the lanes
  task automatic run_quarter_reset();
    int switched;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 8);
    spot_line(1.25, 1);
    head_angle_deg = 135.0;
    head_radius = 900.0;
    head_radius_rate = 0.25;
    sample_style = 0;
    ready_mode = 0;
    encoder_on = 1;
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(500);
    close_following(60);
    switched = switches;
    stop_traffic();
    while (switches == switched)
      @(negedge core_clk);
    @(negedge core_clk);
    quarter_rst_n = 0;
    wait_cycles(16);
    quarter_rst_n = 1;
    check_identity();
    wait_cycles(40);
    start_traffic();
    wait_readouts();
    wait_cycles(300);
    close_following(60);
    settle_and_check(0);
  endtask

  // R8: resets together, core reset at each phase, resets during AXI transfers
  task automatic run_resets();
    bit [31:0] data;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 9);
    spot_line(1.2, 0);
    head_angle_deg = 10.0;
    head_radius = 700.0;
    head_radius_rate = 0.25;
    sample_style = 1;
    ready_mode = 1;
    encoder_on = 1;
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(300);
    // All three together at minimum length
    stop_traffic();
    pulse_resets(1, 1, 1, 16);
    wait_clear_done();
    // Core reset asserted at each core phase of a quarter cycle
    for (int phase = 0; phase < 4; phase++) begin
      do
        @(negedge core_clk);
      while (!edge_quarter);
      repeat (phase)
        @(negedge core_clk);
      #(period_ns / 4.0);
      core_rst_n = 0;
      repeat (16)
        @(negedge core_clk);
      core_rst_n = 1;
      check_identity();
      wait_cycles(30);
    end
    // Core reset in each core cycle of a write and of a read
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(ADDR_CONFIG, 32'(offset + 1));
        begin
          half_slot();
          repeat (offset)
            @(negedge core_clk);
          #(period_ns / 10.0 * (offset % 4 + 1));
          core_rst_n = 0;
          repeat (16)
            @(negedge core_clk);
          core_rst_n = 1;
        end
      join
      check_identity();
      expect_register(ADDR_CONFIG, offset + 1, "CONFIG");
      fork
        axi_read(ADDR_ID, data);
        begin
          half_slot();
          repeat (offset)
            @(negedge core_clk);
          #(period_ns / 10.0 * (offset % 4 + 1));
          core_rst_n = 0;
          repeat (16)
            @(negedge core_clk);
          core_rst_n = 1;
        end
      join
      if (data !== ID_VALUE)
        fail($sformatf("ID read across a core reset returned %h", data));
      check_identity();
    end
    wait_clear_done();
    axi_write(ADDR_CONFIG, 9);
    spot_line(1.2, 1);
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(700);
    close_following(60);
    settle_and_check(0);
  endtask

  // R9 and the cases where requests meet
  task automatic run_collisions();
    bit [31:0] data;
    bit [31:0] other;
    longint drops_before;
    longint drops_after;
    int base_x;
    int row;
    int overload_ops;
    int invisible_ops;
    int bank;
    longint model_before [2];
    power_up();
    wait_clear_done();
    // Register file
    expect_register(ADDR_ID, ID_VALUE, "ID");
    axi_write(ADDR_ID, 0);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    axi_write(ADDR_REVISION, 32'hFFFFFFFF);
    expect_register(ADDR_REVISION, REVISION_VALUE, "REVISION");
    axi_write(12'h040, 32'hFFFFFFFF);
    expect_register(12'h040, 0, "unused address");
    axi_write(12'h0FC, 32'hFFFFFFFF);
    expect_register(12'h0FC, 0, "unused address");
    axi_write(ADDR_COMMAND, 0);
    expect_register(ADDR_COMMAND, 0, "COMMAND");
    axi_write(ADDR_FRAMES, 32'h1234);
    expect_register(ADDR_FRAMES, 0, "FRAMES");
    axi_write(ADDR_CONFIG, 32'hFFFFFFF3);
    expect_register(ADDR_CONFIG, 3, "CONFIG");
    axi_write(ADDR_SPOT_BASE + 12'h8, 32'hA5A5_1234, 4'b0010);
    expect_register(ADDR_SPOT_BASE + 12'h8, 'h1200, "SPOT_GAIN");
    axi_write(ADDR_SPOT_BASE + 12'h0, 32'h0000_01FF);
    expect_register(ADDR_SPOT_BASE + 12'h0, 'hFF, "SPOT_DELAY");
    axi_write(ADDR_SPOT_BASE + 12'hC, 32'hFFFF_8001);
    expect_register(ADDR_SPOT_BASE + 12'hC, 'h8001, "SPOT_OFFSET_U");
    axi_write(ADDR_SPOT_BASE + 12'h0, 0);
    axi_write(ADDR_SPOT_BASE + 12'hC, 0);
    axi_write(ADDR_SPOT_BASE + 12'h8, 'h1000);
    axi_write(ADDR_SPOT_BASE + 16 * SPOT_STRIDE, 32'h55);
    expect_register(ADDR_SPOT_BASE + 16 * SPOT_STRIDE, 0, "past the last spot");
    for (int s = SPOTS; s < 16; s++) begin
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 4, 32'h77);
      expect_register(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 4, 0, "SPOT_DARK of an absent spot");
    end
    // Write and read of one register at the same half edge
    axi_write(ADDR_SPOT_BASE + 12'h4, 100);
    fork
      axi_write(ADDR_SPOT_BASE + 12'h4, 200);
      axi_read(ADDR_SPOT_BASE + 12'h4, data);
    join
    if (hs_ar_edge != hs_aw_edge)
      fail("bench: the write and the read were not accepted at one half edge");
    if (data !== 100)
      fail($sformatf("read at the write's edge returned %0d, expected the old 100", data));
    expect_register(ADDR_SPOT_BASE + 12'h4, 200, "SPOT_DARK");
    axi_write(ADDR_SPOT_BASE + 12'h4, 0);
    axi_write(ADDR_CONFIG, 15);

    // Every spot register written a byte at a time, with stalls on every channel
    axi_stalls = 1;
    for (int s = 0; s < 16; s++)
      for (int r = 0; r < 5; r++) begin
        axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s + 4 * r), $urandom, 4'b0001);
        axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s + 4 * r), $urandom, 4'b0010);
      end
    check_spot_registers();
    axi_stalls = 0;
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 0, 'h1000, 0, 0);

    // Frame errors: an unexpected beat and an aborted frame
    manual_beats = 1;
    @(negedge core_clk);
    smp_valid = 1;
    smp_slot0 = 0;
    smp_data = 64'h1;
    @(negedge core_clk);
    smp_slot0 = 1;
    // Slot 1 would complete the frame with two slots
    @(negedge core_clk);
    smp_slot0 = 0;
    smp_valid = SLOTS > 2;
    @(negedge core_clk);
    smp_valid = 0;
    manual_beats = 0;
    wait_cycles(20);

    // Several spots in one cell, hit on consecutive core cycles. Spots 0 to 3
    // hit cells 8 apart in one bank, with spot 3 back on the cell of spot 0,
    // so that the third operation ahead in the bank is one of the same cell.
    for (int s = 0; s < SPOTS; s++) begin
      row = (s % 4 < 2) ? 0 : 1;
      if (s < 4)
        set_spot(s, 0, 0, 'h1000, (8 * (s % 3) + 2) * 256 + 128, 2 * 256 + 128);
      else
        set_spot(s, 0, 0, 'h1000, (4 * row + 20 * (s / 8) + 2) * 256 + 128, (3 * row + 5 * (s / 8) + 2) * 256 + 128);
    end
    check_spot_registers();
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 10.0;
    head_radius_rate = 0.0;
    head_radius_swing = 1.0;
    swing_quarters = 2;
    trajectory_index = 0;
    sample_style = 1;
    sample_level = 40000;
    frame_period = 8;
    ready_mode = 0;
    encoder_on = 1;
    close_window(0, 0);
    wait_switched();
    start_traffic();
    wait_cycles(8 * 60);
    stop_traffic();
    wait_cycles(100);
    frame_period = 4;
    head_radius_swing = 0.0;

    // Configuration writes between frames, with no frame in the 24 core
    // cycles before a write and traffic again right after the last one
    start_traffic();
    wait_cycles(80);
    stop_traffic();
    wait_cycles(SETTLE_CYCLES + 8);
    axi_write(ADDR_SPOT_BASE + 12'h8, 'h1800);
    axi_write(ADDR_SPOT_BASE + 12'h4 + 12'(SPOT_STRIDE), 'd900);
    axi_write(ADDR_CONFIG, 3);
    axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * 2), 5);
    start_traffic();
    wait_cycles(120);
    stop_traffic();
    wait_cycles(100);
    close_window(0, 0);
    wait_readouts();

    // One bank overloaded, each operation in a cell of its own. The quarter
    // reset clears the baselines, so that every operation has a non-zero sum
    // and a dropped one shows in the map.
    pulse_resets(0, 0, 1, 16);
    wait_cycles(8);
    axi_write(ADDR_CONFIG, 15);
    for (int s = 0; s < SPOTS; s++) begin
      row = s;
      base_x = 0;
      while (bank_of(base_x, row) != 0)
        base_x++;
      set_spot(s, 0, 0, 'h1000, base_x * 256 + 128, row * 256 + 128);
    end
    head_radius = 0.0;
    head_radius_rate = 8.0;
    sample_level = 30000;
    drop_tolerant = 1;
    missing_cells = 0;
    missing_ops_max = 0;
    read_counter(ADDR_QUEUE_DROPS, drops_before);
    trajectory_index = 0;
    wait_cycles(12);
    close_window(0, 0);
    wait_switched();
    trajectory_index = 0;
    start_traffic();
    wait_cycles(4 * 10);
    stop_traffic();
    wait_cycles(200);
    overload_ops = open_window[open_tag].total_ops;
    invisible_ops = open_window[open_tag].invisible_ops;
    close_window(0, 0);
    wait_readouts();
    drop_tolerant = 0;
    read_counter(ADDR_QUEUE_DROPS, drops_after);
    $display("bank overload: %0d operations, QUEUE_DROPS %0d, cells missing %0d", overload_ops,
             drops_after - drops_before, missing_cells);
    if (overload_ops < 6 * SPOTS)
      fail("bench: the overload sent too few operations");
    if (invisible_ops != 0)
      fail($sformatf("bench: %0d overload operations of zero intensity", invisible_ops));
    if (missing_ops_max != missing_cells)
      fail("bench: overload cells were hit more than once");
    if (drops_after - drops_before < missing_cells || drops_after - drops_before > missing_cells + invisible_ops)
      fail("QUEUE_DROPS differs from the operations missing from the map");
    if (drops_after == drops_before)
      fail("no operation dropped when one bank takes four per core cycle");

    // Queue order. Spots 0 to 3 and 8 to 11 share one bank and cross the
    // window in rows of their own, the second group one frame ahead, so that
    // the last operations of the first group meet a full queue. How many are
    // dropped then depends on the order in which the serializer sends the
    // groups of a quarter cycle. The other spots stay below the window.
    for (int s = 0; s < SPOTS; s++) begin
      row = (s / 4 == 2) ? 4 + s % 4 : s % 4;
      base_x = 0;
      while (bank_of(base_x, row) != 3)
        base_x++;
      if (s / 4 == 0 || s / 4 == 2)
        set_spot(s, 0, 0, 'h1000, (base_x - 120 + (s / 4 == 2 ? 8 : 0)) * 256 + 128, row * 256 + 128);
      else
        set_spot(s, 0, 0, 'h1000, 0, -100 * 256);
    end
    drop_tolerant = 1;
    read_counter(ADDR_QUEUE_DROPS, drops_before);
    model_before = queue_drops_model;
    close_window(0, 0);
    wait_switched();
    trajectory_index = 0;
    start_traffic();
    wait_cycles(4 * 32);
    stop_traffic();
    wait_cycles(200);
    close_window(0, 0);
    wait_readouts();
    drop_tolerant = 0;
    read_counter(ADDR_QUEUE_DROPS, drops_after);
    $display("queue order: QUEUE_DROPS %0d, the bank queues drop %0d or %0d", drops_after - drops_before,
             queue_drops_model[0] - model_before[0], queue_drops_model[1] - model_before[1]);
    if (drops_after - drops_before != queue_drops_model[0] - model_before[0]
        && drops_after - drops_before != queue_drops_model[1] - model_before[1])
      fail("QUEUE_DROPS differs from the bank queues when groups of lanes share a bank");

    // Readout under merge load. The open buffer takes its operations in banks
    // 0 to 3, one of them loaded more than the others, so those banks serve
    // readout late while banks 4 to 7 run ahead. Each bank of the half takes
    // a turn as the slowest, and the buffer read meanwhile has its first rows
    // filled, so a beat sent before its cells arrive shows as wrong data.
    close_window(0, 0);
    wait_readouts();
    pulse_resets(0, 0, 1, 16);
    wait_cycles(8);
    head_radius = 0.0;
    for (int slowest = 0; slowest < 4; slowest++) begin
      // Fill: one cell per spot and quarter cycle across the first rows
      for (int s = 0; s < SPOTS; s++)
        set_spot(s, 0, 0, 'h1000, 128, s * 256 + 128);
      head_radius_rate = 1.0;
      head_radius_swing = 0.0;
      trajectory_index = 0;
      start_traffic();
      wait_cycles(4 * WINDOW_WIDTH);
      stop_traffic();
      wait_cycles(SETTLE_CYCLES + 8);

      // Load: each spot jumps 8 cells and back every quarter cycle, within
      // one bank. Three spots share the slowest bank and two each of the
      // other banks of the half. Spots beyond the ninth go to the idle half.
      for (int s = 0; s < SPOTS; s++) begin
        if (s < 8)
          bank = (slowest + s) % 4;
        else if (s == 8)
          bank = slowest;
        else
          bank = 4 + s % 4;
        base_x = 0;
        while (bank_of(base_x, s) != bank)
          base_x++;
        set_spot(s, 0, 0, 'h1000, base_x * 256 + 128, s * 256 + 128);
      end
      head_radius_rate = 0.0;
      head_radius_swing = 8.0;
      swing_quarters = 1;
      trajectory_index = 0;
      start_traffic();
      wait_cycles(4 * 4);
      longest_switch_to_end = 0;
      close_window(0, 0);
      wait_readouts();
      stop_traffic();
      wait_cycles(SETTLE_CYCLES + 8);
      $display("readout with bank %0d the slowest: switch to window end %0d core cycles", slowest,
               longest_switch_to_end);
      // Without the load a buffer leaves about 560 core cycles after its switch
      if (longest_switch_to_end < 800)
        fail("bench: the merge load did not hold back the readout");
    end
    head_radius_swing = 0.0;
    close_window(0, 0);
    wait_readouts();

    wait_cycles(50);
    check_counters(-1);
  endtask

  // Gain and sums at their limits: spots that stay in one cell for more than
  // 256 frames at full intensity, so that the pending sum saturates in the
  // lanes and again in the cells that two spots share. Then delays that reach
  // back before frame 0, while the delay lines still hold older samples.
  task automatic run_limits();
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 15);
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, s % 3, 100, 'hFFFF, (s % 8) * 3 * 256 + 128, (s / 8) * 4 * 256 + 128);
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 20.0;
    head_radius_rate = 0.0;
    sample_style = 1;
    sample_level = 4000;
    ready_mode = 1;
    ready_percent = 60;
    encoder_on = 1;
    wait_cycles(8);
    close_window(0, 0);
    wait_switched();
    start_traffic();
    wait_cycles(4 * 280);
    stop_traffic();
    wait_cycles(60);
    close_window(0, 0);
    wait_readouts();

    // Two spots on one cell, each with a saturated pending sum
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 100, 'hFFFF, (s % 8) * 3 * 256 + 128, 4 * 256 + 128);
    start_traffic();
    wait_cycles(4 * 270);
    settle_and_check(0);

    // Frames numbered afresh after a core reset, every spot delayed
    pulse_resets(1, 0, 0, 16);
    wait_cycles(4);
    wait_clear_done();
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 1 + s % 5, 100, 'h1000, (s % 8) * 3 * 256 + 128, (s / 8) * 4 * 256 + 128);
    sample_level = 3000;
    start_traffic();
    wait_cycles(4 * 30);

    // Every other spot delayed past the frames taken so far, in place
    stop_traffic();
    wait_cycles(SETTLE_CYCLES + 8);
    for (int s = 0; s < SPOTS; s += 2)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s), 200);
    start_traffic();
    wait_cycles(4 * 30);
    settle_and_check(0);
  endtask

  // A delay written while a frame is incomplete, and a slot 0 beat that then
  // aborts that frame: the new frame must use the delay in force
  task automatic run_delay_abort();
    power_up();
    wait_clear_done();
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 7, 0, 'h1000, (s % 8) * 3 * 256 + 128, (s / 8) * 4 * 256 + 128);
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 20.0;
    head_radius_rate = 0.0;
    sample_style = 1;
    sample_level = 3000;
    ready_mode = 0;
    encoder_on = 1;
    wait_cycles(8);

    // Slots 0 and 1 of a frame, or slot 0 alone with two slots a frame, then
    // the delays back to zero
    manual_beats = 1;
    @(negedge core_clk);
    smp_valid = 1;
    smp_slot0 = 1;
    smp_data = {4{16'd3000}};
    @(negedge core_clk);
    smp_slot0 = 0;
    smp_valid = SLOTS > 2;
    @(negedge core_clk);
    smp_valid = 0;
    manual_beats = 0;
    for (int s = 0; s < SPOTS; s++)
      axi_write(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s), 0);
    wait_cycles(SETTLE_CYCLES + 8);
    start_traffic();
    wait_cycles(4 * 20);
    settle_and_check(0);

    // Zero and non-zero delays by slot group, so that a group that takes the
    // zero-delay flags of another takes the wrong samples. The groups of
    // each pair (0, 1), (2, 3), (0, 2) and (1, 3) differ, and groups 1 and 2
    // have no delay, as their partners may be absent. Then the other way
    // round.
    for (int turn = 0; turn < 2; turn++) begin
      for (int s = 0; s < SPOTS; s++)
        set_spot(s, ((s / 4 == 1 || s / 4 == 2) == (turn == 0)) ? 0 : 3 + s % 4, 0, 'h1000,
                 (s % 8) * 3 * 256 + 128, (s / 8) * 4 * 256 + 128);
      start_traffic();
      wait_cycles(4 * 24);
      settle_and_check(0);
    end
  endtask

  // Encoder jitter: the head steps a quarter cell out and back every frame,
  // so that each spot near a cell edge alternates between two cells and
  // sends one operation a frame. Twelve spots are placed so that release
  // 2.0's map (M234) sends six of those operations to bank 0 in every frame,
  // more than the four a bank serves, while the bench's map splits them
  // between banks 0 and 2. The two maps differ in bank bit 1 by wy[2], so
  // each group keeps half of its rows in wy 0 to 3 and half in wy 4 to 7.
  // In M234, spots 0 to 5 take bank 0 in even frames, spots 6 to 11 in odd ones.
  task automatic run_jitter_drop();
    int row;
    int column;
    int target;
    int frames;
    int jittering;
    longint drops;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 15);
    jittering = (SPOTS < 12) ? SPOTS : 12;
    for (int s = 0; s < SPOTS; s++) begin
      if (s < jittering) begin
        row = s % 6 + (s % 6 >= 3 ? 1 : 0) + (s >= 6 ? 8 : 0);
        target = (row & 4) ? 2 : 0;
        column = 16;
        while (bank_of(column + (s >= 6 ? 1 : 0), row) != target)
          column++;
        set_spot(s, 0, 0, 'h1000, (column - 16) * 256 + 224, row * 256 + 128);
      end else begin
        set_spot(s, 0, 0, 'h1000, 0, -100 * 256);
      end
    end
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 16.0;
    head_radius_rate = 0.0;
    head_radius_swing = 0.25;
    swing_quarters = 1;
    sample_style = 1;
    sample_level = 3000;
    ready_mode = 0;
    encoder_on = 1;
    wait_cycles(8);
    close_window(0, 0);
    wait_switched();
    trajectory_index = 0;
    frames = 64;
    start_traffic();
    wait_cycles(4 * frames);
    stop_traffic();
    wait_cycles(200);
    $display("jitter: %0d operations in %0d frames, the bank queues drop %0d or %0d", open_window[open_tag].total_ops,
             frames, queue_drops_model[0], queue_drops_model[1]);
    if (open_window[open_tag].total_ops < jittering * (frames - 4))
      fail("bench: the jitter sent fewer than one operation a frame from each spot placed");
    if (queue_drops_model[0] != 0 || queue_drops_model[1] != 0)
      fail("bench: the jitter overloads a bank queue under the bench's map");

    // Read before the window leaves, so that a drop is the first failure
    read_counter(ADDR_QUEUE_DROPS, drops);
    if (drops != 0)
      fail($sformatf("QUEUE_DROPS %0d: operations were dropped under encoder jitter, expected none with bank map M274",
                     drops));
    head_radius_swing = 0.0;
    settle_and_check(0);
  endtask

  // Offset writes at the half edge inside a quarter cycle, for the rotation
  // fix-up. With the head at angle 0 (cosine 1.0, sine 0) every spot lies
  // 2/256 cell past the low edge of its cell in both axes, and every offset
  // written has bit 3 clear. A fix-up product formed from the written value
  // with bit 3 set moves the frame placed in that quarter cycle back by
  // 8/256 cell, across the edge, which the map shows.
  task automatic offset_write_mid_quarter(bit [11:0] address, int value);
    do
      @(negedge core_clk);
    while (!edge_quarter);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = 32'(16'(value));
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 1;
    half_slot();
    if (!(hs_aw && hs_w) || edge_quarter)
      fail($sformatf("bench: the write of %h was not taken at the half edge inside a quarter cycle", address));
    axi_awvalid = 0;
    axi_wvalid = 0;
    while (!hs_b)
      half_slot();
    axi_bready = 0;
  endtask

  task automatic run_fixup_half_edge();
    int offset_u [16];
    int offset_v [16];
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 15);
    for (int s = 0; s < SPOTS; s++) begin
      offset_u[s] = (3 * (s % 8) + 2) * 256 + 2;
      offset_v[s] = ((s / 8) * 4 + 2) * 256 + 2;
      set_spot(s, 0, 0, 'h1000, offset_u[s], offset_v[s]);
    end
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 16.0;
    head_radius_rate = 0.0;
    head_radius_swing = 0.0;
    sample_style = 1;
    sample_level = 3000;
    ready_mode = 0;
    encoder_on = 1;
    wait_cycles(8);
    close_window(0, 0);
    wait_switched();
    start_traffic();
    wait_cycles(4 * 12);

    // The same value again, which moves nothing
    for (int s = 0; s < SPOTS; s++)
      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'h10, offset_v[s]);
    for (int s = 0; s < SPOTS; s++)
      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'hC, offset_u[s]);
    wait_cycles(4 * 4);

    // A new value within the same cell, and back
    for (int s = 0; s < SPOTS; s++)
      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'hC, offset_u[s] + 64);
    wait_cycles(4 * 4);
    for (int s = 0; s < SPOTS; s++)
      offset_write_mid_quarter(ADDR_SPOT_BASE + 12'(SPOT_STRIDE * s) + 12'hC, offset_u[s]);
    wait_cycles(4 * 12);
    settle_and_check(0);
  endtask

  // Overload outside the supported geometry: the encoder sends two fixed
  // words in turn, so every spot that changes cell between the two head
  // positions sends an operation in every frame. The bench's bank queues
  // predict the drops, and the map is read out with drops allowed.
  task automatic overload_case(string name, int frames, bit [31:0] angle_a, int radius_a, bit [31:0] angle_b,
                               int radius_b, int x, int y);
    longint drops_before;
    longint drops_after;
    longint drops;
    longint model_before [2];
    longint predicted [2];
    longint frames_before;
    longint banks_before [8];
    string loads;
    int operations;
    int invisible;
    encoder_pair = 1;
    pair_angle = '{angle_a, angle_b};
    pair_radius = '{24'(radius_a), 24'(radius_b)};
    encoder_on = 1;
    wait_cycles(8);
    drop_tolerant = 1;
    close_window(x, y);
    wait_switched();
    read_counter(ADDR_QUEUE_DROPS, drops_before);
    model_before = queue_drops_model;
    frames_before = m_frames;
    banks_before = bank_operations;
    missing_cells = 0;
    missing_ops_max = 0;
    start_traffic();
    wait_cycles(4 * frames);
    stop_traffic();
    wait_cycles(200);
    operations = open_window[open_tag].total_ops;
    invisible = open_window[open_tag].invisible_ops;
    read_counter(ADDR_QUEUE_DROPS, drops_after);
    drops = drops_after - drops_before;
    predicted[0] = queue_drops_model[0] - model_before[0];
    predicted[1] = queue_drops_model[1] - model_before[1];
    loads = "";
    for (int bank = 0; bank < 8; bank++)
      loads = {loads, $sformatf(" %0d", bank_operations[bank] - banks_before[bank])};
    $display("overload %s: %0d frames, %0d operations, by bank%s", name, m_frames - frames_before, operations, loads);
    $display("overload %s: QUEUE_DROPS %0d, the bank queues drop %0d or %0d", name, drops, predicted[0],
             predicted[1]);
    if (operations < SPOTS / 2 * (frames - 4))
      fail($sformatf("bench: overload %s sent fewer than %0d operations a frame", name, SPOTS / 2));
    if (invisible != 0)
      fail($sformatf("bench: overload %s sent %0d operations of zero intensity", name, invisible));
    if (predicted[0] == 0 && predicted[1] == 0)
      fail($sformatf("bench: overload %s drops nothing under the bench's map", name));
    if (drops != predicted[0] && drops != predicted[1])
      fail($sformatf("QUEUE_DROPS %0d in overload %s, the bank queues drop %0d or %0d", drops, name, predicted[0],
                     predicted[1]));

    close_window(x, y);
    wait_readouts();
    drop_tolerant = 0;
    $display("overload %s: %0d cells short (at most %0d operations)", name, missing_cells, missing_ops_max);
    if (drops < missing_cells || drops > missing_ops_max)
      fail($sformatf("QUEUE_DROPS %0d in overload %s does not account for what is missing from the map", drops,
                     name));
    encoder_pair = 0;
  endtask

  task automatic run_overload();
    int frames;
    if (!$value$plusargs("overload_frames=%d", frames))
      frames = 250;
    power_up();
    wait_clear_done();
    axi_write(ADDR_CONFIG, 15);
    sample_style = 1;
    sample_level = 3000;
    ready_mode = 0;

    // Pitch 1.5 across the scan at about 318.1 degrees. The head moves by
    // 0.08 cell between the two words and every spot changes row, five of
    // them into bank 7 of M274 in each position.
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 0, 'h1000, -2867 + 384 * s, -62);
    overload_case("jitter", frames, 32'hE238B4F3, 76800, 32'hE2372F77, 76816, 203, -220);

    // Eight spots on one offset, centred in cell (8, 0) at angle 0 and in
    // cell (11, 4) at about 2.2 degrees, the rest below the window
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 0, 'h1000, 0, (s < 8) ? 128 : -100 * 256);
    overload_case("two_cells", frames, 32'h00000000, 25728, 32'h01925000, 26522, 92, 0);
    settle_and_check(-1);
  endtask

  // AXI transfers in test mode, where every scan_clk edge is a half edge. A
  // handshake at the coming edge is judged at the negedge before it, from
  // the registered outputs and the inputs driven there.
  task automatic test_write(bit [11:0] address, bit [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    @(negedge scan_clk);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    axi_bready = 1;
    for (int edges = 0; edges < 16; edges++) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      response_taken = axi_bvalid === 1'b1 && axi_bready;
      if (response_taken && axi_bresp !== 2'b00)
        fail($sformatf("test mode: axi_bresp %b", axi_bresp));
      @(negedge scan_clk);
      if (address_taken)
        axi_awvalid = 0;
      if (data_taken)
        axi_wvalid = 0;
      if (response_taken)
        break;
    end
    if (!response_taken)
      fail($sformatf("test mode: no response to a write of %h within 16 scan_clk edges", address));
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
  endtask

  task automatic test_read(bit [11:0] address, output bit [31:0] data);
    bit address_taken;
    bit response_taken;
    data = '0;
    @(negedge scan_clk);
    axi_araddr = address;
    axi_arvalid = 1;
    axi_rready = 1;
    for (int edges = 0; edges < 16; edges++) begin
      address_taken = axi_arvalid && axi_arready === 1'b1;
      response_taken = axi_rvalid === 1'b1 && axi_rready;
      if (response_taken)
        data = axi_rdata;
      @(negedge scan_clk);
      if (address_taken)
        axi_arvalid = 0;
      if (response_taken)
        break;
    end
    if (!response_taken)
      fail($sformatf("test mode: no response to a read of %h within 16 scan_clk edges", address));
    axi_arvalid = 0;
    axi_rready = 0;
  endtask

  // Test mode with scan_en low: the root mux and both bypass legs give
  // scan_clk, so the register file and the lanes run on it. The model is
  // paused meanwhile, and all domains are reset after it.
  task automatic run_test_mode();
    bit [31:0] data;
    longint outside_before;
    longint outside_after;
    power_up();
    wait_clear_done();

    // Functional traffic first
    axi_write(ADDR_CONFIG, 6);
    spot_line(1.3, 1);
    head_angle_deg = 60.0;
    head_radius = 900.0;
    head_radius_rate = 0.25;
    sample_style = 0;
    ready_mode = 0;
    encoder_on = 1;
    close_following(0);
    wait_switched();
    start_traffic();
    wait_cycles(600);
    close_following(60);
    settle_and_check(0);

    // Every spot far below the head, so that each sample is outside
    encoder_on = 0;
    for (int s = 0; s < SPOTS; s++)
      set_spot(s, 0, 0, 'h1000, 0, -100 * 256);
    axi_write(ADDR_SPOT_BASE + 12'h4, 'h0321);
    read_counter(ADDR_OUTSIDE_SAMPLES, outside_before);
    wait_cycles(SETTLE_CYCLES);

    // Both clocks are low at a scan_clk negedge, so the root mux switches
    // without a pulse.
    model_paused = 1;
    @(negedge scan_clk);
    test_mode = 1;
    repeat (4)
      @(negedge scan_clk);

    // Register file: read, write and read back
    test_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("test mode: ID reads %h", data));
    test_read(ADDR_REVISION, data);
    if (data !== REVISION_VALUE)
      fail($sformatf("test mode: REVISION reads %h", data));
    test_read(ADDR_SPOT_BASE + 12'h4, data);
    if (data !== 32'h0321)
      fail($sformatf("test mode: SPOT_DARK reads %h, written 0321 before test mode", data));
    test_write(ADDR_SPOT_BASE + 12'h4, 32'h0000_5A5A);
    test_read(ADDR_SPOT_BASE + 12'h4, data);
    if (data !== 32'h5A5A)
      fail($sformatf("test mode: SPOT_DARK reads %h after a write of 5a5a", data));

    // Frames on scan_clk, one every four edges, for the lanes to count
    manual_beats = 1;
    for (int frame = 0; frame < 8; frame++)
      for (int slot = 0; slot < 4; slot++) begin
        @(negedge scan_clk);
        smp_valid = slot < SLOTS;
        smp_slot0 = slot == 0;
        smp_data = {4{16'd3000}};
      end
    @(negedge scan_clk);
    smp_valid = 0;
    smp_slot0 = 0;
    manual_beats = 0;
    repeat (40)
      @(negedge scan_clk);
    test_read(ADDR_OUTSIDE_SAMPLES, data);
    outside_after = data;
    $display("test mode: OUTSIDE_SAMPLES from %0d to %0d", outside_before, outside_after);
    if (outside_after <= outside_before)
      fail("test mode: the lanes counted no sample outside the window");

    // Back to functional mode. The divided clocks switch from the bypass
    // legs back to the dividers, which the clock assertions would judge.
    $assertoff;
    @(negedge scan_clk);
    test_mode = 0;
    @(negedge core_clk);
    model_resume();
    power_up();
    wait_clear_done();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_SPOT_BASE + 12'h4, 0, "SPOT_DARK");
    check_status_idle();
    check_counters(0);
  endtask

  // End of run
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    // The head latency checkers are bound only in builds from the file list
    if (head_latency_checkers == 0) begin
      $display("head to bank write: no checker bound in this build");
    end else begin
      $display("head to bank write: %0d operations met an empty queue, longest %0d core cycles (budget %0d), %0d over",
               head_latency_ops, head_latency_longest, HEAD_LATENCY_BUDGET, head_latency_errors);
      errors += head_latency_errors;
      // fail() would call back into this function, so the count is kept here
      if (head_latency_checkers != 8) begin
        errors++;
        $display("MISMATCH bench: %0d head latency checkers bound, expected one per bank", head_latency_checkers);
      end else if (head_latency_ops == 0) begin
        errors++;
        $display("MISMATCH bench: no operation timed from queue head to bank write");
      end
    end
    if (identity_due_edge >= 0) begin
      errors++;
      $display("MISMATCH bench: no ID and REVISION read after the %s reset released at core edge %0d",
               identity_due_resets, identity_due_edge);
    end
    $display("identity: ID and REVISION read after %0d resets, the first read at most %0d core cycles after a release",
             identity_checks, identity_wait_longest);
    $display("model: frames completed %0d, handed over %0d, quarter edges %0d, outside %0d", frames_completed, m_frames, quarter_count, m_outside);
    $display("run %s seed %0d: %0d windows compared, %0d core cycles, %0d mismatches", test_name, seed,
             windows_compared, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "scan": run_scan_set(0);
      "scan_slow": run_scan_set(1);
      "held_close": run_held_close();
      "close_edges": run_close_edges();
      "core_reset": run_core_reset();
      "core_reset_stale": run_core_reset_stale();
      "half_reset": run_half_reset();
      "quarter_reset": run_quarter_reset();
      "resets": run_resets();
      "collisions": run_collisions();
      "limits": run_limits();
      "delay_abort": run_delay_abort();
      "test_mode": run_test_mode();
      "jitter_drop": run_jitter_drop();
      "fixup_half_edge": run_fixup_half_edge();
      "overload": run_overload();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Drivers as at time 0, for the next test of a run
  task automatic driver_defaults();
    stop_traffic();
    frame_period = 4;
    sample_style = 0;
    sample_level = 2000;
    garbage_beats = 0;
    traffic_from = 0;
    manual_beats = 0;
    encoder_on = 0;
    trajectory_index = 0;
    head_angle_deg = 0.0;
    head_angle_rate = 0.0;
    head_radius = 1000.0;
    head_radius_rate = 0.0;
    head_radius_swing = 0.0;
    swing_quarters = 1;
    encoder_pair = 0;
    ready_mode = 0;
    ready_percent = 80;
    axi_stalls = 0;
    drop_tolerant = 0;
    stat_on = 0;
  endtask

  // A run may name several tests, separated by commas, each from power-up.
  // The sign-off takes at most twelve runs, so short tests share one.
  initial begin
    int start;
    #2;
    void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        if (start > 0)
          driver_defaults();
        run_test(test_name.substr(start, i - 1));
        start = i + 1;
      end
    finish_run();
  end

endmodule
