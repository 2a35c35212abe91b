// Correction, placement and combining of one spot's samples.
// A sample is corrected for dark level and gain on entry and then waits until the
// geometry of its quarter edge arrives. In that quarter cycle we take off the
// baseline, rotate the spot offset by the scan angle and find the cell. The last
// step merges the sample into the pending operation or sends that operation on.
module spot_lane
  import nzara_pkg::*;
(
  input  logic               clock,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [15:0]        sample,
  input  logic               sample_valid,
  input  logic [15:0]        dark,
  input  logic [15:0]        gain,
  input  logic signed [15:0] offset_u,
  input  logic signed [15:0] offset_v,
  input  logic [3:0]         baseline_shift,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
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

  // Dark level and gain
  logic [15:0] dark_corrected;
  logic [31:0] gain_product;
  logic [15:0] gained;

  assign dark_corrected = (sample_q > dark) ? sample_q - dark : 16'd0;
  assign gain_product = dark_corrected * gain;
  assign gained = (gain_product[31:28] != 4'd0) ? 16'hFFFF : gain_product[27:12];

  // Wait for the geometry
  localparam int WAIT_STAGES = GEOMETRY_LATENCY;

  logic [15:0] gained_q [WAIT_STAGES];
  logic        gained_valid_q [WAIT_STAGES];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WAIT_STAGES; stage++) begin
        gained_q[stage] <= '0;
        gained_valid_q[stage] <= 1'b0;
      end
    end else begin
      gained_q[0] <= gained;
      gained_valid_q[0] <= sample_valid_q;
      for (int stage = 1; stage < WAIT_STAGES; stage++) begin
        gained_q[stage] <= gained_q[stage-1];
        gained_valid_q[stage] <= gained_valid_q[stage-1];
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
  // We rotate the offset with three products instead of four. The sum and the
  // difference of cosine and sine stay within +-23170 for every angle, so they
  // keep 16 bits.
  logic signed [16:0] offset_sum;
  logic signed [15:0] angle_sum;
  logic signed [15:0] angle_difference;
  logic signed [32:0] common_product;
  logic signed [31:0] u_product;
  logic signed [31:0] v_product;
  logic signed [39:0] head_scaled_x;
  logic signed [39:0] head_scaled_y;
  logic signed [39:0] position_x;
  logic signed [39:0] position_y;
  logic               in_window;

  assign offset_sum = offset_u + offset_v;
  assign angle_sum = cosine + sine;
  assign angle_difference = sine - cosine;
  assign common_product = cosine * offset_sum;
  assign u_product = offset_u * angle_difference;
  assign v_product = offset_v * angle_sum;
  assign head_scaled_x = {head_x[25:0], 14'd0};
  assign head_scaled_y = {head_y[25:0], 14'd0};
  assign position_x = head_scaled_x + 40'(common_product) - 40'(v_product);
  assign position_y = head_scaled_y + 40'(common_product) + 40'(u_product);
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

  // Head bits beyond the reach of the window
  logic unused_head;
  assign unused_head = ^{head_x[31:26], head_y[31:26]};

endmodule
