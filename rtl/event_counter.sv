// Counts the set bits of events each cycle, saturating at all ones
module event_counter #(
  parameter int INPUTS = 1
) (
  input  logic              clock,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] events,
  output logic [31:0]       count
);

  localparam int STEP_WIDTH = $clog2(INPUTS + 1);

  logic [STEP_WIDTH-1:0] step;
  logic [32:0]           total;

  always_comb begin
    step = '0;
    for (int index = 0; index < INPUTS; index++) begin
      step = step + STEP_WIDTH'(events[index]);
    end
  end

  assign total = {1'b0, count} + 33'(step);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= total[32] ? '1 : total[31:0];
    end
  end

endmodule
