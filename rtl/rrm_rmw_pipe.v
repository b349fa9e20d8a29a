// Data path of the read-add-write pipeline: read capture, bypass, add and posted writes.
module rrm_rmw_pipe (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_force,
  input  wire         test_enable,

  // head beat at issue
  input  wire         head_issue,
  input  wire         head_valid,
  input  wire [31:0]  head_data,
  input  wire [3:0]   head_inc0,
  input  wire [3:0]   head_inc1,

  // stage control
  input  wire         cmd_valid,
  input  wire         mem_valid,
  input  wire         mem_post,
  input  wire [3:0]   capture_enable,
  input  wire         add_valid,
  input  wire [1:0]   add_pair,
  input  wire         add_first,
  input  wire [6:0]   add_sel,

  // bank pairs, pair p on bits [128p+127:128p]
  input  wire [511:0] sram_rdata,
  output wire [511:0] post_data,

  // sums for the drain bypass
  output reg  [127:0] sum_add,
  output reg  [127:0] sum_1,
  output reg  [127:0] sum_2
);

  // STAGE DATA
  reg [31:0] cmd_data;
  reg [3:0]  cmd_inc0;
  reg [3:0]  cmd_inc1;
  reg [31:0] mem_data;
  reg [3:0]  mem_inc0;
  reg [3:0]  mem_inc1;
  reg [31:0] add_data;
  reg [3:0]  add_inc0;
  reg [3:0]  add_inc1;

  wire stage_clk;

  rrm_clock_gate u_cg_stage (
    .clk         (clk),
    .enable      (head_valid | cmd_valid | mem_valid | cg_force),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    if (head_issue) begin
      cmd_data <= head_data;
      cmd_inc0 <= head_inc0;
      cmd_inc1 <= head_inc1;
    end
    if (cmd_valid) begin
      mem_data <= cmd_data;
      mem_inc0 <= cmd_inc0;
      mem_inc1 <= cmd_inc1;
    end
    if (mem_valid) begin
      add_data <= mem_data;
      add_inc0 <= mem_inc0;
      add_inc1 <= mem_inc1;
    end
  end

  // READ CAPTURE PER PAIR
  // A beat whose row is still in the pair's posted-write register takes that value here
  // instead of reading the SRAM.
  wire [511:0] read_data;
  wire [127:0] sum_next;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      wire capture_clk;
      wire post_clk;
      reg  [127:0] read_value;
      reg  [127:0] post_value;

      rrm_clock_gate u_cg_capture (
        .clk         (clk),
        .enable      (capture_enable[pair] | cg_force),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
      );

      always @(posedge capture_clk) begin
        if (capture_enable[pair]) begin
          read_value <= mem_post ? post_value : sram_rdata[128*pair +: 128];
        end
      end

      assign read_data[128*pair +: 128] = read_value;

      // POSTED WRITE DATA
      rrm_clock_gate u_cg_post (
        .clk         (clk),
        .enable      ((add_valid & (add_pair == pair)) | cg_force),
        .test_enable (test_enable),
        .gated_clk   (post_clk)
      );

      always @(posedge post_clk) begin
        if (add_valid && (add_pair == pair)) begin
          post_value <= sum_next;
        end
      end

      assign post_data[128*pair +: 128] = post_value;
    end
  endgenerate

  // BYPASS AND ADD
  wire [127:0] old_llr = ({128{add_sel[0]}} & sum_add) |
                         ({128{add_sel[1]}} & sum_1) |
                         ({128{add_sel[2]}} & sum_2) |
                         ({128{add_sel[3]}} & read_data[127:0]) |
                         ({128{add_sel[4]}} & read_data[255:128]) |
                         ({128{add_sel[5]}} & read_data[383:256]) |
                         ({128{add_sel[6]}} & read_data[511:384]);

  rrm_llr_add u_llr_add (
    .old_llr   (old_llr),
    .hard_bits (add_data),
    .inc0      (add_inc0),
    .inc1      (add_inc1),
    .first     (add_first),
    .sum       (sum_next)
  );

  // SUMS NOT YET IN THE SRAM
  reg  sum_add_valid;
  reg  sum_1_valid;
  wire sum_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_add_valid <= 1'b0;
      sum_1_valid <= 1'b0;
    end else begin
      sum_add_valid <= add_valid;
      sum_1_valid <= sum_add_valid;
    end
  end

  rrm_clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (add_valid | sum_add_valid | sum_1_valid | cg_force),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always @(posedge sum_clk) begin
    if (add_valid) begin
      sum_add <= sum_next;
    end
    if (sum_add_valid) begin
      sum_1 <= sum_add;
    end
    if (sum_1_valid) begin
      sum_2 <= sum_1;
    end
  end

endmodule
