// Ingress channel register: a two-entry skid so that ch_ready leaves from a flop.
module rrm_channel_port (
  input         clk,
  input         rst_n,
  input         port_open,      // core out of reset
  input         scan_mode,
  input         ch_valid,
  output        ch_ready,
  input  [31:0] ch_data,
  input  [3:0]  ch_slot,
  input  [3:0]  ch_pass,
  input  [8:0]  ch_beat,
  input         ch_last,
  input         pop,
  output [7:0]  head_target,    // one-hot instance of the head beat
  output [31:0] head_data,
  output [3:0]  head_slot,
  output [3:0]  head_pass,
  output [8:0]  head_beat,
  output        head_last
);

  wire        space;
  wire        push;
  wire        head_valid;
  wire [7:0]  target;
  wire [57:0] head_bits;

  assign ch_ready = space & port_open;
  assign push     = ch_valid & ch_ready;

  // TARGET DECODE
  // The instance is decoded on the way in, so the crossbar's request loop starts from a flop.
  genvar inst;

  generate
    for (inst = 0; inst < 8; inst = inst + 1) begin : g_target
      assign target[inst] = (ch_slot[3:1] == inst);
    end
  endgenerate

  // ENTRIES
  // Pointer-addressed entries, so the pop from the arbiter reaches control flops only.
  rrm_port_buf #(
    .WIDTH (58)
  ) u_entries (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .push       (push),
    .push_data  ({target, ch_last, ch_beat, ch_pass, ch_slot, ch_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_bits),
    .space      (space)
  );

  assign head_data   = head_bits[31:0];
  assign head_slot   = head_bits[35:32];
  assign head_pass   = head_bits[39:36];
  assign head_beat   = head_bits[48:40];
  assign head_last   = head_bits[49];
  assign head_target = head_bits[57:50] & {8{head_valid}};

endmodule
