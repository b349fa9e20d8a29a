// Core-domain event counter, cleared by a level from the register domain.
module rrm_event_counter #(
  parameter EVENTS = 8
) (
  input               clk,
  input               rst_n,
  input  [EVENTS-1:0] events,
  input               clear,         // one axi_aclk cycle long
  output [31:0]       count
);

  reg [EVENTS-1:0] events_q;
  reg [5:0]        sum_q;
  reg              clear_seen;
  reg [31:0]       count_q;
  reg [5:0]        event_sum;
  integer          index;

  // EVENT SUM
  always @(*) begin
    event_sum = 6'd0;
    for (index = 0; index < EVENTS; index = index + 1) begin
      event_sum = event_sum + {5'd0, events_q[index]};
    end
  end

  // The events are summed a cycle ahead of the add to keep both out of one cycle. The clear
  // level spans two clk edges, so only its first edge clears the count.
  always @(posedge clk) begin
    if (!rst_n) begin
      events_q   <= {EVENTS{1'b0}};
      sum_q      <= 6'd0;
      clear_seen <= 1'b0;
      count_q    <= 32'd0;
    end else begin
      events_q   <= events;
      sum_q      <= event_sum;
      clear_seen <= clear;
      if (clear && !clear_seen) begin
        count_q <= 32'd0;
      end else begin
        count_q <= count_q + {26'd0, sum_q};
      end
    end
  end

  assign count = count_q;

endmodule
