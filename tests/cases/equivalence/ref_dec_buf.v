// Reference for rrm_dec_buf: the decoder port buffer and its valid qualifiers in rrm_release_arb
// as of commit e2106b3, for tests/equivalence.
module ref_dec_buf #(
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

  wire [WIDTH-1:0] head;

  ref_port_buf #(
    .WIDTH (WIDTH)
  ) u_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head),
    .space      (space)
  );

  assign head_data = head & {WIDTH{head_valid}};

endmodule
