// Per-slot length and drain state, and the drop decision for the head beat.
module rrm_slot_state (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       head_valid,
  input  wire       head_slot,
  input  wire [8:0] head_beat,
  input  wire       head_last,
  input  wire       head_first,
  input  wire       head_final,
  input  wire       head_pop,
  output wire       head_drop,

  output wire       drain_start,
  output wire [8:0] drain_last_word,

  input  wire       release_done,
  input  wire       release_slot,

  output reg        st_error
);

  reg [1:0] draining;
  reg [1:0] length_known;
  reg [8:0] last_beat_0;
  reg [8:0] last_beat_1;

  wire [8:0] head_last_beat = head_slot ? last_beat_1 : last_beat_0;
  wire       head_draining = draining[head_slot];
  wire       head_length_known = length_known[head_slot];

  // DROP RULES
  wire length_error = ~head_first & (~head_length_known | (head_beat > head_last_beat));
  assign head_drop = head_valid & (head_draining | length_error);

  wire sets_length = head_valid & head_pop & ~head_drop & head_first & head_last;

  // A final beat starts the drain even when its own beat number is out of range, because
  // the top has already marked the slot as draining and waits for its last word.
  assign drain_start = head_valid & head_pop & head_final & ~head_draining;
  assign drain_last_word = sets_length ? head_beat : head_last_beat;

  // SLOT STATE
  always @(posedge clk) begin
    if (!rst_n) begin
      draining <= 2'b00;
      length_known <= 2'b00;
      last_beat_0 <= 9'd0;
      last_beat_1 <= 9'd0;
      st_error <= 1'b0;
    end else begin
      st_error <= head_valid & head_pop & head_drop;

      if (sets_length && !head_slot) begin
        last_beat_0 <= head_beat;
      end
      if (sets_length && head_slot) begin
        last_beat_1 <= head_beat;
      end

      if (release_done && !release_slot) begin
        draining[0] <= 1'b0;
        length_known[0] <= 1'b0;
      end else begin
        if (drain_start && !head_slot) begin
          draining[0] <= 1'b1;
        end
        if (sets_length && !head_slot) begin
          length_known[0] <= 1'b1;
        end
      end

      if (release_done && release_slot) begin
        draining[1] <= 1'b0;
        length_known[1] <= 1'b0;
      end else begin
        if (drain_start && head_slot) begin
          draining[1] <= 1'b1;
        end
        if (sets_length && head_slot) begin
          length_known[1] <= 1'b1;
        end
      end
    end
  end

endmodule
