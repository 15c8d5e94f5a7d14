// Input stream control. Each snapshot is framed into 16 beats, checked for
// TLAST and either discarded or handed to the row engine one row pair at a
// time. Beats of processed snapshots are paced by two slots, each free again
// 8*STEP cycles after use, so no 8*STEP cycles take more than two. The
// integration state lives here, and every close goes to the readout with the
// integration's set and channel enables.
module xeng_ingress #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic [2:0]  s_axis_tuser,

  input  logic        init_done,
  input  logic        enable,
  input  logic        enable_next,
  input  logic [15:0] int_len,
  input  logic [3:0]  ch_en,
  input  logic [1:0]  set_busy,

  output logic        row_valid,
  output logic [2:0]  row_index,
  output logic [63:0] row_x,
  output logic [63:0] row_y,
  output logic [3:0]  row_tag,

  output logic        close_valid,
  output logic        close_set,
  output logic [3:0]  close_ch_en,
  output logic        early_mark,
  output logic        frame_error,
  output logic        open
);

  localparam int STEP = 4 / LANES;
  localparam int SLOT = 8 * STEP;
  localparam int SLOT_BITS = $clog2(SLOT);
  localparam logic [SLOT_BITS-1:0] SLOT_LAST = SLOT_BITS'(SLOT - 1);

  // Snapshot in progress
  logic [3:0] beat;
  logic       dropping;
  logic       padding;
  logic       processed;
  logic       snap_error;
  logic       snap_set;
  logic [1:0] snap_channel;
  logic       snap_write;

  // Integration
  logic        chain;
  logic        stop_pending;
  logic        last_snapshot;
  logic [15:0] remaining;
  logic        open_set;
  logic [3:0]  open_ch_en;

  // Pacing slots
  logic [SLOT_BITS-1:0] slot_a;
  logic [SLOT_BITS-1:0] slot_b;

  // Beat decode and next state
  // Everything the decision reads is passed in, so that a simulator updates
  // the decision whenever any of it changes.
  typedef struct packed {
    logic [3:0]           beat;
    logic                 dropping;
    logic                 padding;
    logic                 processed;
    logic                 snap_set;
    logic                 open;
    logic                 open_set;
    logic                 chain;
    logic [SLOT_BITS-1:0] slot_a;
    logic [SLOT_BITS-1:0] slot_b;
    logic                 enable;
    logic                 enable_next;
    logic                 init_done;
    logic [1:0]           set_busy;
    logic                 last_snapshot;
    logic                 stop_pending;
  } present_t;

  typedef struct packed {
    logic [3:0]           beat;
    logic                 dropping;
    logic                 padding;
    logic                 processed;
    logic                 snap_set;
    logic                 open;
    logic                 open_set;
    logic                 chain;
    logic [SLOT_BITS-1:0] slot_a;
    logic [SLOT_BITS-1:0] slot_b;
    logic                 ready;
    logic                 opening;
    logic                 start;
    logic                 early;
    logic                 extend;
    logic                 close;
    logic                 step;
    logic                 beat_error;
    logic                 marker_gate;
  } decision_t;

  function automatic decision_t decide(input present_t now, input logic accept, input logic marker,
                                       input logic tlast);
    decision_t next;
    logic      first;
    logic      slot_free;
    logic      discard;
    logic      processed_now;
    logic      pad;
    logic      snap_end;
    logic      close_end;
    logic      slot_free_next;
    logic      first_next;
    logic      new_set_busy;
    logic      snap_set_busy;

    first         = (now.beat == 4'd0) & ~now.dropping & ~now.padding;
    slot_free     = (now.slot_a == '0) | (now.slot_b == '0);
    discard       = ~now.enable | (~now.open & ~now.chain & ~marker);
    processed_now = first ? ~discard : now.processed;
    pad           = now.padding & slot_free & ~(now.snap_set ? now.set_busy[1] : now.set_busy[0]);

    next.opening    = accept & first;
    next.start      = accept & first & ~discard & (~now.open | marker);
    next.early      = accept & first & ~discard & now.open & marker;
    next.extend     = accept & first & ~discard & now.open & ~marker;
    next.step       = (accept & processed_now & ~now.dropping) | pad;
    next.beat_error = accept & ~now.dropping & (tlast ^ (now.beat == 4'd15));

    // Closing rules
    snap_end   = (accept & tlast & (now.dropping | (now.beat == 4'd15) | ~processed_now)) |
                 (pad & (now.beat == 4'd15));
    close_end  = snap_end & processed_now & (now.last_snapshot | now.stop_pending | ~now.enable);
    next.close = (now.open & ~now.enable & first) | next.early | close_end;

    // Framing
    next.beat     = now.beat;
    next.dropping = now.dropping;
    next.padding  = now.padding;
    if (now.dropping) begin
      if (accept & tlast) begin
        next.dropping = 1'b0;
      end
    end else if (accept | pad) begin
      next.beat = now.beat + 4'd1;
      if (accept & tlast & (now.beat != 4'd15)) begin
        if (processed_now) begin
          next.padding = 1'b1;
        end else begin
          next.beat = 4'd0;
        end
      end else if (accept & ~tlast & (now.beat == 4'd15)) begin
        next.dropping = 1'b1;
      end else if (pad & (now.beat == 4'd15)) begin
        next.padding = 1'b0;
      end
    end

    // Integration
    next.processed = (accept & first) ? ~discard : now.processed;
    next.snap_set  = (accept & first) ? (now.open_set ^ next.start) : now.snap_set;
    next.open      = next.start | (now.open & ~next.close);
    next.open_set  = now.open_set ^ next.start;
    next.chain     = now.enable & ~next.start &
                     (now.chain | (close_end & now.last_snapshot & ~now.stop_pending));

    // A slot is used by every beat of a processed snapshot, dropped or padded
    // ones too, and by nothing else.
    next.slot_a = (now.slot_a == '0) ? '0 : now.slot_a - 1'b1;
    next.slot_b = (now.slot_b == '0) ? '0 : now.slot_b - 1'b1;
    if ((accept & processed_now) | pad) begin
      if (now.slot_a == '0) begin
        next.slot_a = SLOT_LAST;
      end else begin
        next.slot_b = SLOT_LAST;
      end
    end

    // Ready for the next cycle
    // Beat 0 waits for a slot unless ENABLE will be low. When it is certain to
    // start an integration (the last closed by count) it also waits for its
    // set. When only its own marker decides and that set is busy, ready stays
    // low for one cycle so that the offered marker can be looked at first.
    slot_free_next = (next.slot_a == '0) | (next.slot_b == '0);
    first_next     = (next.beat == 4'd0) & ~next.dropping & ~next.padding;
    new_set_busy   = next.open_set ? now.set_busy[0] : now.set_busy[1];
    snap_set_busy  = next.snap_set ? now.set_busy[1] : now.set_busy[0];
    next.marker_gate = first_next & now.enable_next & ~next.chain & new_set_busy;
    if (!now.init_done) begin
      next.ready = 1'b0;
    end else if (first_next) begin
      next.ready = ~now.enable_next | (slot_free_next & ~(next.chain & new_set_busy));
    end else if (next.padding) begin
      next.ready = 1'b0;
    end else if (next.processed) begin
      next.ready = slot_free_next & ~snap_set_busy;
    end else begin
      next.ready = 1'b1;
    end

    return next;
  endfunction

  // The decision is worked out for each value of the marker and TLAST, and
  // the port signals only pick one. This keeps the input ports a few gates
  // from every register, since they arrive late in the cycle.
  present_t  present;
  logic      accept;
  decision_t idle;
  decision_t taken [2][2];
  decision_t next;

  assign present = {beat, dropping, padding, processed, snap_set, open, open_set, chain, slot_a, slot_b,
                    enable, enable_next, init_done, set_busy, last_snapshot, stop_pending};
  assign accept  = s_axis_tvalid & s_axis_tready;
  assign idle    = decide(present, 1'b0, 1'b0, 1'b0);

  for (genvar m = 0; m < 2; m++) begin : g_marker
    for (genvar t = 0; t < 2; t++) begin : g_tlast
      assign taken[m][t] = decide(present, 1'b1, 1'(m), 1'(t));
    end
  end

  assign next = accept ? taken[s_axis_tuser[2]][s_axis_tlast] : idle;

  // Beat 0 offered and held, its marker stable by the stream's rules
  logic held_first;
  logic ready_next;

  assign held_first = s_axis_tvalid & ~s_axis_tready & (beat == 4'd0) & ~dropping & ~padding;
  assign ready_next = next.ready & (~next.marker_gate | (held_first & ~s_axis_tuser[2]));

  // State registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      beat          <= '0;
      dropping      <= 1'b0;
      padding       <= 1'b0;
      processed     <= 1'b0;
      snap_set      <= 1'b0;
      slot_a        <= '0;
      slot_b        <= '0;
      open          <= 1'b0;
      open_set      <= 1'b1;
      chain         <= 1'b0;
      stop_pending  <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
      beat          <= next.beat;
      dropping      <= next.dropping;
      padding       <= next.padding;
      processed     <= next.processed;
      snap_set      <= next.snap_set;
      slot_a        <= next.slot_a;
      slot_b        <= next.slot_b;
      open          <= next.open;
      open_set      <= next.open_set;
      chain         <= next.chain;
      stop_pending  <= ~next.close & (stop_pending | (open & ~enable));
    end
  end

  // Snapshot tag fields
  logic [1:0] channel;

  assign channel = s_axis_tuser[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_channel <= '0;
      snap_write   <= 1'b0;
      snap_error   <= 1'b0;
    end else if (next.opening) begin
      snap_channel <= channel;
      snap_write   <= next.start ? ch_en[channel] : open_ch_en[channel];
      snap_error   <= next.beat_error;
    end else if (next.beat_error) begin
      snap_error <= 1'b1;
    end
  end

  // Integration count and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= '0;
      last_snapshot <= 1'b0;
      open_ch_en    <= '0;
    end else if (next.start) begin
      remaining     <= int_len - 16'd1;
      last_snapshot <= (int_len == 16'd1);
      open_ch_en    <= ch_en;
    end else if (next.extend) begin
      remaining     <= remaining - 16'd1;
      last_snapshot <= (remaining == 16'd1);
    end
  end

  // Row pairs to the row engine
  // The port register takes the data bus in every cycle, so the late TVALID
  // drives no enables here. It is the Y beat in the cycle of row_valid, and
  // the X beat is copied from it one cycle after its acceptance.
  logic [63:0] beat_data;
  logic        x_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      x_pending <= 1'b0;
    end else begin
      beat_data <= padding ? 64'd0 : s_axis_tdata;
      x_pending <= next.step & ~beat[0];
    end
  end

  assign row_y = beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_x <= '0;
    end else if (x_pending) begin
      row_x <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= '0;
      row_tag   <= '0;
    end else if (next.step & beat[0]) begin
      row_index <= beat[3:1];
      row_tag   <= {snap_set, snap_channel, snap_write & ~snap_error & ~next.beat_error};
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      close_valid <= 1'b0;
      close_set   <= 1'b0;
      close_ch_en <= '0;
      early_mark  <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      row_valid   <= next.step & beat[0];
      close_valid <= next.close;
      close_set   <= open_set;
      close_ch_en <= open_ch_en;
      early_mark  <= next.early;
      frame_error <= next.beat_error;
    end
  end

endmodule
