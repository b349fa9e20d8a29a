// Release word buffer whose head register drives the release port.
module rrm_release_fifo #(
  parameter BUF_DEPTH = 8,
  parameter WIDTH = 139
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             cg_force,
  input  wire             test_enable,

  input  wire             push_valid,
  input  wire [WIDTH-1:0] push_word,

  output reg              head_valid,
  output reg  [WIDTH-1:0] head_word,
  input  wire             head_ready
);

  localparam STORE_DEPTH = BUF_DEPTH - 1;
  localparam integer STORE_LAST = BUF_DEPTH - 2;

  reg [WIDTH-1:0] store [0:STORE_DEPTH-1];
  reg [3:0]       store_count;
  reg [3:0]       write_ptr;
  reg [3:0]       read_ptr;

  wire pop = head_valid & head_ready;
  wire store_empty = (store_count == 4'd0);

  // HEAD AND STORE MOVES
  wire head_from_push = push_valid & (~head_valid | (pop & store_empty));
  wire head_from_store = pop & ~store_empty;
  wire store_push = push_valid & ~head_from_push;

  wire [3:0] write_ptr_inc = (write_ptr == STORE_LAST[3:0]) ? 4'd0 : write_ptr + 4'd1;
  wire [3:0] read_ptr_inc = (read_ptr == STORE_LAST[3:0]) ? 4'd0 : read_ptr + 4'd1;

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      store_count <= 4'd0;
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
    end else begin
      head_valid <= head_from_push | head_from_store | (head_valid & ~pop);
      store_count <= store_count + {3'd0, store_push} - {3'd0, head_from_store};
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
    .enable      (push_valid | head_valid | cg_force),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    if (head_from_push) begin
      head_word <= push_word;
    end else if (head_from_store) begin
      head_word <= store_head;
    end
  end

  integer entry;
  always @(posedge data_clk) begin
    for (entry = 0; entry < STORE_DEPTH; entry = entry + 1) begin
      if (store_push && (write_ptr == entry[3:0])) begin
        store[entry] <= push_word;
      end
    end
  end

endmodule
