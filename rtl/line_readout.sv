// Window control and readout of the closed buffer.
// A close command switches the tag and origin one core edge before a quarter edge,
// and once no operation of the old tag is left we read the old buffer, each bank
// in its own address order, into small per-bank queues. Beats go from the queue
// heads into the port registers, whose clock gate opens when the port is empty or
// the sink is ready, and the pointers step one cycle later from registered copies.
module line_readout
  import nzara_pkg::*;
(
  input  logic                   clock,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   close_toggle,
  input  logic                   half_reset_n,
  input  logic [15:0]            next_origin_x,
  input  logic [15:0]            next_origin_y,
  input  logic                   quarter_end,

  output logic                   tag,
  output logic [15:0]            origin_x,
  output logic [15:0]            origin_y,

  input  logic [BANKS-1:0]       engine_clearing,
  output logic                   clearing,
  input  logic [1:0]             queue_tag_busy,
  input  logic [BANKS*2-1:0]     engine_tag_busy,

  output logic [BANKS-1:0]       readout_valid,
  output logic [BANKS*9-1:0]     readout_address,
  input  logic [BANKS-1:0]       readout_accept,
  input  logic [BANKS-1:0]       readout_data_valid,
  input  logic [BANKS*32-1:0]    readout_data,

  output logic [127:0]           swath_data,
  output logic                   swath_valid,
  input  logic                   swath_ready,
  output logic                   swath_last,
  output logic                   swath_window_end,

  output logic [4:0]             status,
  output logic [31:0]            closes_held_count,
  output logic [31:0]            windows_done_count
);

  localparam int DRAIN_WAIT = DRAIN_CYCLES + 1;
  localparam int SLOTS = 4;
  localparam int CELLS = 4;

  typedef enum logic [1:0] {
    IDLE,
    DRAINING,
    READING
  } mode_t;

  mode_t       mode;
  logic        toggle_seen;
  logic        toggle_primed;
  logic        close_event;
  logic [2:0]  quarter_delay;
  logic        switch_wait;
  logic        pending;
  logic [31:0] capture_origin;
  logic [31:0] held_origin;
  logic [5:0]  drain_count;
  logic [1:0]  tag_busy;
  logic        held_close;
  logic        fresh_close;
  logic        switch_now;
  logic        drain_done;
  logic        readout_done;
  logic        capture_load;
  logic        held_load;
  logic        capture_clock;
  logic        held_clock;
  logic        origin_clock;

  function automatic logic [1:0] engine_tag_busy_any(input logic [BANKS*2-1:0] busy);
    logic [1:0] any;
    any = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      any = any | busy[2*bank +: 2];
    end
    return any;
  endfunction

  // Close command from the half domain
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_primed <= 1'b0;
      quarter_delay <= '0;
      clearing <= 1'b1;
      tag_busy <= '0;
    end else begin
      toggle_seen <= close_toggle;
      toggle_primed <= half_reset_n;
      quarter_delay <= {quarter_delay[1:0], quarter_end};
      // The lanes take the flag at quarter edges, so it changes only one core
      // cycle ahead of one, as the tag does. Simulation clocks the divided
      // domain a step after the core edge and would otherwise see it early.
      if (quarter_delay[2]) begin
        clearing <= |engine_clearing;
      end
      tag_busy <= queue_tag_busy | engine_tag_busy_any(engine_tag_busy);
    end
  end

  // After either reset we take the toggle as it stands, so a toggle left at
  // one by an earlier close, or cleared by a half reset, is not seen as a new
  // command. The half reset is synchronous to our clock, so the cleared toggle
  // is masked from the edge at which it changes.
  assign close_event = toggle_primed & half_reset_n & (close_toggle != toggle_seen);

  assign held_close = close_event & (switch_wait | pending | (mode != IDLE));
  assign fresh_close = close_event & ~held_close;
  assign switch_now = switch_wait & quarter_delay[2];
  assign drain_done = (mode == DRAINING) & (drain_count == 6'(DRAIN_WAIT)) & ~tag_busy[~tag] & ~clearing;

  // Window state
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      switch_wait <= 1'b0;
      pending <= 1'b0;
      drain_count <= '0;
    end else begin
      if (switch_now) begin
        drain_count <= '0;
      end else if (drain_count != 6'(DRAIN_WAIT)) begin
        drain_count <= drain_count + 6'd1;
      end

      if (switch_now) begin
        mode <= DRAINING;
        switch_wait <= 1'b0;
      end else if (drain_done) begin
        mode <= READING;
      end else if (readout_done) begin
        mode <= IDLE;
        switch_wait <= pending | close_event;
        pending <= 1'b0;
      end

      if (fresh_close) begin
        switch_wait <= 1'b1;
      end

      if (held_close && !readout_done) begin
        pending <= 1'b1;
      end
    end
  end

  // Origins
  assign capture_load = fresh_close | (readout_done & (pending | close_event));
  assign held_load = held_close;

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture_load),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      capture_origin <= '0;
    end else begin
      capture_origin <= close_event ? {next_origin_y, next_origin_x} : held_origin;
    end
  end

  clock_gate u_held_gate (
    .clock       (clock),
    .enable      (held_load),
    .scan_en     (scan_en),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock or negedge rst_n) begin
    if (!rst_n) begin
      held_origin <= '0;
    end else begin
      held_origin <= {next_origin_y, next_origin_x};
    end
  end

  clock_gate u_origin_gate (
    .clock       (clock),
    .enable      (switch_now),
    .scan_en     (scan_en),
    .gated_clock (origin_clock)
  );

  always_ff @(posedge origin_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 1'b0;
      origin_x <= '0;
      origin_y <= '0;
    end else begin
      tag <= ~tag;
      origin_x <= capture_origin[15:0];
      origin_y <= capture_origin[31:16];
    end
  end

  assign status = {mode == DRAINING, tag, pending, mode == READING, clearing};

  event_counter #(
    .INPUTS (1)
  ) u_held_counter (
    .clock  (clock),
    .rst_n  (rst_n),
    .events (held_close),
    .count  (closes_held_count)
  );

  event_counter #(
    .INPUTS (1)
  ) u_done_counter (
    .clock  (clock),
    .rst_n  (rst_n),
    .events (readout_done),
    .count  (windows_done_count)
  );

  // Readout
  logic              reading;
  logic [9:0]        beat;
  logic [9:0]        source_beat;
  logic              ready_seen;
  logic              valid_seen;
  logic              source_seen;
  logic              end_seen;
  logic              loaded;
  logic              source_valid;
  logic [127:0]      source_data;
  logic              port_clock;
  logic [BANKS-1:0]  bank_pop;
  logic [BANKS-1:0]  bank_ready;
  logic [31:0]       bank_head [BANKS];
  logic [2:0]        cell_bank [CELLS];

  assign reading = (mode == READING);

  // A transfer at the last edge, seen through registers
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      valid_seen <= 1'b0;
      source_seen <= 1'b0;
      end_seen <= 1'b0;
    end else begin
      ready_seen <= swath_ready;
      valid_seen <= swath_valid;
      source_seen <= source_valid;
      end_seen <= swath_valid & swath_window_end;
    end
  end

  assign loaded = (~valid_seen | ready_seen) & source_seen;
  assign readout_done = reading & end_seen & ready_seen;
  assign source_beat = beat + 10'(loaded);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (drain_done) begin
      beat <= '0;
    end else begin
      beat <= source_beat;
    end
  end

  // Per-bank read queues. Bank k of a buffer is read in its own address order,
  // and each queue entry is taken back once the beat that used it has loaded.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [8:0]  issue_address;
    logic [2:0]  used;
    logic [2:0]  count;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [1:0]  head_pointer;
    logic        accept;
    logic        arrive;
    logic        in_beat;
    logic        in_source;
    logic [31:0] entry [SLOTS];

    // The four cells of a beat differ only in x[1:0], so the top bit of the
    // bank map says which half of the banks a beat uses
    assign in_beat = bank_of({beat[3:0], 2'b00}, beat[8:4])[2] == bank[2];
    assign in_source = bank_of({source_beat[3:0], 2'b00}, source_beat[8:4])[2] == bank[2];
    assign bank_pop[bank] = loaded & in_beat;
    assign accept = readout_valid[bank] & readout_accept[bank];
    assign arrive = readout_data_valid[bank];

    assign readout_valid[bank] = reading & ~issue_address[8] & (used != 3'(SLOTS));
    assign readout_address[9*bank +: 9] = {~tag, issue_address[7:0]};

    always_ff @(posedge clock or negedge rst_n) begin
      if (!rst_n) begin
        issue_address <= '0;
        used <= '0;
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (drain_done) begin
          issue_address <= '0;
        end else begin
          issue_address <= issue_address + 9'(accept);
        end
        used <= used + 3'(accept) - 3'(bank_pop[bank]);
        count <= count + 3'(arrive) - 3'(bank_pop[bank]);
        write_pointer <= write_pointer + 2'(arrive);
        read_pointer <= read_pointer + 2'(bank_pop[bank]);
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic entry_clock;

      clock_gate u_gate (
        .clock       (clock),
        .enable      (arrive & (write_pointer == 2'(slot))),
        .scan_en     (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          entry[slot] <= '0;
        end else begin
          entry[slot] <= readout_data[32*bank +: 32];
        end
      end
    end

    assign head_pointer = read_pointer + 2'(bank_pop[bank]);
    assign bank_head[bank] = entry[head_pointer];
    assign bank_ready[bank] = ~in_source | ((count - 3'(bank_pop[bank])) != 3'd0);
  end

  // Next beat for the port
  always_comb begin
    for (int position = 0; position < CELLS; position++) begin
      cell_bank[position] = bank_of({source_beat[3:0], 2'(position)}, source_beat[8:4]);
      source_data[32*position +: 32] = bank_head[cell_bank[position]];
    end
  end

  assign source_valid = reading & ~source_beat[9] & (&bank_ready);

  // Port registers. The clock gate takes swath_ready, so the sink sees valid/ready
  // with every output straight from a register.
  clock_gate u_port_gate (
    .clock       (clock),
    .enable      (~swath_valid | swath_ready),
    .scan_en     (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      swath_valid <= 1'b0;
      swath_data <= '0;
      swath_last <= 1'b0;
      swath_window_end <= 1'b0;
    end else begin
      swath_valid <= source_valid;
      swath_data <= source_data;
      swath_last <= (source_beat[3:0] == 4'd15);
      swath_window_end <= (source_beat[8:0] == 9'd511);
    end
  end

endmodule
