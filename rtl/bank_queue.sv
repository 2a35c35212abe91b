// Operation queue of one swath bank. Up to four operations enter per cycle in
// stream order, and the merge engine takes one from the head. An operation that
// finds no room, counted from the start-of-cycle level, is refused.
module bank_queue
  import nzara_pkg::*;
(
  input  logic                      clock,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  merge_op_t [STREAMS-1:0]   push_operation,
  input  logic      [STREAMS-1:0]   push_request,
  output logic      [STREAMS-1:0]   push_accept,

  output merge_op_t                 head_operation,
  output logic                      head_valid,
  input  logic                      head_pop,

  output logic      [1:0]           tag_busy
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int RANK_WIDTH = $clog2(STREAMS);

  logic [INDEX_WIDTH:0]   count;
  logic [INDEX_WIDTH:0]   free;
  logic [INDEX_WIDTH-1:0] write_pointer;
  logic [INDEX_WIDTH-1:0] read_pointer;
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_write;
  logic [QUEUE_DEPTH-1:0] entry_tag;
  merge_op_t              entry [QUEUE_DEPTH];

  logic [RANK_WIDTH-1:0]  rank [STREAMS];
  logic [RANK_WIDTH:0]    accepted_count;
  merge_op_t              column_operation [STREAMS];
  logic                   pop;

  // Rank of each request among this cycle's requests
  always_comb begin
    rank[0] = '0;
    for (int stream = 1; stream < STREAMS; stream++) begin
      rank[stream] = rank[stream - 1] + RANK_WIDTH'(push_request[stream - 1]);
    end
  end

  assign free = (INDEX_WIDTH + 1)'(QUEUE_DEPTH) - count;

  always_comb begin
    accepted_count = '0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      push_accept[stream] = push_request[stream] & ((INDEX_WIDTH + 1)'(rank[stream]) < free);
      accepted_count = accepted_count + (RANK_WIDTH + 1)'(push_accept[stream]);
    end
  end

  // Entry e takes the operation of rank (e - write_pointer) mod STREAMS
  always_comb begin
    for (int column = 0; column < STREAMS; column++) begin
      column_operation[column] = '0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (push_request[stream] && rank[stream] == RANK_WIDTH'(column - int'(write_pointer))) begin
          column_operation[column] = column_operation[column] | push_operation[stream];
        end
      end
    end
  end

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      entry_write[index] = (INDEX_WIDTH + 1)'(INDEX_WIDTH'(index - int'(write_pointer))) < (INDEX_WIDTH + 1)'(accepted_count);
    end
  end

  // Entries
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_write[index]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= column_operation[index % STREAMS];
      end
    end

    assign entry_tag[index] = entry[index].tag;
  end

  // Pointers and occupancy
  assign pop = head_pop & head_valid;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      entry_valid <= '0;
    end else begin
      count <= count + (INDEX_WIDTH + 1)'(accepted_count) - (INDEX_WIDTH + 1)'(pop);
      write_pointer <= write_pointer + INDEX_WIDTH'(accepted_count);
      read_pointer <= read_pointer + INDEX_WIDTH'(pop);
      for (int index = 0; index < QUEUE_DEPTH; index++) begin
        if (entry_write[index]) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && read_pointer == INDEX_WIDTH'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
    end
  end

  assign head_valid = (count != '0);
  assign head_operation = entry[read_pointer];

  // Tags held, for the drain check
  assign tag_busy[0] = |(entry_valid & ~entry_tag);
  assign tag_busy[1] = |(entry_valid & entry_tag);

endmodule
