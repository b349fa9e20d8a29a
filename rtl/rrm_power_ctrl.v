// Power controller: switch handshake, isolation, instance reset and root clock enables.
module rrm_power_ctrl (
  input         clk,
  input         rst_n,
  input         on_request,
  input         flag_clear,
  input  [15:0] settle,
  input  [19:0] ack_timeout,
  input  [19:0] down_timeout,
  input         slots_free,
  input         pwr_sw_ack,
  output        sw_request,
  output        iso_n,
  output        inst_on,
  output        inst_run,
  output        clocks_on,
  output        grant_en,
  output        abort,
  output [2:0]  state,
  output [2:0]  flags
);

  localparam [2:0] ST_OFF      = 3'd0;
  localparam [2:0] ST_WAIT_ACK = 3'd1;
  localparam [2:0] ST_SETTLE   = 3'd2;
  localparam [2:0] ST_RESET    = 3'd3;
  localparam [2:0] ST_ON       = 3'd4;
  localparam [2:0] ST_DRAIN    = 3'd5;
  localparam [2:0] ST_WAIT_LOW = 3'd6;

  reg  [2:0]  state_q;
  reg  [19:0] timer_q;
  reg         ack_timeout_flag;
  reg         down_timeout_flag;
  reg         ack_lost_flag;
  reg         request_q;
  reg         iso_n_q;
  reg         run_q;
  reg         clocks_q;
  reg         grant_q;
  reg         abort_q;
  wire        ack_seen;

  reg  [2:0]  state_next;
  reg         set_ack_timeout;
  reg         set_down_timeout;
  reg         set_ack_lost;
  wire [20:0] elapsed;
  wire [19:0] timer_next;

  // ACKNOWLEDGE SYNCHRONIZER
  rrm_reset_sync u_ack_sync (
    .clk   (clk),
    .raw_n (pwr_sw_ack),
    .rst_n (ack_seen)
  );

  assign elapsed = {1'b0, timer_q} + 21'd1;

  // NEXT STATE
  always @(*) begin
    state_next       = state_q;
    set_ack_timeout  = 1'b0;
    set_down_timeout = 1'b0;
    set_ack_lost     = 1'b0;
    case (state_q)
      // An acknowledge still high from the last power-up must fall before a new request goes out.
      ST_OFF: begin
        if (on_request && !ack_seen && !(ack_timeout_flag || down_timeout_flag || ack_lost_flag)) begin
          state_next = ST_WAIT_ACK;
        end
      end
      ST_WAIT_ACK: begin
        if (ack_seen) begin
          state_next = ST_SETTLE;
        end else if (elapsed >= {1'b0, ack_timeout}) begin
          state_next      = ST_OFF;
          set_ack_timeout = 1'b1;
        end
      end
      ST_SETTLE, ST_RESET, ST_ON: begin
        if (!ack_seen) begin
          state_next   = ST_WAIT_LOW;
          set_ack_lost = 1'b1;
        end else if (state_q == ST_SETTLE && elapsed >= {5'd0, settle}) begin
          state_next = ST_RESET;
        end else if (state_q == ST_RESET && timer_q == 20'd5) begin
          state_next = ST_ON;
        end else if (state_q == ST_ON && !on_request) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (!ack_seen) begin
          state_next   = ST_WAIT_LOW;
          set_ack_lost = 1'b1;
        end else if (slots_free) begin
          state_next = ST_WAIT_LOW;
        end else if (elapsed >= {1'b0, down_timeout}) begin
          state_next       = ST_WAIT_LOW;
          set_down_timeout = 1'b1;
        end
      end
      default: begin
        if (!ack_seen) begin
          state_next = ST_OFF;
        end
      end
    endcase
  end

  assign timer_next = (state_next == state_q) ? elapsed[19:0] : 20'd0;

  // STATE AND OUTPUT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= ST_OFF;
      timer_q   <= 20'd0;
      request_q <= 1'b0;
      iso_n_q   <= 1'b0;
      run_q     <= 1'b0;
      clocks_q  <= 1'b0;
      grant_q   <= 1'b0;
    end else begin
      state_q   <= state_next;
      timer_q   <= timer_next;
      request_q <= (state_next != ST_OFF) && (state_next != ST_WAIT_LOW);
      iso_n_q   <= (state_next == ST_ON) || (state_next == ST_DRAIN);
      run_q     <= (state_next == ST_ON) || (state_next == ST_DRAIN)
                || (state_next == ST_RESET && timer_next >= 20'd4);
      clocks_q  <= (state_next == ST_RESET) || (state_next == ST_ON) || (state_next == ST_DRAIN);
      grant_q   <= (state_next == ST_ON);
    end
  end

  // ABORT PULSE
  // An AXI reset that finds the instances on is an abort as well, so the reset loads iso_n_q.
  always @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= iso_n_q;
    end else begin
      abort_q <= set_ack_lost | set_down_timeout;
    end
  end

  // STICKY FLAGS
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_timeout_flag  <= 1'b0;
      down_timeout_flag <= 1'b0;
      ack_lost_flag     <= 1'b0;
    end else begin
      ack_timeout_flag  <= set_ack_timeout  | (ack_timeout_flag  & ~flag_clear);
      down_timeout_flag <= set_down_timeout | (down_timeout_flag & ~flag_clear);
      ack_lost_flag     <= set_ack_lost     | (ack_lost_flag     & ~flag_clear);
    end
  end

  assign iso_n      = iso_n_q;
  assign sw_request = request_q;
  assign inst_on    = iso_n_q;
  assign inst_run   = run_q;
  assign clocks_on  = clocks_q;
  assign grant_en   = grant_q;
  assign abort      = abort_q;
  assign state      = state_q;
  assign flags      = {ack_lost_flag, down_timeout_flag, ack_timeout_flag};

endmodule
