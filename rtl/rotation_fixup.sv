// Rotation fix-up
// The lanes form u * (sin - cos) in slot 0 and v * (sin + cos) in slot 1 of a
// quarter cycle, from the spot registers as they stand after edge 0. A write
// at edge 2, the half edge inside the quarter cycle, changes at most one offset
// register of one spot before the quarter edge that takes the products. In
// slot 2 we form that product again from the written register, and load it
// with a one-hot lane select at edge 3, for the lane to use in slot 3
// (specification, section Lane schedule).
//
// A half reset that asserts after edge 0 clears the spot registers, so all of
// a lane's products are stale. Two flags then tell the lanes to use the
// results of the reset values: one for the lanes' core registers, one for
// their quarter registers.
module rotation_fixup #(
  parameter int SPOTS = 16
) (
  input  logic                clock,
  input  logic                rst_n,
  input  logic                half_clock,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [1:0]          divider_next,
  input  logic                half_reset_n,
  input  logic [SPOTS-1:0]    offset_u_written,
  input  logic [SPOTS-1:0]    offset_v_written,
  input  logic [SPOTS*16-1:0] spot_offset_u,
  input  logic [SPOTS*16-1:0] spot_offset_v,
  input  logic signed [15:0]  angle_sum,
  input  logic signed [15:0]  angle_difference,
  output logic signed [31:0]  fix_product,
  output logic [SPOTS-1:0]    fix_u,
  output logic [SPOTS-1:0]    fix_v,
  output logic                spot_reset_core,
  output logic                spot_reset_quarter
);

  // Slot of the quarter cycle, a copy of the divider state as in the lanes
  logic [1:0] slot_q;
  logic       slot_0;
  logic       slot_2;

  always_ff @(posedge clock) begin
    slot_q <= divider_next;
  end

  assign slot_0 = slot_q == 2'b11;
  assign slot_2 = slot_q == 2'b10;

  // Written register
  // The flags are one-hot or zero, so the written value is the OR of the
  // flagged registers.
  logic [15:0]        written_value;
  logic               written_v;
  logic signed [15:0] angle_term;
  logic signed [31:0] product;

  always_comb begin
    written_value = '0;
    for (int s = 0; s < SPOTS; s++) begin
      written_value = written_value
                    | (spot_offset_u[16*s +: 16] & {16{offset_u_written[s]}})
                    | (spot_offset_v[16*s +: 16] & {16{offset_v_written[s]}});
    end
  end

  assign written_v = |offset_v_written;
  assign angle_term = written_v ? angle_sum : angle_difference;
  assign product = $signed(written_value) * angle_term;

  // Loaded at edge 3 and held through slot 3, also while the core reset
  // holds the dividers
  logic fix_clock;

  clock_gate u_fix_gate (
    .clock       (clock),
    .enable      (slot_2),
    .scan_en     (scan_en),
    .gated_clock (fix_clock)
  );

  always_ff @(posedge fix_clock or negedge rst_n) begin
    if (!rst_n) begin
      fix_product <= '0;
      fix_u <= '0;
      fix_v <= '0;
    end else begin
      fix_product <= product;
      fix_u <= offset_u_written;
      fix_v <= offset_v_written;
    end
  end

  // Half reset after edge 0
  // The seen register is set at each edge after edge 1 at which the
  // synchronized half reset was active in the cycle before, so it covers
  // slots 1 and 2 and every cycle of a hold in slot 3, and is cleared at
  // edge 1. A core register that samples at the quarter edge adds the reset
  // level of slot 3 itself. A quarter register takes the mark register
  // instead: it is cleared by the half reset itself, like the spot registers,
  // and set at each core edge, so it is low in slot 3 after an assertion at
  // edge 3, and still high at an edge at which the half reset asserts. A half
  // reset lasts at least 16 core cycles, so one released inside the quarter
  // cycle was active in slot 0, and U and V hold the reset values' products.
  logic spot_reset_seen_q;
  logic spot_reset_mark_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      spot_reset_seen_q <= 1'b0;
    end else if (slot_0) begin
      spot_reset_seen_q <= 1'b0;
    end else begin
      spot_reset_seen_q <= spot_reset_seen_q | ~half_reset_n;
    end
  end

  always_ff @(posedge clock or negedge half_reset_n) begin
    if (!half_reset_n) begin
      spot_reset_mark_q <= 1'b0;
    end else begin
      spot_reset_mark_q <= 1'b1;
    end
  end

  assign spot_reset_core = spot_reset_seen_q | ~half_reset_n;
  assign spot_reset_quarter = spot_reset_seen_q | ~spot_reset_mark_q;

  // Schedule
  // Half edges fall on edges 0 and 2 of a quarter cycle, so a half edge ends
  // slot 1 or slot 3, and a write flag seen in slot 2 is one of edge 2.
  property half_edge_ends_slot_1_or_3;
    @(posedge half_clock) disable iff (test_mode || !rst_n)
      slot_q == 2'b01 || slot_q == 2'b00;
  endproperty

  assert property (half_edge_ends_slot_1_or_3)
    else $error("rotation_fixup: half edge inside a slot pair");

  // The slave takes one write at a time
  property one_write_flag;
    @(posedge clock) disable iff (test_mode || !rst_n)
      $onehot0({offset_u_written, offset_v_written});
  endproperty

  assert property (one_write_flag)
    else $error("rotation_fixup: more than one offset write flag");

endmodule
