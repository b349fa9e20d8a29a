// Round-robin arbiter with one grant per cycle, starting after the last winner.
module rrm_rr_arbiter #(
  parameter WIDTH = 16
) (
  input              clk,
  input              rst_n,
  input              enable,
  input  [WIDTH-1:0] request,
  output [WIDTH-1:0] grant
);

  reg  [WIDTH-1:0] above_last;    // requests above the last winner go first
  reg  [WIDTH-1:0] pick_masked;
  reg  [WIDTH-1:0] pick_any;
  reg  [WIDTH-1:0] above_grant;
  reg              seen_masked;
  reg              seen_any;
  reg              seen_grant;
  wire [WIDTH-1:0] masked;
  integer          index;

  // LOWEST REQUEST, MASKED FIRST
  // Written as prefix ORs rather than x & -x, so that synthesis builds trees, not a carry chain.
  assign masked = request & above_last;

  always @(*) begin
    seen_masked = 1'b0;
    seen_any    = 1'b0;
    for (index = 0; index < WIDTH; index = index + 1) begin
      pick_masked[index] = masked[index] & ~seen_masked;
      pick_any[index]    = request[index] & ~seen_any;
      seen_masked        = seen_masked | masked[index];
      seen_any           = seen_any | request[index];
    end
  end

  assign grant = enable ? (seen_masked ? pick_masked : pick_any) : {WIDTH{1'b0}};

  // POINTER
  always @(*) begin
    seen_grant = 1'b0;
    for (index = 0; index < WIDTH; index = index + 1) begin
      above_grant[index] = seen_grant;
      seen_grant         = seen_grant | grant[index];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      above_last <= {WIDTH{1'b0}};
    end else if (seen_grant) begin
      above_last <= above_grant;
    end
  end

endmodule
