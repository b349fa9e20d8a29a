// Drain walker: reads words 0 to N-1 of a finished slot against release buffer credits.
module rrm_drain #(
  parameter BUF_DEPTH = 8
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_force,
  input  wire         test_enable,

  // drain requests from the slot state
  input  wire         drain_start,
  input  wire         start_slot,
  input  wire [8:0]   start_last_word,

  // candidate word and its schedule
  output wire         drain_valid,
  output wire [9:0]   drain_ident,
  input  wire         drain_issue,
  input  wire         drain_read,
  input  wire         drain_post,
  input  wire [2:0]   drain_sel,
  output wire         drain_cmd_read,
  output wire [9:0]   drain_cmd_ident,

  // data sources
  input  wire [511:0] sram_rdata,
  input  wire [511:0] post_data,
  input  wire [127:0] sum_add,
  input  wire [127:0] sum_1,
  input  wire [127:0] sum_2,

  // release buffer
  input  wire         release_pop,
  output reg          push_valid,
  output wire [127:0] push_data,
  output reg          push_slot,
  output reg  [8:0]   push_word,
  output reg          push_last
);

  localparam integer CREDITS = BUF_DEPTH;

  // WALK STATE
  reg       active;
  reg       active_slot;
  reg [8:0] active_last;
  reg [8:0] active_word;
  reg       pending;
  reg       pending_slot;
  reg [8:0] pending_last;
  reg [3:0] credits_used;     // words issued and not yet popped

  // A final beat that finds no drain running offers word 0 in its own issue cycle.
  wire       fast_start = ~active & drain_start;
  wire       walk = active | fast_start;
  wire       walk_slot = active ? active_slot : start_slot;
  wire [8:0] walk_word = active ? active_word : 9'd0;
  wire [8:0] walk_last = active ? active_last : start_last_word;

  // A credit freed by a pop at this edge is used at the same edge, so four entries keep
  // one word per cycle flowing.
  wire credit_ok = (credits_used < CREDITS[3:0]) | release_pop;

  assign drain_valid = walk & credit_ok;
  assign drain_ident = {walk_slot, walk_word};

  wire issue_last = drain_issue & (walk_word == walk_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_slot <= 1'b0;
      active_last <= 9'd0;
      active_word <= 9'd0;
      pending <= 1'b0;
      pending_slot <= 1'b0;
      pending_last <= 9'd0;
      credits_used <= 4'd0;
    end else begin
      credits_used <= credits_used + {3'd0, drain_issue} - {3'd0, release_pop};

      if (walk && issue_last) begin
        if (pending) begin
          active <= 1'b1;
          active_slot <= pending_slot;
          active_last <= pending_last;
          active_word <= 9'd0;
          pending <= 1'b0;
        end else if (active && drain_start) begin
          active <= 1'b1;
          active_slot <= start_slot;
          active_last <= start_last_word;
          active_word <= 9'd0;
        end else begin
          active <= 1'b0;
        end
      end else if (walk) begin
        active <= 1'b1;
        active_slot <= walk_slot;
        active_last <= walk_last;
        active_word <= walk_word + {8'd0, drain_issue};
        if (active && drain_start) begin
          pending <= 1'b1;
          pending_slot <= start_slot;
          pending_last <= start_last_word;
        end
      end
    end
  end

  // WORD PIPELINE
  reg       cmd_valid;
  reg       cmd_read;
  reg       cmd_post;
  reg [2:0] cmd_sel;
  reg [9:0] cmd_ident;
  reg       cmd_last;
  reg       mem_valid;
  reg       mem_read;
  reg       mem_post;
  reg [2:0] mem_sel;
  reg [9:0] mem_ident;
  reg       mem_last;
  reg [2:0] out_sel;

  assign drain_cmd_read = cmd_valid & cmd_read;
  assign drain_cmd_ident = cmd_ident;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      mem_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      cmd_valid <= drain_issue;
      mem_valid <= cmd_valid;
      push_valid <= mem_valid;
    end
  end

  always @(posedge clk) begin
    if (drain_issue) begin
      cmd_read <= drain_read;
      cmd_post <= drain_post;
      cmd_sel <= drain_sel;
      cmd_ident <= drain_ident;
      cmd_last <= (walk_word == walk_last);
    end
    if (cmd_valid) begin
      mem_read <= cmd_read;
      mem_post <= cmd_post;
      mem_sel <= cmd_sel;
      mem_ident <= cmd_ident;
      mem_last <= cmd_last;
    end
    if (mem_valid) begin
      out_sel <= mem_sel;
      push_slot <= mem_ident[9];
      push_word <= mem_ident[8:0];
      push_last <= mem_last;
    end
  end

  // DRAIN CAPTURE
  wire         capture = mem_valid & (mem_read | mem_post);
  wire [1:0]   mem_pair = mem_ident[1:0];
  wire [127:0] read_word = sram_rdata[128*mem_pair +: 128];
  wire [127:0] post_word = post_data[128*mem_pair +: 128];
  wire         capture_clk;
  reg  [127:0] capture_reg;

  rrm_clock_gate u_cg_capture (
    .clk         (clk),
    .enable      (capture | cg_force),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (capture) begin
      capture_reg <= mem_post ? post_word : read_word;
    end
  end

  // BYPASS
  wire take_capture = ~(out_sel[0] | out_sel[1] | out_sel[2]);

  assign push_data = ({128{out_sel[0]}} & sum_add) |
                     ({128{out_sel[1]}} & sum_1) |
                     ({128{out_sel[2]}} & sum_2) |
                     ({128{take_capture}} & capture_reg);

endmodule
