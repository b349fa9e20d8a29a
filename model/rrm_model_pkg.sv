// Reference model of soft-read combining, from the interface specification.
package rrm_model_pkg;

  localparam int MAX_BEATS = 512;
  localparam int BITS_PER_BEAT = 32;

  // SATURATING LLR ARITHMETIC
  function automatic logic [3:0] llr_add(input logic [3:0] old_llr, input logic [3:0] inc);
    int sum;
    sum = $signed(old_llr) + $signed(inc);
    if (sum > 7) begin
      return 4'sd7;
    end
    if (sum < -8) begin
      return 4'b1000;
    end
    return sum[3:0];
  endfunction

  // INCREMENT TABLE
  class rrm_inc_table;
    logic [3:0] inc0[16];
    logic [3:0] inc1[16];

    function new();
      reset();
    endfunction

    // Register reset value 0xF1: +1 for a hard 0, -1 for a hard 1
    function void reset();
      for (int p = 0; p < 16; p++) begin
        inc0[p] = 4'h1;
        inc1[p] = 4'hF;
      end
    endfunction

    function void write(input int pass, input logic [7:0] value);
      inc0[pass] = value[3:0];
      inc1[pass] = value[7:4];
    endfunction

    function logic [7:0] read(input int pass);
      return {inc1[pass], inc0[pass]};
    endfunction
  endclass

  // ONE CODEWORD SLOT
  class rrm_codeword;
    int num_beats;
    int passes_done;
    int threshold;
    logic [3:0] llr[MAX_BEATS * BITS_PER_BEAT];

    function new(input int threshold_passes = 1);
      threshold = threshold_passes;
      num_beats = 0;
      passes_done = 0;
      foreach (llr[i]) begin
        llr[i] = 4'h0;
      end
    endfunction

    // One beat at instance level: first pass writes, later passes add
    function void apply_beat(input bit first, input int beat, input logic [31:0] data,
                             input logic [3:0] inc0, input logic [3:0] inc1);
      for (int i = 0; i < BITS_PER_BEAT; i++) begin
        logic [3:0] inc;
        inc = data[i] ? inc1 : inc0;
        if (first) begin
          llr[beat * BITS_PER_BEAT + i] = inc;
        end else begin
          llr[beat * BITS_PER_BEAT + i] = llr_add(llr[beat * BITS_PER_BEAT + i], inc);
        end
      end
    endfunction

    // A whole pass at top level, with the pass index looked up in the table
    function void apply_pass(input rrm_inc_table table_in, input int pass,
                             input logic [31:0] beats[$]);
      bit first;
      first = (passes_done == 0);
      if (first) begin
        num_beats = beats.size();
      end
      for (int b = 0; b < beats.size() && b < num_beats; b++) begin
        apply_beat(first, b, beats[b], table_in.inc0[pass], table_in.inc1[pass]);
      end
      passes_done++;
    endfunction

    function bit complete();
      return passes_done >= threshold;
    endfunction

    // Expected release or decoder word
    function logic [127:0] word(input int index);
      logic [127:0] w;
      for (int i = 0; i < BITS_PER_BEAT; i++) begin
        w[4 * i +: 4] = llr[index * BITS_PER_BEAT + i];
      end
      return w;
    endfunction
  endclass

endpackage
