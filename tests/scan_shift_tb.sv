`timescale 1ns / 1ps

// Scan shift of every chain of a netlist, checked at the scan outputs
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 96;
  localparam real SCAN_PERIOD = 40.0;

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
  // The reset ports stay asserted on purpose: test mode must hold the
  // synchronized resets inactive, or the chains would be cleared.
  logic test_mode = 1;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  nzara_dil dut (.*);

  // Chain lengths
  int length [CHAINS];
  int longest = 0;

  task automatic read_chains(input string path);
    int file;
    string line;
    int chain;
    int count;
    string domain;
    bit seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain summary %s", path);

    void'($fgets(line, file));
    while ($fgets(line, file) != 0) begin
      if (line == "\n" || line == "")
        continue;
      if ($sscanf(line, "%d %s %d", chain, domain, count) != 3)
        $fatal(1, "unparsed line in %s: %s", path, line);
      if (chain < 0 || chain >= CHAINS || seen[chain] || count < 1 || count > MAX_LENGTH)
        $fatal(1, "bad chain entry in %s: %s", path, line);
      seen[chain] = 1;
      length[chain] = count;
      if (count > longest)
        longest = count;
    end
    $fclose(file);

    for (int index = 0; index < CHAINS; index++)
      if (!seen[index])
        $fatal(1, "chain %0d missing from %s", index, path);
  endtask

  // Shift pattern
  // Alternating bits, a marker holding the chain number, then the
  // complement of both, so every flop sees both transitions and a chain
  // that arrives at the wrong port shows. Zeros follow instead of a second
  // pattern, so that a chain too short by a multiple of the pattern shows
  // too.
  function automatic bit pattern_bit(int chain, int step);
    int position = step % (PATTERN_BITS / 2);
    logic [15:0] marker = {8'b1111_0000, 4'b1001, 4'(chain)};
    bit value;

    if (step >= PATTERN_BITS)
      return 0;
    if (position < 32)
      value = position[0];
    else
      value = marker[15 - (position - 32)];
    return step < PATTERN_BITS / 2 ? value : !value;
  endfunction

  // Shift and compare
  int errors = 0;
  int compared [CHAINS];

  initial begin
    string path;
    int steps;
    logic expected;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    read_chains(path);
    steps = longest + 2 * PATTERN_BITS;
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, steps);

    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, step);
      #(SCAN_PERIOD / 4);

      // Outputs after step shifts, just before the next rising edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          expected = pattern_bit(chain, step - length[chain]);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("MISMATCH chain %0d shift %0d: scan_out %b, expected %b",
                       chain, step, scan_out[chain], expected);
          end
        end
      end

      #(SCAN_PERIOD / 4);
      scan_clk = 1;
      #(SCAN_PERIOD / 2);
      scan_clk = 0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (compared[chain] < 2 * PATTERN_BITS)
        $error("chain %0d: only %0d bits compared", chain, compared[chain]);

    $display("FIGURE scan_shift_cycles %0d", steps);
    $display("FIGURE scan_shift_mismatches %0d", errors);
    if (errors != 0)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
