// Sends the sixteen lane operations of a quarter cycle as four streams over the
// next four core cycles. Lanes 0 to 11 are read straight from the held lane
// outputs, and lanes 12 to 15 from a copy taken one core edge earlier.
module lane_serializer
  import nzara_pkg::*;
(
  input  logic                      clock,
  input  logic                      rst_n,

  input  merge_op_t [MAX_SPOTS-1:0] lane_operation,
  input  logic      [MAX_SPOTS-1:0] lane_operation_valid,
  input  logic                      quarter_end,
  input  logic                      clearing,

  output merge_op_t [STREAMS-1:0]   stream_operation,
  output logic      [STREAMS-1:0]   stream_valid
);

  localparam int GROUPS = MAX_SPOTS / STREAMS;
  localparam int LAST = GROUPS - 1;

  logic [1:0]               group;
  logic                     running;
  merge_op_t [STREAMS-1:0]  last_operation;
  logic      [STREAMS-1:0]  last_valid;

  // Group counter, aligned to each quarter edge
  // We keep the streams off until the clear after a core reset ends, because
  // the lanes still hold frames handed over before the reset. Their slots
  // carry the clear flag low, so their operations would fill the queues that
  // the merge engines empty meanwhile and count as drops.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      running <= 1'b0;
    end else begin
      group <= quarter_end ? 2'd0 : group + 2'd1;
      running <= (running | quarter_end) & ~clearing;
    end
  end

  // The lanes change at the quarter edge that sends the last group, so we
  // copy that group at every core edge and send the copy made just before.
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      last_operation <= '0;
      last_valid <= '0;
    end else begin
      last_operation <= lane_operation[LAST * STREAMS +: STREAMS];
      last_valid <= lane_operation_valid[LAST * STREAMS +: STREAMS];
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      stream_operation <= '0;
      stream_valid <= '0;
    end else if (group == 2'(LAST)) begin
      stream_operation <= last_operation;
      stream_valid <= last_valid & {STREAMS{running}};
    end else begin
      stream_operation <= lane_operation[group * STREAMS +: STREAMS];
      stream_valid <= lane_operation_valid[group * STREAMS +: STREAMS] & {STREAMS{running}};
    end
  end

endmodule
