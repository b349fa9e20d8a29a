// Two-stage reset synchronizer, released on the second edge after the raw reset rises.
module rrm_reset_sync (
  input      clk,
  input      raw_n,
  output     rst_n
);

  reg stage_1;
  reg stage_2;

  // No reset of their own. Used for a reset, both stages stay out of the scan chains.
  always @(posedge clk) begin
    stage_1 <= raw_n;
    stage_2 <= stage_1;
  end

  assign rst_n = stage_2;

endmodule
