// Ingress beat FIFO with a registered head and a registered ready.
module rrm_ingress_fifo #(
  parameter BUF_DEPTH = 8,
  parameter WIDTH = 53
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             cg_force,
  input  wire             test_enable,

  input  wire             in_valid,
  output reg              in_ready,
  input  wire [WIDTH-1:0] in_beat,

  output reg              head_valid,
  output reg  [WIDTH-1:0] head_beat,
  input  wire             head_pop
);

  localparam STORE_DEPTH = BUF_DEPTH - 1;
  localparam integer STORE_LAST = BUF_DEPTH - 2;
  localparam integer HELD_MAX = BUF_DEPTH;

  reg [WIDTH-1:0] store [0:STORE_DEPTH-1];
  reg [3:0]       store_count;
  reg [3:0]       write_ptr;
  reg [3:0]       read_ptr;

  wire push = in_valid & in_ready;
  wire pop = head_valid & head_pop;
  wire store_empty = (store_count == 4'd0);

  // HEAD AND STORE MOVES
  wire head_from_input = push & (~head_valid | (pop & store_empty));
  wire head_from_store = pop & ~store_empty;
  wire store_push = push & ~head_from_input;

  wire       head_valid_next = head_from_input | head_from_store | (head_valid & ~pop);
  wire [3:0] store_count_next = store_count + {3'd0, store_push} - {3'd0, head_from_store};
  wire [3:0] held_next = store_count_next + {3'd0, head_valid_next};

  wire [3:0] write_ptr_inc = (write_ptr == STORE_LAST[3:0]) ? 4'd0 : write_ptr + 4'd1;
  wire [3:0] read_ptr_inc = (read_ptr == STORE_LAST[3:0]) ? 4'd0 : read_ptr + 4'd1;

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      head_valid <= 1'b0;
      store_count <= 4'd0;
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
    end else begin
      in_ready <= (held_next < HELD_MAX[3:0]);
      head_valid <= head_valid_next;
      store_count <= store_count_next;
      if (store_push) begin
        write_ptr <= write_ptr_inc;
      end
      if (head_from_store) begin
        read_ptr <= read_ptr_inc;
      end
    end
  end

  // STORE READ
  reg [WIDTH-1:0] store_head;
  integer index;

  always @(*) begin
    store_head = store[0];
    for (index = 1; index < STORE_DEPTH; index = index + 1) begin
      if (read_ptr == index[3:0]) begin
        store_head = store[index];
      end
    end
  end

  // DATA
  wire data_clk;

  rrm_clock_gate u_cg_data (
    .clk         (clk),
    .enable      (in_valid | head_valid | cg_force),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (head_from_input) begin
      head_beat <= in_beat;
    end else if (head_from_store) begin
      head_beat <= store_head;
    end
  end

  // Every push writes the entry at write_ptr, so the issue decision stays off the load enables.
  // When the beat goes straight to the head, that entry is empty and the pointer does not move.
  integer entry;
  always @(posedge data_clk) begin
    for (entry = 0; entry < STORE_DEPTH; entry = entry + 1) begin
      if (push && (write_ptr == entry[3:0])) begin
        store[entry] <= in_beat;
      end
    end
  end

endmodule
