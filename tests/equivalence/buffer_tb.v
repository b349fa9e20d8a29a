// Random comparison of the top's two-entry buffers against their references: the skid buffer
// (collection buffers, crossbar output registers) and the decoder port buffer. Push comes only
// with space and pop only with a head word, as in rrm_release_arb and rrm_ingress_xbar; clear and
// reset fall at random. Every output is compared in every cycle.
`timescale 1ns/1ps
module buffer_tb;
  localparam WIDTH = 8;

  reg              clk = 1'b0;
  reg              rst_n = 1'b0;
  reg              clear = 1'b0;
  reg              skid_push = 1'b0;
  reg              skid_pop = 1'b0;
  reg              dec_push = 1'b0;
  reg              dec_pop = 1'b0;
  reg  [WIDTH-1:0] skid_data = {WIDTH{1'b0}};
  reg  [WIDTH-1:0] dec_data = {WIDTH{1'b0}};
  wire             ref_skid_valid, new_skid_valid, ref_skid_space, new_skid_space;
  wire             ref_dec_valid, new_dec_valid, ref_dec_space, new_dec_space;
  wire [WIDTH-1:0] ref_skid_head, new_skid_head, ref_dec_head, new_dec_head;
  integer          cycles;
  integer          cycle;
  integer          skid_errors = 0;
  integer          dec_errors = 0;
  integer          skid_pushes = 0;
  integer          dec_pushes = 0;

  ref_skid_buf #(.WIDTH (WIDTH)) u_ref_skid (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0), .clear (clear),
    .push (skid_push & ref_skid_space), .push_data (skid_data), .pop (skid_pop & ref_skid_valid),
    .head_valid (ref_skid_valid), .head_data (ref_skid_head), .space (ref_skid_space));

  rrm_skid_buf #(.WIDTH (WIDTH)) u_new_skid (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0), .clear (clear),
    .push (skid_push & new_skid_space), .push_data (skid_data), .pop (skid_pop & new_skid_valid),
    .head_valid (new_skid_valid), .head_data (new_skid_head), .space (new_skid_space));

  ref_dec_buf #(.WIDTH (WIDTH)) u_ref_dec (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0),
    .push (dec_push & ref_dec_space), .push_data (dec_data), .pop (dec_pop & ref_dec_valid),
    .head_valid (ref_dec_valid), .head_data (ref_dec_head), .space (ref_dec_space));

  rrm_dec_buf #(.WIDTH (WIDTH)) u_new_dec (
    .clk (clk), .rst_n (rst_n), .scan_mode (1'b0),
    .push (dec_push & new_dec_space), .push_data (dec_data), .pop (dec_pop & new_dec_valid),
    .head_valid (new_dec_valid), .head_data (new_dec_head), .space (new_dec_space));

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 500000;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if ({ref_skid_valid, ref_skid_head, ref_skid_space} !== {new_skid_valid, new_skid_head, new_skid_space}) begin
        skid_errors = skid_errors + 1;
        if (skid_errors <= 3) $display("skid buffer differs in cycle %0d", cycle);
      end
      if ({ref_dec_valid, ref_dec_head, ref_dec_space} !== {new_dec_valid, new_dec_head, new_dec_space}) begin
        dec_errors = dec_errors + 1;
        if (dec_errors <= 3) $display("decoder port buffer differs in cycle %0d", cycle);
      end
      skid_pushes = skid_pushes + (skid_push & ref_skid_space);
      dec_pushes = dec_pushes + (dec_push & ref_dec_space);
      skid_push = $random;
      skid_pop = ($random & 3) != 0;
      skid_data = $random;
      clear = ($random & 255) == 0;
      dec_push = $random;
      dec_pop = ($random & 3) == 0 ? 1'b1 : $random;
      dec_data = $random;
      rst_n = ($random & 16383) != 0;
    end
    $display("%s skid: %0d cycles, %0d pushes, %0d differing", skid_errors == 0 ? "PASS" : "FAIL",
             cycles, skid_pushes, skid_errors);
    $display("%s dec: %0d cycles, %0d pushes, %0d differing", dec_errors == 0 ? "PASS" : "FAIL",
             cycles, dec_pushes, dec_errors);
    $finish;
  end
endmodule
