// Slot allocator: slot states, thresholds, pass counts, quiet times and the grant policy.
module rrm_slot_alloc (
  input             clk,
  input             rst_n,
  input             port_open,     // core out of reset
  input             inst_on,
  input             grant_en,
  input      [11:0] quiet,
  input             abort,         // axi_aclk pulse, seen on two clk edges
  input             resume,        // axi_aclk pulse from a RESUME write
  output            grant_hold,

  // REQUESTS
  input             slot_req_valid,
  output            slot_req_ready,
  input      [3:0]  slot_req_passes,
  output            slot_gnt_valid,
  output     [3:0]  slot_gnt_id,

  // PASS EVENTS FROM THE CROSSBAR
  input      [7:0]  pass_done,
  input      [7:0]  pass_slot,

  // LAST WORDS AT THE DECODER PORTS
  input      [1:0]  free_valid,
  input      [7:0]  free_slot,

  // STATE
  output     [15:0] slot_busy,
  output            slots_free,    // no slot busy or granted
  output     [15:0] slot_accum,
  output reg [15:0] slot_first,
  output reg [15:0] slot_final,
  output     [15:0] slot_lost
);

  reg  [15:0] accum_q;
  reg  [15:0] drain_q;
  reg  [63:0] threshold_q;
  reg  [63:0] count_q;
  reg  [191:0] quiet_q;
  reg  [119:0] older_q;         // older_q[pair(a,b)], a < b: a was freed before b
  reg         ready_q;
  reg         gnt_valid_q;
  reg  [3:0]  gnt_id_q;
  reg  [3:0]  gnt_passes_q;
  reg         hold_q;

  wire        accept;
  wire [15:0] busy;
  wire [15:0] taken;            // busy, or granted in the last cycle
  wire [15:0] eligible;
  wire [15:0] freed;
  wire [15:0] grant_onehot;
  wire [255:0] older;           // older[16*a+b]: a was freed before b, or a equals b
  reg  [15:0] pick_oldest;
  reg  [3:0]  pick_id;
  reg  [3:0]  idle_id;
  reg         idle_found;
  reg  [15:0] accum_next;
  reg  [15:0] drain_next;
  reg  [15:0] eligible_next;
  reg  [15:0] pass_hit;
  reg  [15:0] free_hit;
  wire        hold_next;

  integer     row;
  integer     other;
  integer     candidate;
  integer     hit_slot;
  integer     next_slot;
  integer     inst;

  genvar      gen_a;
  genvar      gen_b;

  // A grant is written into the slot state one cycle after the request is taken, so the request
  // port's input only reaches the grant registers. Until then the granted slot counts as taken.
  assign busy     = accum_q | drain_q;
  assign taken    = busy | grant_onehot;
  assign accept   = slot_req_valid & slot_req_ready;

  // ELIGIBLE SLOTS
  generate
    for (gen_a = 0; gen_a < 16; gen_a = gen_a + 1) begin : g_eligible
      assign eligible[gen_a] = ~taken[gen_a] & (quiet_q[12*gen_a +: 12] == 12'd0);
    end
  endgenerate

  // OLDEST ELIGIBLE SLOT
  generate
    for (gen_a = 0; gen_a < 16; gen_a = gen_a + 1) begin : g_older_row
      for (gen_b = 0; gen_b < 16; gen_b = gen_b + 1) begin : g_older_col
        if (gen_a == gen_b) begin : g_same
          assign older[16*gen_a+gen_b] = 1'b1;
        end else if (gen_a < gen_b) begin : g_upper
          assign older[16*gen_a+gen_b] = older_q[gen_a*15 - (gen_a*(gen_a-1))/2 + (gen_b-gen_a-1)];
        end else begin : g_lower
          assign older[16*gen_a+gen_b] = ~older_q[gen_b*15 - (gen_b*(gen_b-1))/2 + (gen_a-gen_b-1)];
        end
      end
    end
  endgenerate

  always @(*) begin
    for (row = 0; row < 16; row = row + 1) begin
      pick_oldest[row] = eligible[row];
      for (other = 0; other < 16; other = other + 1) begin
        if (eligible[other] && !older[16*row+other]) begin
          pick_oldest[row] = 1'b0;
        end
      end
    end
  end

  // LOWEST IDLE INSTANCE
  always @(*) begin
    idle_found = 1'b0;
    idle_id    = 4'd0;
    for (inst = 7; inst >= 0; inst = inst - 1) begin
      if (!taken[2*inst] && !taken[2*inst+1] && (eligible[2*inst] || eligible[2*inst+1])) begin
        idle_found = 1'b1;
        idle_id    = {inst[2:0], ~eligible[2*inst]};
      end
    end
  end

  always @(*) begin
    pick_id = 4'd0;
    for (candidate = 0; candidate < 16; candidate = candidate + 1) begin
      if (pick_oldest[candidate]) begin
        pick_id = candidate[3:0];
      end
    end
    if (idle_found) begin
      pick_id = idle_id;
    end
  end

  assign grant_onehot = gnt_valid_q ? (16'd1 << gnt_id_q) : 16'd0;

  // NEXT SLOT STATE
  always @(*) begin
    for (hit_slot = 0; hit_slot < 16; hit_slot = hit_slot + 1) begin
      pass_hit[hit_slot] = pass_done[hit_slot / 2] & (pass_slot[hit_slot / 2] == hit_slot[0]);
      free_hit[hit_slot] = (free_valid[0] & (free_slot[3:0] == hit_slot[3:0]))
                     | (free_valid[1] & (free_slot[7:4] == hit_slot[3:0]));
    end
  end

  assign slot_lost = inst_on ? 16'd0 : busy;
  assign freed     = slot_lost | (drain_q & free_hit);

  always @(*) begin
    for (next_slot = 0; next_slot < 16; next_slot = next_slot + 1) begin
      accum_next[next_slot] = (accum_q[next_slot] & ~(pass_hit[next_slot] & slot_final[next_slot])) | grant_onehot[next_slot];
      drain_next[next_slot] = drain_q[next_slot] | (accum_q[next_slot] & pass_hit[next_slot] & slot_final[next_slot]);
      if (freed[next_slot]) begin
        accum_next[next_slot] = grant_onehot[next_slot];
        drain_next[next_slot] = 1'b0;
      end
      eligible_next[next_slot] = ~accum_next[next_slot] & ~drain_next[next_slot]
                               & (freed[next_slot] ? (quiet == 12'd0) : (quiet_q[12*next_slot +: 12] <= 12'd1));
    end
  end

  // SLOT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      accum_q <= 16'd0;
      drain_q <= 16'd0;
    end else begin
      accum_q <= accum_next;
      drain_q <= drain_next;
    end
  end

  // PASS COUNTS AND QUIET TIMES
  generate
    for (gen_a = 0; gen_a < 16; gen_a = gen_a + 1) begin : g_slot
      always @(posedge clk) begin
        // rst_n frees every slot, so each id's quiet time counts from the end of the reset.
        if (!rst_n) begin
          quiet_q[12*gen_a +: 12] <= quiet;
          slot_first[gen_a]       <= 1'b1;
          slot_final[gen_a]       <= 1'b0;
        end else begin
          if (freed[gen_a]) begin
            quiet_q[12*gen_a +: 12] <= quiet;
          end else if (quiet_q[12*gen_a +: 12] != 12'd0) begin
            quiet_q[12*gen_a +: 12] <= quiet_q[12*gen_a +: 12] - 12'd1;
          end
          if (grant_onehot[gen_a]) begin
            threshold_q[4*gen_a +: 4] <= gnt_passes_q;
            count_q[4*gen_a +: 4]     <= 4'd0;
            slot_first[gen_a]         <= 1'b1;
            slot_final[gen_a]         <= (gnt_passes_q == 4'd0);
          end else if (pass_hit[gen_a]) begin
            count_q[4*gen_a +: 4]     <= count_q[4*gen_a +: 4] + 4'd1;
            slot_first[gen_a]         <= 1'b0;
            slot_final[gen_a]         <= (count_q[4*gen_a +: 4] + 4'd1 == threshold_q[4*gen_a +: 4]);
          end
        end
      end
    end
  endgenerate

  // AGE ORDER OF FREED SLOTS
  generate
    for (gen_a = 0; gen_a < 16; gen_a = gen_a + 1) begin : g_age_row
      for (gen_b = gen_a + 1; gen_b < 16; gen_b = gen_b + 1) begin : g_age_col
        localparam integer PAIR = gen_a * 15 - (gen_a * (gen_a - 1)) / 2 + (gen_b - gen_a - 1);

        always @(posedge clk) begin
          if (!rst_n) begin
            older_q[PAIR] <= 1'b1;
          end else if (freed[gen_a] != freed[gen_b]) begin
            older_q[PAIR] <= freed[gen_b];
          end
        end
      end
    end
  endgenerate

  // GRANT HOLD
  // Set wins over a RESUME in the same cycle, so an abort is never released by a stale write.
  assign hold_next = abort | (hold_q & ~resume);

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= hold_next;
    end
  end

  // REQUEST PORT
  // The slot taken now is eligible next cycle too, so a request taken now leaves a slot for the
  // next one only if two are eligible.
  reg  [4:0]  eligible_count;
  integer     count_index;

  always @(*) begin
    eligible_count = 5'd0;
    for (count_index = 0; count_index < 16; count_index = count_index + 1) begin
      eligible_count = eligible_count + {4'd0, eligible_next[count_index]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      gnt_valid_q <= 1'b0;
      gnt_id_q    <= 4'd0;
    end else begin
      ready_q     <= grant_en & ~hold_next & (accept ? (eligible_count >= 5'd2) : (eligible_count != 5'd0));
      gnt_valid_q <= accept;
      if (accept) begin
        gnt_id_q     <= pick_id;
        gnt_passes_q <= slot_req_passes;
      end
    end
  end

  assign slot_req_ready = ready_q & grant_en & port_open;
  assign slot_gnt_valid = gnt_valid_q & port_open;
  assign slot_gnt_id    = gnt_id_q;

  assign grant_hold = hold_q;
  assign slot_busy  = taken;
  // The grant's one-hot word is never zero, so no slot is taken exactly when none is busy and
  // no grant is valid. Written so, the power controller's drain check skips the grant decode
  // (top-cts-10: u_slot_alloc.gnt_id_q[0] to u_power_ctrl.iso_n_q, -57.1 ps at SS).
  assign slots_free = ~|busy & ~gnt_valid_q;
  assign slot_accum = accum_q;

endmodule
