// AXI4-Lite slave and register file of the merger.
module rrm_axi_regs (
  input             clk,
  input             rst_n,
  input             port_open,     // register domain out of reset

  // AXI4-LITE
  input             axi_awvalid,
  output            axi_awready,
  input      [11:0] axi_awaddr,
  input             axi_wvalid,
  output            axi_wready,
  input      [31:0] axi_wdata,
  input      [3:0]  axi_wstrb,
  output            axi_bvalid,
  input             axi_bready,
  output     [1:0]  axi_bresp,
  input             axi_arvalid,
  output            axi_arready,
  input      [11:0] axi_araddr,
  output            axi_rvalid,
  input             axi_rready,
  output     [31:0] axi_rdata,
  output     [1:0]  axi_rresp,

  // CONTROLS
  output            cg_force,
  output            pwr_on,
  output            pwr_clear,
  output     [15:0] pwr_settle,
  output     [19:0] pwr_ack_timeout,
  output     [19:0] pwr_down_timeout,
  output     [11:0] quiet,
  output     [2:0]  count_clear,
  output            resume,
  output            inc_write,
  output     [3:0]  inc_index,
  output     [7:0]  inc_data,

  // STATUS
  input      [15:0] slot_busy,
  input             inst_on,
  input             grant_hold,    // clk domain
  input      [2:0]  pwr_state,
  input      [2:0]  pwr_flags,
  input      [31:0] drop_count,
  input      [31:0] lost_count,
  input      [31:0] error_count,
  input      [127:0] inc_table
);

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  reg         write_ready_q;
  reg         bvalid_q;
  reg  [1:0]  bresp_q;
  reg         read_ready_q;
  reg         rvalid_q;
  reg  [31:0] rdata_q;
  reg  [1:0]  rresp_q;

  reg         cg_force_q;
  reg         pwr_on_q;
  reg  [15:0] settle_q;
  reg  [19:0] ack_timeout_q;
  reg  [19:0] down_timeout_q;
  reg  [11:0] quiet_q;
  reg  [2:0]  count_clear_q;
  reg         resume_q;
  reg  [1:0]  hold_sample_q;

  wire        write_go;
  wire        read_go;
  wire [9:0]  write_word;
  wire [9:0]  read_word;
  wire [19:0] write_mask;
  wire        write_rw;
  wire        write_counter;
  wire        write_inc;
  wire        write_resume;
  reg  [31:0] read_value;
  reg         read_mapped;

  // HANDSHAKES
  assign write_go = axi_awready & axi_awvalid & axi_wvalid;
  assign read_go  = axi_arready & axi_arvalid;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
      read_ready_q  <= 1'b1;
      rvalid_q      <= 1'b0;
      rresp_q       <= RESP_OKAY;
    end else begin
      write_ready_q <= ~write_ready_q & ~bvalid_q & axi_awvalid & axi_wvalid;
      if (write_go) begin
        bvalid_q <= 1'b1;
        bresp_q  <= (write_rw | write_counter | write_resume) ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_bvalid && axi_bready) begin
        bvalid_q <= 1'b0;
      end
      if (read_go) begin
        rvalid_q     <= 1'b1;
        read_ready_q <= 1'b0;
        rresp_q      <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axi_rvalid && axi_rready) begin
        rvalid_q     <= 1'b0;
        read_ready_q <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      rdata_q <= read_value;
    end
  end

  assign axi_awready = write_ready_q & port_open;
  assign axi_wready  = write_ready_q & port_open;
  assign axi_bvalid  = bvalid_q & port_open;
  assign axi_bresp   = bresp_q;
  assign axi_arready = read_ready_q & port_open;
  assign axi_rvalid  = rvalid_q & port_open;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  // WRITE DECODE
  assign write_word    = axi_awaddr[11:2];
  assign write_mask    = {{4{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};
  assign write_inc     = (write_word[9:4] == 6'b000100);
  assign write_counter = (write_word == 10'd8) | (write_word == 10'd9) | (write_word == 10'd10);
  assign write_resume  = (write_word == 10'd11);
  assign write_rw      = (write_word == 10'd0) | (write_word == 10'd2) | (write_word == 10'd4)
                       | (write_word == 10'd5) | (write_word == 10'd6) | (write_word == 10'd7)
                       | write_inc;

  // REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      cg_force_q     <= 1'b0;
      pwr_on_q       <= 1'b0;
      settle_q       <= 16'h0010;
      ack_timeout_q  <= 20'h00400;
      down_timeout_q <= 20'h10000;
      quiet_q        <= 12'h040;
      count_clear_q  <= 3'b000;
      resume_q       <= 1'b0;
    end else begin
      count_clear_q <= {3{write_go}} & {write_word == 10'd10, write_word == 10'd9, write_word == 10'd8};
      resume_q      <= write_go & write_resume & axi_wdata[0] & write_mask[0];
      if (write_go) begin
        case (write_word)
          10'd0: cg_force_q     <= (axi_wdata[0] & write_mask[0]) | (cg_force_q & ~write_mask[0]);
          10'd2: pwr_on_q       <= (axi_wdata[0] & write_mask[0]) | (pwr_on_q & ~write_mask[0]);
          10'd4: settle_q       <= (axi_wdata[15:0] & write_mask[15:0]) | (settle_q & ~write_mask[15:0]);
          10'd5: ack_timeout_q  <= (axi_wdata[19:0] & write_mask[19:0]) | (ack_timeout_q & ~write_mask[19:0]);
          10'd6: down_timeout_q <= (axi_wdata[19:0] & write_mask[19:0]) | (down_timeout_q & ~write_mask[19:0]);
          10'd7: quiet_q        <= (axi_wdata[11:0] & write_mask[11:0]) | (quiet_q & ~write_mask[11:0]);
          default: ;
        endcase
      end
    end
  end

  // INCREMENT TABLE WRITE
  assign inc_write = write_go & write_inc & axi_wstrb[0];
  assign inc_index = write_word[3:0];
  assign inc_data  = axi_wdata[7:0];

  // GRANT HOLD SAMPLE
  // The hold is sampled twice on purpose to give STATUS[17] its lag of two to three cycles.
  always @(posedge clk) begin
    hold_sample_q <= {hold_sample_q[0], grant_hold};
  end

  // READ DECODE
  assign read_word = axi_araddr[11:2];

  always @(*) begin
    read_value  = 32'd0;
    read_mapped = 1'b1;
    if (read_word[9:4] == 6'b000100) begin
      read_value = {24'd0, inc_table[8*read_word[3:0] +: 8]};
    end else begin
      case (read_word)
        10'd0:   read_value = {31'd0, cg_force_q};
        10'd1:   read_value = {14'd0, hold_sample_q[1], inst_on, slot_busy};
        10'd2:   read_value = {31'd0, pwr_on_q};
        10'd3:   read_value = {21'd0, pwr_flags, 5'd0, pwr_state};
        10'd4:   read_value = {16'd0, settle_q};
        10'd5:   read_value = {12'd0, ack_timeout_q};
        10'd6:   read_value = {12'd0, down_timeout_q};
        10'd7:   read_value = {20'd0, quiet_q};
        10'd8:   read_value = drop_count;
        10'd9:   read_value = lost_count;
        10'd10:  read_value = error_count;
        10'd11:  read_value = 32'd0;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  assign cg_force         = cg_force_q;
  assign pwr_on           = pwr_on_q;
  assign pwr_clear        = write_go & (write_word == 10'd2);
  assign pwr_settle       = settle_q;
  assign pwr_ack_timeout  = ack_timeout_q;
  assign pwr_down_timeout = down_timeout_q;
  assign quiet            = quiet_q;
  assign count_clear      = count_clear_q;
  assign resume           = resume_q;

endmodule
