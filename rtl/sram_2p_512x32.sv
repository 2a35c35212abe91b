// Two-port 512 x 32 SRAM, port A reads and port B writes
module sram_2p_512x32 (
  input  logic        clock,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  // Scan shift must never touch the array, so both ports are off in test mode
  logic read_select;
  logic write_select;

  assign read_select = read_enable & ~test_mode;
  assign write_select = write_enable & ~test_mode;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clock),
    .A_MEN      (read_select),
    .A_WEN      (1'b0),
    .A_REN      (1'b1),
    .A_ADDR     (read_address),
    .A_DIN      (32'd0),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       (32'd0),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clock),
    .B_MEN      (write_select),
    .B_WEN      (1'b1),
    .B_REN      (1'b0),
    .B_ADDR     (write_address),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (),
    .B_BM       (write_mask),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
