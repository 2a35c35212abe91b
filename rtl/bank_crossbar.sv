// Routes each stream's operation to the queue of its bank and counts refused ones
module bank_crossbar
  import nzara_pkg::*;
(
  input  logic                    clock,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  merge_op_t [STREAMS-1:0] stream_operation,
  input  logic      [STREAMS-1:0] stream_valid,

  output merge_op_t [BANKS-1:0]   head_operation,
  output logic      [BANKS-1:0]   head_valid,
  input  logic      [BANKS-1:0]   head_pop,

  output logic      [1:0]         tag_busy,
  output logic      [31:0]        queue_drops_count
);

  logic [2:0]         stream_bank [STREAMS];
  logic [STREAMS-1:0] bank_request [BANKS];
  logic [STREAMS-1:0] bank_accept [BANKS];
  logic [1:0]         bank_tag_busy [BANKS];
  logic [STREAMS-1:0] accepted;
  logic [STREAMS-1:0] dropped;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_bank[stream] = bank_of(stream_operation[stream].cell_x, stream_operation[stream].cell_y);
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int stream = 0; stream < STREAMS; stream++) begin
        bank_request[bank][stream] = stream_valid[stream] & (stream_bank[stream] == 3'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    bank_queue u_queue (
      .clock          (clock),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .push_operation (stream_operation),
      .push_request   (bank_request[bank]),
      .push_accept    (bank_accept[bank]),
      .head_operation (head_operation[bank]),
      .head_valid     (head_valid[bank]),
      .head_pop       (head_pop[bank]),
      .tag_busy       (bank_tag_busy[bank])
    );
  end

  always_comb begin
    accepted = '0;
    tag_busy = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      accepted = accepted | bank_accept[bank];
      tag_busy = tag_busy | bank_tag_busy[bank];
    end
  end

  // Drop count
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= stream_valid & ~accepted;
    end
  end

  event_counter #(
    .INPUTS (STREAMS)
  ) u_drop_counter (
    .clock  (clock),
    .rst_n  (rst_n),
    .events (dropped),
    .count  (queue_drops_count)
  );

endmodule
