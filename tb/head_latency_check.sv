// Queue head to bank write, bound into every merge engine
module head_latency_check
  import nzara_tb_pkg::*;
(
  input logic clock,
  input logic rst_n,
  input logic head_valid,
  input logic head_pop,
  input logic clearing,
  input logic readout_accept,
  input logic ram_write_enable
);

  // The first 512 writes after a reset are the clear. Every later write
  // belongs to the oldest operation that entered the engine, since the
  // stages keep their order.
  localparam int CLEAR_WRITES = 512;

  bit armed = 0;
  longint cycle = 0;
  int clear_writes = 0;
  bit head_seen = 0;
  longint entry_cycle [$];
  bit entry_timed [$];

  int latency;

  always @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      armed = 1;
      clear_writes = 0;
      head_seen = 0;
      entry_cycle.delete();
      entry_timed.delete();
    end else if (armed) begin
      cycle++;

      // Bank write
      if (ram_write_enable === 1'b1) begin
        if (clear_writes < CLEAR_WRITES) begin
          clear_writes++;
        end else if (entry_cycle.size() == 0) begin
          head_latency_report($sformatf("%m: a bank write with no operation in the engine"));
        end else begin
          latency = int'(cycle - entry_cycle.pop_front()) + 1;
          if (entry_timed.pop_front()) begin
            head_latency_ops++;
            if (latency > head_latency_longest)
              head_latency_longest = latency;
            if (latency > HEAD_LATENCY_BUDGET)
              head_latency_report($sformatf("%m: queue head to bank write %0d core cycles, over the budget of %0d",
                                            latency, HEAD_LATENCY_BUDGET));
          end
        end
      end

      // Operations entering the engine. One that reaches the head of an
      // empty queue met no contention and is timed.
      if (head_valid === 1'b1 && head_pop === 1'b1 && clearing === 1'b0) begin
        entry_cycle.push_back(cycle);
        entry_timed.push_back(!head_seen);
      end
      if (readout_accept === 1'b1) begin
        entry_cycle.push_back(cycle);
        entry_timed.push_back(1'b0);
      end
      head_seen = head_valid === 1'b1;
    end
  end

  initial
    head_latency_checkers++;

endmodule

bind merge_engine head_latency_check u_head_latency_check (
  .clock           (clock),
  .rst_n           (rst_n),
  .head_valid      (head_valid),
  .head_pop        (head_pop),
  .clearing        (clearing),
  .readout_accept  (readout_accept),
  .ram_write_enable(ram_write_enable)
);
