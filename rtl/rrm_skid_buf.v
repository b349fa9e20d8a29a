// Two-entry skid buffer with its head in a fixed register and a registered space flag.
module rrm_skid_buf #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              scan_mode,
  input              clear,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             space
);

  reg             valid_0;
  reg             valid_1;
  reg             space_q;
  reg [WIDTH-1:0] data_0;
  reg [WIDTH-1:0] data_1;

  wire            gated_clk_0;
  wire            gated_clk_1;
  wire            valid_0_next;
  wire            valid_1_next;

  // OCCUPANCY
  assign valid_0_next = (valid_0 & ~pop) | valid_1 | push;
  assign valid_1_next = (valid_1 & (~pop | push)) | (valid_0 & push & ~pop);

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      space_q <= 1'b1;
    end else begin
      valid_0 <= valid_0_next;
      valid_1 <= valid_1_next;
      space_q <= ~valid_1_next;
    end
  end

  // DATA
  // Each entry has its own gate, which opens on what can load it and not on the pop, so that
  // the consumer's decision reaches the entries' data inputs rather than a gate enable, whose
  // clock arrives earlier (top-cts-10). The second entry opens on every push: a word that it
  // takes without a load is never valid there. The head entry opens on a push or while the
  // second entry is full, and holds by its multiplexer when the pop does not come. cg_force is
  // kept off these gates, because an entry clocked without a load would lose what it holds.
  rrm_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (push | valid_1),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_0)
  );

  rrm_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_1)
  );

  // The pop comes last, so it selects between the head's next words with and without it.
  wire [WIDTH-1:0] head_on_pop = valid_1 ? data_1 : (push ? push_data : data_0);
  wire [WIDTH-1:0] head_no_pop = (push & ~valid_0) ? push_data : data_0;

  always @(posedge gated_clk_0) begin
    data_0 <= pop ? head_on_pop : head_no_pop;
  end

  always @(posedge gated_clk_1) begin
    data_1 <= push_data;
  end

  assign head_valid = valid_0;
  assign head_data  = data_0;
  assign space      = space_q;

endmodule
