`timescale 1ns/1ps
module merger_scan_tb;

  // CHAIN LENGTHS
  int unsigned length [2];
  int unsigned flips [2];
  int unsigned length0, length1, flips0, flips1;
  int unsigned cycles;

  reg          clk = 1'b0;
  reg  [1:0]   scan_in = 2'b00;
  wire [1:0]   scan_out;
  wire         in_ready;
  wire         rel_valid;
  wire [127:0] rel_data;
  wire         rel_slot;
  wire [8:0]   rel_word;
  wire         rel_last;
  wire         st_error;

  // Shift mode: both test controls high, functional inputs quiet.
  rrm_merger dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cg_force  (1'b0),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (32'd0),
    .in_slot   (1'b0),
    .in_beat   (9'd0),
    .in_last   (1'b0),
    .in_first  (1'b0),
    .in_final  (1'b0),
    .in_inc0   (4'd0),
    .in_inc1   (4'd0),
    .rel_valid (rel_valid),
    .rel_ready (1'b0),
    .rel_data  (rel_data),
    .rel_slot  (rel_slot),
    .rel_word  (rel_word),
    .rel_last  (rel_last),
    .st_error  (st_error)
  );

  always #5 clk = ~clk;

  // PATTERN
  // Each chain gets its own LFSR stream, long enough to fill the chain and then replace its
  // whole content. The bit shifted in at edge t comes out after edge
  // t + length - 1, inverted when the number of inverting stages is odd.
  reg [15:0] lfsr [0:1];
  reg        sent [0:1][0:8191];
  int unsigned checked [2];
  int unsigned errors = 0;
  reg expected;

  initial begin
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1) ||
        !$value$plusargs("flips0=%d", flips0) || !$value$plusargs("flips1=%d", flips1)) begin
      $display("SCAN FAIL: chain lengths not given");
      $finish;
    end
    length[0] = length0;
    length[1] = length1;
    flips[0] = flips0;
    flips[1] = flips1;
    cycles = 2 * (length[0] > length[1] ? length[0] : length[1]) + 16;
    if (cycles > 8192) begin
      $display("SCAN FAIL: chains longer than the bench's record");
      $finish;
    end
    lfsr[0] = 16'hace1;
    lfsr[1] = 16'h1d53;
    checked[0] = 0;
    checked[1] = 0;

    for (int unsigned t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < 2; c++) begin
        if (t >= length[c]) begin
          expected = sent[c][t - length[c]] ^ (flips[c] % 2);
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN FAIL: chain %0d, cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            end
          end
          checked[c]++;
        end
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        scan_in[c] = lfsr[c][0];
        sent[c][t] = lfsr[c][0];
      end
    end

    for (int c = 0; c < 2; c++) begin
      $display("chain %0d: %0d flops, %0d inverting stages, %0d bits checked", c, length[c], flips[c], checked[c]);
    end
    if (errors == 0 && checked[0] > 0 && checked[1] > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
