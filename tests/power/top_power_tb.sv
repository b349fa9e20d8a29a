`timescale 1ns/1ps
module top_power_tb;

  // SETTINGS
  string  load = "idle";
  string  vcd = "top_power.vcd";
  integer window = 400;
  integer settle = 100;
  reg     force_gates;

  reg          clk = 1'b0;
  reg          axi_aclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          axi_aresetn = 1'b0;
  reg  [15:0]  ch_valid = 16'd0;
  reg  [511:0] ch_data = 512'd0;
  reg  [63:0]  ch_slot = 64'd0;
  reg  [63:0]  ch_pass = 64'd0;
  reg  [143:0] ch_beat = 144'd0;
  reg  [15:0]  ch_last = 16'd0;
  reg          slot_req_valid = 1'b0;
  reg  [3:0]   slot_req_passes = 4'd0;
  reg  [1:0]   dec_ready = 2'b11;
  reg          axi_awvalid = 1'b0;
  reg  [11:0]  axi_awaddr = 12'd0;
  reg          axi_wvalid = 1'b0;
  reg  [31:0]  axi_wdata = 32'd0;
  reg          axi_arvalid = 1'b0;
  reg  [11:0]  axi_araddr = 12'd0;
  reg          pwr_sw_ack = 1'b0;
  wire [19:0]  scan_out;
  wire [15:0]  ch_ready;
  wire         slot_req_ready;
  wire         slot_gnt_valid;
  wire [3:0]   slot_gnt_id;
  wire [1:0]   dec_valid;
  wire [255:0] dec_data;
  wire [7:0]   dec_slot;
  wire [17:0]  dec_word;
  wire [1:0]   dec_last;
  wire [1:0]   dec_abort;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         pwr_sw_req;

  rrm_top dut (
    .clk             (clk),
    .axi_aclk        (axi_aclk),
    .rst_n           (rst_n),
    .axi_aresetn     (axi_aresetn),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (20'd0),
    .scan_out        (scan_out),
    .ch_valid        (ch_valid),
    .ch_ready        (ch_ready),
    .ch_data         (ch_data),
    .ch_slot         (ch_slot),
    .ch_pass         (ch_pass),
    .ch_beat         (ch_beat),
    .ch_last         (ch_last),
    .slot_req_valid  (slot_req_valid),
    .slot_req_ready  (slot_req_ready),
    .slot_req_passes (slot_req_passes),
    .slot_gnt_valid  (slot_gnt_valid),
    .slot_gnt_id     (slot_gnt_id),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .dec_slot        (dec_slot),
    .dec_word        (dec_word),
    .dec_last        (dec_last),
    .dec_abort       (dec_abort),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (4'hf),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b1),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b1),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .pwr_sw_req      (pwr_sw_req),
    .pwr_sw_ack      (pwr_sw_ack)
  );

  // CLOCKS
  // axi_aclk rises on every second rising edge of clk, in the same time step.
  always begin
    #0.5;
    clk = 1'b1;
    axi_aclk = ~axi_aclk;
    #0.5;
    clk = 1'b0;
  end

  // PACKAGE SWITCH
  always @(posedge axi_aclk) begin
    if (pwr_sw_req && !pwr_sw_ack) begin
      repeat (8) @(posedge axi_aclk);
      pwr_sw_ack <= 1'b1;
    end else if (!pwr_sw_req) begin
      pwr_sw_ack <= 1'b0;
    end
  end

  // WINDOW COUNTS
  reg     counting = 1'b0;
  integer cycles = 0;
  integer beats = 0;
  integer words = 0;
  integer bit_index;

  // Icarus miscounts $countones of an expression here, so the bits are added one by one.
  always @(posedge clk) begin
    if (counting) begin
      cycles = cycles + 1;
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        beats = beats + (ch_valid[bit_index] && ch_ready[bit_index]);
      end
      for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin
        words = words + (dec_valid[bit_index] && dec_ready[bit_index]);
      end
    end
  end

  // The top's root gates should stop the instance clocks in an idle window.
  integer edges = 0;

  always @(posedge dut.u_merger_0.clk) edges = edges + counting;
  always @(posedge dut.u_merger_1.clk) edges = edges + counting;
  always @(posedge dut.u_merger_2.clk) edges = edges + counting;
  always @(posedge dut.u_merger_3.clk) edges = edges + counting;
  always @(posedge dut.u_merger_4.clk) edges = edges + counting;
  always @(posedge dut.u_merger_5.clk) edges = edges + counting;
  always @(posedge dut.u_merger_6.clk) edges = edges + counting;
  always @(posedge dut.u_merger_7.clk) edges = edges + counting;

  task automatic axi_write(input [11:0] address, input [31:0] data);
    @(negedge axi_aclk);
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = address;
    axi_wdata = data;
    @(posedge axi_aclk);
    while (!(axi_awready && axi_wready)) @(posedge axi_aclk);
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(posedge axi_aclk);
  endtask

  task automatic axi_read(input [11:0] address, output [31:0] data);
    @(negedge axi_aclk);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    @(posedge axi_aclk);
    while (!axi_arready) @(posedge axi_aclk);
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    @(posedge axi_aclk);
    while (!axi_rvalid) @(posedge axi_aclk);
    data = axi_rdata;
  endtask

  // SLOT REQUESTS
  reg [3:0] granted [16];

  task automatic request_slot(input integer index, input [3:0] passes);
    @(negedge clk);
    slot_req_valid = 1'b1;
    slot_req_passes = passes;
    @(posedge clk);
    while (!slot_req_ready) @(posedge clk);
    @(negedge clk);
    slot_req_valid = 1'b0;
    @(posedge clk);
    while (!slot_gnt_valid) @(posedge clk);
    granted[index] = slot_gnt_id;
  endtask

  // CHANNEL SOURCES
  // Channel c sends its passes to slot granted[c], one beat a cycle while ch_ready is high.
  reg     [15:0] start = 16'd0;
  reg     [15:0] done = 16'd0;
  integer        passes [16];
  integer        length [16];

  genvar channel;
  generate
    for (channel = 0; channel < 16; channel = channel + 1) begin : g_source
      integer pass;
      integer beat;
      initial begin
        wait (start[channel]);
        for (pass = 0; pass < passes[channel]; pass = pass + 1) begin
          for (beat = 0; beat < length[channel]; beat = beat + 1) begin
            @(negedge clk);
            ch_valid[channel] = 1'b1;
            ch_data[32*channel +: 32] = $random;
            ch_slot[4*channel +: 4] = granted[channel];
            ch_pass[4*channel +: 4] = pass;
            ch_beat[9*channel +: 9] = beat;
            ch_last[channel] = (beat == length[channel] - 1);
            @(posedge clk);
            while (!ch_ready[channel]) @(posedge clk);
          end
        end
        @(negedge clk);
        ch_valid[channel] = 1'b0;
        done[channel] = 1'b1;
      end
    end
  endgenerate

  task automatic measure;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    counting = 1'b1;
    repeat (window) @(posedge clk);
    counting = 1'b0;
    $display("POWER WINDOW %0s cg_force %0d from %0d ns for %0d cycles: %0d beats, %0d words, %0d instance clock edges",
             load, force_gates, $time - window, cycles, beats, words, edges);
    $finish;
  endtask

  reg [31:0] status;
  integer    index;

  initial begin
    void'($value$plusargs("load=%s", load));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("window=%d", window));
    force_gates = (load == "full");
    void'($value$plusargs("cg_force=%d", force_gates));
    if (load != "idle" && load != "full") begin
      $display("POWER ERROR unknown load %0s", load);
      $finish;
    end

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // POWER-UP
    axi_write(12'h000, {31'd0, force_gates});
    axi_write(12'h008, 32'd1);
    status = 32'd0;
    while (status[2:0] !== 3'd4) begin
      axi_read(12'h00c, status);
      if (status[10:8] !== 3'd0) begin
        $display("POWER ERROR power-up failed, PWR_STATUS 0x%0h", status);
        $finish;
      end
    end
    $display("POWER instances on at %0d ns, PWR_STATUS 0x%0h", $time, status);
    axi_write(12'h02c, 32'd1);

    // IDLE
    // Instances on, grant hold released, no request and no beat.
    if (load == "idle") begin
      repeat (settle) @(posedge clk);
      measure;
    end

    // FULL LOAD
    // Eight one-pass codewords of 128 beats on channels 0 to 7 drain through both decoder ports
    // while channels 8 to 15 add passes of 512 beats to the other slot of every instance.
    for (index = 0; index < 16; index = index + 1) begin
      request_slot(index, index < 8 ? 4'd0 : 4'd15);
      passes[index] = index < 8 ? 1 : 16;
      length[index] = index < 8 ? 128 : 512;
    end
    start = 16'hffff;
    wait (done[7:0] == 8'hff);
    repeat (20) @(posedge clk);
    measure;
  end

endmodule
