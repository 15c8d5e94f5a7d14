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
  logic                 slot_free;

  assign slot_free = (slot_a == '0) | (slot_b == '0);

  // Beat decode
  logic first;
  logic accept;
  logic marker;
  logic discard;
  logic start;
  logic early;
  logic extend;
  logic processed_now;
  logic take;
  logic pad;
  logic step;
  logic beat_error;
  logic snap_end;

  assign first  = (beat == 4'd0) & ~dropping & ~padding;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign marker = s_axis_tuser[2];

  assign discard = ~enable | (~open & ~chain & ~marker);
  assign start   = accept & first & ~discard & (~open | marker);
  assign early   = accept & first & ~discard & open & marker;
  assign extend  = accept & first & ~discard & open & ~marker;

  assign processed_now = first ? ~discard : processed;
  assign take          = accept & processed_now;
  assign pad           = padding & slot_free & ~set_busy[snap_set];
  assign step          = (take & ~dropping) | pad;

  assign beat_error = accept & ~dropping & (s_axis_tlast ^ (beat == 4'd15));
  assign snap_end   = (accept & s_axis_tlast & (dropping | (beat == 4'd15) | ~processed_now)) |
                      (pad & (beat == 4'd15));

  // Closing rules
  logic close_idle;
  logic close_end;
  logic close;

  assign close_idle = open & ~enable & first;
  assign close_end  = snap_end & processed_now & (last_snapshot | stop_pending | ~enable);
  assign close      = close_idle | early | close_end;

  // Next state
  logic [3:0]           beat_next;
  logic                 dropping_next;
  logic                 padding_next;
  logic                 processed_next;
  logic                 snap_set_next;
  logic                 open_next;
  logic                 open_set_next;
  logic                 chain_next;
  logic [SLOT_BITS-1:0] slot_a_next;
  logic [SLOT_BITS-1:0] slot_b_next;
  logic                 slot_free_next;
  logic                 first_next;
  logic                 ready_next;

  always_comb begin
    beat_next     = beat;
    dropping_next = dropping;
    padding_next  = padding;

    if (dropping) begin
      if (accept & s_axis_tlast) begin
        dropping_next = 1'b0;
      end
    end else if (accept | pad) begin
      beat_next = beat + 4'd1;
      if (accept & s_axis_tlast & (beat != 4'd15)) begin
        if (processed_now) begin
          padding_next = 1'b1;
        end else begin
          beat_next = 4'd0;
        end
      end else if (accept & ~s_axis_tlast & (beat == 4'd15)) begin
        dropping_next = 1'b1;
      end else if (pad & (beat == 4'd15)) begin
        padding_next = 1'b0;
      end
    end
  end

  assign processed_next = (accept & first) ? ~discard : processed;
  assign snap_set_next  = (accept & first) ? (open_set ^ start) : snap_set;
  assign open_next      = start | (open & ~close);
  assign open_set_next  = open_set ^ start;
  assign chain_next     = enable & ~start & (chain | (close_end & last_snapshot & ~stop_pending));

  // A slot is used by every beat of a processed snapshot, dropped or padded
  // ones too, and by nothing else.
  always_comb begin
    slot_a_next = (slot_a == '0) ? '0 : slot_a - 1'b1;
    slot_b_next = (slot_b == '0) ? '0 : slot_b - 1'b1;
    if (take | pad) begin
      if (slot_a == '0) begin
        slot_a_next = SLOT_LAST;
      end else begin
        slot_b_next = SLOT_LAST;
      end
    end
  end

  assign slot_free_next = (slot_a_next == '0) | (slot_b_next == '0);
  assign first_next     = (beat_next == 4'd0) & ~dropping_next & ~padding_next;

  // Ready for the next cycle
  // Beat 0 waits for a slot unless ENABLE will be low, since only its own
  // marker says whether it starts an integration. When it is certain to start
  // one (the last closed by count) it also waits for its set. A marked beat 0
  // that finds its set busy is taken, and beat 1 is held instead.
  always_comb begin
    if (!init_done) begin
      ready_next = 1'b0;
    end else if (first_next) begin
      ready_next = ~enable_next | (slot_free_next & ~(chain_next & set_busy[~open_set_next]));
    end else if (padding_next) begin
      ready_next = 1'b0;
    end else if (processed_next) begin
      ready_next = slot_free_next & ~set_busy[snap_set_next];
    end else begin
      ready_next = 1'b1;
    end
  end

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
      beat          <= beat_next;
      dropping      <= dropping_next;
      padding       <= padding_next;
      processed     <= processed_next;
      snap_set      <= snap_set_next;
      slot_a        <= slot_a_next;
      slot_b        <= slot_b_next;
      open          <= open_next;
      open_set      <= open_set_next;
      chain         <= chain_next;
      stop_pending  <= ~close & (stop_pending | (open & ~enable));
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
    end else if (accept & first) begin
      snap_channel <= channel;
      snap_write   <= start ? ch_en[channel] : open_ch_en[channel];
      snap_error   <= beat_error;
    end else if (beat_error) begin
      snap_error <= 1'b1;
    end
  end

  // Integration count and enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining     <= '0;
      last_snapshot <= 1'b0;
      open_ch_en    <= '0;
    end else if (start) begin
      remaining     <= int_len - 16'd1;
      last_snapshot <= (int_len == 16'd1);
      open_ch_en    <= ch_en;
    end else if (extend) begin
      remaining     <= remaining - 16'd1;
      last_snapshot <= (remaining == 16'd1);
    end
  end

  // Row pairs to the row engine
  logic [63:0] beat_data;

  assign beat_data = padding ? 64'd0 : s_axis_tdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_x <= '0;
    end else if (step & ~beat[0]) begin
      row_x <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_y     <= '0;
      row_index <= '0;
      row_tag   <= '0;
    end else if (step & beat[0]) begin
      row_y     <= beat_data;
      row_index <= beat[3:1];
      row_tag   <= {snap_set, snap_channel, snap_write & ~snap_error & ~beat_error};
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
      row_valid   <= step & beat[0];
      close_valid <= close;
      close_set   <= open_set;
      close_ch_en <= open_ch_en;
      early_mark  <= early;
      frame_error <= beat_error;
    end
  end

endmodule
