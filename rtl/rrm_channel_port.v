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
  output        head_valid,
  output [31:0] head_data,
  output [3:0]  head_slot,
  output [3:0]  head_pass,
  output [8:0]  head_beat,
  output        head_last
);

  wire        space;
  wire        push;
  wire [49:0] head_bits;

  assign ch_ready = space & port_open;
  assign push     = ch_valid & ch_ready;

  rrm_skid_buf #(
    .WIDTH (50)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .clear      (1'b0),
    .push       (push),
    .push_data  ({ch_last, ch_beat, ch_pass, ch_slot, ch_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_bits),
    .space      (space)
  );

  assign head_data = head_bits[31:0];
  assign head_slot = head_bits[35:32];
  assign head_pass = head_bits[39:36];
  assign head_beat = head_bits[48:40];
  assign head_last = head_bits[49];

endmodule
