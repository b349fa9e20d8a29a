// Increment select and 4-bit saturating add for the 32 LLRs of one beat.
module rrm_llr_add (
  input  wire [127:0] old_llr,
  input  wire [31:0]  hard_bits,
  input  wire [3:0]   inc0,
  input  wire [3:0]   inc1,
  input  wire         first,
  output wire [127:0] sum
);

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
      wire [3:0] inc;
      wire [3:0] old_value;
      wire [3:0] raw;
      wire       overflow;
      wire [3:0] saturated;

      assign inc = hard_bits[lane] ? inc1 : inc0;
      assign old_value = first ? 4'd0 : old_llr[4*lane +: 4];
      assign raw = old_value + inc;

      // SATURATE AT +7 AND -8
      assign overflow = (old_value[3] == inc[3]) && (raw[3] != inc[3]);
      assign saturated = inc[3] ? 4'b1000 : 4'b0111;
      assign sum[4*lane +: 4] = overflow ? saturated : raw;
    end
  endgenerate

endmodule
