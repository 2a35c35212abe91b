`timescale 1ns / 1ps

// The clock and reset unit inside a flat netlist of the whole block
`define CLOCK_RESET_IN_NETLIST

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
  output logic quarter_end
);

  // Block with its other inputs idle
  nzara_dil u_block (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .half_rst_n      (half_rst_n),
    .quarter_rst_n   (quarter_rst_n),
    .smp_data        (64'd0),
    .smp_slot0       (1'b0),
    .smp_valid       (1'b0),
    .enc_angle       (32'd0),
    .enc_radius      (24'd0),
    .enc_valid       (1'b0),
    .quarter_phase   (quarter_phase),
    .half_phase      (half_phase),
    .axi_awaddr      (12'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (),
    .axi_bresp       (),
    .axi_bvalid      (),
    .axi_bready      (1'b0),
    .axi_araddr      (12'd0),
    .axi_arvalid     (1'b0),
    .axi_arready     (),
    .axi_rdata       (),
    .axi_rresp       (),
    .axi_rvalid      (),
    .axi_rready      (1'b0),
    .swath_data      (),
    .swath_valid     (),
    .swath_ready     (1'b0),
    .swath_last      (),
    .swath_window_end(),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  // Clock cells and registers by their names in the netlist
  assign root_clk = u_block.\u_clock_reset.u_root_mux.u_cell .X;
  assign half_clk = u_block.\u_clock_reset.u_half_mux.u_cell .X;
  assign quarter_clk = u_block.\u_clock_reset.u_quarter_mux.u_cell .X;
  assign core_reset_n = u_block.\u_clock_reset.u_core_sync.stage2_q | test_mode;
  assign half_reset_n = u_block.\u_clock_reset.u_half_sync.stage2_q | test_mode;
  assign quarter_reset_n = u_block.\u_clock_reset.u_quarter_sync.stage2_q | test_mode;
  assign quarter_end = u_block.\u_clock_reset.quarter_end_q ;

  // The simulation runs without specify blocks or SDF
  initial
    $display("Design: routed netlist with the kit's cell models, zero delay in every cell and wire");

  // Register state of the unit, loaded at the next rising core edge
  // Each register's D input is held across that edge, in the bit order of
  // the testbench.
  task load_state(input logic [19:0] state);
    force u_block.\u_clock_reset.half_q$_DFF_P_ .D = state[0];
    force u_block.\u_clock_reset.quarter_q$_DFF_P_ .D = state[1];
    force u_block.\u_clock_reset.divider_run_q$_SDFF_PP1_ .D = state[2];
    force u_block.\u_clock_reset.divider_clear_q$_SDFF_PP0_ .D = state[3];
    force u_block.\u_clock_reset.reset_age_q[0]$_SDFF_PP0_ .D = state[4];
    force u_block.\u_clock_reset.reset_age_q[1]$_SDFF_PP0_ .D = state[5];
    force u_block.\u_clock_reset.reset_age_q[2]$_SDFF_PP0_ .D = state[6];
    force u_block.\u_clock_reset.reset_age_q[3]$_SDFF_PP0_ .D = state[7];
    force u_block.\u_clock_reset.reset_age_q[4]$_SDFF_PP0_ .D = state[8];
    force u_block.\u_clock_reset.reset_age_q[5]$_SDFF_PP0_ .D = state[9];
    force u_block.\u_clock_reset.reset_age_q[6]$_SDFF_PP0_ .D = state[10];
    force u_block.\u_clock_reset.half_phase_q$_DFF_P_ .D = state[11];
    force u_block.\u_clock_reset.quarter_phase_q$_DFF_P_ .D = state[12];
    force u_block.\u_clock_reset.quarter_end_q$_DFF_P_ .D = state[13];
    force u_block.\u_clock_reset.u_core_sync.stage1_q$_DFF_P_ .D = state[14];
    force u_block.\u_clock_reset.u_core_sync.stage2_q$_DFF_P_ .D = state[15];
    force u_block.\u_clock_reset.u_half_sync.stage1_q$_DFF_P_ .D = state[16];
    force u_block.\u_clock_reset.u_half_sync.stage2_q$_DFF_P_ .D = state[17];
    force u_block.\u_clock_reset.u_quarter_sync.stage1_q$_DFF_P_ .D = state[18];
    force u_block.\u_clock_reset.u_quarter_sync.stage2_q$_DFF_P_ .D = state[19];
    @(posedge core_clk);
    #1;
    release u_block.\u_clock_reset.half_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.quarter_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.divider_run_q$_SDFF_PP1_ .D;
    release u_block.\u_clock_reset.divider_clear_q$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[0]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[1]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[2]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[3]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[4]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[5]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.reset_age_q[6]$_SDFF_PP0_ .D;
    release u_block.\u_clock_reset.half_phase_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.quarter_phase_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.quarter_end_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.u_core_sync.stage1_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.u_core_sync.stage2_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.u_half_sync.stage1_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.u_half_sync.stage2_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.u_quarter_sync.stage1_q$_DFF_P_ .D;
    release u_block.\u_clock_reset.u_quarter_sync.stage2_q$_DFF_P_ .D;
  endtask

endmodule
