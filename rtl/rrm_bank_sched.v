// Issue, row hazards and bank pair access for the head beat and the drain.
module rrm_bank_sched (
  input  wire        clk,
  input  wire        rst_n,

  // ingress head
  input  wire        head_valid,
  input  wire        head_drop,
  input  wire [9:0]  head_ident,       // {slot, beat}
  input  wire        head_first,
  output wire        head_pop,
  output wire        head_issue,

  // drain candidate
  input  wire        drain_valid,
  input  wire [9:0]  drain_ident,      // {slot, word}
  output wire        drain_issue,
  output wire        drain_read,
  output wire        drain_post,
  output wire [2:0]  drain_sel,        // add, sum 1, sum 2
  input  wire        drain_cmd_read,   // drain read at the coming edge
  input  wire [9:0]  drain_cmd_ident,

  // beat pipeline
  output reg         cmd_valid,
  output reg         mem_valid,
  output reg         mem_post,
  output wire [3:0]  capture_enable,
  output reg         add_valid,
  output reg  [1:0]  add_pair,
  output reg         add_first,
  output reg  [6:0]  add_sel,          // add, sum 1, sum 2, read 0..3

  // bank pairs
  output wire [3:0]  sram_ce,
  output wire [3:0]  sram_we,
  output wire [31:0] sram_addr
);

  // PIPELINE STATE
  reg [9:0] cmd_ident;
  reg       cmd_first;
  reg       cmd_read;
  reg       cmd_post;
  reg [2:0] cmd_sel;

  reg [9:0] mem_ident;
  reg [1:0] mem_pair;
  reg       mem_first;
  reg       mem_read;
  reg [2:0] mem_sel;

  reg [9:0] add_ident;

  reg [3:0] post_pending;
  reg [7:0] post_row [0:3];

  wire [1:0] cmd_pair = cmd_ident[1:0];
  wire [7:0] cmd_row = cmd_ident[9:2];
  wire [7:0] mem_row = mem_ident[9:2];
  wire [7:0] add_row = add_ident[9:2];
  wire [1:0] drain_cmd_pair = drain_cmd_ident[1:0];
  wire [7:0] drain_cmd_row = drain_cmd_ident[9:2];

  // PORT USE AT THE COMING EDGE
  // A sum arriving for a pair whose posted write is still pending on another row pushes
  // that write into the SRAM at once. Issue makes sure no read is planned for that edge.
  wire [3:0] sum_now;
  wire [3:0] sum_next;
  wire [3:0] head_read_now;
  wire [3:0] drain_read_now;
  wire [3:0] forced_now;
  wire [3:0] write_now;
  wire [3:0] pending_next;
  wire [3:0] forced_next;
  wire [7:0] row_next [0:3];

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      assign sum_now[pair] = add_valid & (add_pair == pair);
      assign sum_next[pair] = mem_valid & (mem_pair == pair);
      assign head_read_now[pair] = cmd_valid & cmd_read & (cmd_pair == pair);
      assign drain_read_now[pair] = drain_cmd_read & (drain_cmd_pair == pair);

      assign forced_now[pair] = sum_now[pair] & post_pending[pair] & (post_row[pair] != add_row);
      assign write_now[pair] = post_pending[pair] &
                               (forced_now[pair] | ~(head_read_now[pair] | drain_read_now[pair]));

      assign pending_next[pair] = sum_now[pair] | (post_pending[pair] & ~write_now[pair]);
      assign row_next[pair] = sum_now[pair] ? add_row : post_row[pair];
      assign forced_next[pair] = sum_next[pair] & pending_next[pair] & (row_next[pair] != mem_row);

      assign sram_ce[pair] = head_read_now[pair] | drain_read_now[pair] | write_now[pair];
      assign sram_we[pair] = write_now[pair];
      assign sram_addr[8*pair +: 8] = write_now[pair] ? post_row[pair] :
                                      head_read_now[pair] ? cmd_row : drain_cmd_row;
    end
  endgenerate

  // HEAD HAZARDS
  // When the head beat adds, the beat now in cmd is in the add register, the beat in mem in
  // sum 1 and the beat in add in sum 2. Older sums are in a posted-write register or the SRAM.
  wire [1:0] head_pair = head_ident[1:0];
  wire [7:0] head_row = head_ident[9:2];
  wire       head_active = head_valid & ~head_drop;

  wire head_hit_add = cmd_valid & (cmd_ident == head_ident);
  wire head_hit_sum1 = mem_valid & (mem_ident == head_ident);
  wire head_hit_sum2 = add_valid & (add_ident == head_ident);
  wire head_hit_sum = head_hit_add | head_hit_sum1 | head_hit_sum2;
  wire head_hit_post = post_pending[head_pair] & (post_row[head_pair] == head_row);

  // The posted value can be copied at capture only if no sum replaces it before then.
  wire head_post_steady = ~sum_now[head_pair] & ~sum_next[head_pair];
  wire head_use_post = ~head_first & ~head_hit_sum & head_hit_post & head_post_steady;
  wire head_need_read = ~head_first & ~head_hit_sum & ~head_use_post;

  // A read must wait for a posted write of its own row and must not meet a forced write.
  wire head_stall = head_need_read &
                    (forced_next[head_pair] | (head_hit_post & ~write_now[head_pair]));

  assign head_issue = head_active & ~head_stall;
  assign head_pop = head_valid & (head_drop | ~head_stall);

  // DRAIN HAZARDS
  wire [1:0] drain_pair = drain_ident[1:0];
  wire [7:0] drain_row = drain_ident[9:2];

  wire drain_hit_head = head_active & (head_ident == drain_ident);
  wire drain_hit_add = cmd_valid & (cmd_ident == drain_ident);
  wire drain_hit_sum1 = mem_valid & (mem_ident == drain_ident);
  wire drain_hit_sum2 = add_valid & (add_ident == drain_ident);
  wire drain_hit_sum = drain_hit_add | drain_hit_sum1 | drain_hit_sum2;
  wire drain_hit_post = post_pending[drain_pair] & (post_row[drain_pair] == drain_row);
  wire drain_post_steady = ~sum_now[drain_pair] & ~sum_next[drain_pair];
  wire drain_need_read = ~drain_hit_sum & ~drain_hit_post;
  wire head_takes_pair = head_active & head_need_read & (head_pair == drain_pair);

  wire drain_block = drain_hit_head |
                     (~drain_hit_sum & drain_hit_post & ~drain_post_steady) |
                     (drain_need_read & (forced_next[drain_pair] | head_takes_pair));

  assign drain_issue = drain_valid & ~drain_block;
  assign drain_read = drain_need_read;
  assign drain_post = ~drain_hit_sum & drain_hit_post;
  assign drain_sel = {~drain_hit_add & ~drain_hit_sum1 & drain_hit_sum2,
                      ~drain_hit_add & drain_hit_sum1,
                      drain_hit_add};

  // CAPTURE INTO THE PAIR READ REGISTERS
  assign capture_enable = {4{mem_valid & (mem_read | mem_post)}} &
                          (4'b0001 << mem_pair);

  // PIPELINE CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      mem_valid <= 1'b0;
      add_valid <= 1'b0;
      post_pending <= 4'b0000;
    end else begin
      cmd_valid <= head_issue;
      mem_valid <= cmd_valid;
      add_valid <= mem_valid;
      post_pending <= pending_next;
    end
  end

  integer p;
  always @(posedge clk) begin
    if (head_issue) begin
      cmd_ident <= head_ident;
      cmd_first <= head_first;
      cmd_read <= head_need_read;
      cmd_post <= head_use_post;
      cmd_sel <= {head_hit_sum2 & ~head_hit_sum1 & ~head_hit_add,
                  head_hit_sum1 & ~head_hit_add,
                  head_hit_add} & {3{~head_first}};
    end
    if (cmd_valid) begin
      mem_ident <= cmd_ident;
      mem_first <= cmd_first;
      mem_read <= cmd_read;
      mem_post <= cmd_post;
      mem_sel <= cmd_sel;
      mem_pair <= cmd_pair;
    end
    if (mem_valid) begin
      add_ident <= mem_ident;
      add_first <= mem_first;
      add_pair <= mem_pair;
      add_sel <= {(4'b0001 << mem_pair) & {4{mem_read | mem_post}}, mem_sel};
    end
    for (p = 0; p < 4; p = p + 1) begin
      if (sum_now[p]) begin
        post_row[p] <= add_row;
      end
    end
  end

endmodule
