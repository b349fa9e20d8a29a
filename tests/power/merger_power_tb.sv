`timescale 1ns/1ps
module merger_power_tb;

  // SETTINGS
  string  load = "idle";
  string  vcd = "merger_power.vcd";
  integer window = 400;
  integer settle = 100;
  reg     force_gates;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cg_force = 1'b0;
  reg          in_valid = 1'b0;
  reg  [31:0]  in_data = 32'd0;
  reg          in_slot = 1'b0;
  reg  [8:0]   in_beat = 9'd0;
  reg          in_last = 1'b0;
  reg          in_first = 1'b0;
  reg          in_final = 1'b0;
  reg  [3:0]   in_inc0 = 4'h1;      // reset value of INC[p]
  reg  [3:0]   in_inc1 = 4'hf;
  reg          rel_ready = 1'b1;
  wire         in_ready;
  wire         rel_valid;
  wire [127:0] rel_data;
  wire         rel_slot;
  wire [8:0]   rel_word;
  wire         rel_last;
  wire         st_error;
  wire [1:0]   scan_out;

  rrm_merger dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_force  (cg_force),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_slot   (in_slot),
    .in_beat   (in_beat),
    .in_last   (in_last),
    .in_first  (in_first),
    .in_final  (in_final),
    .in_inc0   (in_inc0),
    .in_inc1   (in_inc1),
    .rel_valid (rel_valid),
    .rel_ready (rel_ready),
    .rel_data  (rel_data),
    .rel_slot  (rel_slot),
    .rel_word  (rel_word),
    .rel_last  (rel_last),
    .st_error  (st_error)
  );

  always #0.5 clk = ~clk;

  // WINDOW COUNTS
  reg     counting = 1'b0;
  integer cycles = 0;
  integer beats = 0;
  integer words = 0;
  integer errors = 0;

  always @(posedge clk) begin
    if (counting) begin
      cycles = cycles + 1;
      beats = beats + (in_valid && in_ready);
      words = words + (rel_valid && rel_ready);
      errors = errors + st_error;
    end
  end

  // One pass of 512 beats on a slot, one beat a cycle while in_ready is high.
  task automatic send_pass(input reg slot, input reg first_pass, input reg final_pass);
    integer beat;
    for (beat = 0; beat < 512; beat = beat + 1) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data  = $random;
      in_slot  = slot;
      in_beat  = beat;
      in_last  = (beat == 511);
      in_first = first_pass;
      in_final = final_pass && (beat == 511);
      @(posedge clk);
      while (!in_ready) @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic measure;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    counting = 1'b1;
    repeat (window) @(posedge clk);
    counting = 1'b0;
    $display("POWER WINDOW %0s cg_force %0d from %0d ns for %0d cycles: %0d beats, %0d words, %0d errors",
             load, cg_force, $time - window, cycles, beats, words, errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("load=%s", load));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("window=%d", window));
    cg_force = (load == "full");
    if ($value$plusargs("cg_force=%d", force_gates)) cg_force = force_gates;
    if (load != "idle" && load != "full") begin
      $display("POWER ERROR unknown load %0s", load);
      $finish;
    end

    repeat (10) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // IDLE
    // Reset released, no beats, every register at its reset value.
    if (load == "idle") begin
      repeat (settle) @(posedge clk);
      measure;
    end

    // FULL LOAD
    // Slot 1 takes its first pass and slot 0 two passes, so that slot 0 drains while the
    // second pass of slot 1 is added at one beat a cycle.
    send_pass(1'b1, 1'b1, 1'b0);
    send_pass(1'b0, 1'b1, 1'b0);
    send_pass(1'b0, 1'b0, 1'b1);
    fork
      send_pass(1'b1, 1'b0, 1'b0);
      begin
        repeat (settle) @(posedge clk);
        measure;
      end
    join
  end

endmodule
