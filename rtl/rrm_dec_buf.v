// Two-entry decoder port buffer whose head register drives the port directly.
module rrm_dec_buf #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              scan_mode,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,    // zero while the head is empty
  output             space
);

  reg             head_valid_q;
  reg             tail_valid_q;
  reg             space_q;
  reg [WIDTH-1:0] head_q;
  reg [WIDTH-1:0] tail_q;

  wire            gated_clk_head;
  wire            gated_clk_tail;
  wire            take_tail;
  wire            take_push;
  wire            tail_push;
  wire            head_valid_next;
  wire            tail_valid_next;

  // OCCUPANCY
  // The head is the older word. It takes the tail's word on a pop, or the pushed word when it is
  // empty or empties with no tail; any other push waits in the tail.
  assign take_tail    = pop & tail_valid_q;
  assign take_push    = push & (~head_valid_q | (pop & ~tail_valid_q));
  assign tail_push    = push & ~take_push;

  assign head_valid_next = (head_valid_q & ~pop) | take_tail | take_push;
  assign tail_valid_next = (tail_valid_q & ~pop) | tail_push;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      space_q      <= 1'b1;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      space_q      <= ~(head_valid_next & tail_valid_next);
    end
  end

  // DATA
  // The port's pins take the head register with no logic behind it, so the head is cleared by
  // the reset and whenever it empties, and the port reads zero while it holds no word. Its gate
  // opens on a push, while it holds a word and in reset, and not on the pop, so that the
  // decoder's ready reaches the head's data inputs only. The tail opens on every push: a word
  // that it takes while the head takes the push is never valid there.
  rrm_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (push | head_valid_q | ~rst_n),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_head)
  );

  rrm_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_tail)
  );

  // The pop comes last, from the decoder's ready, so it selects between the two next words
  // that the head would take with and without it, both made from registers and the push.
  wire [WIDTH-1:0] head_on_pop  = tail_valid_q ? tail_q : (push ? push_data : {WIDTH{1'b0}});
  wire [WIDTH-1:0] head_no_pop  = (head_valid_q | ~push) ? head_q : push_data;

  always @(posedge gated_clk_head) begin
    if (!rst_n) begin
      head_q <= {WIDTH{1'b0}};
    end else begin
      head_q <= pop ? head_on_pop : head_no_pop;
    end
  end

  always @(posedge gated_clk_tail) begin
    tail_q <= push_data;
  end

  assign head_valid = head_valid_q;
  assign head_data  = head_q;
  assign space      = space_q;

endmodule
