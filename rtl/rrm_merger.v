// Merger partition: two codeword slots, eight SRAMs, read-add-write pipeline and drain.
module rrm_merger #(
  parameter BUF_DEPTH = 7
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_force,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  input  wire         in_valid,
  output wire         in_ready,
  input  wire [31:0]  in_data,
  input  wire         in_slot,
  input  wire [8:0]   in_beat,
  input  wire         in_last,
  input  wire         in_first,
  input  wire         in_final,
  input  wire [3:0]   in_inc0,
  input  wire [3:0]   in_inc1,
  output wire         rel_valid,
  input  wire         rel_ready,
  output wire [127:0] rel_data,
  output wire         rel_slot,
  output wire [8:0]   rel_word,
  output wire         rel_last,
  output wire         st_error
);

  // TEST
  // Every clock gate is open in scan mode and while shifting. The chains are stitched on the
  // netlist, so the scan ports stay unused here.
  wire test_enable = scan_mode | scan_en;
  wire [1:0] scan_unused = scan_in;

  assign scan_out = 2'b00;

  // INGRESS
  wire        head_valid;
  wire [52:0] head_beat;
  wire        head_pop;

  rrm_ingress_fifo #(
    .BUF_DEPTH (BUF_DEPTH),
    .WIDTH     (53)
  ) u_ingress_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_force    (cg_force),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_beat     ({in_inc1, in_inc0, in_final, in_first, in_last, in_beat, in_slot, in_data}),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_pop    (head_pop)
  );

  wire [31:0] head_data = head_beat[31:0];
  wire        head_slot = head_beat[32];
  wire [8:0]  head_number = head_beat[41:33];
  wire        head_last = head_beat[42];
  wire        head_first = head_beat[43];
  wire        head_final = head_beat[44];
  wire [3:0]  head_inc0 = head_beat[48:45];
  wire [3:0]  head_inc1 = head_beat[52:49];

  // SLOT STATE
  wire       head_drop;
  wire       drain_start;
  wire [8:0] drain_last_word;
  wire       release_done = rel_valid & rel_ready & rel_last;

  rrm_slot_state u_slot_state (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_slot       (head_slot),
    .head_beat       (head_number),
    .head_last       (head_last),
    .head_first      (head_first),
    .head_final      (head_final),
    .head_pop        (head_pop),
    .head_drop       (head_drop),
    .drain_start     (drain_start),
    .drain_last_word (drain_last_word),
    .release_done    (release_done),
    .release_slot    (rel_slot),
    .st_error        (st_error)
  );

  // SCHEDULER
  wire         head_issue;
  wire         drain_valid;
  wire [9:0]   drain_ident;
  wire         drain_issue;
  wire         drain_read;
  wire         drain_post;
  wire [2:0]   drain_sel;
  wire         drain_cmd_read;
  wire [9:0]   drain_cmd_ident;
  wire         cmd_valid;
  wire         mem_valid;
  wire         mem_post;
  wire [3:0]   capture_enable;
  wire         add_valid;
  wire [1:0]   add_pair;
  wire         add_first;
  wire [6:0]   add_sel;
  wire [3:0]   sram_ce;
  wire [3:0]   sram_we;
  wire [31:0]  sram_addr;

  rrm_bank_sched u_bank_sched (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_drop       (head_drop),
    .head_ident      ({head_slot, head_number}),
    .head_first      (head_first),
    .head_pop        (head_pop),
    .head_issue      (head_issue),
    .drain_valid     (drain_valid),
    .drain_ident     (drain_ident),
    .drain_issue     (drain_issue),
    .drain_read      (drain_read),
    .drain_post      (drain_post),
    .drain_sel       (drain_sel),
    .drain_cmd_read  (drain_cmd_read),
    .drain_cmd_ident (drain_cmd_ident),
    .cmd_valid       (cmd_valid),
    .mem_valid       (mem_valid),
    .mem_post        (mem_post),
    .capture_enable  (capture_enable),
    .add_valid       (add_valid),
    .add_pair        (add_pair),
    .add_first       (add_first),
    .add_sel         (add_sel),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr)
  );

  // READ-ADD-WRITE DATA PATH
  wire [511:0] sram_rdata;
  wire [511:0] post_data;
  wire [127:0] sum_add;
  wire [127:0] sum_1;
  wire [127:0] sum_2;

  rrm_rmw_pipe u_rmw_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_force       (cg_force),
    .test_enable    (test_enable),
    .head_issue     (head_issue),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_inc0      (head_inc0),
    .head_inc1      (head_inc1),
    .cmd_valid      (cmd_valid),
    .mem_valid      (mem_valid),
    .mem_post       (mem_post),
    .capture_enable (capture_enable),
    .add_valid      (add_valid),
    .add_pair       (add_pair),
    .add_first      (add_first),
    .add_sel        (add_sel),
    .sram_rdata     (sram_rdata),
    .post_data      (post_data),
    .sum_add        (sum_add),
    .sum_1          (sum_1),
    .sum_2          (sum_2)
  );

  // BANK PAIRS
  // Pair p holds beats with beat[1:0] = p, LLRs 0 to 15 in the low SRAM and 16 to 31 in the
  // high one, at row {slot, beat[8:2]}. The macros run on the ungated clock.
  rrm_sram u_sram_0_lo (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[7:0]),
    .wdata (post_data[63:0]),
    .rdata (sram_rdata[63:0])
  );

  rrm_sram u_sram_0_hi (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[7:0]),
    .wdata (post_data[127:64]),
    .rdata (sram_rdata[127:64])
  );

  rrm_sram u_sram_1_lo (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[15:8]),
    .wdata (post_data[191:128]),
    .rdata (sram_rdata[191:128])
  );

  rrm_sram u_sram_1_hi (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[15:8]),
    .wdata (post_data[255:192]),
    .rdata (sram_rdata[255:192])
  );

  rrm_sram u_sram_2_lo (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[23:16]),
    .wdata (post_data[319:256]),
    .rdata (sram_rdata[319:256])
  );

  rrm_sram u_sram_2_hi (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[23:16]),
    .wdata (post_data[383:320]),
    .rdata (sram_rdata[383:320])
  );

  rrm_sram u_sram_3_lo (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[31:24]),
    .wdata (post_data[447:384]),
    .rdata (sram_rdata[447:384])
  );

  rrm_sram u_sram_3_hi (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[31:24]),
    .wdata (post_data[511:448]),
    .rdata (sram_rdata[511:448])
  );

  // DRAIN
  wire         push_valid;
  wire [127:0] push_data;
  wire         push_slot;
  wire [8:0]   push_word;
  wire         push_last;
  wire         release_pop = rel_valid & rel_ready;

  rrm_drain #(
    .BUF_DEPTH (BUF_DEPTH)
  ) u_drain (
    .clk             (clk),
    .rst_n           (rst_n),
    .cg_force        (cg_force),
    .test_enable     (test_enable),
    .drain_start     (drain_start),
    .start_slot      (head_slot),
    .start_last_word (drain_last_word),
    .drain_valid     (drain_valid),
    .drain_ident     (drain_ident),
    .drain_issue     (drain_issue),
    .drain_read      (drain_read),
    .drain_post      (drain_post),
    .drain_sel       (drain_sel),
    .drain_cmd_read  (drain_cmd_read),
    .drain_cmd_ident (drain_cmd_ident),
    .sram_rdata      (sram_rdata),
    .post_data       (post_data),
    .sum_add         (sum_add),
    .sum_1           (sum_1),
    .sum_2           (sum_2),
    .release_pop     (release_pop),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_slot       (push_slot),
    .push_word       (push_word),
    .push_last       (push_last)
  );

  // RELEASE
  wire [138:0] release_head;

  rrm_release_fifo #(
    .BUF_DEPTH (BUF_DEPTH),
    .WIDTH     (139)
  ) u_release_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .cg_force    (cg_force),
    .test_enable (test_enable),
    .push_valid  (push_valid),
    .push_word   ({push_last, push_word, push_slot, push_data}),
    .head_valid  (rel_valid),
    .head_word   (release_head),
    .head_ready  (rel_ready)
  );

  assign rel_data = release_head[127:0];
  assign rel_slot = release_head[128];
  assign rel_word = release_head[137:129];
  assign rel_last = release_head[138];

endmodule
