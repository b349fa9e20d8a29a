// Random comparison of the release arbiter against its reference: random release words with
// random valid, last and word fields on all eight instances, random decoder ready, and the
// instances switched off and on at random, so that codewords are aborted at every stage. Every
// output is compared in every cycle.
`timescale 1ns/1ps
module release_tb;
  reg           clk = 1'b0;
  reg           rst_n = 1'b0;
  reg           inst_on = 1'b0;
  reg  [7:0]    rel_valid = 8'd0;
  reg  [1023:0] rel_data = 1024'd0;
  reg  [7:0]    rel_slot = 8'd0;
  reg  [71:0]   rel_word = 72'd0;
  reg  [7:0]    rel_last = 8'd0;
  reg  [1:0]    dec_ready = 2'd0;
  wire [7:0]    ref_rel_ready, new_rel_ready;
  wire [1:0]    ref_dec_valid, new_dec_valid, ref_dec_last, new_dec_last, ref_dec_abort, new_dec_abort;
  wire [255:0]  ref_dec_data, new_dec_data;
  wire [7:0]    ref_dec_slot, new_dec_slot, ref_free_slot, new_free_slot;
  wire [17:0]   ref_dec_word, new_dec_word;
  wire [1:0]    ref_free_valid, new_free_valid;
  integer       cycles;
  integer       cycle;
  integer       word;
  integer       errors = 0;
  integer       delivered = 0;
  integer       aborts = 0;

  ref_release_arb u_ref (
    .clk (clk), .rst_n (rst_n), .port_open (rst_n), .scan_mode (1'b0), .inst_on (inst_on),
    .rel_valid (rel_valid), .rel_ready (ref_rel_ready), .rel_data (rel_data), .rel_slot (rel_slot),
    .rel_word (rel_word), .rel_last (rel_last), .dec_valid (ref_dec_valid), .dec_ready (dec_ready),
    .dec_data (ref_dec_data), .dec_slot (ref_dec_slot), .dec_word (ref_dec_word),
    .dec_last (ref_dec_last), .dec_abort (ref_dec_abort), .free_valid (ref_free_valid),
    .free_slot (ref_free_slot));

  rrm_release_arb u_new (
    .clk (clk), .rst_n (rst_n), .port_open (rst_n), .scan_mode (1'b0), .inst_on (inst_on),
    .rel_valid (rel_valid), .rel_ready (new_rel_ready), .rel_data (rel_data), .rel_slot (rel_slot),
    .rel_word (rel_word), .rel_last (rel_last), .dec_valid (new_dec_valid), .dec_ready (dec_ready),
    .dec_data (new_dec_data), .dec_slot (new_dec_slot), .dec_word (new_dec_word),
    .dec_last (new_dec_last), .dec_abort (new_dec_abort), .free_valid (new_free_valid),
    .free_slot (new_free_slot));

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if ({ref_rel_ready, ref_dec_valid, ref_dec_data, ref_dec_slot, ref_dec_word, ref_dec_last,
           ref_dec_abort, ref_free_valid, ref_free_slot}
          !== {new_rel_ready, new_dec_valid, new_dec_data, new_dec_slot, new_dec_word, new_dec_last,
               new_dec_abort, new_free_valid, new_free_slot}) begin
        errors = errors + 1;
        if (errors <= 3) $display("release arbiter differs in cycle %0d", cycle);
      end
      delivered = delivered + (ref_dec_valid[0] & dec_ready[0]) + (ref_dec_valid[1] & dec_ready[1]);
      aborts = aborts + (ref_dec_valid[0] & dec_ready[0] & ref_dec_abort[0])
             + (ref_dec_valid[1] & dec_ready[1] & ref_dec_abort[1]);
      for (word = 0; word < 32; word = word + 1) rel_data[32*word +: 32] = $random;
      rel_valid = $random;
      rel_slot = $random;
      rel_word = {$random, $random, $random};
      rel_last = $random & $random & $random;
      dec_ready = $random;
      if (($random & 255) == 0) inst_on = ~inst_on;
      if (!inst_on && ($random & 31) == 0) inst_on = 1'b1;
      rst_n = ($random & 65535) != 0;
    end
    $display("%s release: %0d cycles, %0d words delivered, %0d abort words, %0d differing",
             errors == 0 ? "PASS" : "FAIL", cycles, delivered, aborts, errors);
    $finish;
  end
endmodule
