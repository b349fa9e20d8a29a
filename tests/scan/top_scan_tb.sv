`timescale 1ns/1ps
module top_scan_tb;

  localparam int CHAINS = 20;
  localparam int RECORD = 8192;

  reg           clk = 1'b0;
  reg           axi_aclk = 1'b0;
  reg  [19:0]   scan_in = 20'd0;
  wire [19:0]   scan_out;
  wire [15:0]   ch_ready;
  wire          slot_req_ready;
  wire          slot_gnt_valid;
  wire [3:0]    slot_gnt_id;
  wire [1:0]    dec_valid;
  wire [255:0]  dec_data;
  wire [7:0]    dec_slot;
  wire [17:0]   dec_word;
  wire [1:0]    dec_last;
  wire [1:0]    dec_abort;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire [1:0]    axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire [31:0]   axi_rdata;
  wire [1:0]    axi_rresp;
  wire          pwr_sw_req;

  // Shift mode with the switch acknowledge high, as the tester holds it. Resets stay released
  // and every functional input is quiet.
  rrm_top dut (
    .clk             (clk),
    .axi_aclk        (axi_aclk),
    .rst_n           (1'b1),
    .axi_aresetn     (1'b1),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ch_valid        (16'd0),
    .ch_ready        (ch_ready),
    .ch_data         (512'd0),
    .ch_slot         (64'd0),
    .ch_pass         (64'd0),
    .ch_beat         (144'd0),
    .ch_last         (16'd0),
    .slot_req_valid  (1'b0),
    .slot_req_ready  (slot_req_ready),
    .slot_req_passes (4'd0),
    .slot_gnt_valid  (slot_gnt_valid),
    .slot_gnt_id     (slot_gnt_id),
    .dec_valid       (dec_valid),
    .dec_ready       (2'b00),
    .dec_data        (dec_data),
    .dec_slot        (dec_slot),
    .dec_word        (dec_word),
    .dec_last        (dec_last),
    .dec_abort       (dec_abort),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_awaddr      (12'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_araddr      (12'd0),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .pwr_sw_req      (pwr_sw_req),
    .pwr_sw_ack      (1'b1)
  );

  // Both clocks shift at 100 MHz with rising edges aligned.
  always #5 clk = ~clk;
  always #5 axi_aclk = ~axi_aclk;

  // ISOLATION
  // The isolation input of every clamp cell, listed from the netlist by the script.
  wire [`CLAMPS-1:0] clamp_enable;
  `include "clamps.svh"

  // INSTANCE PINS
  wire [15:0] instance_scan_in = {dut.u_merger_7.scan_in, dut.u_merger_6.scan_in, dut.u_merger_5.scan_in,
                                  dut.u_merger_4.scan_in, dut.u_merger_3.scan_in, dut.u_merger_2.scan_in,
                                  dut.u_merger_1.scan_in, dut.u_merger_0.scan_in};
  wire [15:0] instance_scan_out = {dut.u_merger_7.scan_out, dut.u_merger_6.scan_out, dut.u_merger_5.scan_out,
                                   dut.u_merger_4.scan_out, dut.u_merger_3.scan_out, dut.u_merger_2.scan_out,
                                   dut.u_merger_1.scan_out, dut.u_merger_0.scan_out};
  wire [7:0]  instance_scan_en = {dut.u_merger_7.scan_en, dut.u_merger_6.scan_en, dut.u_merger_5.scan_en,
                                  dut.u_merger_4.scan_en, dut.u_merger_3.scan_en, dut.u_merger_2.scan_en,
                                  dut.u_merger_1.scan_en, dut.u_merger_0.scan_en};
  wire [7:0]  instance_scan_mode = {dut.u_merger_7.scan_mode, dut.u_merger_6.scan_mode, dut.u_merger_5.scan_mode,
                                    dut.u_merger_4.scan_mode, dut.u_merger_3.scan_mode, dut.u_merger_2.scan_mode,
                                    dut.u_merger_1.scan_mode, dut.u_merger_0.scan_mode};

  int unsigned length [CHAINS];
  int unsigned flips [CHAINS];
  int unsigned checked [CHAINS];
  reg [15:0]   lfsr [CHAINS];
  reg          sent [CHAINS][RECORD];
  int unsigned cycles = 0;
  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned mode_errors = 0;
  bit          started = 1'b0;
  int unsigned closed;
  int unsigned value;
  reg          expected;

  task automatic mode_fail(input string what, input int unsigned cycle);
    mode_errors++;
    if (mode_errors <= 10) begin
      $display("SCAN FAIL: cycle %0d: %s", cycle, what);
    end
  endtask

  // The request must never drop, not even for a glitch between samples.
  always @(pwr_sw_req) begin
    if (started && pwr_sw_req !== 1'b1) begin
      mode_fail($sformatf("pwr_sw_req went to %b at %0t", pwr_sw_req, $time), cycle);
    end
  end

  // PATTERN
  // Each chain gets its own LFSR stream, long enough to fill the longest chain and then replace
  // its whole content. The bit shifted in at edge t comes out after edge t + length - 1,
  // inverted when the number of inverting stages is odd.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("SCAN FAIL: chain %0d has no length", c);
        $finish;
      end
      length[c] = value;
      if (!$value$plusargs($sformatf("flips%0d=%%d", c), value)) begin
        $display("SCAN FAIL: chain %0d has no inversion count", c);
        $finish;
      end
      flips[c] = value;
      if (length[c] > cycles) begin
        cycles = length[c];
      end
      lfsr[c] = 16'hace1 ^ (16'h1d53 * (c + 1));
      checked[c] = 0;
    end
    cycles = 2 * cycles + 16;
    if (cycles > RECORD) begin
      $display("SCAN FAIL: chains longer than the bench's record");
      $finish;
    end

    for (int unsigned t = 0; t < cycles; t++) begin
      @(negedge clk);
      started = 1'b1;
      cycle = t;

      // Test controls and isolation
      if (pwr_sw_req !== 1'b1) begin
        mode_fail($sformatf("pwr_sw_req is %b", pwr_sw_req), t);
      end
      if (clamp_enable !== {`CLAMPS{1'b1}}) begin
        closed = 0;
        for (int i = 0; i < `CLAMPS; i++) begin
          closed += clamp_enable[i] !== 1'b1;
        end
        mode_fail($sformatf("%0d of %0d clamps isolate", closed, `CLAMPS), t);
      end
      if (instance_scan_in !== scan_in[15:0]) begin
        mode_fail($sformatf("instance scan_in %h, top scan_in %h", instance_scan_in, scan_in[15:0]), t);
      end
      if (instance_scan_en !== 8'hff || instance_scan_mode !== 8'hff) begin
        mode_fail($sformatf("instance scan_en %b, scan_mode %b", instance_scan_en, instance_scan_mode), t);
      end
      if (instance_scan_out !== scan_out[15:0]) begin
        mode_fail($sformatf("instance scan_out %h, top scan_out %h", instance_scan_out, scan_out[15:0]), t);
      end

      // Chain outputs
      for (int c = 0; c < CHAINS; c++) begin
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
        sent[c][t] = lfsr[c][0];
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][t];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d inverting stages, %0d bits checked", c, length[c], flips[c], checked[c]);
    end
    if (errors == 0 && mode_errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches, %0d test mode errors", errors, mode_errors);
    end
    $finish;
  end

endmodule
