// Nzara-DIL multi-spot deinterleaver
`ifndef NZARA_SPOTS
`define NZARA_SPOTS 16
`endif

module nzara_dil
  import nzara_pkg::*;
#(
  parameter int SPOTS = `NZARA_SPOTS
) (
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         half_rst_n,
  input  logic         quarter_rst_n,

  input  logic [63:0]  smp_data,
  input  logic         smp_slot0,
  input  logic         smp_valid,

  input  logic [31:0]  enc_angle,
  input  logic [23:0]  enc_radius,
  input  logic         enc_valid,

  output logic         quarter_phase,
  output logic         half_phase,

  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output logic [127:0] swath_data,
  output logic         swath_valid,
  input  logic         swath_ready,
  output logic         swath_last,
  output logic         swath_window_end,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic root_clk;
  logic half_clk;
  logic quarter_clk;
  logic core_reset_n;
  logic half_reset_n;
  logic quarter_reset_n;
  logic quarter_end;
  logic [1:0] divider_next;

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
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
    .quarter_end    (quarter_end),
    .divider_next   (divider_next)
  );

  // Scan chains are stitched by the layout
  assign scan_out = '0;

  // Register file
  logic [3:0]          baseline_shift;
  logic                close_toggle;
  logic [15:0]         next_origin_x;
  logic [15:0]         next_origin_y;
  logic [SPOTS*8-1:0]  spot_delay;
  logic [SPOTS*16-1:0] spot_dark;
  logic [SPOTS*16-1:0] spot_gain;
  logic [SPOTS*16-1:0] spot_offset_u;
  logic [SPOTS*16-1:0] spot_offset_v;
  logic [SPOTS-1:0]    offset_u_written;
  logic [SPOTS-1:0]    offset_v_written;
  logic [4:0]          status;
  logic [31:0]         queue_drops_count;
  logic [31:0]         clear_drops_count;
  logic [31:0]         outside_count;
  logic [31:0]         closes_held_count;
  logic [31:0]         windows_done_count;
  logic [31:0]         frames_count;
  logic [31:0]         frame_errors_count;

  axi_regs #(.SPOTS(SPOTS)) u_axi_regs (
    .clock          (half_clk),
    .rst_n          (half_reset_n),
    .scan_en        (scan_en),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .baseline_shift (baseline_shift),
    .close_toggle   (close_toggle),
    .next_origin_x  (next_origin_x),
    .next_origin_y  (next_origin_y),
    .spot_delay     (spot_delay),
    .spot_dark      (spot_dark),
    .spot_gain      (spot_gain),
    .spot_offset_u  (spot_offset_u),
    .spot_offset_v  (spot_offset_v),
    .offset_u_written(offset_u_written),
    .offset_v_written(offset_v_written),
    .status         (status),
    .queue_drops    (queue_drops_count),
    .clear_drops    (clear_drops_count),
    .outside_samples(outside_count),
    .closes_held    (closes_held_count),
    .windows_done   (windows_done_count),
    .frames         (frames_count),
    .frame_errors   (frame_errors_count)
  );

  // Deinterleaver and delay lines
  logic                       clearing;
  logic [3:0]                 delay_read_enable;
  logic [4*9-1:0]             delay_read_address;
  logic [4*32-1:0]            delay_read_data;
  logic [3:0]                 delay_write_enable;
  logic [4*9-1:0]             delay_write_address;
  logic [4*32-1:0]            delay_write_data;
  logic [4*32-1:0]            delay_write_mask;
  logic [MAX_SPOTS*16-1:0]    frame_samples;
  logic [MAX_SPOTS-1:0]       frame_valid;
  logic                       frame_present;

  deinterleaver #(.SPOTS(SPOTS)) u_deinterleaver (
    .clock             (root_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .smp_data          (smp_data),
    .smp_slot0         (smp_slot0),
    .smp_valid         (smp_valid),
    .spot_delay        (spot_delay),
    .quarter_end       (quarter_end),
    .clearing          (clearing),
    .ram_read_enable   (delay_read_enable),
    .ram_read_address  (delay_read_address),
    .ram_read_data     (delay_read_data),
    .ram_write_enable  (delay_write_enable),
    .ram_write_address (delay_write_address),
    .ram_write_data    (delay_write_data),
    .ram_write_mask    (delay_write_mask),
    .frame_samples     (frame_samples),
    .frame_valid       (frame_valid),
    .frame_present     (frame_present),
    .frames_count      (frames_count),
    .frame_errors_count(frame_errors_count),
    .clear_drops_count (clear_drops_count)
  );

  for (genvar k = 0; k < 4; k++) begin : g_delay
    sram_2p_512x32 u_delay_ram (
      .clock        (root_clk),
      .test_mode    (test_mode),
      .read_enable  (delay_read_enable[k]),
      .read_address (delay_read_address[9*k +: 9]),
      .read_data    (delay_read_data[32*k +: 32]),
      .write_enable (delay_write_enable[k]),
      .write_address(delay_write_address[9*k +: 9]),
      .write_data   (delay_write_data[32*k +: 32]),
      .write_mask   (delay_write_mask[32*k +: 32])
    );
  end

  // Geometry
  logic               window_tag;
  logic [15:0]        origin_x;
  logic [15:0]        origin_y;
  logic signed [15:0] cosine;
  logic signed [15:0] angle_sum;
  logic signed [15:0] angle_difference;
  logic signed [31:0] head_x;
  logic signed [31:0] head_y;
  logic               slot_tag;
  logic               slot_clearing;
  logic               slot_present;

  geometry_unit u_geometry (
    .clock        (quarter_clk),
    .rst_n        (quarter_reset_n),
    .enc_angle    (enc_angle),
    .enc_radius   (enc_radius),
    .enc_valid    (enc_valid),
    .tag          (window_tag),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .clearing     (clearing),
    .frame_present(frame_present),
    .cosine       (cosine),
    .angle_sum    (angle_sum),
    .angle_difference(angle_difference),
    .head_x       (head_x),
    .head_y       (head_y),
    .slot_tag     (slot_tag),
    .slot_clearing(slot_clearing),
    .slot_present (slot_present)
  );

  // Rotation fix-up
  logic signed [31:0] fix_product;
  logic [SPOTS-1:0]   fix_u;
  logic [SPOTS-1:0]   fix_v;
  logic               spot_reset_core;
  logic               spot_reset_quarter;

  rotation_fixup #(.SPOTS(SPOTS)) u_rotation_fixup (
    .clock           (root_clk),
    .rst_n           (quarter_reset_n),
    .half_clock      (half_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .divider_next    (divider_next),
    .half_reset_n    (half_reset_n),
    .offset_u_written(offset_u_written),
    .offset_v_written(offset_v_written),
    .spot_offset_u   (spot_offset_u),
    .spot_offset_v   (spot_offset_v),
    .angle_sum       (angle_sum),
    .angle_difference(angle_difference),
    .fix_product     (fix_product),
    .fix_u           (fix_u),
    .fix_v           (fix_v),
    .spot_reset_core (spot_reset_core),
    .spot_reset_quarter(spot_reset_quarter)
  );

  // Spot lanes
  merge_op_t [MAX_SPOTS-1:0] lane_operation;
  logic [MAX_SPOTS-1:0]      lane_operation_valid;
  logic [MAX_SPOTS-1:0]      lane_outside;

  for (genvar s = 0; s < SPOTS; s++) begin : g_lane
    spot_lane u_lane (
      .clock          (quarter_clk),
      .rst_n          (quarter_reset_n),
      .core_clock     (root_clk),
      .divider_next   (divider_next),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .sample         (frame_samples[16*s +: 16]),
      .sample_valid   (frame_valid[s]),
      .dark           (spot_dark[16*s +: 16]),
      .gain           (spot_gain[16*s +: 16]),
      .offset_u       (spot_offset_u[16*s +: 16]),
      .offset_v       (spot_offset_v[16*s +: 16]),
      .baseline_shift (baseline_shift),
      .cosine         (cosine),
      .angle_sum      (angle_sum),
      .angle_difference(angle_difference),
      .fix_product    (fix_product),
      .fix_u          (fix_u[s]),
      .fix_v          (fix_v[s]),
      .spot_reset_core(spot_reset_core),
      .spot_reset_quarter(spot_reset_quarter),
      .head_x         (head_x),
      .head_y         (head_y),
      .slot_tag       (slot_tag),
      .slot_clearing  (slot_clearing),
      .slot_present   (slot_present),
      .operation      (lane_operation[s]),
      .operation_valid(lane_operation_valid[s]),
      .outside        (lane_outside[s])
    );
  end

  // Lanes above SPOTS are left out, since their registers would only hold
  // constants that synthesis keeps as written
  for (genvar s = SPOTS; s < MAX_SPOTS; s++) begin : g_unused_lane
    assign lane_operation[s] = '0;
    assign lane_operation_valid[s] = 1'b0;
    assign lane_outside[s] = 1'b0;
  end

  event_counter #(.INPUTS(MAX_SPOTS)) u_outside_counter (
    .clock (quarter_clk),
    .rst_n (quarter_reset_n),
    .events(lane_outside),
    .count (outside_count)
  );

  // Serializer and crossbar
  merge_op_t [STREAMS-1:0] stream_operation;
  logic [STREAMS-1:0]      stream_valid;
  merge_op_t [BANKS-1:0]   head_operation;
  logic [BANKS-1:0]        head_valid;
  logic [BANKS-1:0]        head_pop;
  logic [1:0]              queue_tag_busy;

  lane_serializer u_serializer (
    .clock               (root_clk),
    .rst_n               (core_reset_n),
    .lane_operation      (lane_operation),
    .lane_operation_valid(lane_operation_valid),
    .quarter_end         (quarter_end),
    .clearing            (clearing),
    .stream_operation    (stream_operation),
    .stream_valid        (stream_valid)
  );

  bank_crossbar u_crossbar (
    .clock            (root_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .stream_operation (stream_operation),
    .stream_valid     (stream_valid),
    .head_operation   (head_operation),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .tag_busy         (queue_tag_busy),
    .queue_drops_count(queue_drops_count)
  );

  // Merge engines and swath banks
  logic [BANKS-1:0]      readout_valid;
  logic [BANKS*9-1:0]    readout_address;
  logic [BANKS-1:0]      readout_accept;
  logic [BANKS-1:0]      readout_data_valid;
  logic [BANKS*32-1:0]   readout_data;
  logic [BANKS*2-1:0]    engine_tag_busy;
  logic [BANKS-1:0]      engine_clearing;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        ram_read_enable;
    logic [8:0]  ram_read_address;
    logic [31:0] ram_read_data;
    logic        ram_write_enable;
    logic [8:0]  ram_write_address;
    logic [31:0] ram_write_data;
    cell_word_t  cell_data;

    merge_engine u_merge_engine (
      .clock             (root_clk),
      .rst_n             (core_reset_n),
      .head_operation    (head_operation[b]),
      .head_valid        (head_valid[b]),
      .head_pop          (head_pop[b]),
      .readout_valid     (readout_valid[b]),
      .readout_address   (readout_address[9*b +: 9]),
      .readout_accept    (readout_accept[b]),
      .readout_data_valid(readout_data_valid[b]),
      .readout_data      (cell_data),
      .tag_busy          (engine_tag_busy[2*b +: 2]),
      .clearing          (engine_clearing[b]),
      .ram_read_enable   (ram_read_enable),
      .ram_read_address  (ram_read_address),
      .ram_read_data     (ram_read_data),
      .ram_write_enable  (ram_write_enable),
      .ram_write_address (ram_write_address),
      .ram_write_data    (ram_write_data)
    );

    assign readout_data[32*b +: 32] = cell_data;

    sram_2p_512x32 u_bank_ram (
      .clock        (root_clk),
      .test_mode    (test_mode),
      .read_enable  (ram_read_enable),
      .read_address (ram_read_address),
      .read_data    (ram_read_data),
      .write_enable (ram_write_enable),
      .write_address(ram_write_address),
      .write_data   (ram_write_data),
      .write_mask   ({32{1'b1}})
    );
  end

  // Window control and readout
  line_readout u_readout (
    .clock             (root_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .close_toggle      (close_toggle),
    .half_reset_n      (half_reset_n),
    .next_origin_x     (next_origin_x),
    .next_origin_y     (next_origin_y),
    .quarter_end       (quarter_end),
    .tag               (window_tag),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .engine_clearing   (engine_clearing),
    .clearing          (clearing),
    .queue_tag_busy    (queue_tag_busy),
    .engine_tag_busy   (engine_tag_busy),
    .readout_valid     (readout_valid),
    .readout_address   (readout_address),
    .readout_accept    (readout_accept),
    .readout_data_valid(readout_data_valid),
    .readout_data      (readout_data),
    .swath_data        (swath_data),
    .swath_valid       (swath_valid),
    .swath_ready       (swath_ready),
    .swath_last        (swath_last),
    .swath_window_end  (swath_window_end),
    .status            (status),
    .closes_held_count (closes_held_count),
    .windows_done_count(windows_done_count)
  );

endmodule
