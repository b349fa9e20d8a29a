// Reference copy of rrm_port_buf as of commit e2106b3, for tests/equivalence.
// Two-entry output buffer addressed by read and write pointers.
module ref_port_buf #(
  parameter WIDTH = 32
) (
  input              clk,
  input              rst_n,
  input              scan_mode,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output             head_valid,
  output [WIDTH-1:0] head_data,
  output             space
);

  reg             valid_0;
  reg             valid_1;
  reg             write_ptr;
  reg             read_ptr;
  reg             space_q;
  reg [WIDTH-1:0] data_0;
  reg [WIDTH-1:0] data_1;

  wire            gated_clk_0;
  wire            gated_clk_1;
  wire            write_0;
  wire            write_1;
  wire            read_0;
  wire            read_1;
  wire            valid_0_next;
  wire            valid_1_next;

  // POINTERS AND OCCUPANCY
  assign write_0 = push & ~write_ptr;
  assign write_1 = push & write_ptr;
  assign read_0  = pop & ~read_ptr;
  assign read_1  = pop & read_ptr;

  assign valid_0_next = (valid_0 & ~read_0) | write_0;
  assign valid_1_next = (valid_1 & ~read_1) | write_1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_0   <= 1'b0;
      valid_1   <= 1'b0;
      write_ptr <= 1'b0;
      read_ptr  <= 1'b0;
      space_q   <= 1'b1;
    end else begin
      valid_0   <= valid_0_next;
      valid_1   <= valid_1_next;
      write_ptr <= write_ptr ^ push;
      read_ptr  <= read_ptr ^ pop;
      space_q   <= ~(valid_0_next & valid_1_next);
    end
  end

  // DATA
  // Each entry is clocked only when it is written, so the consumer ready reaches control flops alone.
  rrm_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (write_0),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_0)
  );

  rrm_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (write_1),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk_1)
  );

  always @(posedge gated_clk_0) begin
    data_0 <= push_data;
  end

  always @(posedge gated_clk_1) begin
    data_1 <= push_data;
  end

  assign head_valid = read_ptr ? valid_1 : valid_0;
  assign head_data  = read_ptr ? data_1 : data_0;
  assign space      = space_q;

endmodule
