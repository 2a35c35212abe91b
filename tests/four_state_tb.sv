`timescale 1ns / 1ps

// Unknown control outputs after reset, from an all-unknown start
module four_state_tb;

  localparam real CORE_PERIOD = 8.0;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 4000;
  localparam int HANDSHAKE_LIMIT = 200;

  // Ports
  logic core_clk = 0;
  logic scan_clk = 0;
  logic core_rst_n = 0;
  logic half_rst_n = 0;
  logic quarter_rst_n = 0;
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

  // Clocks
  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #20.0;
      scan_clk = ~scan_clk;
    end
  end

  // Control outputs
  // scan_out is left out: in functional mode it is the output of whatever
  // register ends each chain, and carries data, not control.
  int cycle = 0;
  bit checking = 0;
  int checks = 0;
  int unknowns = 0;

  task automatic check(input string name, input logic [1:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("UNKNOWN cycle %0d: %s is unknown", cycle, name);
    end
  endtask

  always @(posedge core_clk)
    cycle++;

  // Readout beats
  int beats = 0;

  always @(posedge core_clk)
    if (swath_valid === 1 && swath_ready)
      beats++;

  // Checks once a cycle
  // Outputs change just after the rising edge, so we look half a cycle
  // later. The reset cycles in which some control output is still unknown
  // show that the run starts from unknown.
  int unknown_in_reset = 0;

  always @(negedge core_clk) begin
    if (!checking && $isunknown({swath_valid, swath_last, swath_window_end, half_phase, quarter_phase,
                                 axi_awready, axi_wready, axi_bvalid, axi_bresp,
                                 axi_arready, axi_rvalid, axi_rresp}))
      unknown_in_reset++;
    if (checking) begin
      checks++;
      check("swath_valid", swath_valid);
      check("swath_last", swath_last);
      check("swath_window_end", swath_window_end);
      check("half_phase", half_phase);
      check("quarter_phase", quarter_phase);
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_bvalid", axi_bvalid);
      check("axi_bresp", axi_bresp);
      check("axi_arready", axi_arready);
      check("axi_rvalid", axi_rvalid);
      check("axi_rresp", axi_rresp);
    end
  end

  // Sample, encoder and sink traffic
  bit traffic = 0;
  int slot = 0;

  always @(negedge core_clk) begin
    if (traffic) begin
      smp_valid = ($urandom_range(7) != 0);
      if (smp_valid) begin
        smp_slot0 = (slot == 0);
        smp_data = {$urandom, $urandom};
        slot = (slot + 1) % 4;
      end
      enc_valid = $urandom_range(1);
      enc_angle = $urandom;
      enc_radius = 24'($urandom_range(16 * 256));
      swath_ready = ($urandom_range(3) != 0);
    end else begin
      smp_valid = 0;
      smp_slot0 = 0;
      enc_valid = 0;
      swath_ready = 1;
    end
  end

  // AXI master
  // Requests change half a core cycle after a rising edge. A handshake seen
  // then with half_phase high completes at the next rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done;
    bit data_done;

    @(negedge core_clk);
    axi_awaddr = address;
    axi_awvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1;
    while (axi_awvalid || axi_wvalid) begin
      address_done = axi_awvalid && half_phase === 1 && axi_awready === 1;
      data_done = axi_wvalid && half_phase === 1 && axi_wready === 1;
      @(negedge core_clk);
      if (address_done)
        axi_awvalid = 0;
      if (data_done)
        axi_wvalid = 0;
      if (++waited > HANDSHAKE_LIMIT)
        $fatal(1, "write of 0x%03h not accepted", address);
    end

    axi_bready = 1;
    while (!(half_phase === 1 && axi_bvalid === 1)) begin
      @(negedge core_clk);
      if (++waited > HANDSHAKE_LIMIT)
        $fatal(1, "write of 0x%03h got no response", address);
    end
    @(negedge core_clk);
    axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited = 0;

    @(negedge core_clk);
    axi_araddr = address;
    axi_arvalid = 1;
    while (!(half_phase === 1 && axi_arready === 1)) begin
      @(negedge core_clk);
      if (++waited > HANDSHAKE_LIMIT)
        $fatal(1, "read of 0x%03h not accepted", address);
    end
    @(negedge core_clk);
    axi_arvalid = 0;

    axi_rready = 1;
    while (!(half_phase === 1 && axi_rvalid === 1)) begin
      @(negedge core_clk);
      if (++waited > HANDSHAKE_LIMIT)
        $fatal(1, "read of 0x%03h got no data", address);
    end
    @(negedge core_clk);
    axi_rready = 0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // Register program
  task automatic configure();
    axi_write(12'h004, 32'd3);
    for (int spot = 0; spot < 16; spot++) begin
      axi_write(12'h100 + 12'(32 * spot), 32'(spot % 5));
      axi_write(12'h108 + 12'(32 * spot), 32'h1200);
      axi_write(12'h10C + 12'(32 * spot), 32'((spot - 8) * 256));
    end
    axi_write(12'h010, 32'(-32));
    axi_write(12'h014, 32'(-16));
  endtask

  task automatic read_all();
    for (int address = 0; address < 12'h040; address += 4)
      axi_read(12'(address));
    axi_read(12'h108);
  endtask

  // Run
  initial begin
    void'($urandom(7));

    // Reset from the unknown start, clocks running
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1;
    half_rst_n = 1;
    quarter_rst_n = 1;
    checking = 1;

    // Idle, then traffic with two windows closed and read out
    idle(200);
    read_all();
    configure();
    traffic = 1;
    idle(600);
    axi_write(12'h00C, 32'd1);
    read_all();
    idle(400);
    traffic = 0;
    idle(300);
    traffic = 1;
    axi_write(12'h00C, 32'd1);
    while (cycle < RESET_CYCLES + RUN_CYCLES) begin
      axi_read(12'h008);
      idle(20);
    end

    $display("FIGURE four_state_unknown_reset_cycles %0d", unknown_in_reset);
    $display("FIGURE four_state_cycles %0d", checks);
    $display("FIGURE four_state_swath_beats %0d", beats);
    $display("FIGURE four_state_unknowns %0d", unknowns);
    if (unknowns != 0)
      $fatal(1, "FOUR STATE FAIL");

    // A run that read out no window did not drive the swath outputs
    if (beats == 0)
      $fatal(1, "FOUR STATE FAIL: no window was read out");
    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
