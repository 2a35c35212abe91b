// Read-modify-write of one swath bank, one operation per core cycle.
// An operation passes Issue, Read, Merge and Write, and the Merge stage takes its
// operand from the newest of the three results that the SRAM does not yet show,
// else from the read data. Readout operations enter when the queue has no head,
// return the cell and write zero. After reset the engine first writes zero to all
// 512 words and discards whatever the queue offers meanwhile.
module merge_engine
  import nzara_pkg::*;
(
  input  logic        clock,
  input  logic        rst_n,

  input  merge_op_t   head_operation,
  input  logic        head_valid,
  output logic        head_pop,

  input  logic        readout_valid,
  input  logic [8:0]  readout_address,
  output logic        readout_accept,
  output logic        readout_data_valid,
  output cell_word_t  readout_data,

  output logic [1:0]  tag_busy,
  output logic        clearing,

  output logic        ram_read_enable,
  output logic [8:0]  ram_read_address,
  input  logic [31:0] ram_read_data,
  output logic        ram_write_enable,
  output logic [8:0]  ram_write_address,
  output logic [31:0] ram_write_data
);

  localparam logic [23:0] SUM_LIMIT = 24'hFFFFFF;

  // Issue
  logic       issue_sample;
  logic       issue_valid;
  logic [8:0] issue_address;

  // Read stage
  logic        read_valid;
  logic        read_readout;
  logic [8:0]  read_address;
  logic [7:0]  read_peak;
  logic [23:0] read_sum;
  logic        read_match_write;
  logic        read_match_recent;
  logic        read_match_older;

  // Merge stage
  logic        merge_valid;
  logic        merge_readout;
  logic [8:0]  merge_address;
  logic [7:0]  merge_peak;
  logic [23:0] merge_sum;
  cell_word_t  merge_ram_data;
  logic        forward_write;
  logic        forward_recent;
  logic        forward_older;
  cell_word_t  operand;
  logic [24:0] sum_total;
  cell_word_t  result;

  // Write stage and the two results written before it
  logic        write_valid;
  logic        write_sample;
  logic [8:0]  write_address;
  cell_word_t  write_data;
  logic        recent_valid;
  logic [8:0]  recent_address;
  cell_word_t  recent_data;
  cell_word_t  older_data;

  logic [8:0]  clear_address;

  // Issue stage
  assign head_pop = head_valid;
  assign issue_sample = head_valid & ~clearing;
  assign readout_accept = readout_valid & ~head_valid & ~clearing;
  assign issue_valid = issue_sample | readout_accept;
  assign issue_address = head_valid ? word_of(head_operation.tag, head_operation.cell_x, head_operation.cell_y) : readout_address;

  // The macro has no protection for a read and a write of one word at one edge, so
  // we skip that read. The Merge stage forwards the written result instead.
  assign ram_read_address = issue_address;
  assign ram_read_enable = issue_valid & ~(write_valid & (write_address == issue_address));

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_readout <= 1'b0;
      read_address <= '0;
      read_peak <= '0;
      read_sum <= '0;
    end else begin
      read_valid <= issue_valid;
      read_readout <= readout_accept;
      read_address <= issue_address;
      read_peak <= head_operation.peak;
      read_sum <= head_operation.sum;
    end
  end

  // Address compares for the Merge stage
  assign read_match_write = merge_valid & (merge_address == read_address);
  assign read_match_recent = write_valid & (write_address == read_address);
  assign read_match_older = recent_valid & (recent_address == read_address);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_readout <= 1'b0;
      merge_address <= '0;
      merge_peak <= '0;
      merge_sum <= '0;
      merge_ram_data <= '0;
      forward_write <= 1'b0;
      forward_recent <= 1'b0;
      forward_older <= 1'b0;
    end else begin
      merge_valid <= read_valid;
      merge_readout <= read_readout;
      merge_address <= read_address;
      merge_peak <= read_peak;
      merge_sum <= read_sum;
      merge_ram_data <= ram_read_data;
      forward_write <= read_valid & read_match_write;
      forward_recent <= read_valid & read_match_recent;
      forward_older <= read_valid & read_match_older;
    end
  end

  // Merge stage
  always_comb begin
    if (forward_write) begin
      operand = write_data;
    end else if (forward_recent) begin
      operand = recent_data;
    end else if (forward_older) begin
      operand = older_data;
    end else begin
      operand = merge_ram_data;
    end
  end

  assign sum_total = {1'b0, operand.sum} + {1'b0, merge_sum};

  always_comb begin
    result.peak = (merge_peak > operand.peak) ? merge_peak : operand.peak;
    result.sum = sum_total[24] ? SUM_LIMIT : sum_total[23:0];
    if (merge_readout) begin
      result = '0;
    end
  end

  // Write stage, which also carries the clear after reset
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      write_valid <= 1'b0;
      write_sample <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else if (clearing) begin
      clearing <= (clear_address != 9'd511);
      clear_address <= clear_address + 9'd1;
      write_valid <= 1'b1;
      write_sample <= 1'b0;
      write_address <= clear_address;
      write_data <= '0;
    end else begin
      write_valid <= merge_valid;
      write_sample <= merge_valid & ~merge_readout;
      write_address <= merge_address;
      write_data <= result;
    end
  end

  assign ram_write_enable = write_valid;
  assign ram_write_address = write_address;
  assign ram_write_data = write_data;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 1'b0;
      recent_address <= '0;
      recent_data <= '0;
      older_data <= '0;
    end else begin
      recent_valid <= write_valid;
      recent_address <= write_address;
      recent_data <= write_data;
      older_data <= recent_data;
    end
  end

  // Readout return
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      readout_data_valid <= 1'b0;
      readout_data <= '0;
    end else begin
      readout_data_valid <= merge_valid & merge_readout;
      readout_data <= operand;
    end
  end

  // Sample operations still to be written
  always_comb begin
    tag_busy = '0;
    if (read_valid & ~read_readout) begin
      tag_busy[read_address[8]] = 1'b1;
    end
    if (merge_valid & ~merge_readout) begin
      tag_busy[merge_address[8]] = 1'b1;
    end
    if (write_sample) begin
      tag_busy[write_address[8]] = 1'b1;
    end
  end

endmodule
