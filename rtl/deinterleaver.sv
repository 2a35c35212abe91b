// Deinterleaver with delay lines
//
// Beats are framed by slot, and slot g of frame n is written to halfword
// 256g + (n mod 256) of each delay-line SRAM. The read port reads one group
// every cycle: the group after the beat's own, group 0 of the next frame on a
// frame's last beat, and the next expected group when no beat comes, so that
// a delay written while the port is idle takes effect. Read results and
// zero-delay samples are gathered in three frame buffers, used in turn, and a
// complete frame is handed to the lanes at the first quarter edge at least
// three core edges after its last beat.
module deinterleaver
  import nzara_pkg::*;
#(
  parameter int SPOTS = 16
) (
  input  logic                      clock,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [63:0]               smp_data,
  input  logic                      smp_slot0,
  input  logic                      smp_valid,

  input  logic [SPOTS*8-1:0]        spot_delay,
  input  logic                      quarter_end,
  input  logic                      clearing,

  output logic [3:0]                ram_read_enable,
  output logic [4*9-1:0]            ram_read_address,
  input  logic [4*32-1:0]           ram_read_data,
  output logic [3:0]                ram_write_enable,
  output logic [4*9-1:0]            ram_write_address,
  output logic [4*32-1:0]           ram_write_data,
  output logic [4*32-1:0]           ram_write_mask,

  output logic [MAX_SPOTS*16-1:0]   frame_samples,
  output logic [MAX_SPOTS-1:0]      frame_valid,
  output logic                      frame_present,

  output logic [31:0]               frames_count,
  output logic [31:0]               frame_errors_count,
  output logic [31:0]               clear_drops_count
);

  localparam int SLOTS = (SPOTS + 3) / 4;
  localparam logic [1:0] LAST_SLOT = 2'(SLOTS - 1);

  // Spots present in each group, lane k in bit k
  function automatic logic [3:0] group_lanes(input logic [1:0] group);
    logic [3:0] lanes;
    for (int k = 0; k < 4; k++) begin
      lanes[k] = 4 * int'(group) + k < SPOTS;
    end
    return lanes;
  endfunction

  // Port registers
  logic [63:0] beat_data_q;
  logic        beat_slot0_q;
  logic        beat_valid_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      beat_data_q <= '0;
      beat_slot0_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      beat_data_q <= smp_data;
      beat_slot0_q <= smp_slot0;
      beat_valid_q <= smp_valid;
    end
  end

  // Framing
  logic       in_frame_q;
  logic [1:0] expected_slot_q;
  logic [7:0] frame_number_q;
  logic [1:0] buffer_index_q;
  logic [1:0] next_buffer_index;
  logic [8:0] fill_q;
  logic       beat_start;
  logic       beat_continue;
  logic       beat_unexpected;
  logic       beat_abort;
  logic       beat_taken;
  logic       beat_last;
  logic [1:0] beat_group;

  assign beat_start = beat_valid_q & beat_slot0_q;
  assign beat_continue = beat_valid_q & ~beat_slot0_q & in_frame_q;
  assign beat_unexpected = beat_valid_q & ~beat_slot0_q & ~in_frame_q;
  assign beat_abort = beat_start & in_frame_q;
  assign beat_taken = beat_start | beat_continue;
  assign beat_group = beat_start ? 2'd0 : expected_slot_q;
  assign beat_last = beat_taken & (beat_group == LAST_SLOT);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      expected_slot_q <= '0;
    end else if (beat_taken) begin
      in_frame_q <= ~beat_last;
      expected_slot_q <= beat_last ? 2'd0 : beat_group + 2'd1;
    end
  end

  // Frame numbers, buffer index and fill count
  // The fill count saturates at 256, past the largest delay.
  assign next_buffer_index = buffer_index_q == 2'd2 ? 2'd0 : buffer_index_q + 2'd1;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_number_q <= '0;
      buffer_index_q <= '0;
      fill_q <= '0;
    end else if (beat_last) begin
      frame_number_q <= frame_number_q + 8'd1;
      buffer_index_q <= next_buffer_index;
      fill_q <= fill_q + {8'd0, ~fill_q[8]};
    end
  end

  // Delay-line writes
  logic [3:0] write_lanes;

  assign write_lanes = group_lanes(beat_group) & {4{beat_taken}};

  for (genvar k = 0; k < 4; k++) begin : g_write
    assign ram_write_enable[k] = write_lanes[k];
    assign ram_write_address[9*k +: 9] = {beat_group, frame_number_q[7:1]};
    assign ram_write_data[32*k +: 32] = {2{beat_data_q[16*k +: 16]}};
    assign ram_write_mask[32*k +: 32] = frame_number_q[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  // Delay-line reads
  // The read group always differs from the written one, so no word is read
  // in the cycle in which it is written.
  logic [15:0][7:0] delay_table;
  logic [1:0]       read_group;
  logic             read_next_frame;
  logic [7:0]       target_number;
  logic [8:0]       target_fill;
  logic [3:0]       read_lanes;
  logic [3:0]       read_half;
  logic [3:0]       read_sample_valid;
  logic [3:0]       read_bypass;

  always_comb begin
    delay_table = '0;
    delay_table[SPOTS-1:0] = spot_delay;
  end

  // Between beats of a frame the idle reads alternate between the next
  // group and group 0, so that a slot 0 beat that aborts the frame finds
  // group 0 read with the delays now in force.
  logic refresh_start_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      refresh_start_q <= 1'b0;
    end else begin
      refresh_start_q <= ~beat_taken & in_frame_q & ~refresh_start_q;
    end
  end

  assign read_next_frame = beat_last;
  assign read_group = beat_taken ? (beat_last ? 2'd0 : beat_group + 2'd1) : (in_frame_q & ~refresh_start_q ? expected_slot_q : 2'd0);
  assign target_number = frame_number_q + {7'd0, read_next_frame};
  assign target_fill = fill_q + {8'd0, read_next_frame & ~fill_q[8]};
  assign read_lanes = group_lanes(read_group);

  for (genvar k = 0; k < 4; k++) begin : g_read
    logic [7:0] delay;
    logic [7:0] source_number;

    assign delay = delay_table[{read_group, 2'(k)}];
    assign source_number = target_number - delay;
    assign read_half[k] = source_number[0];
    assign read_sample_valid[k] = {1'b0, delay} <= target_fill;
    assign read_bypass[k] = delay == 8'd0;
    assign ram_read_enable[k] = read_lanes[k];
    assign ram_read_address[9*k +: 9] = {read_group, source_number[7:1]};
  end

  // Read pipeline
  // A_DOUT goes straight into read_data_q, and the halfword is chosen a
  // cycle later.
  logic [1:0]        issue_group_q [2];
  logic [1:0]        issue_buffer_q [2];
  logic [3:0]        issue_lanes_q [2];
  logic [3:0]        issue_half_q [2];
  logic [3:0]        issue_valid_q [2];
  logic [3:0][31:0]  read_data_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      issue_group_q <= '{default: '0};
      issue_buffer_q <= '{default: '0};
      issue_lanes_q <= '{default: '0};
      issue_half_q <= '{default: '0};
      issue_valid_q <= '{default: '0};
      read_data_q <= '0;
    end else begin
      issue_group_q[0] <= read_group;
      issue_buffer_q[0] <= read_next_frame ? next_buffer_index : buffer_index_q;
      issue_lanes_q[0] <= read_lanes & ~read_bypass;
      issue_half_q[0] <= read_half;
      issue_valid_q[0] <= read_sample_valid;
      issue_group_q[1] <= issue_group_q[0];
      issue_buffer_q[1] <= issue_buffer_q[0];
      issue_lanes_q[1] <= issue_lanes_q[0];
      issue_half_q[1] <= issue_half_q[0];
      issue_valid_q[1] <= issue_valid_q[0];
      read_data_q <= ram_read_data;
    end
  end

  // Zero-delay flags
  // Each read records which of its spots have no delay. The beat of that
  // group then takes those samples from the port, and the read result
  // leaves them alone, so a delay written meanwhile changes either both or
  // neither.
  logic [SPOTS-1:0] bypass_q;

  for (genvar s = 0; s < SPOTS; s++) begin : g_bypass
    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        bypass_q[s] <= 1'b0;
      end else if (read_group == 2'(s / 4)) begin
        bypass_q[s] <= read_bypass[s % 4];
      end
    end
  end

  // Frame buffers
  // A buffer is written again only two frames later, at least two core
  // edges after the quarter edge that takes its frame. Its outputs therefore
  // hold through that edge, which simulation of the divided clocks needs.
  logic [2:0][MAX_SPOTS-1:0][15:0] buffer_sample;
  logic [2:0][MAX_SPOTS-1:0]       buffer_valid;

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    for (genvar s = 0; s < MAX_SPOTS; s++) begin : g_spot
      if (s < SPOTS) begin : g_used
        logic        bypass_hit;
        logic        landing_hit;
        logic        buffer_clock;
        logic [15:0] landing_sample;
        logic [15:0] sample_q;
        logic        valid_q;

        assign bypass_hit = beat_taken & beat_group == 2'(s / 4) & bypass_q[s] & buffer_index_q == 2'(b);
        assign landing_hit = issue_lanes_q[1][s % 4] & issue_group_q[1] == 2'(s / 4) & issue_buffer_q[1] == 2'(b);
        assign landing_sample = issue_half_q[1][s % 4] ? read_data_q[s % 4][31:16] : read_data_q[s % 4][15:0];

        clock_gate u_gate (
          .clock      (clock),
          .enable     (bypass_hit | landing_hit),
          .scan_en    (scan_en),
          .gated_clock(buffer_clock)
        );

        always_ff @(posedge buffer_clock or negedge rst_n) begin
          if (!rst_n) begin
            sample_q <= '0;
            valid_q <= 1'b0;
          end else if (bypass_hit) begin
            sample_q <= beat_data_q[16*(s % 4) +: 16];
            valid_q <= 1'b1;
          end else begin
            sample_q <= landing_sample;
            valid_q <= issue_valid_q[1][s % 4];
          end
        end

        assign buffer_sample[b][s] = sample_q;
        assign buffer_valid[b][s] = valid_q;
      end else begin : g_unused
        assign buffer_sample[b][s] = '0;
        assign buffer_valid[b][s] = 1'b0;
      end
    end
  end

  // Handover
  // The lanes take a frame at a quarter edge, so it is loaded at the core
  // edge before, three edges after quarter_end was last high. A frame is
  // eligible there once its completion has been registered. frame_present
  // stays high for one core cycle past the quarter edge: a register clocked
  // by a divided clock takes same-edge values in simulation, so the frame
  // must not change at that edge.
  logic [2:0] quarter_history_q;
  logic       handover_edge;
  logic       handover;
  logic       pending_q;
  logic [1:0] pending_buffer_q;
  logic [1:0] present_q;
  logic [1:0] select_q;
  logic       overtaken;

  assign handover_edge = quarter_history_q[2];
  assign handover = handover_edge & pending_q;
  assign overtaken = beat_last & pending_q & ~handover_edge;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      quarter_history_q <= '0;
      pending_q <= 1'b0;
      pending_buffer_q <= '0;
      present_q <= '0;
      select_q <= '0;
    end else begin
      quarter_history_q <= {quarter_history_q[1:0], quarter_end};
      pending_q <= beat_last | (pending_q & ~handover_edge);
      if (beat_last) begin
        pending_buffer_q <= buffer_index_q;
      end
      present_q <= {present_q[0], handover};
      if (handover) begin
        select_q <= pending_buffer_q;
      end
    end
  end

  assign frame_present = |present_q;

  always_comb begin
    case (select_q)
      2'd1: begin
        frame_samples = buffer_sample[1];
        frame_valid = buffer_valid[1] & {MAX_SPOTS{frame_present}};
      end
      2'd2: begin
        frame_samples = buffer_sample[2];
        frame_valid = buffer_valid[2] & {MAX_SPOTS{frame_present}};
      end
      default: begin
        frame_samples = buffer_sample[0];
        frame_valid = buffer_valid[0] & {MAX_SPOTS{frame_present}};
      end
    endcase
  end

  // Counters
  // Clear drops are registered once before they are counted, to keep the
  // frame select and the popcount apart.
  logic [SPOTS-1:0] clear_drops_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      clear_drops_q <= '0;
    end else begin
      clear_drops_q <= frame_valid[SPOTS-1:0] & {SPOTS{clearing & present_q[0]}};
    end
  end

  event_counter #(.INPUTS(1)) u_frames_counter (
    .clock (clock),
    .rst_n (rst_n),
    .events(present_q[0]),
    .count (frames_count)
  );

  event_counter #(.INPUTS(2)) u_frame_errors_counter (
    .clock (clock),
    .rst_n (rst_n),
    .events({overtaken, beat_unexpected | beat_abort}),
    .count (frame_errors_count)
  );

  event_counter #(.INPUTS(SPOTS)) u_clear_drops_counter (
    .clock (clock),
    .rst_n (rst_n),
    .events(clear_drops_q),
    .count (clear_drops_count)
  );

  // Invariants
  property frame_on_quarter_edge;
    @(posedge clock) disable iff (!rst_n)
      present_q[0] |-> quarter_end;
  endproperty

  assert property (frame_on_quarter_edge);

  for (genvar k = 0; k < 4; k++) begin : g_check
    property no_read_of_written_word;
      @(posedge clock) disable iff (!rst_n)
        ram_write_enable[k] & ram_read_enable[k] |-> ram_write_address[9*k +: 9] != ram_read_address[9*k +: 9];
    endproperty

    assert property (no_read_of_written_word);
  end

endmodule
