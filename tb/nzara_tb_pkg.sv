// Reference arithmetic and window maps for the Nzara-DIL testbench
package nzara_tb_pkg;

  localparam int WINDOW_WIDTH = 64;
  localparam int WINDOW_HEIGHT = 32;
  localparam int CELLS = WINDOW_WIDTH * WINDOW_HEIGHT;
  localparam longint SUM_MAX = (64'd1 << 24) - 1;
  localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                               652, 326, 163, 81, 41, 20, 10, 5};

  // Register addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_COMMAND = 12'h00C;
  localparam bit [11:0] ADDR_NEXT_ORIGIN_X = 12'h010;
  localparam bit [11:0] ADDR_NEXT_ORIGIN_Y = 12'h014;
  localparam bit [11:0] ADDR_QUEUE_DROPS = 12'h020;
  localparam bit [11:0] ADDR_CLEAR_DROPS = 12'h024;
  localparam bit [11:0] ADDR_OUTSIDE_SAMPLES = 12'h028;
  localparam bit [11:0] ADDR_CLOSES_HELD = 12'h02C;
  localparam bit [11:0] ADDR_WINDOWS_DONE = 12'h030;
  localparam bit [11:0] ADDR_FRAMES = 12'h034;
  localparam bit [11:0] ADDR_FRAME_ERRORS = 12'h038;
  localparam bit [11:0] ADDR_REVISION = 12'h03C;
  localparam bit [11:0] ADDR_SPOT_BASE = 12'h100;
  localparam int SPOT_STRIDE = 'h20;
  localparam bit [31:0] ID_VALUE = 32'h4E5A4431;
  localparam bit [31:0] REVISION_VALUE = 32'h03030000;

  // Queue head to bank write without contention, in core cycles
  localparam int HEAD_LATENCY_BUDGET = 6;

  // Filled by the checkers bound into the merge engines
  int head_latency_checkers = 0;
  int head_latency_ops = 0;
  int head_latency_longest = 0;
  int head_latency_errors = 0;

  function automatic void head_latency_report(string text);
    head_latency_errors++;
    if (head_latency_errors <= 20)
      $display("MISMATCH %s", text);
  endfunction

  // Sine and cosine of the scan angle, 14 fraction bits
  function automatic void sine_cosine(input bit [31:0] angle, output int cosine, output int sine);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint c0;
    longint s0;
    x = 39797;
    y = 0;
    z = longint'(angle[29:12]);
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ATAN[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ATAN[i];
      end
      x = x_next;
    end
    c0 = x >>> 2;
    s0 = y >>> 2;
    case (angle[31:30])
      2'd0: begin cosine = int'(c0); sine = int'(s0); end
      2'd1: begin cosine = int'(-s0); sine = int'(c0); end
      2'd2: begin cosine = int'(-c0); sine = int'(-s0); end
      default: begin cosine = int'(s0); sine = int'(-c0); end
    endcase
  endfunction

  // Cell of a spot, in window coordinates
  function automatic void place(input longint radius, input int cosine, input int sine,
                                input int offset_u, input int offset_v,
                                input int origin_x, input int origin_y,
                                output int cell_x, output int cell_y);
    longint head_x;
    longint head_y;
    longint x;
    longint y;
    head_x = (radius * cosine) >>> 14;
    head_y = (radius * sine) >>> 14;
    x = head_x + ((longint'(offset_u) * cosine - longint'(offset_v) * sine) >>> 14) - longint'(origin_x) * 256;
    y = head_y + ((longint'(offset_u) * sine + longint'(offset_v) * cosine) >>> 14) - longint'(origin_y) * 256;
    cell_x = int'(x >>> 8);
    cell_y = int'(y >>> 8);
  endfunction

  // Bank of a cell, as the specification's bank map gives it (M274)
  function automatic int bank_of(input int cell_x, input int cell_y);
    bit [5:0] x;
    bit [4:0] y;
    bit [2:0] bank;
    x = 6'(cell_x);
    y = 5'(cell_y);
    bank[2] = x[2] ^ y[1];
    bank[1] = x[1] ^ y[0] ^ y[1] ^ y[2];
    bank[0] = x[0] ^ y[2];
    return int'(bank);
  endfunction

  function automatic bit inside_window(input int cell_x, input int cell_y);
    return cell_x >= 0 && cell_x < WINDOW_WIDTH && cell_y >= 0 && cell_y < WINDOW_HEIGHT;
  endfunction

  // Corrected intensity, with the baseline update after it
  function automatic int intensity(input int sample, input int dark, input int gain, input int shift,
                                   inout longint baseline);
    longint dc;
    longint g;
    longint value;
    dc = longint'(sample) - longint'(dark);
    if (dc < 0)
      dc = 0;
    g = (dc * gain) >> 12;
    if (g > 65535)
      g = 65535;
    value = g - (baseline >> 8);
    if (value < 0)
      value = 0;
    baseline = baseline + ((g * 256 - baseline) >>> shift);
    return int'(value);
  endfunction

  function automatic bit [31:0] merge_word(input bit [31:0] word, input int peak, input int sum);
    longint total;
    bit [7:0] high;
    total = longint'(word[23:0]) + longint'(sum);
    if (total > SUM_MAX)
      total = SUM_MAX;
    high = word[31:24];
    if (peak > high)
      high = 8'(peak);
    return {high, 24'(total)};
  endfunction

  // Expected content of one window: hi holds every operation sent, lo only
  // those certain to reach the bank
  class window_map;
    int number;
    bit tag;
    int origin_x;
    int origin_y;
    bit bounded;
    bit lossy;
    bit [31:0] hi [CELLS];
    bit [31:0] lo [CELLS];
    int ops [CELLS];
    int total_ops;
    int invisible_ops;
    longint merged_samples;

    function new(int number_in, bit tag_in, int origin_x_in, int origin_y_in);
      number = number_in;
      tag = tag_in;
      origin_x = origin_x_in;
      origin_y = origin_y_in;
      bounded = 0;
      lossy = 0;
      total_ops = 0;
      invisible_ops = 0;
      merged_samples = 0;
      for (int c = 0; c < CELLS; c++) begin
        hi[c] = 0;
        lo[c] = 0;
        ops[c] = 0;
      end
    endfunction

    function void add_hi(int cell_index, int peak, int sum, int samples);
      hi[cell_index] = merge_word(hi[cell_index], peak, sum);
      ops[cell_index] = ops[cell_index] + 1;
      total_ops = total_ops + 1;
      if (peak == 0 && sum == 0)
        invisible_ops = invisible_ops + 1;
      merged_samples = merged_samples + samples;
    endfunction

    function void add_lo(int cell_index, int peak, int sum);
      lo[cell_index] = merge_word(lo[cell_index], peak, sum);
    endfunction
  endclass

endpackage
