// Scan geometry of each quarter cycle, shared by all spot lanes.
// We hold the last encoder word and turn its angle into cosine and sine with 16
// CORDIC steps, four per quarter cycle, then form the head position less the
// window origin. The tag, clear flag and frame flag taken with the slot travel
// alongside, so every lane sees them together with the geometry of its frame.
module geometry_unit
  import nzara_pkg::*;
(
  input  logic               clock,
  input  logic               rst_n,
  input  logic [31:0]        enc_angle,
  input  logic [23:0]        enc_radius,
  input  logic               enc_valid,
  input  logic               tag,
  input  logic [15:0]        origin_x,
  input  logic [15:0]        origin_y,
  input  logic               clearing,
  input  logic               frame_present,
  output logic signed [15:0] cosine,
  output logic signed [15:0] angle_sum,
  output logic signed [15:0] angle_difference,
  output logic signed [31:0] head_x,
  output logic signed [31:0] head_y,
  output logic               slot_tag,
  output logic               slot_clearing,
  output logic               slot_present
);

  localparam logic signed [17:0] ROTATION_START = 18'sd39797;

  localparam logic signed [18:0] ATAN [16] = '{
    19'sd131072, 19'sd77376, 19'sd40884, 19'sd20753,
    19'sd10417,  19'sd5213,  19'sd2607,  19'sd1304,
    19'sd652,    19'sd326,   19'sd163,   19'sd81,
    19'sd41,     19'sd20,    19'sd10,    19'sd5
  };

  // The rotation stays within -3107 and 65536 for every angle, and the
  // residual angle within +-20753, +-1304 and +-82 after steps 4, 8 and 12.
  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [18:0] z;
  } rotation_t;

  typedef struct packed {
    logic               tag;
    logic               clearing;
    logic               present;
    logic signed [15:0] origin_x;
    logic signed [15:0] origin_y;
  } slot_t;

  typedef struct packed {
    logic [1:0]  quadrant;
    logic [23:0] radius;
  } polar_t;

  function automatic rotation_t rotate(input rotation_t start, input int first);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [18:0] z;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    x = start.x;
    y = start.y;
    z = start.z;
    for (int step = first; step < first + 4; step++) begin
      x_shifted = x >>> step;
      y_shifted = y >>> step;
      if (z < 0) begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + ATAN[step];
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - ATAN[step];
      end
    end
    return '{x: x, y: y, z: z};
  endfunction

  // Encoder word in use
  logic [17:0] angle_q;
  polar_t      polar_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      angle_q <= '0;
      polar_q <= '0;
    end else if (enc_valid) begin
      angle_q <= enc_angle[29:12];
      polar_q <= '{quadrant: enc_angle[31:30], radius: enc_radius};
    end
  end

  // Rotation steps 0 to 15
  rotation_t rotation_1;
  rotation_t rotation_2;
  rotation_t rotation_3;
  rotation_t rotation_4;

  logic signed [17:0] x_q [1:3];
  logic signed [17:0] y_q [1:3];
  logic signed [15:0] residual_1_q;
  logic signed [11:0] residual_2_q;
  logic signed [7:0]  residual_3_q;
  logic [14:0]        cosine_base_q;
  logic [14:0]        sine_base_q;
  polar_t             polar_stage_q [1:4];

  assign rotation_1 = rotate('{x: ROTATION_START, y: 18'sd0, z: {1'b0, angle_q}}, 0);
  assign rotation_2 = rotate('{x: x_q[1], y: y_q[1], z: {{3{residual_1_q[15]}}, residual_1_q}}, 4);
  assign rotation_3 = rotate('{x: x_q[2], y: y_q[2], z: {{7{residual_2_q[11]}}, residual_2_q}}, 8);
  assign rotation_4 = rotate('{x: x_q[3], y: y_q[3], z: {{11{residual_3_q[7]}}, residual_3_q}}, 12);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      x_q[1] <= '0;
      y_q[1] <= '0;
      x_q[2] <= '0;
      y_q[2] <= '0;
      x_q[3] <= '0;
      y_q[3] <= '0;
      residual_1_q <= '0;
      residual_2_q <= '0;
      residual_3_q <= '0;
      cosine_base_q <= '0;
      sine_base_q <= '0;
    end else begin
      x_q[1] <= rotation_1.x;
      y_q[1] <= rotation_1.y;
      residual_1_q <= rotation_1.z[15:0];

      x_q[2] <= rotation_2.x;
      y_q[2] <= rotation_2.y;
      residual_2_q <= rotation_2.z[11:0];

      x_q[3] <= rotation_3.x;
      y_q[3] <= rotation_3.y;
      residual_3_q <= rotation_3.z[7:0];

      cosine_base_q <= rotation_4.x[16:2];
      sine_base_q <= rotation_4.y[16:2];
    end
  end

  // Slot and polar word alongside the rotation
  slot_t slot_q [5];

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        slot_q[stage] <= '0;
      end
      for (int stage = 1; stage < 5; stage++) begin
        polar_stage_q[stage] <= '0;
      end
    end else begin
      slot_q[0] <= '{tag: tag, clearing: clearing, present: frame_present,
                     origin_x: origin_x, origin_y: origin_y};
      polar_stage_q[1] <= polar_q;
      for (int stage = 1; stage < 5; stage++) begin
        slot_q[stage] <= slot_q[stage-1];
      end
      for (int stage = 2; stage < 5; stage++) begin
        polar_stage_q[stage] <= polar_stage_q[stage-1];
      end
    end
  end

  // Quadrant turn
  logic signed [15:0] cosine_base;
  logic signed [15:0] sine_base;
  logic signed [15:0] cosine_next;
  logic signed [15:0] sine_next;

  assign cosine_base = {1'b0, cosine_base_q};
  assign sine_base = {1'b0, sine_base_q};

  always_comb begin
    case (polar_stage_q[4].quadrant)
      2'd0: begin
        cosine_next = cosine_base;
        sine_next = sine_base;
      end
      2'd1: begin
        cosine_next = -sine_base;
        sine_next = cosine_base;
      end
      2'd2: begin
        cosine_next = -cosine_base;
        sine_next = -sine_base;
      end
      default: begin
        cosine_next = sine_base;
        sine_next = -cosine_base;
      end
    endcase
  end

  // Head position less the origin
  logic signed [24:0] radius;
  logic signed [40:0] product_x;
  logic signed [40:0] product_y;
  logic signed [25:0] head_x_next;
  logic signed [25:0] head_y_next;
  logic signed [25:0] head_x_q;
  logic signed [25:0] head_y_q;

  assign radius = {1'b0, polar_stage_q[4].radius};
  assign product_x = radius * cosine_next;
  assign product_y = radius * sine_next;
  assign head_x_next = product_x[39:14] - {{2{slot_q[4].origin_x[15]}}, slot_q[4].origin_x, 8'd0};
  assign head_y_next = product_y[39:14] - {{2{slot_q[4].origin_y[15]}}, slot_q[4].origin_y, 8'd0};

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      angle_sum <= '0;
      angle_difference <= '0;
      head_x_q <= '0;
      head_y_q <= '0;
      slot_tag <= 1'b0;
      slot_clearing <= 1'b0;
      slot_present <= 1'b0;
    end else begin
      cosine <= cosine_next;
      angle_sum <= cosine_next + sine_next;
      angle_difference <= sine_next - cosine_next;
      head_x_q <= head_x_next;
      head_y_q <= head_y_next;
      slot_tag <= slot_q[4].tag;
      slot_clearing <= slot_q[4].clearing;
      slot_present <= slot_q[4].present;
    end
  end

  assign head_x = {{6{head_x_q[25]}}, head_x_q};
  assign head_y = {{6{head_y_q[25]}}, head_y_q};

  // Encoder bits below the CORDIC's angle resolution
  logic unused_angle;
  assign unused_angle = ^enc_angle[11:0];

endmodule
