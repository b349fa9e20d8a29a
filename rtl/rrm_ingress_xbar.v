// Ingress crossbar from the sixteen channel registers to the eight instance output registers.
module rrm_ingress_xbar (
  input          clk,
  input          rst_n,
  input          scan_mode,
  input          inst_on,
  input  [127:0] inc_table,

  // CHANNEL HEADS
  input  [127:0] head_target,
  input  [511:0] head_data,
  input  [63:0]  head_slot,
  input  [63:0]  head_pass,
  input  [143:0] head_beat,
  input  [15:0]  head_last,
  output [15:0]  head_pop,

  // SLOT STATE
  input  [15:0]  slot_accum,
  input  [15:0]  slot_first,
  input  [15:0]  slot_final,
  output [7:0]   pass_done,
  output [7:0]   pass_slot,
  output [7:0]   beat_drop,

  // INSTANCE INGRESS
  output [7:0]   in_valid,
  input  [7:0]   in_ready,
  output [255:0] in_data,
  output [7:0]   in_slot,
  output [71:0]  in_beat,
  output [7:0]   in_last,
  output [7:0]   in_first,
  output [7:0]   in_final,
  output [31:0]  in_inc0,
  output [31:0]  in_inc1
);

  wire [127:0] grant_flat;
  reg  [15:0]  pop_all;
  integer      pop_index;

  genvar inst;
  genvar chan_gen;

  generate
    for (inst = 0; inst < 8; inst = inst + 1) begin : g_inst
      wire [15:0] request;
      wire [15:0] grant;
      wire        arbiter_enable;
      wire        stage_space;
      wire        take;
      wire        transfer;
      wire        keep;
      wire [3:0]  slot_id;
      wire [7:0]  inc_pair;
      wire [52:0] stage_bits;
      reg  [31:0] sel_data;
      reg         sel_slot;
      reg  [3:0]  sel_pass;
      reg  [8:0]  sel_beat;
      reg         sel_last;
      reg         grant_valid;
      reg  [31:0] grant_data;
      reg         grant_slot;
      reg  [3:0]  grant_pass;
      reg  [8:0]  grant_beat;
      reg         grant_last;
      integer     chan;

      localparam [2:0] INST_ID = inst;

      // REQUESTS AND ARBITER
      // The granted beat register is free, or moves on this cycle, so a grant never waits.
      for (chan_gen = 0; chan_gen < 16; chan_gen = chan_gen + 1) begin : g_req
        assign request[chan_gen] = head_target[8*chan_gen + inst];
      end

      assign arbiter_enable = ~grant_valid | stage_space;

      rrm_rr_arbiter #(
        .WIDTH (16)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (arbiter_enable),
        .request (request),
        .grant   (grant)
      );

      assign grant_flat[16*inst+15:16*inst] = grant;
      assign take = |grant;

      always @(*) begin
        sel_data = 32'd0;
        sel_slot = 1'b0;
        sel_pass = 4'd0;
        sel_beat = 9'd0;
        sel_last = 1'b0;
        for (chan = 0; chan < 16; chan = chan + 1) begin
          if (grant[chan]) begin
            sel_data = sel_data | head_data[32*chan +: 32];
            sel_slot = sel_slot | head_slot[4*chan];
            sel_pass = sel_pass | head_pass[4*chan +: 4];
            sel_beat = sel_beat | head_beat[9*chan +: 9];
            sel_last = sel_last | head_last[chan];
          end
        end
      end

      // GRANTED BEAT REGISTER
      // Only the data after the grant is pipelined: this register sits by the arbiter, and the
      // lookups and the drop decision are made on its output.
      always @(posedge clk) begin
        if (!rst_n) begin
          grant_valid <= 1'b0;
        end else if (arbiter_enable) begin
          grant_valid <= take;
        end
      end

      always @(posedge clk) begin
        if (arbiter_enable) begin
          grant_data <= sel_data;
          grant_slot <= sel_slot;
          grant_pass <= sel_pass;
          grant_beat <= sel_beat;
          grant_last <= sel_last;
        end
      end

      // PASS COUNT AND DROP
      assign transfer = grant_valid & stage_space;
      assign slot_id  = {INST_ID, grant_slot};
      assign keep     = transfer & inst_on & slot_accum[slot_id];
      assign inc_pair = inc_table[8*grant_pass +: 8];

      assign pass_done[inst] = keep & grant_last;
      assign pass_slot[inst] = grant_slot;
      assign beat_drop[inst] = transfer & ~keep;

      // OUTPUT REGISTER
      rrm_skid_buf #(
        .WIDTH (53)
      ) u_stage (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_mode  (scan_mode),
        .clear      (~inst_on),
        .push       (keep),
        .push_data  ({slot_final[slot_id] & grant_last, slot_first[slot_id], inc_pair,
                      grant_last, grant_beat, grant_slot, grant_data}),
        .pop        (in_valid[inst] & in_ready[inst]),
        .head_valid (in_valid[inst]),
        .head_data  (stage_bits),
        .space      (stage_space)
      );

      assign in_data[32*inst+31:32*inst] = stage_bits[31:0];
      assign in_slot[inst]               = stage_bits[32];
      assign in_beat[9*inst+8:9*inst]    = stage_bits[41:33];
      assign in_last[inst]               = stage_bits[42];
      assign in_inc0[4*inst+3:4*inst]    = stage_bits[46:43];
      assign in_inc1[4*inst+3:4*inst]    = stage_bits[50:47];
      assign in_first[inst]              = stage_bits[51];
      assign in_final[inst]              = stage_bits[52];
    end
  endgenerate

  // CHANNEL POPS
  always @(*) begin
    pop_all = 16'd0;
    for (pop_index = 0; pop_index < 8; pop_index = pop_index + 1) begin
      pop_all = pop_all | grant_flat[16*pop_index +: 16];
    end
  end

  assign head_pop = pop_all;

endmodule
