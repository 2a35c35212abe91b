# Three more register stages between the queue head and Issue in the merge
# engine, which takes queue head to bank write from four core cycles to seven
/^  assign issue_sample = /,/^      read_sum <= head_operation.sum;$/{
  s/head_valid/late_valid[2]/g
  s/head_operation/late_operation[2]/g
}
s/^  assign readout_accept = readout_valid & ~late_valid\[2\] & ~clearing;$/  assign readout_accept = readout_valid \& ~head_valid \& ~(|late_valid) \& ~clearing;/
/^  assign head_pop = head_valid;$/a\
\
  logic [2:0] late_valid;\
  merge_op_t  late_operation [3];\
\
  always_ff @(posedge clock or negedge rst_n) begin\
    if (!rst_n) begin\
      late_valid <= '0;\
    end else begin\
      late_valid <= {late_valid[1:0], head_valid & ~clearing};\
    end\
  end\
\
  always_ff @(posedge clock) begin\
    late_operation[0] <= head_operation;\
    late_operation[1] <= late_operation[0];\
    late_operation[2] <= late_operation[1];\
  end\

