// Correction, placement and combining of one spot's samples.
// A sample is corrected for dark level and gain on entry and then waits until the
// geometry of its quarter edge arrives. In that quarter cycle we take off the
// baseline, rotate the spot offset by the scan angle and find the cell. The last
// step merges the sample into the pending operation or sends that operation on.
//
// The registers on the quarter clock are the lane's pipeline. Its four products
// come from one multiplier on the core clock, one product in each core cycle of
// a quarter cycle (specification, section Lane schedule):
//   slot 0  U = u * (sin - cos)       spot registers as after edge 0
//   slot 1  V = v * (sin + cos)       spot registers as after edge 0
//   slot 2  C = cos * (u + v)         spot registers as after edge 2
//           D = max(sample - dark, 0)
//   slot 3  D * gain, saturated into the first wait stage
// An offset write at edge 2 makes U or V stale: the rotation fix-up then gives
// the right product for slot 3. A half reset after edge 0 makes all of them
// stale: the fix-up then raises spot_reset_core and spot_reset_quarter, and the
// lane uses the results of the spot registers' reset values.
module spot_lane
  import nzara_pkg::*;
(
  input  logic               clock,
  input  logic               rst_n,
  input  logic               core_clock,
  input  logic [1:0]         divider_next,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [15:0]        sample,
  input  logic               sample_valid,
  input  logic [15:0]        dark,
  input  logic [15:0]        gain,
  input  logic signed [15:0] offset_u,
  input  logic signed [15:0] offset_v,
  input  logic [3:0]         baseline_shift,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] angle_sum,
  input  logic signed [15:0] angle_difference,
  input  logic signed [31:0] fix_product,
  input  logic               fix_u,
  input  logic               fix_v,
  input  logic               spot_reset_core,
  input  logic               spot_reset_quarter,
  input  logic signed [31:0] head_x,
  input  logic signed [31:0] head_y,
  input  logic               slot_tag,
  input  logic               slot_clearing,
  input  logic               slot_present,
  output merge_op_t          operation,
  output logic               operation_valid,
  output logic               outside
);

  // Sample of the frame's quarter edge
  logic [15:0] sample_q;
  logic        sample_valid_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
      sample_valid_q <= 1'b0;
    end else begin
      sample_q <= sample;
      sample_valid_q <= sample_valid;
    end
  end

  // Slot of the quarter cycle
  // A copy of the divider state, loaded with the divider's next state:
  // (1,1) slot 0, (0,1) slot 1, (1,0) slot 2, (0,0) slot 3. It takes no reset,
  // like the divider.
  logic [1:0] slot_q;
  logic       slot_0;
  logic       slot_1;
  logic       slot_2;
  logic       slot_3;

  always_ff @(posedge core_clock) begin
    slot_q <= divider_next;
  end

  assign slot_0 = slot_q == 2'b11;
  assign slot_1 = slot_q == 2'b01;
  assign slot_2 = slot_q == 2'b10;
  assign slot_3 = slot_q == 2'b00;

  // Multiplier operands
  logic signed [16:0] offset_sum;
  logic signed [16:0] operand_a;
  logic signed [16:0] operand_b;
  logic signed [33:0] product;
  logic [15:0]        dark_corrected_q;

  assign offset_sum = offset_u + offset_v;

  always_comb begin
    case (slot_q)
      2'b11: begin
        operand_a = 17'(offset_u);
        operand_b = 17'(angle_difference);
      end
      2'b01: begin
        operand_a = 17'(offset_v);
        operand_b = 17'(angle_sum);
      end
      2'b10: begin
        operand_a = 17'(cosine);
        operand_b = offset_sum;
      end
      default: begin
        operand_a = {1'b0, dark_corrected_q};
        operand_b = {1'b0, gain};
      end
    endcase
  end

  assign product = operand_a * operand_b;

  // Product registers
  logic signed [31:0] u_product_q;
  logic signed [31:0] v_product_q;
  logic signed [32:0] common_product_q;
  logic [15:0]        dark_corrected;
  logic               u_clock;
  logic               v_clock;
  logic               common_clock;

  assign dark_corrected = (sample_q > dark) ? sample_q - dark : 16'd0;

  clock_gate u_u_gate (
    .clock       (core_clock),
    .enable      (slot_0),
    .scan_en     (scan_en),
    .gated_clock (u_clock)
  );

  clock_gate u_v_gate (
    .clock       (core_clock),
    .enable      (slot_1),
    .scan_en     (scan_en),
    .gated_clock (v_clock)
  );

  clock_gate u_common_gate (
    .clock       (core_clock),
    .enable      (slot_2),
    .scan_en     (scan_en),
    .gated_clock (common_clock)
  );

  always_ff @(posedge u_clock or negedge rst_n) begin
    if (!rst_n) begin
      u_product_q <= '0;
    end else begin
      u_product_q <= product[31:0];
    end
  end

  always_ff @(posedge v_clock or negedge rst_n) begin
    if (!rst_n) begin
      v_product_q <= '0;
    end else begin
      v_product_q <= product[31:0];
    end
  end

  always_ff @(posedge common_clock or negedge rst_n) begin
    if (!rst_n) begin
      common_product_q <= '0;
      dark_corrected_q <= '0;
    end else begin
      common_product_q <= product[32:0];
      dark_corrected_q <= dark_corrected;
    end
  end

  // Dark level and gain
  // In slot 3 the multiplier forms the gain product from D and the gain as
  // they stand after edge 2, and the gained register takes it at every
  // edge that ends slot 3, so also through a hold. Under a half reset the spot
  // registers hold dark 0 and gain 1.0, which give the sample itself. The held register keeps the value from edge 1 to edge 1, so that
  // the quarter register behind it never takes a value that changes at its
  // own edge.
  logic [15:0] gained;
  logic [15:0] gained_core_q;
  logic [15:0] gained_held_q;
  logic        gained_clock;

  always_comb begin
    if (spot_reset_core) begin
      gained = sample_q;
    end else if (product[31:28] != 4'd0) begin
      gained = 16'hFFFF;
    end else begin
      gained = product[27:12];
    end
  end

  clock_gate u_gained_gate (
    .clock       (core_clock),
    .enable      (slot_3),
    .scan_en     (scan_en),
    .gated_clock (gained_clock)
  );

  always_ff @(posedge gained_clock or negedge rst_n) begin
    if (!rst_n) begin
      gained_core_q <= '0;
    end else begin
      gained_core_q <= gained;
    end
  end

  always_ff @(posedge u_clock or negedge rst_n) begin
    if (!rst_n) begin
      gained_held_q <= '0;
    end else begin
      gained_held_q <= gained_core_q;
    end
  end

  // Wait for the geometry
  // The held register is the first stage of the wait for the sample, and the
  // quarter registers hold the later stages.
  localparam int WAIT_STAGES = GEOMETRY_LATENCY;

  logic [15:0] gained_q [1:WAIT_STAGES-1];
  logic        gained_valid_q [WAIT_STAGES];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WAIT_STAGES; stage++) begin
        gained_valid_q[stage] <= 1'b0;
      end
      for (int stage = 1; stage < WAIT_STAGES; stage++) begin
        gained_q[stage] <= '0;
      end
    end else begin
      gained_valid_q[0] <= sample_valid_q;
      gained_q[1] <= gained_held_q;
      for (int stage = 1; stage < WAIT_STAGES; stage++) begin
        gained_valid_q[stage] <= gained_valid_q[stage-1];
      end
      for (int stage = 2; stage < WAIT_STAGES; stage++) begin
        gained_q[stage] <= gained_q[stage-1];
      end
    end
  end

  logic [15:0] gained_ready;
  logic        sample_ready;

  assign gained_ready = gained_q[WAIT_STAGES-1];
  assign sample_ready = gained_valid_q[WAIT_STAGES-1] & slot_present;

  // Baseline
  logic [23:0]        baseline_q;
  logic [15:0]        intensity;
  logic signed [24:0] baseline_error;
  logic signed [24:0] baseline_step;
  logic [23:0]        baseline_next;
  logic               baseline_clock;

  assign intensity = (gained_ready > baseline_q[23:8]) ? gained_ready - baseline_q[23:8] : 16'd0;
  assign baseline_error = {1'b0, gained_ready, 8'd0} - {1'b0, baseline_q};
  assign baseline_step = baseline_error >>> baseline_shift;
  assign baseline_next = baseline_q + baseline_step[23:0];

  clock_gate u_baseline_gate (
    .clock       (clock),
    .enable      (sample_ready),
    .scan_en     (scan_en),
    .gated_clock (baseline_clock)
  );

  always_ff @(posedge baseline_clock or negedge rst_n) begin
    if (!rst_n) begin
      baseline_q <= '0;
    end else begin
      baseline_q <= baseline_next;
    end
  end

  // Spot position and cell
  // C - V = u cos - v sin and C + U = u sin + v cos. In slot 3 the fix-up's
  // product replaces U or V after an offset write at edge 2. After a half
  // reset every rotation product is 0, so the position is the head's.
  logic signed [31:0] u_product;
  logic signed [31:0] v_product;
  logic signed [39:0] head_scaled_x;
  logic signed [39:0] head_scaled_y;
  logic signed [39:0] rotated_x;
  logic signed [39:0] rotated_y;
  logic signed [39:0] position_x;
  logic signed [39:0] position_y;
  logic               in_window;

  assign u_product = fix_u ? fix_product : u_product_q;
  assign v_product = fix_v ? fix_product : v_product_q;
  assign head_scaled_x = {head_x[25:0], 14'd0};
  assign head_scaled_y = {head_y[25:0], 14'd0};
  assign rotated_x = head_scaled_x + 40'(common_product_q) - 40'(v_product);
  assign rotated_y = head_scaled_y + 40'(common_product_q) + 40'(u_product);
  assign position_x = spot_reset_quarter ? head_scaled_x : rotated_x;
  assign position_y = spot_reset_quarter ? head_scaled_y : rotated_y;
  assign in_window = (position_x[39:28] == 12'd0) && (position_y[39:27] == 13'd0);

  // Placed sample
  logic [15:0] intensity_q;
  logic [5:0]  cell_x_q;
  logic [4:0]  cell_y_q;
  logic        accept_q;
  logic        slot_tag_q;
  logic        slot_clearing_q;
  logic        slot_present_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      intensity_q <= '0;
      cell_x_q <= '0;
      cell_y_q <= '0;
      accept_q <= 1'b0;
      outside <= 1'b0;
      slot_tag_q <= 1'b0;
      slot_clearing_q <= 1'b0;
      slot_present_q <= 1'b0;
    end else begin
      intensity_q <= intensity;
      cell_x_q <= position_x[27:22];
      cell_y_q <= position_y[26:22];
      accept_q <= sample_ready & in_window & ~slot_clearing;
      outside <= sample_ready & ~in_window & ~slot_clearing;
      slot_tag_q <= slot_tag;
      slot_clearing_q <= slot_clearing;
      slot_present_q <= slot_present;
    end
  end

  // Combining
  merge_op_t   pending_q;
  logic        pending_valid_q;
  logic        same_cell;
  logic        merge;
  logic        send;
  logic [7:0]  peak_next;
  logic [24:0] sum_total;
  logic [23:0] sum_next;
  logic        pending_clock;
  logic        operation_clock;

  assign same_cell = pending_valid_q
                   && (pending_q.tag == slot_tag_q)
                   && (pending_q.cell_x == cell_x_q)
                   && (pending_q.cell_y == cell_y_q);
  assign merge = accept_q & same_cell;

  always_comb begin
    if (slot_clearing_q) begin
      send = 1'b0;
    end else if (slot_present_q) begin
      send = pending_valid_q & ~merge;
    end else begin
      send = pending_valid_q & (pending_q.tag != slot_tag_q);
    end
  end

  assign sum_total = {1'b0, pending_q.sum} + {9'd0, intensity_q};
  assign sum_next = merge ? (sum_total[24] ? 24'hFFFFFF : sum_total[23:0]) : {8'd0, intensity_q};
  assign peak_next = (merge && pending_q.peak > intensity_q[15:8]) ? pending_q.peak : intensity_q[15:8];

  clock_gate u_pending_gate (
    .clock       (clock),
    .enable      (accept_q),
    .scan_en     (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= '{tag: slot_tag_q, cell_y: cell_y_q, cell_x: cell_x_q, peak: peak_next, sum: sum_next};
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (slot_clearing_q || slot_present_q || send) begin
      pending_valid_q <= accept_q;
    end
  end

  // Operation sent on
  clock_gate u_operation_gate (
    .clock       (clock),
    .enable      (send),
    .scan_en     (scan_en),
    .gated_clock (operation_clock)
  );

  always_ff @(posedge operation_clock or negedge rst_n) begin
    if (!rst_n) begin
      operation <= '0;
    end else begin
      operation <= pending_q;
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= send;
    end
  end

  // Head bits beyond the reach of the window, and the multiplier's top bit,
  // which no product reaches
  logic unused_head;
  assign unused_head = ^{head_x[31:26], head_y[31:26], product[33]};

  // Schedule
  // The quarter edge ends slot 3, so the products and D that it takes come
  // from slots 0 to 2 of the same quarter cycle.
  property quarter_edge_ends_slot_3;
    @(posedge clock) disable iff (test_mode || !rst_n)
      slot_3;
  endproperty

  assert property (quarter_edge_ends_slot_3)
    else $error("spot_lane: quarter edge outside slot 3");

endmodule
