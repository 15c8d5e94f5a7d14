// APB3 slave and core-domain register file. The APB side answers reserved
// and unmapped offsets itself and carries every other access to the core by
// a four-phase req/ack handshake over held address and data. A core-reset
// flag, set at once by rst_n, ends any access pending while the core is in
// reset with PSLVERR, so no access hangs across a short core reset.
module xeng_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_reset_pin_n,
  input  logic        test_mode,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_mark,
  input  logic        frame_error,
  input  logic        init_done,
  input  logic        open,
  input  logic [1:0]  set_busy,
  output logic        enable,
  output logic        enable_next,
  output logic [15:0] int_len,
  output logic [3:0]  ch_en
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    WAIT_ACK,
    DONE
  } apb_state_t;

  // Address decode
  logic [9:0] word;
  logic       mapped;
  logic       reserved;

  assign word     = apb_paddr[11:2];
  assign mapped   = (word <= 10'd4);
  assign reserved = (word == 10'd8) | (word[9:2] == 8'd3);

  // Core-reset flag and acknowledge, seen from pclk
  logic core_reset_pclk_n;
  logic core_down;
  logic core_ack;
  logic ack_seen;

  xeng_reset_sync u_core_flag (
    .clk       (pclk),
    .rst_n_in  (core_reset_pin_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_pclk_n)
  );

  // No reset here, so a presetn that ends with rst_n cannot clear the flag
  // while the core is still coming out of reset.
  xeng_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_flag_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (~core_reset_pclk_n),
    .q     (core_down)
  );

  // Resets to one, so no request starts after presetn until the core has
  // dropped the acknowledge of the access that was cut short.
  xeng_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // APB state machine
  apb_state_t  state;
  logic        request;
  logic        launch;
  logic [15:0] core_rdata;

  // A transfer is taken on PSEL in either phase, so one whose setup cycle fell
  // inside the synchronised presetn is still served.
  assign launch = ~core_down & ~ack_seen &
                  (((state == IDLE) & apb_psel & mapped) | (state == WAIT_FREE));

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state       <= IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      case (state)
        IDLE: begin
          if (apb_psel & ~mapped) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= ~reserved;
            apb_prdata  <= '0;
            state       <= DONE;
          end else if (apb_psel & core_down) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end else if (launch) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end else if (apb_psel) begin
            state <= WAIT_FREE;
          end
        end

        WAIT_FREE: begin
          if (core_down) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            state       <= DONE;
          end else if (launch) begin
            request <= 1'b1;
            state   <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (core_down) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            request     <= 1'b0;
            state       <= DONE;
          end else if (ack_seen) begin
            apb_pready  <= 1'b1;
            apb_prdata  <= {16'd0, core_rdata};
            request     <= 1'b0;
            state       <= DONE;
          end
        end

        DONE: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request fields
  // No reset and a clock only when a request starts, so a presetn in
  // mid-request cannot change what the core samples.
  logic        hold_clk;
  logic [2:0]  hold_index;
  logic [15:0] hold_wdata;
  logic        hold_write;

  xeng_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (launch),
    .test_mode (test_mode),
    .gclk      (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index <= apb_paddr[4:2];
    hold_wdata <= apb_pwdata[15:0];
    hold_write <= apb_pwrite;
  end

  // Core side of the handshake
  // The request synchroniser and its last value reset to one, so a request
  // already high when the core leaves reset is never taken as new.
  logic request_seen;
  logic request_last;
  logic access;

  xeng_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access = request_seen & ~request_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b1;
      core_ack     <= 1'b0;
    end else begin
      request_last <= request_seen;
      if (access) begin
        core_ack <= 1'b1;
      end else if (!request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Register file
  logic write_ctrl;
  logic write_int_len;
  logic write_ch_en;
  logic write_status;
  logic write_errors;
  logic early_mark_flag;
  logic frame_err_flag;
  logic [15:0] frame_errors;

  assign write_ctrl    = access & hold_write & (hold_index == 3'd0);
  assign write_int_len = access & hold_write & (hold_index == 3'd1);
  assign write_ch_en   = access & hold_write & (hold_index == 3'd2);
  assign write_status  = access & hold_write & (hold_index == 3'd3);
  assign write_errors  = access & hold_write & (hold_index == 3'd4);

  assign enable_next = write_ctrl ? hold_wdata[0] : enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable          <= 1'b0;
      int_len         <= 16'h0014;
      ch_en           <= 4'hF;
      early_mark_flag <= 1'b0;
      frame_err_flag  <= 1'b0;
      frame_errors    <= '0;
    end else begin
      enable <= enable_next;

      if (write_int_len) begin
        int_len <= hold_wdata;
      end

      if (write_ch_en) begin
        ch_en <= hold_wdata[3:0];
      end

      // The stream's set wins over a clear in the same cycle
      early_mark_flag <= early_mark | (early_mark_flag & ~(write_status & hold_wdata[0]));
      frame_err_flag  <= frame_error | (frame_err_flag & ~(write_status & hold_wdata[1]));

      // A clear wins over an increment in the same cycle
      if (write_errors) begin
        frame_errors <= '0;
      end else if (frame_error & (frame_errors != 16'hFFFF)) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  // Read data, held for the APB side while the acknowledge is high
  logic [15:0] read_value;

  always_comb begin
    case (hold_index)
      3'd0:    read_value = {15'd0, enable};
      3'd1:    read_value = int_len;
      3'd2:    read_value = {12'd0, ch_en};
      3'd3:    read_value = {10'd0, set_busy, open, init_done, frame_err_flag, early_mark_flag};
      default: read_value = frame_errors;
    endcase
  end

  // No reset: the APB side takes it after the acknowledge, and rst_n may
  // fall between the core's read and that edge; the access then ends
  // without PSLVERR and returns the register as the core read it.
  always_ff @(posedge clk) begin
    if (access & ~hold_write) begin
      core_rdata <= read_value;
    end
  end

endmodule
