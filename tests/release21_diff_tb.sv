`timescale 1ns / 1ps

`ifndef NZARA_SPOTS
`define NZARA_SPOTS 10
`endif

// Current design beside release 2.1, renamed, on the same inputs
//
// Every output port of the two tops is compared after every rising core
// edge. They may differ only in axi_rdata while it holds the answer to a read
// of REVISION (0x03C), which must be 0x03030000 in the current design and 0
// in release 2.1, or to a read of QUEUE_DROPS (0x020), which may be lower in
// the current design, since it does not count the operations of frames
// handed before a core reset. Inputs follow the interface document's timing and the
// release copy's outputs steer the handshakes.
//
// Plusargs: +seed=N (1), +cycles=N core cycles, power-up included (40000),
// +offset_share=P percent of the random writes on offset registers (40),
// +min_revision_reads=N (20), +min_busy_resets=N resets of each domain alone
// in a drain and in a readout (1), +stop_on_mismatch ends the run soon after
// the first mismatch.
module release21_diff_tb;

  localparam int SPOTS = `NZARA_SPOTS;
  localparam int SLOTS = (SPOTS + 3) / 4;
  localparam real PERIOD = 8.0;
  localparam int REPORT_LIMIT = 20;
  localparam int POWER_UP_CYCLES = 24;
  localparam int WATCHDOG_CYCLES = 4000;

  // Register map (interface document, section Registers)
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_NEXT_ORIGIN_X = 12'h010;
  localparam logic [11:0] ADDR_NEXT_ORIGIN_Y = 12'h014;
  localparam logic [11:0] ADDR_QUEUE_DROPS = 12'h020;
  localparam logic [11:0] ADDR_REVISION = 12'h03C;
  localparam logic [11:0] ADDR_SPOT_BASE = 12'h100;
  localparam int SPOT_STRIDE = 'h20;
  localparam int FIELD_DELAY = 0;
  localparam int FIELD_DARK = 1;
  localparam int FIELD_GAIN = 2;
  localparam int FIELD_OFFSET_U = 3;
  localparam int FIELD_OFFSET_V = 4;

  // REVISION of the current design; release 2.1 reads 0 there
  localparam logic [31:0] REVISION_VALUE = 32'h0303_0000;

  // Kinds of write, for the counts
  localparam int KIND_DELAY = 0;
  localparam int KIND_DARK = 1;
  localparam int KIND_GAIN = 2;
  localparam int KIND_OFFSET_U = 3;
  localparam int KIND_OFFSET_V = 4;
  localparam int KIND_CONFIG = 5;
  localparam int KIND_ORIGIN = 6;
  localparam int KIND_CLOSE = 7;
  localparam int KIND_OTHER = 8;
  localparam int KINDS = 9;

  // Share of offset writes among the random writes, in percent
  int offset_share = 40;

  // Inputs, shared by both designs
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
  logic         swath_ready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // Outputs of the current design
  logic         n_quarter_phase;
  logic         n_half_phase;
  logic         n_axi_awready;
  logic         n_axi_wready;
  logic [1:0]   n_axi_bresp;
  logic         n_axi_bvalid;
  logic         n_axi_arready;
  logic [31:0]  n_axi_rdata;
  logic [1:0]   n_axi_rresp;
  logic         n_axi_rvalid;
  logic [127:0] n_swath_data;
  logic         n_swath_valid;
  logic         n_swath_last;
  logic         n_swath_window_end;
  logic [15:0]  n_scan_out;

  // Outputs of the release copy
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

  nzara_dil #(.SPOTS(SPOTS)) dut (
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
    .quarter_phase   (n_quarter_phase),
    .half_phase      (n_half_phase),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (n_axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (n_axi_wready),
    .axi_bresp       (n_axi_bresp),
    .axi_bvalid      (n_axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (n_axi_arready),
    .axi_rdata       (n_axi_rdata),
    .axi_rresp       (n_axi_rresp),
    .axi_rvalid      (n_axi_rvalid),
    .axi_rready      (axi_rready),
    .swath_data      (n_swath_data),
    .swath_valid     (n_swath_valid),
    .swath_ready     (swath_ready),
    .swath_last      (n_swath_last),
    .swath_window_end(n_swath_window_end),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (n_scan_out)
  );

  r21_nzara_dil #(.SPOTS(SPOTS)) release_dut (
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
    .swath_ready     (swath_ready),
    .swath_last      (r_swath_last),
    .swath_window_end(r_swath_window_end),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (r_scan_out)
  );

  // Core clock, 8 ns; scan_clk stays low
  initial begin
    #1;
    forever begin
      #(PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  longint compared_cycles = 0;
  longint mismatches = 0;
  longint mismatch_cycles = 0;
  longint first_mismatch_cycle = -1;
  int stimulus_errors = 0;

  // A mismatch is reported when it starts, and again when either value
  // changes; the cycles in between are counted.
  localparam int PORTS = 15;
  longint port_mismatch_cycle [PORTS] = '{default: -2};
  logic [127:0] port_mismatch_current [PORTS];
  logic [127:0] port_mismatch_release [PORTS];
  int reported = 0;

  // Last reset entry of each domain, and those before the first mismatch
  longint last_entry [3] = '{-1, -1, -1};
  longint entry_before_mismatch [3] = '{-1, -1, -1};

  function automatic void count_mismatch();
    mismatches++;
    if (first_mismatch_cycle < 0) begin
      first_mismatch_cycle = cycle;
      entry_before_mismatch = last_entry;
    end
  endfunction

  function automatic bit check_port(int index, string name, logic [127:0] current, logic [127:0] released, int width);
    bit repeated;
    if (current === released)
      return 1'b0;
    count_mismatch();
    repeated = port_mismatch_cycle[index] == cycle - 1 && port_mismatch_current[index] === current
               && port_mismatch_release[index] === released;
    port_mismatch_cycle[index] = cycle;
    port_mismatch_current[index] = current;
    port_mismatch_release[index] = released;
    if (!repeated && reported < REPORT_LIMIT) begin
      reported++;
      $display("MISMATCH cycle %0d: %s current %0d'h%0h release %0d'h%0h", cycle, name, width, current, width, released);
    end
    return 1'b1;
  endfunction

  // axi_rdata holds a REVISION answer from the half edge that accepts a read
  // of 0x03C. Only that pair of values is let through, and only until
  // another read is accepted or the two copies differ in any other way.
  bit revision_held = 1'b0;
  longint revision_cycles = 0;
  bit drops_held = 1'b0;
  longint drops_lower_cycles = 0;

  function automatic bit check_read_data();
    if (revision_held && n_axi_rdata === REVISION_VALUE && r_axi_rdata === 32'h0) begin
      revision_cycles++;
      return 1'b0;
    end
    revision_held = 1'b0;
    if (drops_held && !$isunknown({n_axi_rdata, r_axi_rdata}) && n_axi_rdata < r_axi_rdata) begin
      drops_lower_cycles++;
      return 1'b0;
    end
    drops_held = 1'b0;
    return check_port(7, "axi_rdata", 128'(n_axi_rdata), 128'(r_axi_rdata), 32);
  endfunction

  function automatic void compare_outputs();
    bit differ;
    differ = 1'b0;
    differ |= check_port(0, "quarter_phase", 128'(n_quarter_phase), 128'(r_quarter_phase), 1);
    differ |= check_port(1, "half_phase", 128'(n_half_phase), 128'(r_half_phase), 1);
    differ |= check_port(2, "axi_awready", 128'(n_axi_awready), 128'(r_axi_awready), 1);
    differ |= check_port(3, "axi_wready", 128'(n_axi_wready), 128'(r_axi_wready), 1);
    differ |= check_port(4, "axi_bresp", 128'(n_axi_bresp), 128'(r_axi_bresp), 2);
    differ |= check_port(5, "axi_bvalid", 128'(n_axi_bvalid), 128'(r_axi_bvalid), 1);
    differ |= check_port(6, "axi_arready", 128'(n_axi_arready), 128'(r_axi_arready), 1);
    differ |= check_read_data();
    differ |= check_port(8, "axi_rresp", 128'(n_axi_rresp), 128'(r_axi_rresp), 2);
    differ |= check_port(9, "axi_rvalid", 128'(n_axi_rvalid), 128'(r_axi_rvalid), 1);
    differ |= check_port(10, "swath_data", n_swath_data, r_swath_data, 128);
    differ |= check_port(11, "swath_valid", 128'(n_swath_valid), 128'(r_swath_valid), 1);
    differ |= check_port(12, "swath_last", 128'(n_swath_last), 128'(r_swath_last), 1);
    differ |= check_port(13, "swath_window_end", 128'(n_swath_window_end), 128'(r_swath_window_end), 1);
    differ |= check_port(14, "scan_out", 128'(n_scan_out), 128'(r_scan_out), 16);
    compared_cycles++;
    if (differ)
      mismatch_cycles++;
  endfunction

  function automatic void stimulus_error(string text);
    stimulus_errors++;
    if (stimulus_errors <= REPORT_LIMIT)
      $display("STIMULUS ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Edges, phases and reset domains as the testbench sees them
  // ---------------------------------------------------------------------------

  // Phase of the rising edge just passed: 0 for a quarter edge, then 1, 2, 3.
  // 4 and above while the core reset holds the dividers.
  int edge_phase = 100;
  bit edge_half = 1'b0;
  bit edge_quarter = 1'b0;
  bit next_half = 1'b0;
  bit next_quarter = 1'b0;

  // Two-register synchronizers of the reset ports, as in the design
  logic [1:0] core_sync = 2'b00;
  logic [1:0] half_sync = 2'b00;
  logic [1:0] quarter_sync = 2'b00;
  bit core_in_reset = 1'b1;
  bit half_in_reset = 1'b1;
  bit quarter_in_reset = 1'b1;
  bit core_port_at_edge = 1'b0;
  bit half_port_at_edge = 1'b0;
  bit quarter_port_at_edge = 1'b0;

  // Readout status of the release copy before the edge
  logic [4:0] status_at_edge = '0;

  // Counts of domain entries into reset, by domain (core, half, quarter)
  localparam int CORE = 0;
  localparam int HALF = 1;
  localparam int QUARTER = 2;
  int entries [3] = '{default: 0};
  int entries_alone [3] = '{default: 0};
  int alone_in_traffic [3] = '{default: 0};
  int alone_in_drain [3] = '{default: 0};
  int alone_in_readout [3] = '{default: 0};
  int half_entry_phase [5] = '{default: 0};
  int half_entries_in_core_reset = 0;
  int half_entries_in_hold = 0;
  int overlapped_entries = 0;
  int core_holds_after_fix_write = 0;
  int half_at_edge_3_after_fix_write = 0;

  // Last edge at which a frame completed, for samples in flight
  longint last_frame_cycle = -1000;

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          kind;
    int          spot;
  } write_t;

  write_t setup_queue [$];

  // Write channel state
  bit     w_active = 1'b0;
  int     w_idle = 0;
  bit     w_aw_done = 1'b0;
  bit     w_w_done = 1'b0;
  int     w_aw_wait = 0;
  int     w_w_wait = 0;
  int     w_b_wait = 0;
  longint w_start = 0;
  write_t w_current;

  // Read channel state
  bit     r_active = 1'b0;
  int     r_idle = 0;
  bit     r_ar_done = 1'b0;
  int     r_ar_wait = 0;
  int     r_r_wait = 0;
  longint r_start = 0;
  logic [11:0] r_address = '0;

  // Read data of the coming edge in both copies
  logic [31:0] n_rdata_at_edge = '0;
  logic [31:0] r_rdata_at_edge = '0;

  // Handshakes of the coming edge, taken at the falling edge before it
  bit hs_aw = 1'b0;
  bit hs_w = 1'b0;
  bit hs_b = 1'b0;
  bit hs_ar = 1'b0;
  bit hs_r = 1'b0;

  // Counts
  int writes_done [KINDS][2] = '{default: 0};
  int writes_above_spots = 0;
  int writes_partial = 0;
  int offset_writes_mid_in_flight = 0;
  int offset_writes_mid_changed = 0;
  int reads_done = 0;
  int reads_spot = 0;
  int reads_above_spots = 0;
  int reads_revision = 0;
  int writes_aborted = 0;
  int reads_aborted = 0;

  // Shadow of the offset registers, to count writes that change a value
  logic [15:0] shadow_u [16];
  logic [15:0] shadow_v [16];

  function automatic void clear_shadow();
    for (int s = 0; s < 16; s++) begin
      shadow_u[s] = '0;
      shadow_v[s] = '0;
    end
  endfunction

  function automatic logic [15:0] merge_halfword(logic [15:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [15:0] value;
    value = old;
    if (strobe[0])
      value[7:0] = data[7:0];
    if (strobe[1])
      value[15:8] = data[15:8];
    return value;
  endfunction

  function automatic int signed_cells(int low, int high);
    return $urandom_range(0, high - low) + low;
  endfunction

  function automatic logic [31:0] small_offset();
    // Up to six cells either way, in 8 fraction bits
    return 32'(signed_cells(-6 * 256, 6 * 256));
  endfunction

  function automatic logic [3:0] random_strobe();
    if ($urandom_range(0, 99) < 70)
      return 4'hF;
    return 4'($urandom);
  endfunction

  function automatic write_t spot_write(int spot, int field, logic [31:0] data, logic [3:0] strobe);
    write_t w;
    w.address = ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot + 4 * field);
    w.data = data;
    w.strobe = strobe;
    w.kind = field;
    w.spot = spot;
    return w;
  endfunction

  function automatic write_t plain_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int kind);
    write_t w;
    w.address = address;
    w.data = data;
    w.strobe = strobe;
    w.kind = kind;
    w.spot = -1;
    return w;
  endfunction

  function automatic int random_spot();
    int r;
    r = $urandom_range(0, 99);
    if (r < 80)
      return $urandom_range(0, SPOTS - 1);
    if (r < 95 && SPOTS < 16)
      return $urandom_range(SPOTS, 15);
    return $urandom_range(16, 23);
  endfunction

  // A configuration that places many samples inside the window: small spot
  // offsets in a line, a window origin that centres the window on the
  // turntable centre, and a close so that the origin takes effect
  function automatic void queue_setup(bit registers);
    if (registers) begin
      setup_queue.push_back(plain_write(ADDR_CONFIG, 32'($urandom_range(2, 7)), 4'hF, KIND_CONFIG));
      for (int s = 0; s < SPOTS; s++) begin
        setup_queue.push_back(spot_write(s, FIELD_OFFSET_U, small_offset(), 4'hF));
        setup_queue.push_back(spot_write(s, FIELD_OFFSET_V, 32'((2 * s - SPOTS) * 96), 4'hF));
        setup_queue.push_back(spot_write(s, FIELD_DARK, 32'($urandom_range(0, 600)), 4'hF));
        setup_queue.push_back(spot_write(s, FIELD_GAIN, 32'($urandom_range('h0C00, 'h1400)), 4'hF));
      end
      setup_queue.push_back(plain_write(ADDR_NEXT_ORIGIN_X, 32'(signed_cells(-36, -28)), 4'hF, KIND_ORIGIN));
      setup_queue.push_back(plain_write(ADDR_NEXT_ORIGIN_Y, 32'(signed_cells(-18, -14)), 4'hF, KIND_ORIGIN));
    end
    setup_queue.push_back(plain_write(ADDR_COMMAND, 32'd1, 4'hF, KIND_CLOSE));
  endfunction

  function automatic write_t random_write();
    int r;
    int spot;
    r = $urandom_range(0, 999);
    spot = random_spot();
    // Offset writes take offset_share of the mix: 40% by default, nearly
    // all with +offset_share=95
    if (r < 5 * offset_share)
      return spot_write(spot, FIELD_OFFSET_U, ($urandom_range(0, 99) < 85) ? small_offset() : $urandom, random_strobe());
    if (r < 10 * offset_share)
      return spot_write(spot, FIELD_OFFSET_V, ($urandom_range(0, 99) < 85) ? small_offset() : $urandom, random_strobe());
    if (r < 500)
      return spot_write(spot, FIELD_DARK, ($urandom_range(0, 99) < 85) ? 32'($urandom_range(0, 2000)) : $urandom,
                        random_strobe());
    if (r < 600)
      return spot_write(spot, FIELD_GAIN, ($urandom_range(0, 99) < 85) ? 32'($urandom_range('h0800, 'h1800)) : $urandom,
                        random_strobe());
    if (r < 630)
      return spot_write(spot, FIELD_DELAY, ($urandom_range(0, 99) < 85) ? 32'($urandom_range(0, 6)) : $urandom,
                        random_strobe());
    if (r < 690)
      return plain_write(ADDR_CONFIG, ($urandom_range(0, 99) < 80) ? 32'($urandom_range(1, 8)) : $urandom,
                         random_strobe(), KIND_CONFIG);
    if (r < 760)
      return plain_write(ADDR_NEXT_ORIGIN_X, ($urandom_range(0, 99) < 85) ? 32'(signed_cells(-40, -24)) : $urandom,
                         random_strobe(), KIND_ORIGIN);
    if (r < 830)
      return plain_write(ADDR_NEXT_ORIGIN_Y, ($urandom_range(0, 99) < 85) ? 32'(signed_cells(-22, -10)) : $urandom,
                         random_strobe(), KIND_ORIGIN);
    if (r < 880)
      return plain_write(ADDR_COMMAND, ($urandom_range(0, 99) < 85) ? 32'd1 : $urandom, random_strobe(), KIND_CLOSE);
    // Any other address, mapped or not
    return plain_write(12'($urandom) & 12'hFFC, $urandom, random_strobe(), KIND_OTHER);
  endfunction

  function automatic logic [11:0] random_read_address();
    int r;
    int spot;
    r = $urandom_range(0, 99);
    if (r < 45) begin
      spot = random_spot();
      reads_spot++;
      if (spot >= SPOTS)
        reads_above_spots++;
      return ADDR_SPOT_BASE + 12'(SPOT_STRIDE * spot + 4 * $urandom_range(0, 7));
    end
    if (r < 85)
      return 12'(4 * $urandom_range(0, 15));
    if (r < 93)
      return ADDR_REVISION;
    return 12'($urandom) & 12'hFFC;
  endfunction

  // A read of REVISION: the current design answers REVISION_VALUE and the
  // release 0, both judged on the data taken at the handshake
  function automatic void check_revision_read();
    if (n_rdata_at_edge === REVISION_VALUE && r_rdata_at_edge === 32'h0) begin
      reads_revision++;
      return;
    end
    count_mismatch();
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("MISMATCH cycle %0d: axi_rdata of a read of 0x%03h current 32'h%0h release 32'h%0h, expected 32'h%0h and 32'h0",
               cycle, ADDR_REVISION, n_rdata_at_edge, r_rdata_at_edge, REVISION_VALUE);
    end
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

  // The offset write in progress lands at the coming half edge
  function automatic bit offset_write_lands_next();
    bit aw_ok;
    bit w_ok;
    if (!w_active || (w_current.kind != KIND_OFFSET_U && w_current.kind != KIND_OFFSET_V))
      return 1'b0;
    if (w_current.spot >= SPOTS || w_current.strobe[1:0] == 2'b00)
      return 1'b0;
    if (w_aw_done && w_w_done)
      return 1'b0;
    aw_ok = w_aw_done || (axi_awvalid && r_axi_awready === 1'b1);
    w_ok = w_w_done || (axi_wvalid && r_axi_wready === 1'b1);
    return aw_ok && w_ok;
  endfunction

  function automatic void write_took_effect();
    int phase_index;
    int s;
    logic [15:0] old;
    logic [15:0] value;
    phase_index = (edge_phase == 2) ? 1 : 0;
    writes_done[w_current.kind][phase_index]++;
    if (w_current.spot >= SPOTS)
      writes_above_spots++;
    if (w_current.strobe != 4'hF)
      writes_partial++;
    if ((w_current.kind == KIND_OFFSET_U || w_current.kind == KIND_OFFSET_V) && w_current.spot < SPOTS) begin
      s = w_current.spot;
      old = (w_current.kind == KIND_OFFSET_U) ? shadow_u[s] : shadow_v[s];
      value = merge_halfword(old, w_current.data, w_current.strobe);
      if (w_current.kind == KIND_OFFSET_U)
        shadow_u[s] = value;
      else
        shadow_v[s] = value;
      if (edge_phase == 2 && w_current.strobe[1:0] != 2'b00 && cycle - last_frame_cycle <= 32 && !quarter_in_reset) begin
        offset_writes_mid_in_flight++;
        if (value != old)
          offset_writes_mid_changed++;
      end
    end
  endfunction

  task automatic drive_write_channel();
    if (half_in_reset) begin
      if (w_active)
        writes_aborted++;
      w_active = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      return;
    end
    if (w_active && cycle - w_start > WATCHDOG_CYCLES) begin
      stimulus_error($sformatf("write of 0x%03h not answered", w_current.address));
      w_active = 1'b0;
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
    if (w_idle > 0) begin
      w_idle--;
      return;
    end
    if (setup_queue.size() > 0)
      w_current = setup_queue.pop_front();
    else
      w_current = random_write();
    w_active = 1'b1;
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
    if (half_in_reset) begin
      if (r_active)
        reads_aborted++;
      r_active = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      return;
    end
    if (r_active && cycle - r_start > WATCHDOG_CYCLES) begin
      stimulus_error($sformatf("read of 0x%03h not answered", axi_araddr));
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
      if (hs_r) begin
        axi_rready = 1'b0;
        r_active = 1'b0;
        reads_done++;
        if (r_address == ADDR_REVISION)
          check_revision_read();
        r_idle = ($urandom_range(0, 99) < 40) ? 0 : $urandom_range(1, 6);
        return;
      end
      if (!r_ar_done && !axi_arvalid && --r_ar_wait <= 0)
        axi_arvalid = 1'b1;
      if (r_axi_rvalid === 1'b1 && !axi_rready && --r_r_wait <= 0)
        axi_rready = 1'b1;
      return;
    end
    if (r_idle > 0) begin
      r_idle--;
      return;
    end
    r_active = 1'b1;
    r_start = cycle;
    r_ar_done = 1'b0;
    r_ar_wait = random_wait();
    r_r_wait = random_wait();
    r_address = random_read_address();
    axi_araddr = r_address;
    axi_arvalid = r_ar_wait == 0;
    axi_rready = r_r_wait == 0;
  endtask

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
    if (r < 4)
      return 16'h0000;
    if (r < 8)
      return 16'hFFFF;
    if (r < 20)
      return 16'($urandom);
    return 16'($urandom_range(300, 9000));
  endfunction

  function automatic logic [63:0] random_beat();
    return {random_sample(), random_sample(), random_sample(), random_sample()};
  endfunction

  // Mode 0 sends about one frame a quarter cycle, mode 1 slower frames,
  // mode 2 a burst faster than the lanes take them
  function automatic int gap_after_frame();
    if ($urandom_range(0, 999) < 8)
      return $urandom_range(20, 200);
    case (frame_mode)
      0: return (SLOTS < 4 ? 4 - SLOTS : 0) + $urandom_range(0, 1);
      1: return $urandom_range(2, 12);
      default: return $urandom_range(0, 1);
    endcase
  endfunction

  task automatic drive_samples();
    int r;
    if (frame_mode_left <= 0) begin
      frame_mode = $urandom_range(0, 2);
      frame_mode_left = $urandom_range(200, 3000);
    end
    frame_mode_left--;
    // Data and slot marker of idle cycles are random too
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
      if (r < 15) begin
        // A beat that no frame expects
        smp_slot0 = 1'b0;
        stray_beats++;
        frame_gap = $urandom_range(0, 3);
      end else begin
        smp_slot0 = 1'b1;
        frame_beat = 1;
      end
      return;
    end
    if (r < 10) begin
      // Slot 0 before the frame is complete: the frame is aborted
      smp_valid = 1'b1;
      smp_slot0 = 1'b1;
      smp_data = random_beat();
      frame_beat = 1;
      frames_aborted++;
      return;
    end
    if (r < 15) begin
      // The frame stops; the next slot 0 aborts it
      frame_beat = -1;
      frames_cut++;
      frame_gap = $urandom_range(0, 8);
      return;
    end
    if (r < 130) begin
      // A gap inside the frame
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
      last_frame_cycle = cycle;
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
      enc_mode = $urandom_range(0, 1);
      enc_mode_left = $urandom_range(50, 600);
      enc_step = 32'($urandom_range(1 << 18, 1 << 25));
      if ($urandom_range(0, 1))
        enc_step = -enc_step;
      enc_radius = 24'($urandom_range(0, 20 * 256));
    end
    enc_mode_left--;
    encoder_words++;
    enc_valid = $urandom_range(0, 99) < 85;
    if (enc_mode == 0) begin
      // Random positions, mostly near the turntable centre
      enc_angle = $urandom;
      if ($urandom_range(0, 99) < 85)
        enc_radius = 24'($urandom_range(0, 20 * 256));
      else
        enc_radius = 24'($urandom);
    end else begin
      // A smooth scan, so that spots stay in a cell for a few frames
      enc_angle = enc_angle + enc_step;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Swath sink
  // ---------------------------------------------------------------------------

  int ready_percent = 100;
  int ready_left = 0;
  bit beat_at_edge = 1'b0;
  logic [127:0] beat_data_at_edge = '0;
  longint swath_beats = 0;
  longint swath_beats_nonzero = 0;
  longint swath_cells_nonzero = 0;
  int windows_out = 0;
  bit window_end_at_edge = 1'b0;

  task automatic drive_swath_ready();
    if (ready_left <= 0) begin
      case ($urandom_range(0, 3))
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 60;
        default: ready_percent = 25;
      endcase
      ready_left = $urandom_range(500, 4000);
    end
    ready_left--;
    swath_ready = $urandom_range(0, 99) < ready_percent;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Scenarios
  localparam int SC_CORE = 0;
  localparam int SC_HALF = 1;
  localparam int SC_QUARTER = 2;
  localparam int SC_HALF_IN_CORE = 3;
  localparam int SC_ALL = 4;
  localparam int SC_CORE_AFTER_WRITE = 5;
  localparam int SC_HALF_AFTER_WRITE = 6;
  localparam int SC_QUARTER_HALF = 7;
  localparam int SC_BUSY = 8;
  localparam int SCENARIOS = 9;

  // Readout states in which a domain is reset alone
  localparam int BUSY_DRAIN = 0;
  localparam int BUSY_READOUT = 1;

  int scenario_count [SCENARIOS] = '{default: 0};
  int busy_count [3][2] = '{default: 0};
  int busy_domain = 0;
  int busy_kind = 0;
  int busy_delay = 0;
  bit first_scenario = 1'b1;
  int reset_wait = 600;
  int reset_start [3] = '{-1, -1, -1};
  int reset_length [3] = '{0, 0, 0};
  int armed = -1;
  int armed_left = 0;
  int armed_half_delay = -1;
  int half_target = 0;
  int shortest_reset = 1000000;
  int reset_low_cycles [3] = '{0, 0, 0};
  bit scenario_active = 1'b0;

  function automatic int reset_cycles();
    return $urandom_range(16, 48);
  endfunction

  function automatic void schedule(int domain, int start, int length);
    reset_start[domain] = start;
    reset_length[domain] = length;
  endfunction

  function automatic void start_scenario();
    int kind;
    int r;
    int length;
    r = $urandom_range(0, 99);
    if (first_scenario)
      kind = SC_CORE;
    else if (r < 7)
      kind = SC_CORE;
    else if (r < 24)
      kind = SC_HALF;
    else if (r < 31)
      kind = SC_QUARTER;
    else if (r < 41)
      kind = SC_HALF_IN_CORE;
    else if (r < 46)
      kind = SC_ALL;
    else if (r < 54)
      kind = SC_CORE_AFTER_WRITE;
    else if (r < 62)
      kind = SC_HALF_AFTER_WRITE;
    else if (r < 67)
      kind = SC_QUARTER_HALF;
    else
      kind = SC_BUSY;
    first_scenario = 1'b0;
    scenario_count[kind]++;
    scenario_active = 1'b1;
    case (kind)
      SC_CORE: schedule(0, 0, reset_cycles());
      SC_HALF: begin
        // Entry at each edge of the quarter cycle in turn
        armed = SC_HALF;
        armed_left = 2000;
      end
      SC_QUARTER: schedule(2, 0, reset_cycles());
      SC_HALF_IN_CORE: begin
        length = $urandom_range(16, 60);
        schedule(0, 0, length);
        schedule(1, $urandom_range(0, length - 3), reset_cycles());
      end
      SC_ALL: begin
        schedule(0, $urandom_range(0, 20), $urandom_range(16, 60));
        schedule(1, $urandom_range(0, 20), $urandom_range(16, 60));
        schedule(2, $urandom_range(0, 20), $urandom_range(16, 60));
      end
      SC_CORE_AFTER_WRITE: begin
        armed = SC_CORE_AFTER_WRITE;
        armed_left = 3000;
        // Half of them also take a half reset while the dividers hold
        armed_half_delay = $urandom_range(0, 1) ? $urandom_range(4, 14) : -1;
      end
      SC_HALF_AFTER_WRITE: begin
        armed = SC_HALF_AFTER_WRITE;
        armed_left = 3000;
      end
      SC_BUSY: begin
        // One domain alone, a random time into the next drain or readout.
        // A drain lasts at least DRAIN_CYCLES + 1 core cycles.
        armed = SC_BUSY;
        armed_left = 20000;
        busy_domain = $urandom_range(0, 2);
        busy_kind = $urandom_range(0, 1);
        busy_delay = busy_kind == BUSY_DRAIN ? $urandom_range(0, 40) : $urandom_range(0, 400);
        busy_count[busy_domain][busy_kind]++;
      end
      default: begin
        schedule(2, 0, $urandom_range(16, 60));
        schedule(1, $urandom_range(0, 30), reset_cycles());
        if ($urandom_range(0, 1))
          schedule(0, $urandom_range(0, 30), reset_cycles());
      end
    endcase
  endfunction

  function automatic bit readout_busy(int kind, logic [4:0] status);
    return (kind == BUSY_DRAIN ? status[4] : status[1]) === 1'b1;
  endfunction

  // Phase of the coming rising edge, while the dividers run, from the phase
  // output of the cycle that it ends
  function automatic int coming_phase();
    if (r_quarter_phase === 1'b1)
      return 0;
    return edge_phase + 1;
  endfunction

  task automatic drive_resets();
    bit idle;
    // Armed scenarios wait for their moment
    if (armed >= 0) begin
      armed_left--;
      case (armed)
        SC_HALF: begin
          // The domain enters reset at the second edge after the port
          // falls, so the port falls before the edge one earlier
          if (!core_in_reset && coming_phase() <= 3 && (coming_phase() + 1) % 4 == half_target) begin
            schedule(1, 0, reset_cycles());
            half_target = (half_target + 1) % 4;
            armed = -1;
          end
        end
        SC_CORE_AFTER_WRITE: begin
          // In slot 0, with an offset write that lands at edge 2: the core
          // reset then stops the dividers at the end of this quarter cycle
          if (!core_in_reset && coming_phase() == 1 && offset_write_lands_next()) begin
            schedule(0, 0, reset_cycles());
            if (armed_half_delay >= 0)
              schedule(1, armed_half_delay, reset_cycles());
            core_holds_after_fix_write++;
            armed = -1;
          end
        end
        SC_HALF_AFTER_WRITE: begin
          // In slot 1, with an offset write that lands at edge 2: the half
          // domain enters reset at edge 3
          if (!core_in_reset && coming_phase() == 2 && offset_write_lands_next()) begin
            schedule(1, 0, reset_cycles());
            half_at_edge_3_after_fix_write++;
            armed = -1;
          end
        end
        SC_BUSY: begin
          if (!core_in_reset && readout_busy(busy_kind, release_dut.u_readout.status) && busy_delay-- <= 0) begin
            schedule(busy_domain, 0, reset_cycles());
            armed = -1;
          end
        end
        default: armed = -1;
      endcase
      if (armed >= 0 && armed_left <= 0) begin
        // No moment came: a plain core reset instead
        schedule(0, 0, reset_cycles());
        armed = -1;
      end
    end
    // Ports
    for (int d = 0; d < 3; d++) begin
      if (reset_start[d] > 0) begin
        reset_start[d]--;
      end else if (reset_start[d] == 0) begin
        if (reset_length[d] > 0) begin
          reset_length[d]--;
          reset_low_cycles[d]++;
          case (d)
            0: core_rst_n = 1'b0;
            1: half_rst_n = 1'b0;
            default: quarter_rst_n = 1'b0;
          endcase
        end else begin
          if (reset_low_cycles[d] < shortest_reset)
            shortest_reset = reset_low_cycles[d];
          reset_low_cycles[d] = 0;
          reset_start[d] = -1;
          case (d)
            0: begin
              core_rst_n = 1'b1;
              // The window origin is back at (0, 0): close to take the next one
              queue_setup(1'b0);
            end
            1: begin
              half_rst_n = 1'b1;
              queue_setup(1'b1);
            end
            default: quarter_rst_n = 1'b1;
          endcase
        end
      end
    end
    idle = armed < 0 && reset_start[0] < 0 && reset_start[1] < 0 && reset_start[2] < 0;
    if (idle && scenario_active) begin
      scenario_active = 1'b0;
      reset_wait = $urandom_range(300, 1500);
    end
    if (idle && !scenario_active) begin
      if (reset_wait > 0)
        reset_wait--;
      else
        start_scenario();
    end
  endtask

  // A domain that enters reset while the others run
  function automatic void count_alone(int domain);
    entries_alone[domain]++;
    if (w_active || r_active || cycle - last_frame_cycle <= 32)
      alone_in_traffic[domain]++;
    if (readout_busy(BUSY_DRAIN, status_at_edge))
      alone_in_drain[domain]++;
    if (readout_busy(BUSY_READOUT, status_at_edge))
      alone_in_readout[domain]++;
  endfunction

  // Domain state after the rising edge just passed
  function automatic void follow_resets();
    bit core_entry;
    bit half_entry;
    bit quarter_entry;
    core_sync = {core_sync[0], core_port_at_edge};
    half_sync = {half_sync[0], half_port_at_edge};
    quarter_sync = {quarter_sync[0], quarter_port_at_edge};
    core_entry = !core_in_reset && !core_sync[1];
    half_entry = !half_in_reset && !half_sync[1];
    quarter_entry = !quarter_in_reset && !quarter_sync[1];
    if (core_entry) begin
      entries[CORE]++;
      last_entry[CORE] = cycle;
      if (half_in_reset || half_entry || quarter_in_reset || quarter_entry)
        overlapped_entries++;
      else if (half_port_at_edge && quarter_port_at_edge)
        count_alone(CORE);
    end
    if (half_entry) begin
      entries[HALF]++;
      last_entry[HALF] = cycle;
      half_entry_phase[edge_phase > 4 ? 4 : edge_phase]++;
      if (core_in_reset || core_entry)
        half_entries_in_core_reset++;
      if (edge_phase >= 4)
        half_entries_in_hold++;
      if (!core_in_reset && !core_entry && !quarter_in_reset && !quarter_entry && core_port_at_edge
          && quarter_port_at_edge)
        count_alone(HALF);
      clear_shadow();
    end
    if (quarter_entry) begin
      entries[QUARTER]++;
      last_entry[QUARTER] = cycle;
      if (!core_in_reset && !core_entry && !half_in_reset && !half_entry && core_port_at_edge && half_port_at_edge)
        count_alone(QUARTER);
    end
    core_in_reset = !core_sync[1];
    half_in_reset = !half_sync[1];
    quarter_in_reset = !quarter_sync[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int seed = 1;
  longint run_cycles = 40000;
  int min_revision_reads = 20;
  int min_busy_resets = 1;
  bit stop_on_mismatch = 1'b0;
  int shortfalls = 0;

  // One step at each falling edge: compare the outputs of the rising edge
  // just passed, account for that edge, then drive the inputs for the next
  task automatic step();
    if (hs_ar)
      revision_held = r_address == ADDR_REVISION;
    if (hs_ar)
      drops_held = r_address == ADDR_QUEUE_DROPS;
    compare_outputs();
    // The rising edge just passed
    edge_half = next_half;
    edge_quarter = next_quarter;
    if (edge_quarter)
      edge_phase = 0;
    else if (edge_phase < 100)
      edge_phase++;
    follow_resets();
    if (beat_at_edge) begin
      swath_beats++;
      if (beat_data_at_edge != '0)
        swath_beats_nonzero++;
      for (int j = 0; j < 4; j++)
        if (beat_data_at_edge[32 * j +: 32] != '0)
          swath_cells_nonzero++;
      if (window_end_at_edge)
        windows_out++;
    end
    // Inputs for the next rising edge. The reset scenarios look at the AXI
    // channels as driven for the next edge.
    drive_write_channel();
    drive_read_channel();
    drive_resets();
    drive_samples();
    drive_encoder();
    drive_swath_ready();
    // What the next rising edge will be and take
    next_half = r_half_phase === 1'b1;
    next_quarter = r_quarter_phase === 1'b1;
    hs_aw = next_half && axi_awvalid && r_axi_awready === 1'b1;
    hs_w = next_half && axi_wvalid && r_axi_wready === 1'b1;
    hs_b = next_half && axi_bready && r_axi_bvalid === 1'b1;
    hs_ar = next_half && axi_arvalid && r_axi_arready === 1'b1;
    hs_r = next_half && axi_rready && r_axi_rvalid === 1'b1;
    n_rdata_at_edge = n_axi_rdata;
    r_rdata_at_edge = r_axi_rdata;
    beat_at_edge = swath_ready && r_swath_valid === 1'b1;
    beat_data_at_edge = r_swath_data;
    window_end_at_edge = r_swath_window_end === 1'b1;
    status_at_edge = release_dut.u_readout.status;
    core_port_at_edge = core_rst_n;
    half_port_at_edge = half_rst_n;
    quarter_port_at_edge = quarter_rst_n;
  endtask

  function automatic void report();
    $display("SPOTS %0d, seed %0d, %0d core cycles", SPOTS, seed, run_cycles);
    $display("frames: %0d complete, %0d aborted by slot 0, %0d cut short, %0d stray beats; encoder words %0d",
             frames_sent, frames_aborted, frames_cut, stray_beats, encoder_words);
    $display("writes at quarter edge / mid-quarter half edge: delay %0d/%0d, dark %0d/%0d, gain %0d/%0d, offset_u %0d/%0d, offset_v %0d/%0d, config %0d/%0d, origin %0d/%0d, close %0d/%0d, other address %0d/%0d",
             writes_done[KIND_DELAY][0], writes_done[KIND_DELAY][1],
             writes_done[KIND_DARK][0], writes_done[KIND_DARK][1],
             writes_done[KIND_GAIN][0], writes_done[KIND_GAIN][1],
             writes_done[KIND_OFFSET_U][0], writes_done[KIND_OFFSET_U][1],
             writes_done[KIND_OFFSET_V][0], writes_done[KIND_OFFSET_V][1],
             writes_done[KIND_CONFIG][0], writes_done[KIND_CONFIG][1],
             writes_done[KIND_ORIGIN][0], writes_done[KIND_ORIGIN][1],
             writes_done[KIND_CLOSE][0], writes_done[KIND_CLOSE][1],
             writes_done[KIND_OTHER][0], writes_done[KIND_OTHER][1]);
    $display("writes: %0d to spots at or above SPOTS, %0d with partial strobes, %0d abandoned to a half reset",
             writes_above_spots, writes_partial, writes_aborted);
    $display("HAZARD offset writes at the mid-quarter half edge with samples in flight: %0d (%0d changed the value)",
             offset_writes_mid_in_flight, offset_writes_mid_changed);
    $display("reads: %0d answered (%0d of spot registers, %0d of spots at or above SPOTS, %0d of REVISION as expected), %0d abandoned to a half reset",
             reads_done, reads_spot, reads_above_spots, reads_revision, reads_aborted);
    $display("REVISION: axi_rdata held the answer in %0d cycles", revision_cycles);
    $display("QUEUE_DROPS: axi_rdata held a lower answer than release 2.1's in %0d cycles", drops_lower_cycles);
    $display("reset scenarios: core %0d, half %0d, quarter %0d, half in core %0d, all three %0d, core after offset write %0d, half after offset write %0d, quarter and half %0d",
             scenario_count[SC_CORE], scenario_count[SC_HALF], scenario_count[SC_QUARTER],
             scenario_count[SC_HALF_IN_CORE], scenario_count[SC_ALL], scenario_count[SC_CORE_AFTER_WRITE],
             scenario_count[SC_HALF_AFTER_WRITE], scenario_count[SC_QUARTER_HALF]);
    $display("reset scenarios in a drain / readout: core %0d/%0d, half %0d/%0d, quarter %0d/%0d",
             busy_count[CORE][BUSY_DRAIN], busy_count[CORE][BUSY_READOUT], busy_count[HALF][BUSY_DRAIN],
             busy_count[HALF][BUSY_READOUT], busy_count[QUARTER][BUSY_DRAIN], busy_count[QUARTER][BUSY_READOUT]);
    $display("reset entries: core %0d, half %0d, quarter %0d, core entries overlapping another reset %0d, shortest reset %0d core cycles",
             entries[CORE], entries[HALF], entries[QUARTER], overlapped_entries, shortest_reset);
    $display("reset entries alone (in traffic, in a drain, in a readout): core %0d (%0d, %0d, %0d), half %0d (%0d, %0d, %0d), quarter %0d (%0d, %0d, %0d)",
             entries_alone[CORE], alone_in_traffic[CORE], alone_in_drain[CORE], alone_in_readout[CORE],
             entries_alone[HALF], alone_in_traffic[HALF], alone_in_drain[HALF], alone_in_readout[HALF],
             entries_alone[QUARTER], alone_in_traffic[QUARTER], alone_in_drain[QUARTER], alone_in_readout[QUARTER]);
    $display("HAZARD half reset entries by core edge of the quarter cycle: edge 0 %0d, edge 1 %0d, edge 2 %0d, edge 3 %0d, while the dividers hold %0d; during a core reset %0d",
             half_entry_phase[0], half_entry_phase[1], half_entry_phase[2], half_entry_phase[3],
             half_entry_phase[4], half_entries_in_core_reset);
    $display("HAZARD core resets that hold the dividers after an offset write at the mid-quarter half edge: %0d; half resets entering at edge 3 after such a write: %0d",
             core_holds_after_fix_write, half_at_edge_3_after_fix_write);
    $display("swath: %0d beats, %0d with nonzero data (%0d nonzero cells), %0d windows", swath_beats,
             swath_beats_nonzero, swath_cells_nonzero, windows_out);
    $display("compared %0d cycles, %0d port mismatches in %0d cycles", compared_cycles, mismatches, mismatch_cycles);
    if (first_mismatch_cycle >= 0)
      $display("first mismatch at cycle %0d, last reset entries before it: core %s, half %s, quarter %s",
               first_mismatch_cycle, entry_text(entry_before_mismatch[CORE]), entry_text(entry_before_mismatch[HALF]),
               entry_text(entry_before_mismatch[QUARTER]));

    // What the run must have shown
    shortfalls = 0;
    if (compared_cycles == 0)
      shortfall("no comparison ran");
    if (swath_beats_nonzero == 0)
      shortfall("no swath beat with nonzero data");
    if (offset_writes_mid_in_flight == 0)
      shortfall("no offset write landed at the mid-quarter half edge with samples in flight");
    if (reads_revision < min_revision_reads)
      shortfall($sformatf("%0d reads of REVISION as expected, fewer than %0d", reads_revision, min_revision_reads));
    for (int d = 0; d < 3; d++) begin
      if (alone_in_traffic[d] == 0)
        shortfall($sformatf("no %s reset alone in traffic", domain_name(d)));
      if (alone_in_drain[d] < min_busy_resets)
        shortfall($sformatf("%0d %s resets alone in a drain, fewer than %0d", alone_in_drain[d], domain_name(d),
                            min_busy_resets));
      if (alone_in_readout[d] < min_busy_resets)
        shortfall($sformatf("%0d %s resets alone in a readout, fewer than %0d", alone_in_readout[d],
                            domain_name(d), min_busy_resets));
    end
    if (stimulus_errors > 0)
      $error("%0d stimulus errors", stimulus_errors);
    if (mismatches == 0 && stimulus_errors == 0 && shortfalls == 0)
      $display("RELEASE21 DIFF PASS %0d cycles, %0d reads (%0d of REVISION), resets core %0d half %0d quarter %0d, %0d windows, %0d beats",
               compared_cycles, reads_done, reads_revision, entries[CORE], entries[HALF], entries[QUARTER],
               windows_out, swath_beats);
    else begin
      if (mismatches > 0)
        $error("%0d port mismatches", mismatches);
      $display("RELEASE21 DIFF FAIL %0d cycles, %0d mismatches", compared_cycles, mismatches);
    end
  endfunction

  function automatic void shortfall(string text);
    shortfalls++;
    $error("SHORTFALL %s", text);
  endfunction

  // Power-up is not an entry, as every domain starts in reset
  function automatic string entry_text(longint entry_cycle);
    return entry_cycle < 0 ? "none after power-up" : $sformatf("at cycle %0d", entry_cycle);
  endfunction

  function automatic string domain_name(int domain);
    case (domain)
      CORE: return "core";
      HALF: return "half";
      default: return "quarter";
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("offset_share=%d", offset_share))
      offset_share = 40;
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = 40000;
    if (!$value$plusargs("min_revision_reads=%d", min_revision_reads))
      min_revision_reads = 20;
    if (!$value$plusargs("min_busy_resets=%d", min_busy_resets))
      min_busy_resets = 1;
    stop_on_mismatch = $test$plusargs("stop_on_mismatch");
    void'($urandom(seed));
    clear_shadow();
    half_target = $urandom_range(0, 3);
    // Power-up: every reset held, then released together, which queues the
    // set-up writes
    schedule(0, 0, POWER_UP_CYCLES);
    schedule(1, 0, POWER_UP_CYCLES);
    schedule(2, 0, POWER_UP_CYCLES);
    scenario_active = 1'b1;
    for (cycle = 1; cycle <= run_cycles; cycle++) begin
      @(negedge core_clk);
      step();
      if (stop_on_mismatch && first_mismatch_cycle >= 0 && cycle >= first_mismatch_cycle + 100)
        break;
    end
    report();
    $finish;
  end

endmodule
