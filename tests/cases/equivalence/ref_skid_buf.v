// Reference copy of rrm_skid_buf as of commit e2106b3, for tests/equivalence.
// Two-entry skid buffer with its head in a fixed register and a registered space flag.
module ref_skid_buf #(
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
  wire            shift;
  wire            load_0;
  wire            load_1;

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
  // Each entry has its own gate, opened only on a load, so the entries need no hold
  // multiplexer. cg_force is kept off these gates, because an entry clocked without a
  // load would lose what it holds.
  assign shift  = pop & valid_1;
  assign load_0 = push & (~valid_0 | (pop & ~valid_1));
  assign load_1 = push & ((valid_0 & ~pop) | valid_1);

  rrm_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (shift | load_0),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_0)
  );

  rrm_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (load_1),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_1)
  );

  always @(posedge gated_clk_0) begin
    data_0 <= shift ? data_1 : push_data;
  end

  always @(posedge gated_clk_1) begin
    data_1 <= push_data;
  end

  assign head_valid = valid_0;
  assign head_data  = data_0;
  assign space      = space_q;

endmodule
