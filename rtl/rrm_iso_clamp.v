// Isolation clamp that forces every bit of a switched-domain output to 0.
module rrm_iso_clamp #(
  parameter WIDTH = 1
) (
  input  [WIDTH-1:0] data_in,
  input              iso_n,
  output [WIDTH-1:0] data_out
);

  genvar bit_index;

  generate
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
      AND2x2_ASAP7_75t_R u_and (
        .A (data_in[bit_index]),
        .B (iso_n),
        .Y (data_out[bit_index])
      );
    end
  endgenerate

endmodule
