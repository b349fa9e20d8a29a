// Top level of the soft-read combining merger with its eight switched instances.
module rrm_top (
  // CLOCKS, RESETS AND TEST
  input           clk,
  input           axi_aclk,
  input           rst_n,
  input           axi_aresetn,
  input           scan_en,
  input           scan_mode,
  input  [19:0]   scan_in,
  output [19:0]   scan_out,

  // CHANNEL INGRESS
  input  [15:0]   ch_valid,
  output [15:0]   ch_ready,
  input  [511:0]  ch_data,
  input  [63:0]   ch_slot,
  input  [63:0]   ch_pass,
  input  [143:0]  ch_beat,
  input  [15:0]   ch_last,

  // SLOT REQUESTS
  input           slot_req_valid,
  output          slot_req_ready,
  input  [3:0]    slot_req_passes,
  output          slot_gnt_valid,
  output [3:0]    slot_gnt_id,

  // DECODER PORTS
  output [1:0]    dec_valid,
  input  [1:0]    dec_ready,
  output [255:0]  dec_data,
  output [7:0]    dec_slot,
  output [17:0]   dec_word,
  output [1:0]    dec_last,
  output [1:0]    dec_abort,

  // AXI4-LITE
  input           axi_awvalid,
  output          axi_awready,
  input  [11:0]   axi_awaddr,
  input           axi_wvalid,
  output          axi_wready,
  input  [31:0]   axi_wdata,
  input  [3:0]    axi_wstrb,
  output          axi_bvalid,
  input           axi_bready,
  output [1:0]    axi_bresp,
  input           axi_arvalid,
  output          axi_arready,
  input  [11:0]   axi_araddr,
  output          axi_rvalid,
  input           axi_rready,
  output [31:0]   axi_rdata,
  output [1:0]    axi_rresp,

  // POWER HANDSHAKE
  output          pwr_sw_req,
  input           pwr_sw_ack
);

  // RESETS
  wire core_rst_n;
  wire axi_rst_n;
  wire core_open;
  wire axi_open;

  rrm_reset_sync u_core_reset_sync (
    .clk   (clk),
    .raw_n (rst_n),
    .rst_n (core_rst_n)
  );

  rrm_reset_sync u_axi_reset_sync (
    .clk   (axi_aclk),
    .raw_n (axi_aresetn),
    .rst_n (axi_rst_n)
  );

  // Ports close with the synchronized reset, two edges after the raw reset falls.
  assign core_open = core_rst_n;
  assign axi_open  = axi_rst_n;

  // REGISTER DOMAIN
  wire         cg_force;
  wire         pwr_on;
  wire         pwr_clear;
  wire [15:0]  pwr_settle;
  wire [19:0]  pwr_ack_timeout;
  wire [19:0]  pwr_down_timeout;
  wire [11:0]  quiet;
  wire [2:0]   count_clear;
  wire         resume;
  wire         pwr_abort;
  wire         grant_hold;
  wire         inc_write;
  wire [3:0]   inc_index;
  wire [7:0]   inc_data;
  wire [127:0] inc_table;
  wire [2:0]   pwr_state;
  wire [2:0]   pwr_flags;
  wire         iso_n;
  wire         inst_on;
  wire         inst_run;
  wire         clocks_on;
  wire         grant_en;
  wire         sw_request;
  wire [15:0]  slot_busy;
  wire         slots_free;
  wire [31:0]  drop_count;
  wire [31:0]  lost_count;
  wire [31:0]  error_count;

  rrm_axi_regs u_axi_regs (
    .clk              (axi_aclk),
    .rst_n            (axi_rst_n),
    .port_open        (axi_open),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .cg_force         (cg_force),
    .pwr_on           (pwr_on),
    .pwr_clear        (pwr_clear),
    .pwr_settle       (pwr_settle),
    .pwr_ack_timeout  (pwr_ack_timeout),
    .pwr_down_timeout (pwr_down_timeout),
    .quiet            (quiet),
    .count_clear      (count_clear),
    .resume           (resume),
    .inc_write        (inc_write),
    .inc_index        (inc_index),
    .inc_data         (inc_data),
    .slot_busy        (slot_busy),
    .inst_on          (inst_on),
    .grant_hold       (grant_hold),
    .pwr_state        (pwr_state),
    .pwr_flags        (pwr_flags),
    .drop_count       (drop_count),
    .lost_count       (lost_count),
    .error_count      (error_count),
    .inc_table        (inc_table)
  );

  rrm_inc_table u_inc_table (
    .clk         (axi_aclk),
    .rst_n       (axi_rst_n),
    .write_en    (inc_write),
    .write_index (inc_index),
    .write_data  (inc_data),
    .table_out   (inc_table)
  );

  rrm_power_ctrl u_power_ctrl (
    .clk          (axi_aclk),
    .rst_n        (axi_rst_n),
    .on_request   (pwr_on),
    .flag_clear   (pwr_clear),
    .settle       (pwr_settle),
    .ack_timeout  (pwr_ack_timeout),
    .down_timeout (pwr_down_timeout),
    .slots_free   (slots_free),
    .pwr_sw_ack   (pwr_sw_ack),
    .sw_request   (sw_request),
    .iso_n        (iso_n),
    .inst_on      (inst_on),
    .inst_run     (inst_run),
    .clocks_on    (clocks_on),
    .grant_en     (grant_en),
    .abort        (pwr_abort),
    .state        (pwr_state),
    .flags        (pwr_flags)
  );

  // Scan shift must never move the package switch, so scan_mode holds the request high.
  assign pwr_sw_req = sw_request | scan_mode;

  // CHANNEL PORTS
  wire [127:0] head_target;
  wire [511:0] head_data;
  wire [63:0]  head_slot;
  wire [63:0]  head_pass;
  wire [143:0] head_beat;
  wire [15:0]  head_last;
  wire [15:0]  head_pop;

  genvar chan;

  generate
    for (chan = 0; chan < 16; chan = chan + 1) begin : g_channel
      rrm_channel_port u_channel (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .port_open   (core_open),
        .scan_mode   (scan_mode),
        .ch_valid    (ch_valid[chan]),
        .ch_ready    (ch_ready[chan]),
        .ch_data     (ch_data[32*chan +: 32]),
        .ch_slot     (ch_slot[4*chan +: 4]),
        .ch_pass     (ch_pass[4*chan +: 4]),
        .ch_beat     (ch_beat[9*chan +: 9]),
        .ch_last     (ch_last[chan]),
        .pop         (head_pop[chan]),
        .head_target (head_target[8*chan +: 8]),
        .head_data   (head_data[32*chan +: 32]),
        .head_slot   (head_slot[4*chan +: 4]),
        .head_pass   (head_pass[4*chan +: 4]),
        .head_beat   (head_beat[9*chan +: 9]),
        .head_last   (head_last[chan])
      );
    end
  endgenerate

  // CROSSBAR
  wire [15:0]  slot_accum;
  wire [15:0]  slot_first;
  wire [15:0]  slot_final;
  wire [15:0]  slot_lost;
  wire [7:0]   pass_done;
  wire [7:0]   pass_slot;
  wire [7:0]   beat_drop;
  wire [7:0]   in_valid;
  wire [7:0]   in_ready;
  wire [255:0] in_data;
  wire [7:0]   in_slot;
  wire [71:0]  in_beat;
  wire [7:0]   in_last;
  wire [7:0]   in_first;
  wire [7:0]   in_final;
  wire [31:0]  in_inc0;
  wire [31:0]  in_inc1;

  rrm_ingress_xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .inst_on     (inst_on),
    .inc_table   (inc_table),
    .head_target (head_target),
    .head_data   (head_data),
    .head_slot   (head_slot),
    .head_pass   (head_pass),
    .head_beat   (head_beat),
    .head_last   (head_last),
    .head_pop    (head_pop),
    .slot_accum  (slot_accum),
    .slot_first  (slot_first),
    .slot_final  (slot_final),
    .pass_done   (pass_done),
    .pass_slot   (pass_slot),
    .beat_drop   (beat_drop),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_slot     (in_slot),
    .in_beat     (in_beat),
    .in_last     (in_last),
    .in_first    (in_first),
    .in_final    (in_final),
    .in_inc0     (in_inc0),
    .in_inc1     (in_inc1)
  );

  // SLOT ALLOCATOR
  wire [1:0] free_valid;
  wire [7:0] free_slot;

  rrm_slot_alloc u_slot_alloc (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_open       (core_open),
    .inst_on         (inst_on),
    .grant_en        (grant_en),
    .quiet           (quiet),
    .abort           (pwr_abort),
    .resume          (resume),
    .grant_hold      (grant_hold),
    .slot_req_valid  (slot_req_valid),
    .slot_req_ready  (slot_req_ready),
    .slot_req_passes (slot_req_passes),
    .slot_gnt_valid  (slot_gnt_valid),
    .slot_gnt_id     (slot_gnt_id),
    .pass_done       (pass_done),
    .pass_slot       (pass_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .slot_busy       (slot_busy),
    .slots_free      (slots_free),
    .slot_accum      (slot_accum),
    .slot_first      (slot_first),
    .slot_final      (slot_final),
    .slot_lost       (slot_lost)
  );

  // RELEASE ARBITER
  wire [7:0]    rel_valid;
  wire [7:0]    rel_ready;
  wire [1023:0] rel_data;
  wire [7:0]    rel_slot;
  wire [71:0]   rel_word;
  wire [7:0]    rel_last;
  wire [7:0]    st_error;

  rrm_release_arb u_release_arb (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .port_open  (core_open),
    .scan_mode  (scan_mode),
    .inst_on    (inst_on),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_data   (rel_data),
    .rel_slot   (rel_slot),
    .rel_word   (rel_word),
    .rel_last   (rel_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_slot   (dec_slot),
    .dec_word   (dec_word),
    .dec_last   (dec_last),
    .dec_abort  (dec_abort),
    .free_valid (free_valid),
    .free_slot  (free_slot)
  );

  // EVENT COUNTERS
  rrm_event_counter #(
    .EVENTS (8)
  ) u_drop_counter (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (beat_drop),
    .clear  (count_clear[0]),
    .count  (drop_count)
  );

  rrm_event_counter #(
    .EVENTS (16)
  ) u_lost_counter (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (slot_lost),
    .clear  (count_clear[1]),
    .count  (lost_count)
  );

  rrm_event_counter #(
    .EVENTS (8)
  ) u_error_counter (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .events (st_error),
    .clear  (count_clear[2]),
    .count  (error_count)
  );

  // MERGER INSTANCES
  wire          clamp_iso_n;
  wire [7:0]    inst_clk;
  wire [7:0]    inst_rst_n;
  wire [7:0]    raw_in_ready;
  wire [7:0]    raw_rel_valid;
  wire [1023:0] raw_rel_data;
  wire [7:0]    raw_rel_slot;
  wire [71:0]   raw_rel_word;
  wire [7:0]    raw_rel_last;
  wire [7:0]    raw_st_error;
  wire [15:0]   raw_scan_out;
  wire [15:0]   clamped_scan_out;
  reg  [7:0]    inst_cg_force;
  wire [15:0]   inst_scan_in;
  reg  [7:0]    gate_enable;

  assign clamp_iso_n     = iso_n | scan_mode;

  // Held low outside scan mode. The scan pins are on the east edge, up to 600 um from an
  // instance, too far for the functional input budget.
  assign inst_scan_in    = scan_in[15:0] & {16{scan_mode}};
  assign scan_out[19:16] = 4'b0000;

  genvar inst;

  generate
    for (inst = 0; inst < 8; inst = inst + 1) begin : g_inst
      reg          inst_reset_n;
      reg  [1:0]   reset_hold;
      wire         inst_active;

      // INSTANCE RESET
      always @(posedge clk) begin
        if (!core_rst_n) begin
          inst_reset_n <= 1'b0;
          reset_hold <= 2'b11;
        end else begin
          inst_reset_n <= inst_run;
          reset_hold <= {reset_hold[0], ~inst_reset_n};
        end
      end

      assign inst_rst_n[inst] = inst_reset_n;

      // GATE FORCE
      // cg_force reaches the clock gates at the root of the instance's tree, about 360 ps ahead of
      // its registers, so it is taken into the core domain at each instance first. The eight
      // registers are equal, and synthesis merged them into one that drove all eight instances
      // over up to 300 um (run top-cts-8, -79.3 ps at u_merger_7/cg_force): keep keeps one
      // register for each instance, placed beside it.
      (* keep *)
      always @(posedge clk) begin
        if (!core_rst_n) begin
          inst_cg_force[inst] <= 1'b0;
        end else begin
          inst_cg_force[inst] <= cg_force;
        end
      end

      // ROOT CLOCK GATE
      // The instance resets synchronously, so its gate stays open through reset and two edges after.
      assign inst_active = cg_force | slot_busy[2*inst] | slot_busy[2*inst+1] | in_valid[inst]
                         | ~inst_reset_n | (|reset_hold);

      // The enable is registered beside the gate. The gate is clocked with the instance, a whole
      // partition tree ahead of the top's registers, which left the allocator's busy logic 211 ps
      // short. A slot is busy from its grant, so its beats never meet a gate one cycle late.
      always @(posedge clk) begin
        gate_enable[inst] <= clocks_on & inst_active;
      end

      rrm_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (gate_enable[inst]),
        .test_enable (scan_mode),
        .gated_clk   (inst_clk[inst])
      );

      // ISOLATION CLAMPS
      rrm_iso_clamp #(
        .WIDTH (144)
      ) u_clamp (
        .data_in  ({raw_scan_out[2*inst +: 2], raw_st_error[inst], raw_rel_last[inst],
                    raw_rel_word[9*inst +: 9], raw_rel_slot[inst], raw_rel_data[128*inst +: 128],
                    raw_rel_valid[inst], raw_in_ready[inst]}),
        .iso_n    (clamp_iso_n),
        .data_out ({clamped_scan_out[2*inst +: 2], st_error[inst], rel_last[inst], rel_word[9*inst +: 9],
                    rel_slot[inst], rel_data[128*inst +: 128], rel_valid[inst], in_ready[inst]})
      );

      // SCAN OUTPUTS
      // Held low outside scan mode. In functional mode the chain ends toggle with the instance's
      // last flop, which is clocked a whole partition tree later than the top's registers.
      assign scan_out[2*inst +: 2] = clamped_scan_out[2*inst +: 2] & {2{scan_mode}};
    end
  endgenerate

  rrm_merger u_merger_0 (
    .clk       (inst_clk[0]),
    .rst_n     (inst_rst_n[0]),
    .cg_force  (inst_cg_force[0]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[1:0]),
    .scan_out  (raw_scan_out[1:0]),
    .in_valid  (in_valid[0]),
    .in_ready  (raw_in_ready[0]),
    .in_data   (in_data[31:0]),
    .in_slot   (in_slot[0]),
    .in_beat   (in_beat[8:0]),
    .in_last   (in_last[0]),
    .in_first  (in_first[0]),
    .in_final  (in_final[0]),
    .in_inc0   (in_inc0[3:0]),
    .in_inc1   (in_inc1[3:0]),
    .rel_valid (raw_rel_valid[0]),
    .rel_ready (rel_ready[0]),
    .rel_data  (raw_rel_data[127:0]),
    .rel_slot  (raw_rel_slot[0]),
    .rel_word  (raw_rel_word[8:0]),
    .rel_last  (raw_rel_last[0]),
    .st_error  (raw_st_error[0])
  );

  rrm_merger u_merger_1 (
    .clk       (inst_clk[1]),
    .rst_n     (inst_rst_n[1]),
    .cg_force  (inst_cg_force[1]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[3:2]),
    .scan_out  (raw_scan_out[3:2]),
    .in_valid  (in_valid[1]),
    .in_ready  (raw_in_ready[1]),
    .in_data   (in_data[63:32]),
    .in_slot   (in_slot[1]),
    .in_beat   (in_beat[17:9]),
    .in_last   (in_last[1]),
    .in_first  (in_first[1]),
    .in_final  (in_final[1]),
    .in_inc0   (in_inc0[7:4]),
    .in_inc1   (in_inc1[7:4]),
    .rel_valid (raw_rel_valid[1]),
    .rel_ready (rel_ready[1]),
    .rel_data  (raw_rel_data[255:128]),
    .rel_slot  (raw_rel_slot[1]),
    .rel_word  (raw_rel_word[17:9]),
    .rel_last  (raw_rel_last[1]),
    .st_error  (raw_st_error[1])
  );

  rrm_merger u_merger_2 (
    .clk       (inst_clk[2]),
    .rst_n     (inst_rst_n[2]),
    .cg_force  (inst_cg_force[2]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[5:4]),
    .scan_out  (raw_scan_out[5:4]),
    .in_valid  (in_valid[2]),
    .in_ready  (raw_in_ready[2]),
    .in_data   (in_data[95:64]),
    .in_slot   (in_slot[2]),
    .in_beat   (in_beat[26:18]),
    .in_last   (in_last[2]),
    .in_first  (in_first[2]),
    .in_final  (in_final[2]),
    .in_inc0   (in_inc0[11:8]),
    .in_inc1   (in_inc1[11:8]),
    .rel_valid (raw_rel_valid[2]),
    .rel_ready (rel_ready[2]),
    .rel_data  (raw_rel_data[383:256]),
    .rel_slot  (raw_rel_slot[2]),
    .rel_word  (raw_rel_word[26:18]),
    .rel_last  (raw_rel_last[2]),
    .st_error  (raw_st_error[2])
  );

  rrm_merger u_merger_3 (
    .clk       (inst_clk[3]),
    .rst_n     (inst_rst_n[3]),
    .cg_force  (inst_cg_force[3]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[7:6]),
    .scan_out  (raw_scan_out[7:6]),
    .in_valid  (in_valid[3]),
    .in_ready  (raw_in_ready[3]),
    .in_data   (in_data[127:96]),
    .in_slot   (in_slot[3]),
    .in_beat   (in_beat[35:27]),
    .in_last   (in_last[3]),
    .in_first  (in_first[3]),
    .in_final  (in_final[3]),
    .in_inc0   (in_inc0[15:12]),
    .in_inc1   (in_inc1[15:12]),
    .rel_valid (raw_rel_valid[3]),
    .rel_ready (rel_ready[3]),
    .rel_data  (raw_rel_data[511:384]),
    .rel_slot  (raw_rel_slot[3]),
    .rel_word  (raw_rel_word[35:27]),
    .rel_last  (raw_rel_last[3]),
    .st_error  (raw_st_error[3])
  );

  rrm_merger u_merger_4 (
    .clk       (inst_clk[4]),
    .rst_n     (inst_rst_n[4]),
    .cg_force  (inst_cg_force[4]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[9:8]),
    .scan_out  (raw_scan_out[9:8]),
    .in_valid  (in_valid[4]),
    .in_ready  (raw_in_ready[4]),
    .in_data   (in_data[159:128]),
    .in_slot   (in_slot[4]),
    .in_beat   (in_beat[44:36]),
    .in_last   (in_last[4]),
    .in_first  (in_first[4]),
    .in_final  (in_final[4]),
    .in_inc0   (in_inc0[19:16]),
    .in_inc1   (in_inc1[19:16]),
    .rel_valid (raw_rel_valid[4]),
    .rel_ready (rel_ready[4]),
    .rel_data  (raw_rel_data[639:512]),
    .rel_slot  (raw_rel_slot[4]),
    .rel_word  (raw_rel_word[44:36]),
    .rel_last  (raw_rel_last[4]),
    .st_error  (raw_st_error[4])
  );

  rrm_merger u_merger_5 (
    .clk       (inst_clk[5]),
    .rst_n     (inst_rst_n[5]),
    .cg_force  (inst_cg_force[5]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[11:10]),
    .scan_out  (raw_scan_out[11:10]),
    .in_valid  (in_valid[5]),
    .in_ready  (raw_in_ready[5]),
    .in_data   (in_data[191:160]),
    .in_slot   (in_slot[5]),
    .in_beat   (in_beat[53:45]),
    .in_last   (in_last[5]),
    .in_first  (in_first[5]),
    .in_final  (in_final[5]),
    .in_inc0   (in_inc0[23:20]),
    .in_inc1   (in_inc1[23:20]),
    .rel_valid (raw_rel_valid[5]),
    .rel_ready (rel_ready[5]),
    .rel_data  (raw_rel_data[767:640]),
    .rel_slot  (raw_rel_slot[5]),
    .rel_word  (raw_rel_word[53:45]),
    .rel_last  (raw_rel_last[5]),
    .st_error  (raw_st_error[5])
  );

  rrm_merger u_merger_6 (
    .clk       (inst_clk[6]),
    .rst_n     (inst_rst_n[6]),
    .cg_force  (inst_cg_force[6]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[13:12]),
    .scan_out  (raw_scan_out[13:12]),
    .in_valid  (in_valid[6]),
    .in_ready  (raw_in_ready[6]),
    .in_data   (in_data[223:192]),
    .in_slot   (in_slot[6]),
    .in_beat   (in_beat[62:54]),
    .in_last   (in_last[6]),
    .in_first  (in_first[6]),
    .in_final  (in_final[6]),
    .in_inc0   (in_inc0[27:24]),
    .in_inc1   (in_inc1[27:24]),
    .rel_valid (raw_rel_valid[6]),
    .rel_ready (rel_ready[6]),
    .rel_data  (raw_rel_data[895:768]),
    .rel_slot  (raw_rel_slot[6]),
    .rel_word  (raw_rel_word[62:54]),
    .rel_last  (raw_rel_last[6]),
    .st_error  (raw_st_error[6])
  );

  rrm_merger u_merger_7 (
    .clk       (inst_clk[7]),
    .rst_n     (inst_rst_n[7]),
    .cg_force  (inst_cg_force[7]),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (inst_scan_in[15:14]),
    .scan_out  (raw_scan_out[15:14]),
    .in_valid  (in_valid[7]),
    .in_ready  (raw_in_ready[7]),
    .in_data   (in_data[255:224]),
    .in_slot   (in_slot[7]),
    .in_beat   (in_beat[71:63]),
    .in_last   (in_last[7]),
    .in_first  (in_first[7]),
    .in_final  (in_final[7]),
    .in_inc0   (in_inc0[31:28]),
    .in_inc1   (in_inc1[31:28]),
    .rel_valid (raw_rel_valid[7]),
    .rel_ready (rel_ready[7]),
    .rel_data  (raw_rel_data[1023:896]),
    .rel_slot  (raw_rel_slot[7]),
    .rel_word  (raw_rel_word[71:63]),
    .rel_last  (raw_rel_last[7]),
    .st_error  (raw_st_error[7])
  );

endmodule
