// AXI4-Lite register file
//
// The slave takes one write and one read at a time. A write takes effect at
// the half edge that accepts the later of its address and data, straight from
// the port where that channel is accepted at this edge, and a read returns
// the register values from before its accepting edge. Spot registers at or
// above SPOTS read 0 and ignore writes.
module axi_regs #(
  parameter int SPOTS = 16
) (
  input  logic                clock,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [11:0]         axi_awaddr,
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  output logic [1:0]          axi_bresp,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  input  logic [11:0]         axi_araddr,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,
  output logic                axi_rvalid,
  input  logic                axi_rready,

  output logic [3:0]          baseline_shift,
  output logic                close_toggle,
  output logic [15:0]         next_origin_x,
  output logic [15:0]         next_origin_y,
  output logic [SPOTS*8-1:0]  spot_delay,
  output logic [SPOTS*16-1:0] spot_dark,
  output logic [SPOTS*16-1:0] spot_gain,
  output logic [SPOTS*16-1:0] spot_offset_u,
  output logic [SPOTS*16-1:0] spot_offset_v,
  output logic [SPOTS-1:0]    offset_u_written,
  output logic [SPOTS-1:0]    offset_v_written,

  input  logic [4:0]          status,
  input  logic [31:0]         queue_drops,
  input  logic [31:0]         clear_drops,
  input  logic [31:0]         outside_samples,
  input  logic [31:0]         closes_held,
  input  logic [31:0]         windows_done,
  input  logic [31:0]         frames,
  input  logic [31:0]         frame_errors
);

  localparam logic [31:0] BLOCK_ID = 32'h4E5A_4431;

  // Release 3.3, metal revision 0
  localparam logic [15:0] REVISION_BASE = 16'h0303;
  localparam logic [7:0]  REVISION_METAL = 8'h00;

  // Metal field
  logic [7:0] revision_metal;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_metal
    revision_tie #(.VALUE(REVISION_METAL[bit_index])) u_tie (.value(revision_metal[bit_index]));
  end

  // Write channel
  logic        aw_accept;
  logic        w_accept;
  logic        b_accept;
  logic        aw_held_q;
  logic        w_held_q;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [11:0] write_address_q;
  logic [15:0] write_data_q;
  logic [1:0]  write_strobe_q;
  logic        write_fire;
  logic [11:0] write_address;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;

  assign aw_accept = axi_awvalid & awready_q;
  assign w_accept = axi_wvalid & wready_q;
  assign b_accept = bvalid_q & axi_bready;

  // The write fires when the second of its two channels is accepted
  assign write_fire = (aw_accept | aw_held_q) & (w_accept | w_held_q) & (aw_accept | w_accept);
  assign write_address = aw_accept ? axi_awaddr : write_address_q;
  assign write_data = w_accept ? axi_wdata[15:0] : write_data_q;
  assign write_strobe = w_accept ? axi_wstrb[1:0] : write_strobe_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      aw_held_q <= (aw_held_q | aw_accept) & ~b_accept;
      w_held_q <= (w_held_q | w_accept) & ~b_accept;
      awready_q <= ~((aw_held_q | aw_accept) & ~b_accept);
      wready_q <= ~((w_held_q | w_accept) & ~b_accept);
      bvalid_q <= write_fire | (bvalid_q & ~axi_bready);
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
    end else if (aw_accept) begin
      write_address_q <= axi_awaddr;
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
      write_strobe_q <= '0;
    end else if (w_accept) begin
      write_data_q <= axi_wdata[15:0];
      write_strobe_q <= axi_wstrb[1:0];
    end
  end

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_bresp = 2'b00;

  // Write decode
  logic        spot_window;
  logic [3:0]  write_spot;
  logic [2:0]  write_field;
  logic        write_config;
  logic        write_command;
  logic        write_origin_x;
  logic        write_origin_y;

  assign spot_window = write_address[11:10] == 2'b00 && (write_address[9:8] == 2'b01 || write_address[9:8] == 2'b10);
  assign write_spot = {write_address[9], write_address[7:5]};
  assign write_field = write_address[4:2];
  assign write_config = write_fire && write_address[11:2] == 10'h001;
  assign write_command = write_fire && write_address[11:2] == 10'h003;
  assign write_origin_x = write_fire && write_address[11:2] == 10'h004;
  assign write_origin_y = write_fire && write_address[11:2] == 10'h005;

  // Global registers
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      baseline_shift <= 4'd4;
    end else if (write_config && write_strobe[0]) begin
      baseline_shift <= write_data[3:0];
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      close_toggle <= 1'b0;
    end else if (write_command && write_strobe[0] && write_data[0]) begin
      close_toggle <= ~close_toggle;
    end
  end

  // Window origin
  logic origin_x_enable;
  logic origin_y_enable;
  logic origin_x_clock;
  logic origin_y_clock;

  assign origin_x_enable = write_origin_x & (write_strobe[0] | write_strobe[1]);
  assign origin_y_enable = write_origin_y & (write_strobe[0] | write_strobe[1]);

  clock_gate u_origin_x_gate (
    .clock      (clock),
    .enable     (origin_x_enable),
    .scan_en    (scan_en),
    .gated_clock(origin_x_clock)
  );

  clock_gate u_origin_y_gate (
    .clock      (clock),
    .enable     (origin_y_enable),
    .scan_en    (scan_en),
    .gated_clock(origin_y_clock)
  );

  always_ff @(posedge origin_x_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_origin_x <= '0;
    end else begin
      next_origin_x <= merge_halfword(next_origin_x, write_data[15:0], write_strobe[1:0]);
    end
  end

  always_ff @(posedge origin_y_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_origin_y <= '0;
    end else begin
      next_origin_y <= merge_halfword(next_origin_y, write_data[15:0], write_strobe[1:0]);
    end
  end

  // Spot registers
  logic [15:0] spot_select;

  always_comb begin
    spot_select = '0;
    spot_select[write_spot] = write_fire & spot_window;
  end

  for (genvar s = 0; s < SPOTS; s++) begin : g_spot
    logic        delay_enable;
    logic        dark_enable;
    logic        gain_enable;
    logic        offset_u_enable;
    logic        offset_v_enable;
    logic        delay_clock;
    logic        dark_clock;
    logic        gain_clock;
    logic        offset_u_clock;
    logic        offset_v_clock;
    logic        halfword_strobe;
    logic [7:0]  delay_q;
    logic [15:0] dark_q;
    logic [15:0] gain_q;
    logic [15:0] offset_u_q;
    logic [15:0] offset_v_q;

    assign halfword_strobe = write_strobe[0] | write_strobe[1];
    assign delay_enable = spot_select[s] & write_field == 3'd0 & write_strobe[0];
    assign dark_enable = spot_select[s] & write_field == 3'd1 & halfword_strobe;
    assign gain_enable = spot_select[s] & write_field == 3'd2 & halfword_strobe;
    assign offset_u_enable = spot_select[s] & write_field == 3'd3 & halfword_strobe;
    assign offset_v_enable = spot_select[s] & write_field == 3'd4 & halfword_strobe;

    clock_gate u_delay_gate (
      .clock      (clock),
      .enable     (delay_enable),
      .scan_en    (scan_en),
      .gated_clock(delay_clock)
    );

    clock_gate u_dark_gate (
      .clock      (clock),
      .enable     (dark_enable),
      .scan_en    (scan_en),
      .gated_clock(dark_clock)
    );

    clock_gate u_gain_gate (
      .clock      (clock),
      .enable     (gain_enable),
      .scan_en    (scan_en),
      .gated_clock(gain_clock)
    );

    clock_gate u_offset_u_gate (
      .clock      (clock),
      .enable     (offset_u_enable),
      .scan_en    (scan_en),
      .gated_clock(offset_u_clock)
    );

    clock_gate u_offset_v_gate (
      .clock      (clock),
      .enable     (offset_v_enable),
      .scan_en    (scan_en),
      .gated_clock(offset_v_clock)
    );

    always_ff @(posedge delay_clock or negedge rst_n) begin
      if (!rst_n) begin
        delay_q <= '0;
      end else begin
        delay_q <= write_data[7:0];
      end
    end

    always_ff @(posedge dark_clock or negedge rst_n) begin
      if (!rst_n) begin
        dark_q <= '0;
      end else begin
        dark_q <= merge_halfword(dark_q, write_data[15:0], write_strobe[1:0]);
      end
    end

    always_ff @(posedge gain_clock or negedge rst_n) begin
      if (!rst_n) begin
        gain_q <= 16'h1000;
      end else begin
        gain_q <= merge_halfword(gain_q, write_data[15:0], write_strobe[1:0]);
      end
    end

    always_ff @(posedge offset_u_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset_u_q <= '0;
      end else begin
        offset_u_q <= merge_halfword(offset_u_q, write_data[15:0], write_strobe[1:0]);
      end
    end

    always_ff @(posedge offset_v_clock or negedge rst_n) begin
      if (!rst_n) begin
        offset_v_q <= '0;
      end else begin
        offset_v_q <= merge_halfword(offset_v_q, write_data[15:0], write_strobe[1:0]);
      end
    end

    assign spot_delay[8*s +: 8] = delay_q;
    assign spot_dark[16*s +: 16] = dark_q;
    assign spot_gain[16*s +: 16] = gain_q;
    assign spot_offset_u[16*s +: 16] = offset_u_q;
    assign spot_offset_v[16*s +: 16] = offset_v_q;

    // Offset writes of the half edge that began this half cycle, for the
    // lanes' rotation fix-up
    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        offset_u_written[s] <= 1'b0;
        offset_v_written[s] <= 1'b0;
      end else begin
        offset_u_written[s] <= offset_u_enable;
        offset_v_written[s] <= offset_v_enable;
      end
    end
  end

  // Read channel
  logic        ar_accept;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;

  assign ar_accept = axi_arvalid & arready_q;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~(ar_accept | (rvalid_q & ~axi_rready));
      rvalid_q <= ar_accept | (rvalid_q & ~axi_rready);
    end
  end

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (ar_accept) begin
      rdata_q <= read_value;
    end
  end

  assign axi_arready = arready_q;
  assign axi_rvalid = rvalid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = 2'b00;

  // Read decode
  // Spot tables padded to sixteen spots, so that absent spots read 0
  logic [15:0][7:0]  delay_table;
  logic [15:0][15:0] dark_table;
  logic [15:0][15:0] gain_table;
  logic [15:0][15:0] offset_u_table;
  logic [15:0][15:0] offset_v_table;
  logic              read_spot_window;
  logic [3:0]        read_spot;
  logic [31:0]       spot_value;

  always_comb begin
    delay_table = '0;
    dark_table = '0;
    gain_table = '0;
    offset_u_table = '0;
    offset_v_table = '0;
    delay_table[SPOTS-1:0] = spot_delay;
    dark_table[SPOTS-1:0] = spot_dark;
    gain_table[SPOTS-1:0] = spot_gain;
    offset_u_table[SPOTS-1:0] = spot_offset_u;
    offset_v_table[SPOTS-1:0] = spot_offset_v;
  end

  assign read_spot_window = axi_araddr[11:10] == 2'b00 && (axi_araddr[9:8] == 2'b01 || axi_araddr[9:8] == 2'b10);
  assign read_spot = {axi_araddr[9], axi_araddr[7:5]};

  always_comb begin
    spot_value = '0;
    case (axi_araddr[4:2])
      3'd0: spot_value[7:0] = delay_table[read_spot];
      3'd1: spot_value[15:0] = dark_table[read_spot];
      3'd2: spot_value[15:0] = gain_table[read_spot];
      3'd3: spot_value[15:0] = offset_u_table[read_spot];
      3'd4: spot_value[15:0] = offset_v_table[read_spot];
      default: spot_value = '0;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (read_spot_window) begin
      read_value = spot_value;
    end else if (axi_araddr[11:6] == 6'd0) begin
      case (axi_araddr[5:2])
        4'h0: read_value = BLOCK_ID;
        4'h1: read_value[3:0] = baseline_shift;
        4'h2: read_value[4:0] = status;
        4'h4: read_value[15:0] = next_origin_x;
        4'h5: read_value[15:0] = next_origin_y;
        4'h8: read_value = queue_drops;
        4'h9: read_value = clear_drops;
        4'hA: read_value = outside_samples;
        4'hB: read_value = closes_held;
        4'hC: read_value = windows_done;
        4'hD: read_value = frames;
        4'hE: read_value = frame_errors;
        4'hF: read_value = {REVISION_BASE, 8'h00, revision_metal};
        default: read_value = '0;
      endcase
    end
  end

  function automatic logic [15:0] merge_halfword(input logic [15:0] old_value, input logic [15:0] new_value, input logic [1:0] strobe);
    return {strobe[1] ? new_value[15:8] : old_value[15:8], strobe[0] ? new_value[7:0] : old_value[7:0]};
  endfunction

endmodule
