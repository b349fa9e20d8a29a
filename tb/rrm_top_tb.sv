`timescale 1ns/1ps

module rrm_top_tb;
  import rrm_model_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PWR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PWR_SETTLE = 12'h010;
  localparam logic [11:0] ADDR_PWR_ACK_TIMEOUT = 12'h014;
  localparam logic [11:0] ADDR_PWR_DOWN_TIMEOUT = 12'h018;
  localparam logic [11:0] ADDR_QUIET = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_LOST_COUNT = 12'h024;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h028;
  localparam logic [11:0] ADDR_RESUME = 12'h02C;
  localparam logic [11:0] ADDR_INC = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_COUNTER = 3;
  localparam int KIND_WO = 4;

  // power states
  localparam int PS_OFF = 0;
  localparam int PS_WAIT_ACK = 1;
  localparam int PS_SETTLE = 2;
  localparam int PS_RESET = 3;
  localparam int PS_ON = 4;
  localparam int PS_DRAIN = 5;
  localparam int PS_WAIT_LOW = 6;

  localparam int ACK_DELAY = 4;            // package switch, axi_aclk cycles
  localparam int QUIET_MARGIN = 3;         // clk cycles of slack on slot free and quiet edges
  localparam int ABORT_UNCERTAINTY = 10;   // clk cycles between the abort cause and the core seeing it
  localparam int MAX_LATENCY = 12;
  localparam int RESUME_DELAY = 10;        // clk cycles from the RESUME write to a request taken
  localparam int STATUS_LAG = 8;           // clk cycles before STATUS[17] follows the hold
  localparam int SLOW_FALL = 200;          // axi_aclk cycles a slow switch keeps the acknowledge

  typedef enum int {SLOT_FREE, SLOT_ACCUM, SLOT_DRAIN} slot_state_t;
  typedef enum int {PW_OFF, PW_ON, PW_UNSURE} power_view_t;
  typedef enum int {DEC_HIGH, DEC_LOW, DEC_TOGGLE, DEC_RANDOM} dec_mode_t;
  typedef enum int {SW_NORMAL, SW_NEVER, SW_DROP, SW_DIP} switch_mode_t;
  typedef enum int {CAUSE_ACK_LOST, CAUSE_AXI_RESET, CAUSE_DOWN_TIMEOUT} abort_cause_t;

  typedef struct {
    logic [3:0] slot;
    logic [3:0] pass;
    logic [8:0] beat;
    logic last;
    logic [31:0] data;
    int gap;
  } beat_t;

  class slot_record;
    rrm_codeword model;
    int id;
    int threshold;
    bit aborted;
    bit released;
    int abort_cycle;
    int final_cycle;
    int first_valid_cycle;
    int words_taken;

    function new(input int slot_id, input int passes);
      id = slot_id;
      threshold = passes;
      model = new(passes);
      aborted = 1'b0;
      released = 1'b0;
      abort_cycle = 0;
      final_cycle = -1;
      first_valid_cycle = -1;
      words_taken = 0;
    endfunction
  endclass

  // CLOCKS AND RESETS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // axi_aclk toggles on every rising edge of clk, so its rising edges fall on every second one
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  logic [15:0] ch_valid = '0;
  wire [15:0] ch_ready;
  logic [511:0] ch_data = '0;
  logic [63:0] ch_slot = '0;
  logic [63:0] ch_pass = '0;
  logic [143:0] ch_beat = '0;
  logic [15:0] ch_last = '0;
  logic slot_req_valid = 1'b0;
  wire slot_req_ready;
  logic [3:0] slot_req_passes = '0;
  wire slot_gnt_valid;
  wire [3:0] slot_gnt_id;
  wire [1:0] dec_valid;
  logic [1:0] dec_ready = '0;
  wire [255:0] dec_data;
  wire [7:0] dec_slot;
  wire [17:0] dec_word;
  wire [1:0] dec_last;
  wire [1:0] dec_abort;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  wire axi_bvalid;
  logic axi_bready = 1'b1;
  wire [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  logic [11:0] axi_araddr = '0;
  wire axi_rvalid;
  logic axi_rready = 1'b1;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire pwr_sw_req;
  logic pwr_sw_ack = 1'b0;

  rrm_top dut (
    .clk(clk),
    .axi_aclk(axi_aclk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ch_valid(ch_valid),
    .ch_ready(ch_ready),
    .ch_data(ch_data),
    .ch_slot(ch_slot),
    .ch_pass(ch_pass),
    .ch_beat(ch_beat),
    .ch_last(ch_last),
    .slot_req_valid(slot_req_valid),
    .slot_req_ready(slot_req_ready),
    .slot_req_passes(slot_req_passes),
    .slot_gnt_valid(slot_gnt_valid),
    .slot_gnt_id(slot_gnt_id),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_slot(dec_slot),
    .dec_word(dec_word),
    .dec_last(dec_last),
    .dec_abort(dec_abort),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_ack(pwr_sw_ack)
  );

  // BENCH STATE
  int cycle = 0;
  int axi_cycle = 0;
  string test_name = "";

  function automatic void fail(input string message);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    $finish;
  endfunction

  // slot model
  slot_state_t slot_state[16];
  int free_cycle[16];
  int free_uncertainty[16];
  int free_quiet[16];                   // QUIET at the free, kept if QUIET is written later
  slot_record owner[16];
  slot_record held_owner[16];           // aborted owner whose words may still wait in a decoder port
  int free_events = 0;
  int words_checked = 0;
  int abort_words = 0;
  int grants_checked = 0;

  // event counter model
  longint drop_count = 0;
  longint drop_extra = 0;
  longint lost_count = 0;
  longint error_count = 0;
  int drop_window_until = -1;

  // grant hold, judged only from hold_judge_from on
  bit hold_on = 1'b1;
  int hold_judge_from = 0;
  int resumes_lost = 0;

  power_view_t pw_grants = PW_OFF;
  power_view_t pw_beats = PW_OFF;
  int pw_grants_cycle = 0;
  int pw_beats_cycle = 0;

  // channel sequencer
  beat_t chan_queue[16][$];
  bit chan_fire[16];
  bit chan_present[16];
  bit chan_gap_loaded[16];
  int chan_gap_left[16];
  int chan_first[16];
  int chan_last[16];
  int chan_count[16];
  int inst_first[8];
  int inst_last[8];
  int inst_count[8];
  bit fair_check = 1'b0;
  int chan_wait[16];
  bit random_gaps = 1'b0;

  // slot requests
  int req_queue[$];
  bit req_fire = 1'b0;
  bit req_present = 1'b0;
  int req_accept_cycle = -1;
  int grant_log[$];
  bit grant_pending = 1'b0;
  logic [15:0] grant_allowed = '0;
  int grant_passes = 0;
  int req_wait_edges = 0;
  int ready_without_slot_edges = 0;

  // decoder ports
  dec_mode_t dec_mode[2];
  int dec_stall_after = -1;
  bit strict_dec_rate = 1'b0;
  bit port_busy[2];
  slot_record port_record[2];
  int port_next[2];
  int port_valid_since[2];
  logic [1:0] prev_dec_valid = '0;
  logic [1:0] prev_dec_ready = '0;
  logic [255:0] prev_dec_data = '0;
  logic [7:0] prev_dec_slot = '0;
  logic [17:0] prev_dec_word = '0;
  logic [1:0] prev_dec_last = '0;
  logic [1:0] prev_dec_abort = '0;
  logic [15:0] prev_ch_ready = '0;
  logic [15:0] prev_ch_fire = '0;
  bit prev_core_live = 1'b0;

  // workload sequencer
  int workload_dispatched = 0;
  int workload_done = 0;
  int workload_slots[8][$];

  // core reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_wait_ready = 1'b0;
  int core_ready_cycle = -1;
  int core_reset_end = -1;

  // register shadow
  logic [31:0] reg_ctrl = 32'h0;
  logic [31:0] reg_pwr_ctrl = 32'h0;
  logic [31:0] reg_settle = 32'h10;
  logic [31:0] reg_ack_timeout = 32'h400;
  logic [31:0] reg_down_timeout = 32'h10000;
  logic [31:0] reg_quiet = 32'h40;
  rrm_inc_table inc_model;

  // AXI monitor
  int axi_low_edges = 0;
  int axi_high_edges = 0;
  bit prev_w_fire = 1'b0;
  bit prev_r_fire = 1'b0;
  bit prev_bvalid = 1'b0;
  bit prev_bready = 1'b0;
  logic [1:0] prev_bresp = '0;
  bit prev_rvalid = 1'b0;
  bit prev_rready = 1'b0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;
  logic [1:0] expect_bresp = '0;
  logic [1:0] expect_rresp = '0;
  bit expect_rdata_known = 1'b0;
  logic [31:0] expect_rdata = '0;
  int aw_count = 0;
  int ar_count = 0;
  int b_count = 0;
  int r_count = 0;
  logic [31:0] last_rdata = '0;
  int aw_wait_edges = 0;
  int ar_wait_edges = 0;
  int last_w_fire_axi = -10;

  // package switch
  switch_mode_t switch_mode = SW_NORMAL;
  bit switch_enable = 1'b0;
  int switch_count = 0;
  int pwr_req_expect = 0;                  // 0, 1, or 2 for either
  int req_rise_axi = -1;
  int req_fall_axi = -1;
  int ack_rise_cycle = -1;
  int ack_rise_axi = -1;
  int ack_fall_axi = -1;
  int ack_fall_delay = ACK_DELAY;
  int fault_after_rise = -1;               // axi_aclk cycles after the rise, -1 for none
  switch_mode_t fault_mode = SW_DROP;
  bit dip_restore = 1'b0;
  logic prev_pwr_sw_req = 1'b0;
  logic prev_pwr_sw_ack = 1'b0;

  function automatic void set_grants(input power_view_t view);
    pw_grants = view;
    pw_grants_cycle = cycle;
  endfunction

  function automatic void set_beats(input power_view_t view);
    pw_beats = view;
    pw_beats_cycle = cycle;
  endfunction

  function automatic int quiet_cycles();
    return int'(reg_quiet[11:0]);
  endfunction

  // REGISTER SHADOW
  function automatic int reg_kind(input logic [11:0] addr);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    if (word_addr >= ADDR_INC && word_addr < ADDR_INC + 12'h040) begin
      return KIND_RW;
    end
    case (word_addr)
      ADDR_CTRL, ADDR_PWR_CTRL, ADDR_PWR_SETTLE, ADDR_PWR_ACK_TIMEOUT, ADDR_PWR_DOWN_TIMEOUT, ADDR_QUIET:
        return KIND_RW;
      ADDR_STATUS, ADDR_PWR_STATUS:
        return KIND_RO;
      ADDR_DROP_COUNT, ADDR_LOST_COUNT, ADDR_ERROR_COUNT:
        return KIND_COUNTER;
      ADDR_RESUME:
        return KIND_WO;
      default:
        return KIND_UNMAPPED;
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(input logic [11:0] addr);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    if (word_addr >= ADDR_INC && word_addr < ADDR_INC + 12'h040) begin
      return {24'h0, inc_model.read(int'(word_addr[5:2]))};
    end
    case (word_addr)
      ADDR_CTRL: return reg_ctrl;
      ADDR_PWR_CTRL: return reg_pwr_ctrl;
      ADDR_PWR_SETTLE: return reg_settle;
      ADDR_PWR_ACK_TIMEOUT: return reg_ack_timeout;
      ADDR_PWR_DOWN_TIMEOUT: return reg_down_timeout;
      ADDR_QUIET: return reg_quiet;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value, input logic [31:0] data,
                                               input logic [3:0] strb, input logic [31:0] field_mask);
    logic [31:0] byte_mask;
    byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    return ((old_value & ~byte_mask) | (data & byte_mask)) & field_mask;
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    if (word_addr >= ADDR_INC && word_addr < ADDR_INC + 12'h040) begin
      inc_model.write(int'(word_addr[5:2]), 8'(strobe_merge({24'h0, inc_model.read(int'(word_addr[5:2]))}, data, strb,
                                                            32'hFF)));
      return;
    end
    case (word_addr)
      ADDR_CTRL: reg_ctrl = strobe_merge(reg_ctrl, data, strb, 32'h1);
      ADDR_PWR_CTRL: reg_pwr_ctrl = strobe_merge(reg_pwr_ctrl, data, strb, 32'h1);
      ADDR_PWR_SETTLE: reg_settle = strobe_merge(reg_settle, data, strb, 32'hFFFF);
      ADDR_PWR_ACK_TIMEOUT: reg_ack_timeout = strobe_merge(reg_ack_timeout, data, strb, 32'hFFFFF);
      ADDR_PWR_DOWN_TIMEOUT: reg_down_timeout = strobe_merge(reg_down_timeout, data, strb, 32'hFFFFF);
      ADDR_QUIET: reg_quiet = strobe_merge(reg_quiet, data, strb, 32'hFFF);
      ADDR_DROP_COUNT: begin
        drop_count = 0;
        drop_extra = 0;
      end
      ADDR_LOST_COUNT: lost_count = 0;
      ADDR_ERROR_COUNT: error_count = 0;
      ADDR_RESUME: begin
        if (strb[0] && data[0]) begin
          take_resume();
        end
      end
      default: ;
    endcase
  endfunction

  // A RESUME write while the core is in reset is lost
  function automatic void take_resume();
    if (rst_n !== 1'b1 || core_high_edges < 3) begin
      resumes_lost++;
      return;
    end
    hold_on = 1'b0;
    hold_judge_from = cycle + RESUME_DELAY;
  endfunction

  function automatic bit hold_known();
    return cycle >= hold_judge_from;
  endfunction

  function automatic void shadow_reset();
    reg_ctrl = 32'h0;
    reg_pwr_ctrl = 32'h0;
    reg_settle = 32'h10;
    reg_ack_timeout = 32'h400;
    reg_down_timeout = 32'h10000;
    reg_quiet = 32'h40;
    inc_model.reset();
  endfunction

  // GRANT POLICY MODEL
  // Each slot may be seen by the design as active, free but quiet, or grantable. Near a free event or
  // a quiet expiry more than one of these is possible, and every combination is tried.
  function automatic int slot_options(input int s);
    int age;
    int slack;
    int quiet;
    int options;
    if (slot_state[s] != SLOT_FREE) begin
      return 1;
    end
    age = cycle - free_cycle[s];
    slack = free_uncertainty[s] + QUIET_MARGIN;
    quiet = free_quiet[s];
    options = 0;
    if (age <= slack) begin
      options |= 1;
    end
    if (age < quiet + slack) begin
      options |= 2;
    end
    if (age >= quiet - slack) begin
      options |= 4;
    end
    return options;
  endfunction

  function automatic logic [15:0] policy_pick(input bit avail[16], input bit active[16]);
    logic [15:0] pick;
    bit oldest;
    int tolerance;
    for (int i = 0; i < 8; i++) begin
      if (!active[2 * i] && !active[2 * i + 1]) begin
        if (avail[2 * i]) begin
          return 16'h1 << (2 * i);
        end
        if (avail[2 * i + 1]) begin
          return 16'h1 << (2 * i + 1);
        end
      end
    end
    pick = '0;
    for (int s = 0; s < 16; s++) begin
      if (avail[s]) begin
        oldest = 1'b1;
        for (int t = 0; t < 16; t++) begin
          tolerance = free_uncertainty[s] + free_uncertainty[t];
          if (t != s && avail[t] && free_cycle[t] + tolerance < free_cycle[s]) begin
            oldest = 1'b0;
          end
        end
        if (oldest) begin
          pick[s] = 1'b1;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [15:0] grant_choices();
    int options[16];
    int multi[$];
    int combos;
    int rest;
    int count;
    int chosen;
    bit avail[16];
    bit active[16];
    logic [15:0] result;
    combos = 1;
    for (int s = 0; s < 16; s++) begin
      options[s] = slot_options(s);
      if ($countones(options[s]) > 1) begin
        multi.push_back(s);
        combos = combos * $countones(options[s]);
      end
    end
    result = '0;
    if (combos > 729) begin
      for (int s = 0; s < 16; s++) begin
        result[s] = options[s][2];
      end
      return result;
    end
    for (int n = 0; n < combos; n++) begin
      rest = n;
      for (int s = 0; s < 16; s++) begin
        avail[s] = (options[s] == 4);
        active[s] = (options[s] == 1);
      end
      foreach (multi[m]) begin
        count = $countones(options[multi[m]]);
        chosen = rest % count;
        rest = rest / count;
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          if (options[multi[m]][bit_index]) begin
            if (chosen == 0) begin
              active[multi[m]] = (bit_index == 0);
              avail[multi[m]] = (bit_index == 2);
            end
            chosen--;
          end
        end
      end
      result |= policy_pick(avail, active);
    end
    return result;
  endfunction

  function automatic bit slot_possible();
    for (int s = 0; s < 16; s++) begin
      if (slot_options(s)[2]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit slot_certain();
    for (int s = 0; s < 16; s++) begin
      if (slot_options(s) == 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // MODEL EVENTS
  // An AXI reset returns QUIET to its reset value before the abort that it causes frees the slots
  function automatic void free_slot(input int s, input int uncertainty);
    slot_state[s] = SLOT_FREE;
    free_cycle[s] = cycle;
    free_uncertainty[s] = uncertainty;
    free_quiet[s] = (axi_aresetn === 1'b1) ? quiet_cycles() : int'(32'h40);
  endfunction

  // An abort frees and counts every active slot. Beats around it may be merged or dropped.
  function automatic void model_abort();
    int streaming;
    streaming = 0;
    for (int c = 0; c < 16; c++) begin
      if (chan_present[c] || chan_queue[c].size() > 0) begin
        streaming++;
      end
    end
    drop_extra += 4 * streaming;
    drop_window_until = cycle + 2 * ABORT_UNCERTAINTY;
    hold_on = 1'b1;
    hold_judge_from = cycle + 2 * ABORT_UNCERTAINTY;
    for (int s = 0; s < 16; s++) begin
      if (slot_state[s] != SLOT_FREE) begin
        lost_count++;
        owner[s].aborted = 1'b1;
        owner[s].abort_cycle = cycle;
        free_slot(s, ABORT_UNCERTAINTY);
      end
    end
  endfunction

  function automatic void model_core_reset();
    for (int s = 0; s < 16; s++) begin
      if (owner[s] != null && slot_state[s] != SLOT_FREE) begin
        owner[s].released = 1'b1;
      end
      held_owner[s] = null;
      free_slot(s, 0);
    end
    for (int k = 0; k < 2; k++) begin
      if (port_busy[k]) begin
        port_record[k].released = 1'b1;
      end
      port_busy[k] = 1'b0;
    end
    drop_count = 0;
    drop_extra = 0;
    lost_count = 0;
    error_count = 0;
    grant_pending = 1'b0;
    hold_on = 1'b1;
    hold_judge_from = cycle + 3;
  endfunction

  // BEAT MODEL
  function automatic void take_beat(input int c);
    logic [3:0] s;
    logic [3:0] pass;
    logic [8:0] beat;
    logic last;
    logic [31:0] data;
    slot_record record;
    bit first;
    int inst;
    s = ch_slot[c * 4 +: 4];
    pass = ch_pass[c * 4 +: 4];
    beat = ch_beat[c * 9 +: 9];
    last = ch_last[c];
    data = ch_data[c * 32 +: 32];
    inst = int'(s[3:1]);

    if (chan_first[c] < 0) begin
      chan_first[c] = cycle;
    end
    chan_last[c] = cycle;
    chan_count[c]++;
    if (inst_first[inst] < 0) begin
      inst_first[inst] = cycle;
    end
    inst_last[inst] = cycle;
    inst_count[inst]++;

    if (cycle <= drop_window_until) begin
      drop_extra++;
      return;
    end
    if (pw_beats == PW_OFF || slot_state[s] != SLOT_ACCUM) begin
      drop_count++;
      return;
    end
    if (pw_beats == PW_UNSURE) begin
      drop_extra++;
    end

    record = owner[s];
    first = (record.model.passes_done == 0);
    if (!first && beat >= record.model.num_beats) begin
      error_count++;
    end else begin
      record.model.apply_beat(first, int'(beat), data, inc_model.inc0[pass], inc_model.inc1[pass]);
      if (first && last) begin
        record.model.num_beats = int'(beat) + 1;
      end
    end
    if (last) begin
      record.model.passes_done++;
      if (record.model.passes_done >= record.threshold) begin
        slot_state[s] = SLOT_DRAIN;
        record.final_cycle = cycle;
      end
    end
  endfunction

  // DECODER WORD MODEL
  // A word shown since the abort window belongs to the aborted owner of its id, even after the id
  // has been granted again.
  function automatic slot_record word_owner(input int k);
    slot_record held;
    held = held_owner[dec_slot[k * 4 +: 4]];
    if (held != null) begin
      if (!held.released && port_valid_since[k] - 1 <= held.abort_cycle + 2 * ABORT_UNCERTAINTY) begin
        return held;
      end
    end
    return owner[dec_slot[k * 4 +: 4]];
  endfunction

  function automatic void take_word(input int k);
    logic [3:0] s;
    logic [8:0] word;
    logic [127:0] data;
    slot_record record;
    s = dec_slot[k * 4 +: 4];
    word = dec_word[k * 9 +: 9];
    data = dec_data[k * 128 +: 128];

    if (!port_busy[k]) begin
      record = word_owner(k);
      if (record == null) begin
        fail($sformatf("port %0d starts slot %0d, which was never granted", k, s));
      end else if (record.released) begin
        fail($sformatf("port %0d starts slot %0d, which has no codeword to drain", k, s));
      end
      if (record.aborted) begin
        if (port_valid_since[k] - 1 > record.abort_cycle + 2 * ABORT_UNCERTAINTY) begin
          fail($sformatf("port %0d starts slot %0d long after its codeword was aborted", k, s));
        end
      end else if (slot_state[s] != SLOT_DRAIN) begin
        fail($sformatf("port %0d starts slot %0d before its final pass was accepted", k, s));
      end
      if (port_busy[1 - k] && port_record[1 - k] == record) begin
        fail($sformatf("slot %0d is split over both decoder ports", s));
      end
      if (word != 0) begin
        fail($sformatf("port %0d starts slot %0d at word %0d", k, s, word));
      end
      if (dec_abort[k]) begin
        fail($sformatf("port %0d sends an abort word for slot %0d that it does not hold", k, s));
      end
      port_busy[k] = 1'b1;
      port_record[k] = record;
      port_next[k] = 0;
    end

    record = port_record[k];
    if (s != record.id[3:0]) begin
      fail($sformatf("port %0d interleaves slot %0d into slot %0d", k, s, record.id));
    end
    if (int'(word) != port_next[k]) begin
      fail($sformatf("port %0d slot %0d word %0d, expected word %0d", k, s, word, port_next[k]));
    end
    if (dec_abort[k]) begin
      if (!record.aborted) begin
        fail($sformatf("port %0d aborts slot %0d without an abort", k, s));
      end
      if (data != '0) begin
        fail($sformatf("port %0d abort word of slot %0d carries data", k, s));
      end
      port_busy[k] = 1'b0;
      record.released = 1'b1;
      abort_words++;
      return;
    end
    if (data !== record.model.word(int'(word))) begin
      fail($sformatf("port %0d slot %0d word %0d data %h, expected %h", k, s, word, data,
                     record.model.word(int'(word))));
    end
    if (dec_last[k] != (int'(word) == record.model.num_beats - 1)) begin
      fail($sformatf("port %0d slot %0d word %0d dec_last %0b with N = %0d", k, s, word, dec_last[k],
                     record.model.num_beats));
    end
    port_next[k]++;
    record.words_taken++;
    words_checked++;
    if (dec_stall_after >= 0 && record.words_taken >= dec_stall_after) begin
      dec_mode[0] = DEC_LOW;
      dec_mode[1] = DEC_LOW;
      dec_stall_after = -1;
    end
    if (dec_last[k]) begin
      port_busy[k] = 1'b0;
      record.released = 1'b1;
      if (!record.aborted) begin
        free_slot(int'(s), 0);
        free_events++;
      end
    end
  endfunction

  // CORE MONITOR
  // Everything here samples the values that stand before the edge.
  always @(posedge clk) begin
    logic [15:0] fire;
    logic [15:0] choices;
    bit core_live;
    int id;
    slot_record shown;
    cycle++;
    fire = ch_valid & ch_ready;

    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 2) begin
        core_wait_ready = 1'b1;
      end
      if (core_low_edges >= 6) begin
        if (ch_ready != '0 || slot_req_ready || slot_gnt_valid || dec_valid != '0) begin
          fail($sformatf("outputs active in core reset: ch_ready %h slot_req_ready %0b slot_gnt_valid %0b dec_valid %b",
                         ch_ready, slot_req_ready, slot_gnt_valid, dec_valid));
        end
      end
      core_live = 1'b0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      core_live = 1'b1;

      // rst_n frees every slot at the end of the internal reset, the second edge with rst_n high
      if (core_high_edges == 2) begin
        core_reset_end = cycle;
        /*verilator unroll_disable*/
        for (int s = 0; s < 16; s++) begin
          free_cycle[s] = cycle;
          free_quiet[s] = quiet_cycles();
        end
      end

      if (core_wait_ready) begin
        if (ch_ready != '0 || slot_req_ready || slot_gnt_valid || dec_valid != '0) begin
          if (ch_ready != 16'hFFFF) begin
            fail($sformatf("ch_ready %h in the first cycle after core reset", ch_ready));
          end
          if (slot_gnt_valid || dec_valid != '0) begin
            fail("grant or decoder word in the first cycle after core reset");
          end
          core_wait_ready = 1'b0;
          core_ready_cycle = cycle;
        end else if (core_high_edges > 5) begin
          fail("ch_ready still low 5 cycles after core reset");
        end
      end

      // grant of the request taken at the previous edge
      if (grant_pending) begin
        if (!slot_gnt_valid) begin
          fail("no slot_gnt_valid in the cycle after the request was taken");
        end
        id = int'(slot_gnt_id);
        if (!grant_allowed[id]) begin
          fail($sformatf("slot_gnt_id %0d, policy allows %b", id, grant_allowed));
        end
        if (owner[id] != null && owner[id].aborted && !owner[id].released) begin
          held_owner[id] = owner[id];
        end
        owner[id] = new(id, grant_passes + 1);
        slot_state[id] = SLOT_ACCUM;
        grant_log.push_back(id);
        grants_checked++;
        grant_pending = 1'b0;
      end else if (slot_gnt_valid) begin
        fail("slot_gnt_valid without a request");
      end

      // request handshake
      if (slot_req_valid && slot_req_ready) begin
        if (pw_grants == PW_OFF) begin
          fail("slot request taken while the instances are not on");
        end
        if (hold_on && hold_known()) begin
          fail("slot request taken while the grant hold is on");
        end
        choices = grant_choices();
        if (choices == '0) begin
          fail("slot request taken with no grantable slot");
        end
        grant_pending = 1'b1;
        grant_allowed = choices;
        grant_passes = int'(slot_req_passes);
        req_fire = 1'b1;
        req_accept_cycle = cycle;
        req_wait_edges = 0;
      end else if (slot_req_valid && pw_grants == PW_ON && cycle - pw_grants_cycle > 8 && !hold_on && hold_known() &&
                   slot_certain()) begin
        req_wait_edges++;
        if (req_wait_edges > 6) begin
          for (int s = 0; s < 16; s++) begin
            $display("slot %0d state %0d freed %0d cycles ago, options %b", s, slot_state[s], cycle - free_cycle[s],
                     slot_options(s));
          end
          fail("slot request waits although a slot is grantable");
        end
      end else begin
        req_wait_edges = 0;
      end
      if (slot_req_ready && ((pw_grants == PW_OFF && cycle - pw_grants_cycle > 8) || !slot_possible())) begin
        ready_without_slot_edges++;
        if (ready_without_slot_edges > 3) begin
          fail("slot_req_ready high with the instances off or no grantable slot");
        end
      end else begin
        ready_without_slot_edges = 0;
      end

      // channel beats
      for (int c = 0; c < 16; c++) begin
        if (fire[c]) begin
          take_beat(c);
          chan_fire[c] = 1'b1;
        end
        if (fair_check && ch_valid[c] && !fire[c]) begin
          chan_wait[c]++;
          if (chan_wait[c] > 12) begin
            fail($sformatf("channel %0d passed over for %0d cycles at a round-robin arbiter", c, chan_wait[c]));
          end
        end else begin
          chan_wait[c] = 0;
        end
        if (prev_core_live && prev_ch_ready[c] && !ch_ready[c] && !prev_ch_fire[c]) begin
          fail($sformatf("ch_ready %0d fell without a beat taken", c));
        end
      end

      // decoder ports
      for (int k = 0; k < 2; k++) begin
        if (prev_core_live && prev_dec_valid[k] && !prev_dec_ready[k]) begin
          if (!dec_valid[k] || dec_data[k * 128 +: 128] != prev_dec_data[k * 128 +: 128] ||
              dec_slot[k * 4 +: 4] != prev_dec_slot[k * 4 +: 4] || dec_word[k * 9 +: 9] != prev_dec_word[k * 9 +: 9] ||
              dec_last[k] != prev_dec_last[k] || dec_abort[k] != prev_dec_abort[k]) begin
            fail($sformatf("decoder port %0d word changed or withdrawn before it was taken", k));
          end
        end
        if (dec_valid[k] && !(prev_core_live && prev_dec_valid[k] && !prev_dec_ready[k])) begin
          port_valid_since[k] = cycle;
        end
        if (dec_valid[k] && dec_abort[k] && !dec_last[k]) begin
          fail($sformatf("decoder port %0d dec_abort without dec_last", k));
        end
        if (dec_valid[k] && !port_busy[k]) begin
          shown = word_owner(k);
          if (shown != null) begin
            if (shown.first_valid_cycle < 0) begin
              shown.first_valid_cycle = cycle - 1;
            end
          end
        end
        if (strict_dec_rate && port_busy[k] && dec_ready[k] && !dec_valid[k]) begin
          fail($sformatf("decoder port %0d idles in mid-codeword while dec_ready is high", k));
        end
        if (dec_valid[k] && dec_ready[k]) begin
          take_word(k);
        end
      end

      // clamped instance outputs while off
      if (pw_beats == PW_OFF && cycle - pw_beats_cycle > 20 && !scan_mode && scan_out[15:0] != '0) begin
        fail($sformatf("scan_out %h with the instances isolated", scan_out[15:0]));
      end
    end

    if (scan_mode && pwr_sw_req !== 1'b1) begin
      fail("pwr_sw_req low in scan_mode");
    end

    prev_core_live = core_live;
    prev_ch_ready = ch_ready;
    prev_ch_fire = fire;
    prev_dec_valid = dec_valid;
    prev_dec_ready = dec_ready;
    prev_dec_data = dec_data;
    prev_dec_slot = dec_slot;
    prev_dec_word = dec_word;
    prev_dec_last = dec_last;
    prev_dec_abort = dec_abort;
  end

  // AXI MONITOR AND PACKAGE SWITCH
  always @(posedge axi_aclk) begin
    bit w_fire;
    bit r_fire;
    axi_cycle++;

    // package switch
    if (pwr_sw_ack && !prev_pwr_sw_ack) begin
      ack_rise_axi = axi_cycle;
    end
    if (!pwr_sw_ack && prev_pwr_sw_ack) begin
      ack_fall_axi = axi_cycle;
    end
    prev_pwr_sw_ack = pwr_sw_ack;
    if (switch_enable && switch_mode == SW_NORMAL && fault_after_rise >= 0 && pwr_sw_ack &&
        axi_cycle - ack_rise_axi >= fault_after_rise) begin
      switch_mode = fault_mode;
      fault_after_rise = -1;
    end
    if (switch_enable && switch_mode == SW_DIP) begin
      // one cycle low, then high again at once
      pwr_sw_ack <= 1'b0;
      switch_mode = SW_NORMAL;
      dip_restore = 1'b1;
      switch_count = 0;
    end else if (dip_restore) begin
      pwr_sw_ack <= 1'b1;
      dip_restore = 1'b0;
    end else if (!switch_enable || switch_mode != SW_NORMAL) begin
      pwr_sw_ack <= 1'b0;
      switch_count = 0;
    end else if ((pwr_sw_req === 1'b1) != pwr_sw_ack) begin
      switch_count++;
      if (switch_count >= ((pwr_sw_req === 1'b1) ? ACK_DELAY : ack_fall_delay)) begin
        pwr_sw_ack <= (pwr_sw_req === 1'b1);
        if (pwr_sw_req === 1'b1) begin
          ack_rise_cycle = cycle;
        end
        switch_count = 0;
      end
    end else begin
      switch_count = 0;
    end

    if (axi_aresetn !== 1'b1) begin
      axi_low_edges++;
      axi_high_edges = 0;
      if (axi_low_edges >= 5) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
          fail("AXI ready or response high in AXI reset");
        end
        if (pwr_sw_req && !scan_mode) begin
          fail("pwr_sw_req high in AXI reset");
        end
      end
      shadow_reset();
      prev_w_fire = 1'b0;
      prev_r_fire = 1'b0;
      prev_bvalid = 1'b0;
      prev_rvalid = 1'b0;
      aw_wait_edges = 0;
      ar_wait_edges = 0;
    end else begin
      axi_high_edges++;
      axi_low_edges = 0;
      w_fire = axi_awvalid && axi_awready && axi_wvalid && axi_wready;
      r_fire = axi_arvalid && axi_arready;

      // write response
      if (prev_w_fire) begin
        if (!axi_bvalid) begin
          fail("no axi_bvalid in the cycle after the write");
        end
        if (axi_bresp != expect_bresp) begin
          fail($sformatf("axi_bresp %b, expected %b", axi_bresp, expect_bresp));
        end
      end else if (prev_bvalid && !prev_bready) begin
        if (!axi_bvalid || axi_bresp != prev_bresp) begin
          fail("write response withdrawn or changed before it was taken");
        end
      end else if (axi_bvalid) begin
        fail("axi_bvalid without a write");
      end
      if (axi_bvalid && axi_bready) begin
        b_count++;
      end

      // read data
      if (prev_r_fire) begin
        if (!axi_rvalid) begin
          fail("no axi_rvalid in the cycle after the read");
        end
        if (axi_rresp != expect_rresp) begin
          fail($sformatf("axi_rresp %b, expected %b", axi_rresp, expect_rresp));
        end
        if (expect_rdata_known && axi_rdata != expect_rdata) begin
          fail($sformatf("axi_rdata %h, expected %h", axi_rdata, expect_rdata));
        end
      end else if (prev_rvalid && !prev_rready) begin
        if (!axi_rvalid || axi_rdata != prev_rdata || axi_rresp != prev_rresp) begin
          fail("read data withdrawn or changed before it was taken");
        end
      end else if (axi_rvalid) begin
        fail("axi_rvalid without a read");
      end
      if (axi_rvalid && axi_rready) begin
        r_count++;
        last_rdata = axi_rdata;
      end

      // ready rules
      if (axi_awready != axi_wready) begin
        fail("axi_awready and axi_wready differ");
      end
      if (axi_awready && !(axi_awvalid && axi_wvalid)) begin
        fail("axi_awready high without a write presented");
      end
      if (w_fire && axi_bvalid) begin
        fail("write taken while a response waits");
      end
      if (r_fire && axi_rvalid) begin
        fail("read taken while read data waits");
      end
      if (axi_awvalid && axi_wvalid && !w_fire && !axi_bvalid && axi_high_edges > 2) begin
        aw_wait_edges++;
        if (aw_wait_edges > 3) begin
          fail("write not taken");
        end
      end else begin
        aw_wait_edges = 0;
      end
      if (axi_arvalid && !r_fire && !axi_rvalid && axi_high_edges > 2) begin
        ar_wait_edges++;
        if (ar_wait_edges > 3) begin
          fail("read not taken");
        end
      end else begin
        ar_wait_edges = 0;
      end

      // transfers: a read sees the value before a write at the same edge
      if (r_fire) begin
        expect_rresp = (reg_kind(axi_araddr) == KIND_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
        expect_rdata_known = (reg_kind(axi_araddr) == KIND_RW || reg_kind(axi_araddr) == KIND_UNMAPPED ||
                              reg_kind(axi_araddr) == KIND_WO);
        expect_rdata = shadow_read(axi_araddr);
        ar_count++;
      end
      if (w_fire) begin
        case (reg_kind(axi_awaddr))
          KIND_RW, KIND_COUNTER, KIND_WO: expect_bresp = RESP_OKAY;
          default: expect_bresp = RESP_SLVERR;
        endcase
        shadow_write(axi_awaddr, axi_wdata, axi_wstrb);
        aw_count++;
        last_w_fire_axi = axi_cycle;
      end

      prev_w_fire = w_fire;
      prev_r_fire = r_fire;
      prev_bvalid = axi_bvalid;
      prev_bready = axi_bready;
      prev_bresp = axi_bresp;
      prev_rvalid = axi_rvalid;
      prev_rready = axi_rready;
      prev_rdata = axi_rdata;
      prev_rresp = axi_rresp;
    end

    // power request
    if (axi_high_edges > 3 && !scan_mode) begin
      if (pwr_req_expect == 0 && pwr_sw_req !== 1'b0) begin
        fail("pwr_sw_req high where it must be low");
      end
      if (pwr_req_expect == 1 && pwr_sw_req !== 1'b1) begin
        fail("pwr_sw_req low where it must be high");
      end
    end
    if (pwr_sw_req === 1'b1 && prev_pwr_sw_req !== 1'b1) begin
      req_rise_axi = axi_cycle;
    end
    if (pwr_sw_req !== 1'b1 && prev_pwr_sw_req === 1'b1) begin
      req_fall_axi = axi_cycle;
    end
    prev_pwr_sw_req = pwr_sw_req;
  end

  // STIMULUS DRIVERS
  always @(negedge clk) begin
    for (int c = 0; c < 16; c++) begin
      if (chan_fire[c]) begin
        void'(chan_queue[c].pop_front());
        chan_fire[c] = 1'b0;
        chan_present[c] = 1'b0;
        chan_gap_loaded[c] = 1'b0;
      end
      if (!chan_present[c] && chan_queue[c].size() > 0) begin
        if (!chan_gap_loaded[c]) begin
          chan_gap_left[c] = chan_queue[c][0].gap;
          chan_gap_loaded[c] = 1'b1;
        end
        if (chan_gap_left[c] > 0) begin
          chan_gap_left[c]--;
        end else begin
          chan_present[c] = 1'b1;
        end
      end
      ch_valid[c] = chan_present[c];
      if (chan_present[c]) begin
        ch_slot[c * 4 +: 4] = chan_queue[c][0].slot;
        ch_pass[c * 4 +: 4] = chan_queue[c][0].pass;
        ch_beat[c * 9 +: 9] = chan_queue[c][0].beat;
        ch_last[c] = chan_queue[c][0].last;
        ch_data[c * 32 +: 32] = chan_queue[c][0].data;
      end
    end

    if (req_fire) begin
      void'(req_queue.pop_front());
      req_fire = 1'b0;
      req_present = 1'b0;
    end
    if (!req_present && req_queue.size() > 0) begin
      req_present = 1'b1;
    end
    slot_req_valid = req_present;
    if (req_present) begin
      slot_req_passes = 4'(req_queue[0]);
    end

    for (int k = 0; k < 2; k++) begin
      case (dec_mode[k])
        DEC_HIGH: dec_ready[k] = 1'b1;
        DEC_LOW: dec_ready[k] = 1'b0;
        DEC_TOGGLE: dec_ready[k] = ~dec_ready[k];
        default: dec_ready[k] = 1'($urandom_range(0, 1));
      endcase
    end
  end

  // WATCHDOG
  int watchdog_cycles = 60000;
  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(period_ns * watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d cycles (%s)", watchdog_cycles, test_name);
    $finish;
  end

  // BENCH TASKS
  // Loops from here on carry unroll_disable. Verilator inlines every task, and unrolled loops of
  // inlined calls made the generated C++ of the tests take a quarter of an hour to compile.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_step();
    do begin
      @(negedge clk);
    end while (axi_aclk !== 1'b1);
  endtask

  // AXI agent
  // Every access runs in one process, so that the test code holds only a queue entry and a wait.
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
  } axi_request_t;

  axi_request_t axi_requests[$];
  int axi_issued = 0;
  int axi_completed = 0;
  logic [31:0] axi_result = '0;

  task automatic agent_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int start_aw;
    int start_b;
    int guard;
    start_aw = aw_count;
    start_b = b_count;
    axi_step();
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_wvalid = 1'b1;
    guard = 0;
    while (aw_count == start_aw) begin
      axi_step();
      guard++;
      if (guard > 40) begin
        fail($sformatf("write to %h never taken", addr));
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    guard = 0;
    while (b_count == start_b) begin
      axi_step();
      guard++;
      if (guard > 40) begin
        fail($sformatf("no response to the write to %h", addr));
      end
    end
  endtask

  task automatic agent_read(input logic [11:0] addr, output logic [31:0] data);
    int start_ar;
    int start_r;
    int guard;
    start_ar = ar_count;
    start_r = r_count;
    axi_step();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    guard = 0;
    while (ar_count == start_ar) begin
      axi_step();
      guard++;
      if (guard > 40) begin
        fail($sformatf("read of %h never taken", addr));
      end
    end
    axi_arvalid = 1'b0;
    guard = 0;
    while (r_count == start_r) begin
      axi_step();
      guard++;
      if (guard > 40) begin
        fail($sformatf("no data for the read of %h", addr));
      end
    end
    data = last_rdata;
  endtask

  initial begin : axi_agent
    axi_request_t item;
    logic [31:0] data;
    forever begin
      wait (axi_requests.size() > 0);
      item = axi_requests.pop_front();
      if (item.write) begin
        agent_write(item.addr, item.data, item.strb);
      end else begin
        agent_read(item.addr, data);
        axi_result = data;
      end
      axi_completed++;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    axi_request_t item;
    int ticket;
    item.write = 1'b1;
    item.addr = addr;
    item.data = data;
    item.strb = strb;
    axi_issued++;
    ticket = axi_issued;
    axi_requests.push_back(item);
    wait (axi_completed >= ticket);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    axi_request_t item;
    int ticket;
    item.write = 1'b0;
    item.addr = addr;
    item.data = '0;
    item.strb = '0;
    axi_issued++;
    ticket = axi_issued;
    axi_requests.push_back(item);
    wait (axi_completed >= ticket);
    data = axi_result;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(addr, value);
    if (value != expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  task automatic read_pwr_status(output int state, output logic [31:0] value);
    axi_read(ADDR_PWR_STATUS, value);
    state = int'(value[2:0]);
    if (value[31:11] != '0 || value[7:3] != '0) begin
      fail($sformatf("PWR_STATUS %h has bits outside its fields", value));
    end
    if (state > PS_WAIT_LOW) begin
      fail($sformatf("PWR_STATUS state %0d is not a state", state));
    end
  endtask

  task automatic wait_pwr_state(input int target, input int limit, output logic [31:0] value);
    int state;
    int polls;
    polls = 0;
    do begin
      read_pwr_status(state, value);
      polls++;
      if (polls > limit) begin
        fail($sformatf("PWR_STATUS never reached state %0d (last %h)", target, value));
      end
    end while (state != target);
  endtask

  task automatic check_counters(input string where);
    logic [31:0] value;
    axi_read(ADDR_DROP_COUNT, value);
    if (longint'(value) < drop_count || longint'(value) > drop_count + drop_extra) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", where, value, drop_count, drop_count + drop_extra));
    end
    axi_read(ADDR_LOST_COUNT, value);
    if (longint'(value) != lost_count) begin
      fail($sformatf("%s: LOST_COUNT %0d, expected %0d", where, value, lost_count));
    end
    axi_read(ADDR_ERROR_COUNT, value);
    if (longint'(value) != error_count) begin
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", where, value, error_count));
    end
  endtask

  // STATUS slot bits of slots that have stayed in one state for a while, and the on bit
  task automatic check_status(input int on_expect);
    logic [31:0] value;
    int age;
    bit hold_judged;
    hold_judged = cycle >= hold_judge_from + STATUS_LAG;
    axi_read(ADDR_STATUS, value);
    if (value[31:18] != '0) begin
      fail($sformatf("STATUS %h has bits outside its fields", value));
    end
    if (hold_judged && value[17] != hold_on) begin
      fail($sformatf("STATUS[17] %0b, grant hold expected %0b", value[17], hold_on));
    end
    if (on_expect >= 0 && value[16] != on_expect[0]) begin
      fail($sformatf("STATUS[16] %0b, expected %0d", value[16], on_expect));
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 16; s++) begin
      age = cycle - free_cycle[s];
      if (slot_state[s] != SLOT_FREE && owner[s] != null) begin
        if (!owner[s].released && value[s] != 1'b1) begin
          fail($sformatf("STATUS slot %0d not busy while its codeword is held", s));
        end
      end
      if (slot_state[s] == SLOT_FREE && age > quiet_cycles() + 2 * ABORT_UNCERTAINTY + 20 && value[s] != 1'b0) begin
        fail($sformatf("STATUS slot %0d busy while free", s));
      end
    end
  endtask

  task automatic resume();
    axi_write(ADDR_RESUME, 32'h1);
  endtask

  // Firmware releases the grant hold before it asks for power
  task automatic power_up(input bit release_hold = 1'b1);
    if (release_hold) begin
      resume();
    end
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    pwr_req_expect = 2;
    axi_write(ADDR_PWR_CTRL, 32'h1);
    wait_power_on();
  endtask

  task automatic wait_power_on();
    logic [31:0] value;
    int state;
    int last_state;
    int polls;
    bit seen_settle;
    seen_settle = 1'b0;
    last_state = PS_OFF;
    polls = 0;
    do begin
      read_pwr_status(state, value);
      if (value[10:8] != '0) begin
        fail($sformatf("PWR_STATUS %h keeps a sticky bit after the PWR_CTRL write", value));
      end
      if (state < last_state || state > PS_ON || (state == PS_OFF && polls > 1)) begin
        fail($sformatf("power-up passes through state %0d after %0d", state, last_state));
      end
      last_state = state;
      if (state == PS_SETTLE) begin
        seen_settle = 1'b1;
      end
      polls++;
      if (polls > 200) begin
        fail("power-up never reached ON");
      end
    end while (state != PS_ON);
    if (!seen_settle && reg_settle >= 32'd8) begin
      fail("power-up never showed the SETTLE state");
    end
    set_grants(PW_ON);
    set_beats(PW_ON);
    pwr_req_expect = 1;
    check_status(1);
  endtask

  task automatic power_down();
    logic [31:0] value;
    int state;
    int polls;
    set_grants(PW_UNSURE);
    pwr_req_expect = 2;
    axi_write(ADDR_PWR_CTRL, 32'h0);
    polls = 0;
    do begin
      read_pwr_status(state, value);
      if (state != PS_ON && state != PS_DRAIN && state != PS_WAIT_LOW && state != PS_OFF) begin
        fail($sformatf("power-down passes through state %0d", state));
      end
      if (state != PS_ON) begin
        set_grants(PW_OFF);
      end
      if (state == PS_WAIT_LOW || state == PS_OFF) begin
        set_beats(PW_OFF);
      end
      polls++;
      if (polls > 2000) begin
        fail("power-down never reached OFF");
      end
    end while (state != PS_OFF);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    cycles(4);
    pwr_req_expect = 0;
  endtask

  task automatic request(input int threshold);
    req_queue.push_back(threshold - 1);
  endtask

  task automatic take_grant(output int id);
    int guard;
    guard = 0;
    while (grant_log.size() == 0) begin
      @(negedge clk);
      guard++;
      if (guard > 3000) begin
        fail("slot request never granted");
      end
    end
    id = grant_log.pop_front();
  endtask

  task automatic request_slot(input int threshold, output int id);
    request(threshold);
    take_grant(id);
  endtask

  // Requests wait while the hold is on, and STATUS shows it
  task automatic expect_hold(input int wait_cycles, input int on_expect);
    int requests;
    requests = req_queue.size();
    if (!hold_on) begin
      fail("bench: grant hold expected on");
    end
    cycles(wait_cycles);
    if (grant_log.size() != 0 || req_queue.size() != requests) begin
      fail("slot granted before RESUME");
    end
    if (requests > 0 && slot_req_valid !== 1'b1) begin
      fail("bench: no request waiting through the hold");
    end
    check_status(on_expect);
  endtask

  // One pass for every id whose codeword was aborted, as a sequencer that was never told would send
  task automatic stale_passes(input int beats, output int sent);
    sent = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 16; s++) begin
      if (owner[s] != null && owner[s].aborted && slot_state[s] == SLOT_FREE) begin
        make_base(s, beats);
        send_pass(s, s, owner[s].model.passes_done % 16, beats);
        sent += beats;
      end
    end
    wait_channels_idle();
    cycles(10);
  endtask

  // Beats for freed ids are dropped and counted, exactly
  task automatic expect_stale_dropped(input int beats, input string where);
    int sent;
    axi_write(ADDR_DROP_COUNT, 32'h0);
    stale_passes(beats, sent);
    if (sent == 0 || drop_count != sent || drop_extra != 0) begin
      fail($sformatf("bench: %0d stale beats sent, model counts %0d dropped", sent, drop_count));
    end
    check_counters(where);
  endtask

  logic [31:0] base_pattern[16][$];

  // A codeword's passes flip a few bits of one base pattern, as soft reads of one page do
  function automatic void make_base(input int id, input int beats);
    base_pattern[id].delete();
    /*verilator unroll_disable*/
    for (int b = 0; b < beats; b++) begin
      base_pattern[id].push_back($urandom());
    end
  endfunction

  function automatic void send_pass(input int c, input int id, input int pass, input int beats, input int gap = 0);
    beat_t item;
    /*verilator unroll_disable*/
    for (int b = 0; b < beats; b++) begin
      item.slot = 4'(id);
      item.pass = 4'(pass);
      item.beat = 9'(b);
      item.last = (b == beats - 1);
      item.data = base_pattern[id][b % base_pattern[id].size()] ^ ($urandom() & $urandom() & $urandom());
      item.gap = (b == 0) ? gap : 0;
      if (random_gaps && $urandom_range(0, 5) == 0) begin
        item.gap = $urandom_range(1, 3);
      end
      chan_queue[c].push_back(item);
    end
  endfunction

  function automatic void send_codeword(input int c, input int id, input int threshold, input int beats,
                                        input int pass_offset = 0, input int gap = 0);
    make_base(id, beats);
    /*verilator unroll_disable*/
    for (int p = 0; p < threshold; p++) begin
      send_pass(c, id, (p + pass_offset) % 16, beats, (p == 0) ? 0 : gap);
    end
  endfunction

  function automatic void send_fixed_pass(input int c, input int id, input int pass, input int beats,
                                         input logic [31:0] data);
    beat_t item;
    /*verilator unroll_disable*/
    for (int b = 0; b < beats; b++) begin
      item.slot = 4'(id);
      item.pass = 4'(pass);
      item.beat = 9'(b);
      item.last = (b == beats - 1);
      item.data = data;
      item.gap = 0;
      chan_queue[c].push_back(item);
    end
  endfunction

  task automatic chan_stop(input int c);
    while (chan_queue[c].size() > (chan_present[c] ? 1 : 0)) begin
      void'(chan_queue[c].pop_back());
    end
  endtask

  task automatic chan_flush();
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      chan_queue[c].delete();
      chan_present[c] = 1'b0;
      chan_fire[c] = 1'b0;
      chan_gap_loaded[c] = 1'b0;
      ch_valid[c] = 1'b0;
    end
    req_queue.delete();
    req_present = 1'b0;
    req_fire = 1'b0;
    slot_req_valid = 1'b0;
  endtask

  task automatic clear_stats();
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      chan_first[c] = -1;
      chan_last[c] = -1;
      chan_count[c] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      inst_first[i] = -1;
      inst_last[i] = -1;
      inst_count[i] = 0;
    end
  endtask

  task automatic wait_channels_idle(input int limit = 20000);
    int guard;
    bit busy;
    guard = 0;
    do begin
      @(negedge clk);
      busy = 1'b0;
      /*verilator unroll_disable*/
      for (int c = 0; c < 16; c++) begin
        if (chan_queue[c].size() > 0) begin
          busy = 1'b1;
        end
      end
      guard++;
      if (guard > limit) begin
        fail("channels never drained");
      end
    end while (busy);
  endtask

  task automatic wait_released(input slot_record record, input int limit = 20000);
    int guard;
    guard = 0;
    while (!record.released) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("codeword of slot %0d never released", record.id));
      end
    end
  endtask

  task automatic wait_all_released(input int limit = 20000);
    int guard;
    bit busy;
    guard = 0;
    do begin
      @(negedge clk);
      busy = port_busy[0] || port_busy[1] || dec_valid != '0;
      /*verilator unroll_disable*/
      for (int s = 0; s < 16; s++) begin
        if (owner[s] != null) begin
          if (!owner[s].released && !owner[s].aborted) begin
            busy = 1'b1;
          end
        end
      end
      guard++;
      if (guard > limit) begin
        fail("codewords never released");
      end
    end while (busy);
  endtask

  // All slots held: one grant per slot, in grant order
  task automatic take_all_slots(input int threshold, output int ids[16]);
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      request(threshold);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      take_grant(ids[n]);
    end
  endtask

  task automatic program_inc_table(input int pattern);
    logic [3:0] inc0;
    logic [3:0] inc1;
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      case (pattern)
        0: begin
          inc0 = 4'(1 + p % 3);
          inc1 = 4'(-(1 + (p + 1) % 3));
        end
        1: begin
          inc0 = 4'(p * 5 + 3);
          inc1 = 4'(p * 7 + 9);
        end
        default: begin
          inc0 = 4'($urandom());
          inc1 = 4'($urandom());
        end
      endcase
      axi_write(ADDR_INC + 12'(4 * p), {24'h0, inc1, inc0});
    end
  endtask

  task automatic expect_sticky(input int state_expect, input logic [2:0] sticky);
    logic [31:0] value;
    int state;
    read_pwr_status(state, value);
    if (state != state_expect || value[10:8] != sticky) begin
      fail($sformatf("PWR_STATUS %h, expected state %0d and sticky bits %b", value, state_expect, sticky));
    end
  endtask

  // An AXI reset in OFF, which must clear the sticky bits that it finds set
  task automatic axi_reset_in_off(input logic [2:0] sticky);
    expect_sticky(PS_OFF, sticky);
    axi_step();
    axi_aresetn = 1'b0;
    repeat (6) axi_step();
    axi_aresetn = 1'b1;
    expect_sticky(PS_OFF, 3'b000);
  endtask

  // Hold both decoder ports after a few words so that a port is in mid-codeword
  task automatic stall_decoder_after(input int words);
    dec_stall_after = words;
  endtask

  task automatic ports_go();
    dec_mode[0] = DEC_HIGH;
    dec_mode[1] = DEC_HIGH;
  endtask

  task automatic wait_port_holding(input slot_record record, input int limit = 4000);
    int guard;
    guard = 0;
    while (!((port_busy[0] && port_record[0] == record) || (port_busy[1] && port_record[1] == record)) ||
           dec_mode[0] != DEC_LOW) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("slot %0d never held a decoder port", record.id));
      end
    end
  endtask

  // TESTS

  // Eight instances, each fed by its own channel, two slots in turn
  task automatic test_workload();
    int total;
    int issued;
    int handled;
    longint rate_sum;
    int figure;
    total = 32;
    issued = 0;
    workload_dispatched = 0;
    workload_done = 0;

    // peak power case: every clock gate held open
    axi_write(ADDR_CTRL, 32'h1);
    power_up();
    program_inc_table(0);
    ports_go();
    clear_stats();
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      request(5 + n % 4);
    end
    issued = 16;
    handled = free_events;

    /*verilator unroll_disable*/

    for (int i = 0; i < 8; i++) begin
      fork
        automatic int inst = i;
        begin
          int id;
          int codewords;
          codewords = 0;
          while (1) begin
            if (workload_slots[inst].size() > 0) begin
              id = workload_slots[inst].pop_front();
              send_codeword(2 * inst, id, owner[id].threshold, 64 + 32 * ((codewords + inst) % 2));
              codewords++;
            end else if (workload_dispatched == total) begin
              break;
            end else begin
              @(negedge clk);
            end
          end
          workload_done++;
        end
      join_none
    end

    while (workload_dispatched < total || issued < total) begin
      @(negedge clk);
      while (grant_log.size() > 0) begin
        int id;
        id = grant_log.pop_front();
        workload_slots[id >> 1].push_back(id);
        workload_dispatched++;
      end
      if (free_events > handled && issued < total) begin
        handled++;
        request(5 + issued % 4);
        issued++;
      end
    end
    while (workload_done < 8) begin
      @(negedge clk);
    end
    wait_channels_idle();
    wait_all_released();

    rate_sum = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      rate_sum += (longint'(inst_count[i]) * 1000) / longint'(inst_last[i] - inst_first[i] + 1);
      $display("instance %0d: %0d beats in %0d cycles", i, inst_count[i], inst_last[i] - inst_first[i] + 1);
    end
    figure = int'(rate_sum / 8);
    $display("FIGURE beats_per_kcycle %0d", figure);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      if (inst_count[i] != inst_last[i] - inst_first[i] + 1) begin
        fail($sformatf("instance %0d fell below one beat per cycle while its other slot drained", i));
      end
    end
    check_counters("workload");
  endtask

  task automatic test_latency();
    int beats[7] = '{1, 1, 2, 3, 4, 5, 512};
    int passes[7] = '{4, 4, 3, 3, 3, 3, 2};
    int gaps[7] = '{0, 2, 0, 0, 0, 0, 0};
    int id;
    int latency;
    int worst;
    slot_record record;
    worst = 0;
    power_up();
    ports_go();
    /*verilator unroll_disable*/
    for (int n = 0; n < 7; n++) begin
      request_slot(passes[n], id);
      record = owner[id];
      send_codeword((5 * n + 3) % 16, id, passes[n], beats[n], n, gaps[n]);
      wait_released(record);
      latency = record.first_valid_cycle - record.final_cycle;
      $display("latency N %0d passes %0d gap %0d slot %0d: %0d cycles", beats[n], passes[n], gaps[n], id, latency);
      if (latency > MAX_LATENCY || latency < 1) begin
        fail($sformatf("release latency %0d cycles for N = %0d", latency, beats[n]));
      end
      if (latency > worst) begin
        worst = latency;
      end
      cycles(20);
    end
    $display("FIGURE release_latency_cycles %0d", worst);
    check_counters("latency");
  endtask

  task automatic check_full_rate(input int c, input int beats);
    if (chan_count[c] != beats || chan_last[c] - chan_first[c] + 1 != beats) begin
      fail($sformatf("channel %0d took %0d beats in %0d cycles, expected one per cycle", c, chan_count[c],
                     chan_last[c] - chan_first[c] + 1));
    end
  endtask

  // Four codewords on four channels spread over four instances
  task automatic test_spread();
    int ids[8];
    int channels[8] = '{0, 5, 10, 15, 2, 7, 12, 13};
    power_up();
    ports_go();
    clear_stats();
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      request(4);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      take_grant(ids[n]);
      if (ids[n] != 2 * n) begin
        fail($sformatf("grant %0d is slot %0d, expected %0d on an idle instance", n, ids[n], 2 * n));
      end
    end
    cycles(10);
    check_status(1);
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      send_codeword(channels[n], ids[n], 4, 64);
    end
    cycles(60);
    /*verilator unroll_disable*/
    for (int n = 4; n < 8; n++) begin
      request_slot(3, ids[n]);
      if (ids[n] != 2 * n) begin
        fail($sformatf("grant %0d is slot %0d, expected %0d on an idle instance", n, ids[n], 2 * n));
      end
      send_codeword(channels[n], ids[n], 3, 48);
    end
    wait_channels_idle();
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      check_full_rate(channels[n], 256);
    end
    /*verilator unroll_disable*/
    for (int n = 4; n < 8; n++) begin
      check_full_rate(channels[n], 144);
    end
    wait_all_released();
    posted_word_drains();
    drains_under_first_pass();
    shared_instances();
    check_counters("spread");
  endtask

  // Five-beat codewords at one beat per cycle, one slot of each instance at a time. The drain
  // starts at the final beat and takes every word from a posted-write register. With the reset
  // increment table the four rounds give every LLR bit both values.
  task automatic posted_word_drains();
    int ids[16];
    logic [31:0] patterns[4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF};
    int thresholds[4] = '{1, 1, 2, 2};
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      take_all_slots(thresholds[round], ids);
      /*verilator unroll_disable*/
      for (int half = 0; half < 2; half++) begin
        /*verilator unroll_disable*/
        for (int n = 0; n < 16; n++) begin
          if (ids[n] % 2 == half) begin
            /*verilator unroll_disable*/
            for (int p = 0; p < thresholds[round]; p++) begin
              send_fixed_pass(ids[n], ids[n], p, 5, patterns[round]);
            end
          end
        end
        /*verilator unroll_disable*/
        for (int n = 0; n < 16; n++) begin
          if (ids[n] % 2 == half) begin
            wait_released(owner[ids[n]]);
          end
        end
      end
    end
  endtask

  // A drain that reads the SRAMs while the other slot of its instance runs its first pass, one
  // instance at a time so that the drain has a decoder port to itself. The four offsets put the
  // drained word and the head beat on every pair distance.
  task automatic drains_under_first_pass();
    int ids[16];
    /*verilator unroll_disable*/
    for (int offset = 0; offset < 4; offset++) begin
      take_all_slots(2, ids);
      /*verilator unroll_disable*/
      for (int inst = 0; inst < 8; inst++) begin
        send_codeword(2 * inst, 2 * inst, 2, 24, offset);
        make_base(2 * inst + 1, 24);
        send_pass(2 * inst + 1, 2 * inst + 1, offset + 4, 24, 48 + offset);
        send_pass(2 * inst + 1, 2 * inst + 1, offset + 5, 24);
        wait_released(owner[2 * inst]);
        wait_released(owner[2 * inst + 1]);
      end
    end
  endtask

  // Both slots of every instance at once on two channels. Five- and nine-beat passes put the first
  // row of a pass on the bank pair of the row before it, so heads wait and beats queue in the
  // ingress buffer.
  task automatic shared_instances();
    int ids[16];
    int lengths[2] = '{5, 9};
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      take_all_slots(3, ids);
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++) begin
        send_codeword(ids[n], ids[n], 3, lengths[round], n);
      end
      wait_channels_idle();
      wait_all_released();
    end
  endtask

  // dec_ready toggled every cycle, then random
  task automatic test_dec_toggle();
    int ids[4];
    int lengths[4] = '{17, 33, 5, 100};
    power_up();
    dec_mode[0] = DEC_TOGGLE;
    dec_mode[1] = DEC_TOGGLE;
    dec_ready = 2'b01;
    strict_dec_rate = 1'b1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      request_slot(2, ids[n]);
      send_codeword(n, ids[n], 2, 64);
    end
    wait_channels_idle();
    wait_all_released();
    strict_dec_rate = 1'b0;
    dec_mode[0] = DEC_RANDOM;
    dec_mode[1] = DEC_RANDOM;
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      request_slot(3, ids[n]);
      send_codeword(4 + n, ids[n], 3, lengths[n], 2 * n);
    end
    wait_channels_idle();
    wait_all_released();
    ports_go();
    check_counters("dec_toggle");
  endtask

  // Channel 15 alone at full rate, to instance 0 and then to all instances
  task automatic test_channel15();
    int ids[8];
    slot_record record;
    power_up();
    ports_go();
    clear_stats();
    request_slot(2, ids[0]);
    record = owner[ids[0]];
    send_codeword(15, ids[0], 2, 128, 7);
    wait_channels_idle();
    check_full_rate(15, 256);
    wait_released(record);
    cycles(2 * quiet_cycles());

    clear_stats();
    /*verilator unroll_disable*/
    for (int n = 0; n < 8; n++) begin
      request_slot(3, ids[n]);
      make_base(ids[n], 16);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 3; p++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 8; n++) begin
        send_pass(15, ids[n], p + n, 16);
      end
    end
    wait_channels_idle();
    check_full_rate(15, 384);
    wait_all_released();
    check_counters("channel15");
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    int ids[16];
    int id;
    beat_t item;
    slot_record first_record;
    power_up(1'b0);
    axi_write(ADDR_QUIET, 32'h30);
    program_inc_table(1);
    item.slot = 4'd15;
    item.pass = 4'd0;
    item.beat = 9'd0;
    item.last = 1'b1;
    item.data = 32'h1234_5678;
    item.gap = 0;
    chan_queue[9].push_back(item);
    wait_channels_idle();
    cycles(10);
    check_counters("stray beat before the grants");

    // no grant after power-on until RESUME
    dec_mode[0] = DEC_LOW;
    dec_mode[1] = DEC_LOW;
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      request(3);
    end
    expect_hold(100, 1);
    resume();
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      take_grant(ids[n]);
    end
    cycles(STATUS_LAG);
    check_status(1);
    send_codeword(0, 0, 2, 32);
    send_codeword(1, 1, 3, 64, 4);
    /*verilator unroll_disable*/
    for (int n = 2; n < 8; n++) begin
      send_codeword(n, n + 4, 4, 64, n);
    end
    cycles(180);

    rst_n = 1'b0;
    chan_flush();
    model_core_reset();
    cycles(6);

    // RESUME while the core is in reset is lost
    resume();
    if (resumes_lost != 1) begin
      fail("bench: RESUME write not inside the core reset");
    end
    cycles(10);
    clear_stats();
    chan_queue[7].push_back(item);
    request(3);
    ports_go();
    cycles(2);
    rst_n = 1'b1;
    cycles(4);
    if (core_ready_cycle < 0 || chan_first[7] != core_ready_cycle) begin
      fail("beat not taken in the first cycle after core reset");
    end

    // the request waits for a RESUME after the reset, longer than the quiet time
    expect_hold(80, 1);
    resume();
    take_grant(id);
    if (id != 0) begin
      fail($sformatf("first grant after core reset is slot %0d, expected 0", id));
    end
    first_record = owner[id];
    expect_sticky(PS_ON, 3'b000);
    check_status(1);
    expect_read(ADDR_QUIET, 32'h30, "QUIET");
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      expect_read(ADDR_INC + 12'(4 * p), {24'h0, inc_model.read(p)}, "INC");
    end
    check_counters("after core reset");

    send_codeword(0, id, 3, 40, 3);
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) begin
      request_slot(2, ids[n]);
      send_codeword(1 + n, ids[n], 2, 64, 5 + n);
    end
    wait_channels_idle();
    wait_all_released();
    check_counters("core reset end");
  endtask

  // Traffic for an abort: one codeword stalled in mid-drain on a decoder port, others accumulating
  task automatic abort_traffic(output slot_record stalled, output int active);
    int ids[4];
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++) begin
      request_slot((n == 0) ? 2 : 4, ids[n]);
    end
    stalled = owner[ids[0]];
    stall_decoder_after(6);
    send_codeword(0, ids[0], 2, 64);
    send_codeword(1, ids[1], 4, 128, 1);
    send_codeword(2, ids[2], 4, 128, 2);
    send_codeword(3, ids[3], 4, 40, 3);
    wait_port_holding(stalled);
    cycles(20);
    active = 4;
  endtask

  task automatic after_abort_checks(input slot_record stalled, input longint lost_before, input int active);
    chan_stop(1);
    chan_stop(2);
    chan_stop(3);
    wait_channels_idle();
    cycles(20);
    ports_go();
    wait_all_released();
    if (!stalled.aborted) begin
      fail("stalled codeword not aborted");
    end
    if (lost_count != lost_before + active) begin
      fail($sformatf("model counts %0d lost codewords, expected %0d", lost_count, lost_before + active));
    end
    check_counters("after abort");
  endtask

  // axi_aresetn alone in mid-traffic
  task automatic test_axi_reset();
    slot_record stalled;
    slot_record record;
    int active;
    int id;
    power_up();
    axi_write(ADDR_QUIET, 32'h30);
    axi_write(ADDR_PWR_SETTLE, 32'h18);
    program_inc_table(2);
    abort_traffic(stalled, active);

    axi_step();
    axi_aresetn = 1'b0;
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    pwr_req_expect = 2;
    model_abort();
    axi_araddr = ADDR_QUIET;
    axi_arvalid = 1'b1;
    cycles(2 * ABORT_UNCERTAINTY);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    request(2);
    cycles(8);
    axi_step();
    axi_aresetn = 1'b1;
    begin
      int start_r;
      int start_ar;
      int guard;
      start_r = r_count;
      start_ar = ar_count;
      guard = 0;
      while (ar_count == start_ar) begin
        axi_step();
        guard++;
        if (guard > 8) begin
          fail("read presented across the AXI reset not taken");
        end
      end
      axi_arvalid = 1'b0;
      guard = 0;
      while (r_count == start_r) begin
        axi_step();
        guard++;
        if (guard > 8) begin
          fail("no data for the read across the AXI reset");
        end
      end
      if (last_rdata != 32'h40) begin
        fail($sformatf("QUIET after AXI reset reads %h", last_rdata));
      end
    end
    pwr_req_expect = 0;
    after_abort_checks(stalled, 0, active);

    expect_sticky(PS_OFF, 3'b000);
    check_status(0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL");
    expect_read(ADDR_PWR_CTRL, 32'h0, "PWR_CTRL");
    expect_read(ADDR_PWR_SETTLE, 32'h10, "PWR_SETTLE");
    expect_read(ADDR_PWR_ACK_TIMEOUT, 32'h400, "PWR_ACK_TIMEOUT");
    expect_read(ADDR_PWR_DOWN_TIMEOUT, 32'h10000, "PWR_DOWN_TIMEOUT");
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      expect_read(ADDR_INC + 12'(4 * p), 32'hF1, "INC");
    end
    axi_write(ADDR_LOST_COUNT, 32'h0);
    check_counters("lost count cleared");

    // the old owners' passes are dropped while off and while the hold is on
    expect_stale_dropped(6, "stale passes while off");
    power_up(1'b0);
    expect_stale_dropped(9, "stale passes in the hold");
    expect_hold(40, 1);
    resume();
    take_grant(id);
    record = owner[id];
    send_codeword(4, id, 2, 40);
    wait_released(record);
    check_counters("axi reset end");
    slow_switch_reset();
  endtask

  // A short AXI reset with the acknowledge left high by a slow switch, and power asked for at once
  task automatic slow_switch_reset();
    slot_record record;
    logic [31:0] value;
    int state;
    int id;
    int write_axi;
    int rise_after;
    request_slot(2, id);
    record = owner[id];
    make_base(id, 24);
    send_pass(3, id, 0, 24);
    wait_channels_idle();
    cycles(10);

    ack_fall_delay = SLOW_FALL;
    axi_step();
    axi_aresetn = 1'b0;
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    pwr_req_expect = 2;
    model_abort();
    repeat (3) axi_step();
    axi_aresetn = 1'b1;
    pwr_req_expect = 0;
    axi_write(ADDR_PWR_CTRL, 32'h1);
    write_axi = last_w_fire_axi;
    axi_write(ADDR_PWR_ACK_TIMEOUT, 32'd40);
    set_grants(PW_OFF);
    set_beats(PW_OFF);

    // the request stays low in OFF, with no time-out, until the acknowledge falls
    while (!(ack_fall_axi > write_axi)) begin
      read_pwr_status(state, value);
      if (state != PS_OFF || value[10:8] != '0) begin
        fail($sformatf("PWR_STATUS %h with the acknowledge still high from the last power-up", value));
      end
      check_status(0);
      if (dec_valid != '0) begin
        fail("decoder word from an isolated instance");
      end
      if (axi_cycle - write_axi > SLOW_FALL + 40) begin
        fail("bench: the slow switch never dropped its acknowledge");
      end
    end
    $display("slow switch: acknowledge fell %0d axi_aclk cycles after PWR_CTRL", ack_fall_axi - write_axi);
    if (ack_fall_axi - write_axi < SLOW_FALL - 20) begin
      fail("bench: acknowledge fell early");
    end
    ack_fall_delay = ACK_DELAY;
    pwr_req_expect = 2;
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    while (!(req_rise_axi > write_axi)) begin
      axi_step();
      if (axi_cycle - ack_fall_axi > 20) begin
        fail("pwr_sw_req never rose after the acknowledge fell");
      end
    end
    rise_after = req_rise_axi - ack_fall_axi;
    $display("slow switch: request rose %0d axi_aclk cycles after the acknowledge fell", rise_after);
    if (rise_after < 2) begin
      fail($sformatf("pwr_sw_req rose %0d axi_aclk cycles after the acknowledge fell, before it was synchronized",
                     rise_after));
    end
    wait_power_on();
    expect_sticky(PS_ON, 3'b000);

    // the abort set the hold again
    expect_stale_dropped(5, "stale passes after the short reset");
    request(2);
    expect_hold(20, 1);
    resume();
    take_grant(id);
    record = owner[id];
    send_codeword(6, id, 2, 30, 3);
    wait_released(record);
    check_counters("slow switch end");
  endtask

  // Acknowledge lost while on, then one that never rises
  task automatic test_ack_fault();
    slot_record stalled;
    slot_record record;
    int active;
    int id;
    int high_axi;
    logic [31:0] value;
    power_up();
    abort_traffic(stalled, active);

    axi_step();
    switch_mode = SW_DROP;
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    pwr_req_expect = 2;
    model_abort();
    cycles(2 * ABORT_UNCERTAINTY);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    wait_pwr_state(PS_OFF, 50, value);
    pwr_req_expect = 0;
    if (value[10:8] != 3'b100) begin
      fail($sformatf("PWR_STATUS %h after a lost acknowledge", value));
    end
    check_status(0);
    after_abort_checks(stalled, 0, active);
    axi_reset_in_off(3'b100);
    axi_write(ADDR_LOST_COUNT, 32'h0);
    switch_mode = SW_NORMAL;
    axi_write(ADDR_PWR_CTRL, 32'h0);
    cycles(20);
    expect_sticky(PS_OFF, 3'b000);

    // the abort set the hold: old passes dropped and counted, requests wait for RESUME
    expect_stale_dropped(7, "stale passes while off");
    power_up(1'b0);
    expect_stale_dropped(4, "stale passes in the hold");
    request(3);
    expect_hold(60, 1);
    resume();
    take_grant(id);
    record = owner[id];
    send_codeword(5, id, 3, 24, 4);
    wait_released(record);

    power_down();
    request(2);

    // two time-outs: an AXI reset clears the first one's sticky bit, a power-up the second one's
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 2; attempt++) begin
      axi_write(ADDR_PWR_ACK_TIMEOUT, 32'd40);
      switch_mode = SW_NEVER;
      set_grants(PW_UNSURE);
      pwr_req_expect = 2;
      axi_write(ADDR_PWR_CTRL, 32'h1);
      begin
        int guard;
        int write_axi;
        write_axi = last_w_fire_axi;
        guard = 0;
        while (!(req_rise_axi >= write_axi && req_fall_axi > req_rise_axi)) begin
          axi_step();
          guard++;
          if (guard > 200) begin
            fail("request never dropped after the acknowledge time-out");
          end
        end
      end
      set_grants(PW_OFF);
      pwr_req_expect = 0;
      high_axi = req_fall_axi - req_rise_axi;
      $display("acknowledge time-out: request high for %0d axi_aclk cycles", high_axi);
      if (high_axi < 39 || high_axi > 46) begin
        fail($sformatf("request high for %0d axi_aclk cycles with PWR_ACK_TIMEOUT 40", high_axi));
      end
      expect_sticky(PS_OFF, 3'b001);
      cycles(40);
      expect_sticky(PS_OFF, 3'b001);
      check_status(0);
      if (attempt == 0) begin
        axi_reset_in_off(3'b001);
      end
    end
    switch_mode = SW_NORMAL;
    power_up();
    take_grant(id);
    record = owner[id];
    send_codeword(6, id, 2, 33, 9);
    wait_released(record);
    check_counters("ack fault end");

    // failed power-ups: the acknowledge dips in SETTLE, then falls in RESET
    power_down();
    request(2);
    failed_power_up(32'h60, 40, SW_DIP, SLOW_FALL);
    failed_power_up(32'h8, 9, SW_DROP, ACK_DELAY);
    axi_write(ADDR_PWR_SETTLE, 32'h10);
    power_up();
    take_grant(id);
    record = owner[id];
    send_codeword(8, id, 2, 21, 5);
    wait_released(record);
    check_counters("failed power-up end");
  endtask

  // A power-up whose acknowledge falls after it rose, before ON: an abort that keeps isolation on
  task automatic failed_power_up(input logic [31:0] settle, input int fault_after, input switch_mode_t fault,
                                 input int fall_delay);
    logic [31:0] value;
    logic [31:0] status;
    int state;
    int wait_low_reads;
    bit done;
    axi_write(ADDR_PWR_SETTLE, settle);
    ack_fall_delay = fall_delay;
    fault_mode = fault;
    fault_after_rise = fault_after;
    pwr_req_expect = 2;
    axi_write(ADDR_PWR_CTRL, 32'h1);
    wait_low_reads = 0;
    done = 1'b0;
    while (!done) begin
      read_pwr_status(state, value);
      axi_read(ADDR_STATUS, status);
      if (state == PS_ON || state == PS_DRAIN || status[16]) begin
        fail($sformatf("isolation released in a failed power-up (PWR_STATUS %h, STATUS %h)", value, status));
      end
      if (state == PS_WAIT_LOW) begin
        if (value[10:8] != 3'b100) begin
          fail($sformatf("PWR_STATUS %h in WAIT_LOW after the acknowledge fell", value));
        end
        wait_low_reads++;
        pwr_req_expect = 0;
      end
      if (state == PS_OFF && value[10]) begin
        if (fault == SW_DIP && (pwr_sw_ack === 1'b1 || axi_cycle - ack_fall_axi < 3)) begin
          fail("WAIT_LOW left with the acknowledge still high");
        end
        done = 1'b1;
      end
      if (state == PS_OFF && !value[10] && fault_after_rise < 0) begin
        fail($sformatf("PWR_STATUS %h, failed power-up not flagged", value));
      end
    end
    pwr_req_expect = 0;
    $display("failed power-up with PWR_SETTLE %0d: WAIT_LOW read %0d times", settle, wait_low_reads);
    if (fault == SW_DIP && wait_low_reads < 10) begin
      fail("WAIT_LOW not held while the acknowledge stayed high");
    end
    expect_sticky(PS_OFF, 3'b100);
    model_abort();
    cycles(2 * ABORT_UNCERTAINTY + STATUS_LAG);
    check_status(0);
    switch_mode = SW_NORMAL;
    ack_fall_delay = ACK_DELAY;
    axi_write(ADDR_PWR_CTRL, 32'h0);
    cycles(20);
    expect_sticky(PS_OFF, 3'b000);
  endtask

  // A pass beyond the threshold, stray beats in the quiet time, and length errors
  task automatic test_overrun();
    int ids[16];
    int id;
    int target;
    int error_slot;
    int wait_cycles;
    slot_record record;
    power_up();
    ports_go();
    axi_write(ADDR_QUIET, 32'd40);
    request(2);
    take_grant(target);
    /*verilator unroll_disable*/
    for (int n = 1; n < 16; n++) begin
      request(3);
    end
    /*verilator unroll_disable*/
    for (int n = 1; n < 16; n++) begin
      take_grant(ids[n]);
    end
    ids[0] = target;
    cycles(10);
    check_status(1);

    /*verilator unroll_disable*/

    for (int n = 1; n < 16; n++) begin
      make_base(ids[n], 16);
      send_pass(n, ids[n], 0, 16);
    end
    record = owner[target];
    make_base(target, 24);
    send_pass(0, target, 0, 24);
    send_pass(0, target, 1, 24);
    send_pass(0, target, 2, 24);
    request(2);
    wait_released(record);
    send_pass(0, target, 3, 8, 4);
    take_grant(id);
    wait_cycles = req_accept_cycle - record.final_cycle;
    if (id != target) begin
      fail($sformatf("slot %0d granted, expected the freed slot %0d", id, target));
    end
    if (req_accept_cycle < free_cycle[target] + 40 - QUIET_MARGIN) begin
      fail("freed slot granted before its quiet time");
    end
    $display("request waited %0d cycles after the final beat", wait_cycles);
    record = owner[id];
    send_codeword(0, id, 2, 20, 11);
    wait_released(record);

    error_slot = ids[3];
    record = owner[error_slot];
    make_base(error_slot, 17);
    send_pass(3, error_slot, 5, 17);
    send_pass(3, error_slot, 6, 13);
    wait_released(record);
    /*verilator unroll_disable*/
    for (int n = 1; n < 16; n++) begin
      if (n != 3) begin
        make_base(ids[n], 16);
        send_pass(n, ids[n], 1, 16);
        send_pass(n, ids[n], 2, 16);
      end
    end
    wait_channels_idle();
    wait_all_released();
    if (drop_count != 32 || error_count != 1) begin
      fail($sformatf("model counts %0d drops and %0d errors, expected 32 and 1", drop_count, error_count));
    end
    check_counters("overrun");
    axi_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    axi_write(ADDR_ERROR_COUNT, 32'h0);
    check_counters("counters cleared");
  endtask

  // Register access
  task automatic test_registers();
    logic [11:0] rw_addrs[6] = '{ADDR_CTRL, ADDR_PWR_SETTLE, ADDR_PWR_ACK_TIMEOUT, ADDR_PWR_DOWN_TIMEOUT, ADDR_QUIET,
                                 ADDR_INC};
    logic [11:0] unmapped[8] = '{12'h034, 12'h030, 12'h0FC, 12'h140, 12'h200, 12'h404, 12'h800, 12'hFFC};
    logic [31:0] value;
    beat_t item;
    int id;
    slot_record record;

    // reset values, with the grant hold set by the core reset
    expect_read(ADDR_CTRL, 32'h0, "CTRL");
    expect_read(ADDR_STATUS, 32'h0002_0000, "STATUS");
    expect_read(ADDR_PWR_CTRL, 32'h0, "PWR_CTRL");
    expect_read(ADDR_PWR_STATUS, 32'h0, "PWR_STATUS");
    expect_read(ADDR_PWR_SETTLE, 32'h10, "PWR_SETTLE");
    expect_read(ADDR_PWR_ACK_TIMEOUT, 32'h400, "PWR_ACK_TIMEOUT");
    expect_read(ADDR_PWR_DOWN_TIMEOUT, 32'h10000, "PWR_DOWN_TIMEOUT");
    expect_read(ADDR_QUIET, 32'h40, "QUIET");
    expect_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT");
    expect_read(ADDR_LOST_COUNT, 32'h0, "LOST_COUNT");
    expect_read(ADDR_ERROR_COUNT, 32'h0, "ERROR_COUNT");
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      expect_read(ADDR_INC + 12'(4 * p), 32'hF1, "INC");
    end


    // RW fields, byte strobes and ignored address bits
    /*verilator unroll_disable*/
    foreach (rw_addrs[n]) begin
      axi_write(rw_addrs[n], 32'hFFFF_FFFF);
      axi_read(rw_addrs[n], value);
      axi_write(rw_addrs[n] | 12'h3, 32'h0);
      axi_read(rw_addrs[n], value);
      axi_write(rw_addrs[n], 32'hA5A5_A5A5, 4'b0101);
      axi_read(rw_addrs[n] | 12'h1, value);
      axi_write(rw_addrs[n], 32'h5A5A_5A5A, 4'b1010);
      axi_read(rw_addrs[n] | 12'h2, value);
      axi_write(rw_addrs[n], 32'h3C3C_3C3C, 4'b0000);
      axi_read(rw_addrs[n], value);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      axi_write(ADDR_INC + 12'(4 * p), $urandom(), 4'($urandom()));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      axi_read(ADDR_INC + 12'(4 * p), value);
    end

    // read-only and unmapped addresses
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0002_0000, "STATUS");
    axi_write(ADDR_PWR_STATUS, 32'hFFFF_FFFF);
    expect_sticky(PS_OFF, 3'b000);
    /*verilator unroll_disable*/
    foreach (unmapped[n]) begin
      axi_write(unmapped[n], 32'hFFFF_FFFF);
      axi_read(unmapped[n], value);
    end
    axi_read(ADDR_QUIET, value);

    // RESUME answers OKAY, reads 0 and clears STATUS[17]
    expect_read(ADDR_RESUME, 32'h0, "RESUME");
    resume();
    expect_read(ADDR_RESUME, 32'h0, "RESUME");
    cycles(RESUME_DELAY + STATUS_LAG);
    expect_read(ADDR_STATUS, 32'h0, "STATUS");

    // a write that waits for its response, then a read that waits for its data
    begin
      int start_aw;
      int start_ar;
      int guard;
      axi_bready = 1'b0;
      start_aw = aw_count;
      axi_step();
      axi_awaddr = ADDR_QUIET;
      axi_wdata = 32'h123;
      axi_wstrb = 4'hF;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      guard = 0;
      while (aw_count == start_aw) begin
        axi_step();
        guard++;
        if (guard > 8) begin
          fail("write with bready low never taken");
        end
      end
      // a second write waits while the first response is held
      axi_wdata = 32'h456;
      repeat (6) axi_step();
      if (aw_count != start_aw + 1) begin
        fail("second write taken while a response waits");
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b1;
      repeat (3) axi_step();
      expect_read(ADDR_QUIET, 32'h123, "QUIET");

      axi_rready = 1'b0;
      start_ar = ar_count;
      axi_step();
      axi_araddr = ADDR_PWR_SETTLE;
      axi_arvalid = 1'b1;
      guard = 0;
      while (ar_count == start_ar) begin
        axi_step();
        guard++;
        if (guard > 8) begin
          fail("read with rready low never taken");
        end
      end
      axi_arvalid = 1'b0;
      repeat (4) axi_step();
      axi_rready = 1'b1;
      repeat (3) axi_step();
    end

    // read and write of one register presented together
    axi_step();
    axi_awaddr = ADDR_QUIET;
    axi_wdata = 32'h2A;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = ADDR_QUIET;
    axi_arvalid = 1'b1;
    begin
      int start_aw;
      int start_ar;
      int guard;
      start_aw = aw_count;
      start_ar = ar_count;
      guard = 0;
      while (aw_count == start_aw || ar_count == start_ar) begin
        axi_step();
        if (aw_count != start_aw) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
        if (ar_count != start_ar) begin
          axi_arvalid = 1'b0;
        end
        guard++;
        if (guard > 20) begin
          fail("simultaneous read and write never taken");
        end
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      repeat (3) axi_step();
    end
    expect_read(ADDR_QUIET, 32'h2A, "QUIET");
    axi_write(ADDR_QUIET, 32'h40);
    axi_write(ADDR_PWR_SETTLE, 32'h10);
    axi_write(ADDR_PWR_ACK_TIMEOUT, 32'h400);
    axi_write(ADDR_PWR_DOWN_TIMEOUT, 32'h10000);

    // beats while off are dropped and counted
    /*verilator unroll_disable*/
    for (int n = 0; n < 5; n++) begin
      item.slot = 4'(n * 3);
      item.pass = 4'(n);
      item.beat = 9'(n);
      item.last = n[0];
      item.data = $urandom();
      item.gap = n;
      chan_queue[n + 4].push_back(item);
    end
    wait_channels_idle();
    cycles(10);
    check_counters("drops while off");
    if (drop_count != 5) begin
      fail("model lost the drops while off");
    end
    axi_write(ADDR_DROP_COUNT, 32'h0);
    check_counters("drop count cleared");

    // merges through a programmed table, with cg_force set
    axi_write(ADDR_CTRL, 32'h1);
    power_up();
    ports_go();
    program_inc_table(1);
    axi_write(ADDR_INC + 12'h008, 32'h8F);
    axi_write(ADDR_INC + 12'h00C, 32'h7A);
    request_slot(7, id);
    record = owner[id];
    make_base(id, 20);
    send_pass(3, id, 2, 20);
    send_pass(3, id, 0, 20);
    send_pass(3, id, 1, 20);
    send_pass(3, id, 3, 20);
    send_pass(3, id, 5, 20);
    send_pass(3, id, 9, 20);
    cycles(150);
    check_status(1);
    send_pass(3, id, 15, 20);
    wait_released(record);

    program_inc_table(2);
    request_slot(16, id);
    record = owner[id];
    make_base(id, 8);
    /*verilator unroll_disable*/
    for (int p = 0; p < 16; p++) begin
      send_pass(8, id, 15 - p, (p == 5) ? 9 : 8);
    end
    wait_released(record);
    if (error_count != 1) begin
      fail("model missed the beat beyond the codeword length");
    end
    check_counters("merges");
    axi_write(ADDR_ERROR_COUNT, 32'h5);
    check_counters("error count cleared");
    axi_write(ADDR_CTRL, 32'h0);
  endtask

  // Power-down with a drain wait, then the power-down time-out
  task automatic test_power_cycle();
    int ids[3];
    int id;
    int settle_axi;
    int fall_after;
    int write_axi;
    slot_record stalled;
    slot_record record;
    logic [31:0] value;
    int state;
    int last_free;
    longint lost_before;

    // power-up time with a request waiting from the start
    axi_write(ADDR_PWR_SETTLE, 32'h25);
    request(2);
    power_up();
    take_grant(id);
    settle_axi = (req_accept_cycle - ack_rise_cycle) / 2;
    $display("power-up: request taken %0d axi_aclk cycles after the acknowledge", settle_axi);
    if (settle_axi < 32'h25 + 5 || settle_axi > 32'h25 + 14) begin
      fail($sformatf("request taken %0d axi_aclk cycles after the acknowledge with PWR_SETTLE 0x25", settle_axi));
    end
    ports_go();
    record = owner[id];
    send_codeword(0, id, 2, 16);
    wait_released(record);

    // power-down waits for the codewords in flight
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) begin
      request_slot(4, ids[n]);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) begin
      make_base(ids[n], 32);
      send_pass(n + 1, ids[n], 0, 32);
    end
    wait_channels_idle();
    set_grants(PW_UNSURE);
    pwr_req_expect = 2;
    axi_write(ADDR_PWR_CTRL, 32'h0);
    read_pwr_status(state, value);
    if (state != PS_DRAIN) begin
      fail($sformatf("state %0d with codewords in flight after PWR_CTRL 0", state));
    end
    set_grants(PW_OFF);
    pwr_req_expect = 1;
    request(3);
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) begin
      /*verilator unroll_disable*/
      for (int p = 1; p < 4; p++) begin
        send_pass(n + 1, ids[n], p, 32);
      end
    end
    cycles(40);
    read_pwr_status(state, value);
    if (state != PS_DRAIN) begin
      fail($sformatf("state %0d while codewords accumulate in the drain wait", state));
    end
    wait_channels_idle();
    wait_all_released();
    last_free = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 3; n++) begin
      if (free_cycle[ids[n]] > last_free) begin
        last_free = free_cycle[ids[n]];
      end
    end
    pwr_req_expect = 2;
    do begin
      read_pwr_status(state, value);
      if (state != PS_DRAIN && state != PS_WAIT_LOW && state != PS_OFF) begin
        fail($sformatf("state %0d during power-down", state));
      end
    end while (state != PS_OFF);
    set_beats(PW_OFF);
    pwr_req_expect = 0;
    if (req_fall_axi < 0 || req_fall_axi * 2 < last_free - 4) begin
      fail("switch request dropped before every slot was free");
    end
    expect_sticky(PS_OFF, 3'b000);
    check_status(0);

    // power up again, the waiting request is granted
    power_up();
    take_grant(id);
    record = owner[id];
    send_codeword(4, id, 3, 45, 2);
    wait_released(record);

    // power-down time-out aborts
    axi_write(ADDR_PWR_DOWN_TIMEOUT, 32'd48);
    lost_before = lost_count;
    /*verilator unroll_disable*/
    for (int n = 0; n < 2; n++) begin
      request_slot((n == 0) ? 2 : 4, ids[n]);
    end
    stalled = owner[ids[0]];
    stall_decoder_after(5);
    send_codeword(0, ids[0], 2, 64);
    make_base(ids[1], 20);
    send_pass(1, ids[1], 0, 20);
    wait_port_holding(stalled);
    wait_channels_idle();
    cycles(10);
    set_grants(PW_UNSURE);
    pwr_req_expect = 2;
    axi_write(ADDR_PWR_CTRL, 32'h0);
    write_axi = last_w_fire_axi;
    begin
      int guard;
      guard = 0;
      while (req_fall_axi < write_axi) begin
        axi_step();
        guard++;
        if (guard > 200) begin
          fail("power-down time-out never aborted");
        end
      end
    end
    set_beats(PW_UNSURE);
    model_abort();
    fall_after = req_fall_axi - write_axi;
    $display("power-down time-out: request dropped %0d axi_aclk cycles after the write", fall_after);
    if (fall_after < 47 || fall_after > 58) begin
      fail($sformatf("request dropped %0d axi_aclk cycles after PWR_CTRL 0 with PWR_DOWN_TIMEOUT 48", fall_after));
    end
    cycles(2 * ABORT_UNCERTAINTY);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    pwr_req_expect = 0;
    wait_pwr_state(PS_OFF, 50, value);
    if (value[10:8] != 3'b010) begin
      fail($sformatf("PWR_STATUS %h after the power-down time-out", value));
    end
    ports_go();
    wait_all_released();
    if (!stalled.aborted || lost_count != lost_before + 2) begin
      fail("power-down time-out did not abort both codewords");
    end
    check_counters("power-down time-out");

    axi_reset_in_off(3'b010);

    power_up();
    request_slot(2, id);
    record = owner[id];
    send_codeword(2, id, 2, 50, 6);
    wait_released(record);
    check_counters("power cycle end");
  endtask

  // Every channel to every slot with two channels per instance, then random traffic
  task automatic test_random();
    int ids[16];
    int total;
    int issued;
    int sent;
    int handled;
    int c;
    int id;
    int beats;
    int passes;
    int offset;
    int error_pass;
    int next_axi;
    logic [31:0] value;
    power_up();
    ports_go();
    axi_write(ADDR_QUIET, 32'd8);
    program_inc_table(2);

    // sweep: round r sends slot s on channel (s + r) mod 16
    fair_check = 1'b1;
    /*verilator unroll_disable*/
    for (int round = 0; round < 16; round++) begin
      take_all_slots(2, ids);
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++) begin
        beats = (round % 4 == 0) ? 12 : 1 + (round + n) % 4;
        send_codeword((ids[n] + round) % 16, ids[n], 2, beats, round + n);
      end
      wait_channels_idle();
      wait_all_released();
    end
    fair_check = 1'b0;
    check_counters("sweep");

    // least recently freed: one slot of every instance held, the others freed in a random order
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      int order[$];
      take_all_slots(2, ids);
      order.delete();
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        order.push_back(2 * i + ((i + round) % 3 == 0 ? 0 : 1));
      end
      order.shuffle();
      foreach (order[n]) begin
        send_codeword($urandom_range(0, 15), order[n], 2, 1, n);
        wait_released(owner[order[n]]);
        cycles($urandom_range(1, 4));
      end
      cycles(quiet_cycles() + 2 * QUIET_MARGIN + 2);
      foreach (order[n]) begin
        request_slot(2, id);
        if (id != order[n]) begin
          fail($sformatf("grant %0d is slot %0d, expected slot %0d freed longest ago", n, id, order[n]));
        end
      end
      /*verilator unroll_disable*/
      for (int n = 0; n < 16; n++) begin
        send_codeword(n, n, 2, 1 + n % 3, round);
      end
      wait_channels_idle();
      wait_all_released();
      cycles(quiet_cycles() + 2 * QUIET_MARGIN + 2);
    end
    check_counters("least recently freed");

    // random codewords, thresholds, lengths, gaps, backpressure and register traffic
    dec_mode[0] = DEC_RANDOM;
    dec_mode[1] = DEC_RANDOM;
    axi_write(ADDR_QUIET, 32'd40);
    random_gaps = 1'b1;
    total = 48;
    issued = 0;
    sent = 0;
    handled = free_events;
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++) begin
      request($urandom_range(1, 8));
      issued++;
    end
    next_axi = cycle + 40;
    while (sent < total) begin
      @(negedge clk);
      while (grant_log.size() > 0) begin
        id = grant_log.pop_front();
        c = $urandom_range(0, 15);
        beats = ($urandom_range(0, 7) == 0) ? $urandom_range(40, 70) : $urandom_range(1, 24);
        passes = owner[id].threshold;
        offset = $urandom_range(0, 15);
        error_pass = (passes >= 3 && $urandom_range(0, 1) == 0) ? $urandom_range(1, passes - 2) : -1;
        make_base(id, beats);
        /*verilator unroll_disable*/
        for (int p = 0; p < passes; p++) begin
          send_pass(c, id, (p * 7 + offset) % 16, (p == error_pass) ? beats + $urandom_range(1, 4) : beats,
                    $urandom_range(0, 2));
        end

        // a short pass beyond the threshold lands in the drain or the quiet time and is dropped
        if ($urandom_range(0, 3) == 0) begin
          random_gaps = 1'b0;
          send_pass(c, id, offset, $urandom_range(1, 3));
          random_gaps = 1'b1;
        end
        sent++;
      end
      if (free_events > handled && issued < total) begin
        handled++;
        request($urandom_range(1, 8));
        issued++;
      end
      if (cycle >= next_axi) begin
        axi_write(ADDR_CTRL, {31'h0, 1'($urandom())});
        axi_write(ADDR_QUIET, 32'd40);
        axi_read(ADDR_STATUS, value);
        next_axi = cycle + $urandom_range(20, 80);
      end
    end
    wait_channels_idle();
    ports_go();
    wait_all_released();
    random_gaps = 1'b0;
    check_counters("random");
  endtask

  // One codeword stalls with words 4 and 5 in its decoder port register when the abort comes, and
  // dec_ready stays low until the instances are on again. The abort word has to wait for space,
  // and the port must be free for the next codeword of that instance. With queue_next that
  // codeword is granted and waits in the collection buffer before dec_ready rises.
  task automatic full_port_abort(input abort_cause_t cause, input bit queue_next, inout int home_instance);
    slot_record record;
    slot_record next_record;
    int id;
    int next_id;
    int port;
    int aborts_before;
    int write_axi;
    int guard;
    logic [31:0] value;
    request_slot(1, id);
    if (home_instance >= 0 && id / 2 != home_instance) begin
      fail($sformatf("bench: slot %0d granted, expected a slot of instance %0d", id, home_instance));
    end
    home_instance = id / 2;
    record = owner[id];
    stall_decoder_after(4);
    ports_go();
    send_codeword(0, id, 1, 16);
    wait_port_holding(record);
    cycles(20);
    port = (port_busy[0] && port_record[0] == record) ? 0 : 1;
    if (!dec_valid[port] || dec_word[port * 9 +: 9] != 9'd4) begin
      fail($sformatf("bench: decoder port %0d does not hold word 4 of slot %0d", port, id));
    end

    // abort
    case (cause)
      CAUSE_ACK_LOST: begin
        axi_step();
        switch_mode = SW_DROP;
        set_grants(PW_UNSURE);
        set_beats(PW_UNSURE);
        pwr_req_expect = 2;
        model_abort();
      end
      CAUSE_AXI_RESET: begin
        axi_step();
        axi_aresetn = 1'b0;
        set_grants(PW_UNSURE);
        set_beats(PW_UNSURE);
        pwr_req_expect = 2;
        model_abort();
        cycles(2 * ABORT_UNCERTAINTY);
        axi_step();
        axi_aresetn = 1'b1;
      end
      CAUSE_DOWN_TIMEOUT: begin
        axi_write(ADDR_PWR_DOWN_TIMEOUT, 32'd48);
        set_grants(PW_UNSURE);
        pwr_req_expect = 2;
        axi_write(ADDR_PWR_CTRL, 32'h0);
        write_axi = last_w_fire_axi;
        guard = 0;
        while (req_fall_axi < write_axi) begin
          axi_step();
          guard++;
          if (guard > 200) begin
            fail("power-down time-out never aborted");
          end
        end
        set_beats(PW_UNSURE);
        model_abort();
      end
    endcase
    cycles(2 * ABORT_UNCERTAINTY);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    wait_pwr_state(PS_OFF, 50, value);
    pwr_req_expect = 0;
    switch_mode = SW_NORMAL;

    // power up with the hold still set, then take the held words
    power_up(1'b0);
    if (queue_next) begin
      resume();
      request_slot(1, next_id);
      if (next_id / 2 != home_instance) begin
        fail($sformatf("bench: slot %0d granted, expected a slot of instance %0d", next_id, home_instance));
      end
      next_record = owner[next_id];
      send_codeword(0, next_id, 1, 16);
      wait_channels_idle();
      cycles(30);
    end
    // The strict rate check fails at the first edge that the busy port idles with dec_ready high,
    // which is where a lost abort word shows.
    aborts_before = abort_words;
    strict_dec_rate = 1'b1;
    ports_go();
    wait_released(record, 10);
    strict_dec_rate = 1'b0;
    if (record.words_taken != 6 || abort_words != aborts_before + 1) begin
      fail($sformatf("bench: slot %0d ended with %0d words and %0d abort words, expected 6 and 1", id,
                     record.words_taken, abort_words - aborts_before));
    end
    $display("%s: port %0d gave words 4 and 5 of slot %0d after the power-up, then its abort word at cycle %0d",
             cause.name(), port, id, cycle);
    if (queue_next) begin
      wait_released(next_record);
    end else begin
      resume();
    end
  endtask

  // The three abort causes in turn, each round's codeword on the instance that the last one aborted
  task automatic test_abort_full_port();
    int home_instance;
    if (pw_grants != PW_ON) begin
      power_up();
    end
    if (hold_on) begin
      resume();
    end
    home_instance = -1;
    full_port_abort(CAUSE_ACK_LOST, 1'b0, home_instance);
    full_port_abort(CAUSE_AXI_RESET, 1'b0, home_instance);
    full_port_abort(CAUSE_DOWN_TIMEOUT, 1'b1, home_instance);
    check_counters("abort_full_port");
  endtask

  // rst_n frees every id at the end of the internal reset, and a request takes one from QUIET + 1
  // cycles after that. An abort that frees all 16 ids is the control case.
  task automatic test_reset_quiet();
    int ids[15];
    int id;
    int resumes_before;
    int free_edge;
    int waited;
    slot_record record;
    logic [31:0] value;
    if (pw_grants != PW_ON) begin
      power_up();
    end
    if (hold_on) begin
      resume();
    end
    ports_go();
    axi_write(ADDR_QUIET, 32'h190);
    cycles(10);

    // core reset, then RESUME with a request waiting
    resumes_before = resumes_lost;
    rst_n = 1'b0;
    chan_flush();
    model_core_reset();
    cycles(4);
    rst_n = 1'b1;
    request(2);
    resume();
    if (resumes_lost != resumes_before) begin
      fail("bench: RESUME write inside the core reset");
    end
    take_grant(id);
    waited = req_accept_cycle - core_reset_end;
    $display("core reset: request taken %0d cycles after the internal reset ended at cycle %0d", waited,
             core_reset_end);
    if (waited < quiet_cycles() + 1) begin
      fail($sformatf("request taken %0d cycles after the core reset with QUIET %0d", waited, quiet_cycles()));
    end

    // abort with every slot busy
    /*verilator unroll_disable*/
    for (int n = 0; n < 15; n++) begin
      request(2);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 15; n++) begin
      take_grant(ids[n]);
    end
    axi_step();
    switch_mode = SW_DROP;

    // The pin falls at the next axi_aclk edge, isolation comes on at the third edge after it and
    // the slots are freed one clk cycle later.
    free_edge = cycle + 2 + 6 + 1;
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    pwr_req_expect = 2;
    model_abort();
    cycles(2 * ABORT_UNCERTAINTY);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    wait_pwr_state(PS_OFF, 50, value);
    pwr_req_expect = 0;
    switch_mode = SW_NORMAL;
    power_up(1'b0);
    request(2);
    resume();
    take_grant(id);
    waited = req_accept_cycle - free_edge;
    $display("abort: request taken %0d cycles after the slots were freed at cycle %0d", waited, free_edge);
    if (waited < quiet_cycles() + 1) begin
      fail($sformatf("request taken %0d cycles after the abort with QUIET %0d", waited, quiet_cycles()));
    end

    record = owner[id];
    send_codeword(0, id, 2, 8);
    wait_released(record);
    check_counters("reset_quiet");
  endtask

  // Codewords of two words wait whole in decoder port registers through an acknowledge loss, with
  // dec_ready low until the instances are on again and the hold is released.
  task automatic abort_with_held_words(input int count, output slot_record held[2], output int held_port[2]);
    int id;
    logic [31:0] value;
    dec_mode[0] = DEC_LOW;
    dec_mode[1] = DEC_LOW;
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      request_slot(1, id);
      held[n] = owner[id];
      send_codeword(n, id, 1, 2);
    end
    wait_channels_idle();
    cycles(30);

    // abort
    axi_step();
    switch_mode = SW_DROP;
    set_grants(PW_UNSURE);
    set_beats(PW_UNSURE);
    pwr_req_expect = 2;
    model_abort();
    cycles(2 * ABORT_UNCERTAINTY);
    set_grants(PW_OFF);
    set_beats(PW_OFF);
    wait_pwr_state(PS_OFF, 50, value);
    pwr_req_expect = 0;
    switch_mode = SW_NORMAL;
    power_up(1'b0);
    resume();

    // word 0 of each still shown
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      held_port[n] = -1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        if (dec_valid[k] && dec_slot[k * 4 +: 4] == 4'(held[n].id) && dec_word[k * 9 +: 9] == 9'd0) begin
          held_port[n] = k;
        end
      end
      if (held_port[n] < 0) begin
        fail($sformatf("word 0 of slot %0d, held in a decoder port at the abort, is no longer shown", held[n].id));
      end
    end
  endtask

  task automatic wait_words(input slot_record record, input int words);
    int guard;
    guard = 0;
    while (record.words_taken < words) begin
      @(negedge clk);
      guard++;
      if (guard > 200) begin
        fail($sformatf("slot %0d gave %0d words, expected %0d", record.id, record.words_taken, words));
      end
    end
  endtask

  task automatic expect_held_whole(input slot_record record, input int aborts_before);
    if (!record.released || record.words_taken != 2 || abort_words != aborts_before) begin
      fail($sformatf("held codeword of slot %0d gave %0d words and %0d abort words, expected 2 and none", record.id,
                     record.words_taken, abort_words - aborts_before));
    end
  endtask

  // A slot must read busy until the last word of its own codeword is taken
  task automatic expect_slot_busy(input slot_record record, input string where);
    logic [31:0] value;
    int words;
    words = record.words_taken;
    axi_read(ADDR_STATUS, value);
    if (!value[record.id]) begin
      fail($sformatf("%s: STATUS %h shows slot %0d free after the held words of its aborted codeword, %0d of %0d %s",
                     where, value, record.id, words, record.model.num_beats, "words of its new codeword taken"));
    end
    if (record.released) begin
      fail($sformatf("bench: the codeword of slot %0d ended before STATUS was read", record.id));
    end
  endtask

  task automatic expect_slot_free(input slot_record record, input string where);
    logic [31:0] value;
    if (record.words_taken != record.model.num_beats) begin
      fail($sformatf("%s: slot %0d released after %0d of %0d words", where, record.id, record.words_taken,
                     record.model.num_beats));
    end
    cycles(STATUS_LAG);
    axi_read(ADDR_STATUS, value);
    if (value[record.id]) begin
      fail($sformatf("%s: STATUS %h shows slot %0d busy after the last word of its codeword", where, value, record.id));
    end
  endtask

  task automatic grant_while_draining(input slot_record draining, input string where, output slot_record granted);
    int id;
    request_slot(1, id);
    if (id == draining.id) begin
      fail($sformatf("%s: slot %0d granted again while its codeword waits at word %0d of %0d", where, id,
                     draining.words_taken, draining.model.num_beats));
    end
    if (draining.released) begin
      fail($sformatf("bench: the codeword of slot %0d ended before the request was taken", draining.id));
    end
    $display("%s: slot %0d granted at cycle %0d while slot %0d was at word %0d of %0d", where, id, cycle,
             draining.id, draining.words_taken, draining.model.num_beats);
    granted = owner[id];
  endtask

  // The held words of an aborted codeword are taken after its id has been granted again. They
  // must free nothing: first while the new codeword drains on the other port, then with the new
  // codeword queued behind them on the one port that is opened.
  task automatic test_held_last_word();
    slot_record held[2];
    slot_record record;
    slot_record granted;
    int held_port[2];
    int id;
    int port;
    int aborts_before;
    if (pw_grants != PW_ON) begin
      power_up();
    end
    if (hold_on) begin
      resume();
    end
    ports_go();
    wait_all_released();
    cycles(quiet_cycles() + 2 * QUIET_MARGIN + 2);
    axi_write(ADDR_QUIET, 32'h0);

    // new codeword drains on the other port
    aborts_before = abort_words;
    abort_with_held_words(1, held, held_port);
    port = held_port[0];
    request_slot(1, id);
    if (id != held[0].id) begin
      fail($sformatf("bench: slot %0d granted after the abort, expected slot %0d again", id, held[0].id));
    end
    record = owner[id];
    send_codeword(0, id, 1, 300);
    wait_channels_idle();
    dec_mode[1 - port] = DEC_HIGH;
    wait_words(record, 8);

    // The drain pauses while the held words are taken, so that a wrong free shows in STATUS
    // before the drain's own words are checked again.
    dec_mode[1 - port] = DEC_LOW;
    dec_ready[1 - port] = 1'b0;
    dec_mode[port] = DEC_HIGH;
    wait_released(held[0], 40);
    expect_held_whole(held[0], aborts_before);
    cycles(STATUS_LAG);
    expect_slot_busy(record, "held word beside a drain");
    grant_while_draining(record, "held word beside a drain", granted);
    send_codeword(1, granted.id, 1, 4);
    ports_go();
    wait_released(record, 400);
    expect_slot_free(record, "held word beside a drain");
    wait_released(granted);

    // new codeword queued behind the held words on one port
    cycles(2 * QUIET_MARGIN);
    aborts_before = abort_words;
    abort_with_held_words(2, held, held_port);
    port = held_port[0];
    request_slot(1, id);
    if (id != held[0].id) begin
      fail($sformatf("bench: slot %0d granted after the abort, expected slot %0d again", id, held[0].id));
    end
    record = owner[id];
    send_codeword(0, id, 1, 40);
    wait_channels_idle();
    cycles(20);
    if (record.first_valid_cycle >= 0) begin
      fail($sformatf("bench: slot %0d shown on a decoder port before the held words left", id));
    end
    dec_mode[port] = DEC_HIGH;
    wait_released(held[0], 40);
    dec_mode[port] = DEC_LOW;
    dec_ready[port] = 1'b0;
    expect_held_whole(held[0], aborts_before);
    if (record.words_taken != 0) begin
      fail($sformatf("bench: %0d words of slot %0d taken with the held words", record.words_taken, id));
    end
    cycles(STATUS_LAG);
    expect_slot_busy(record, "held word ahead of its id's new codeword");
    grant_while_draining(record, "held word ahead of its id's new codeword", granted);
    ports_go();
    wait_released(held[1], 40);
    expect_held_whole(held[1], aborts_before);
    wait_released(record, 200);
    expect_slot_free(record, "held word ahead of its id's new codeword");
    send_codeword(1, granted.id, 1, 4);
    wait_released(granted);
    check_status(1);
    check_counters("held_last_word");
  endtask

  // MAIN
  // A run names one test, and +then can name a second that goes on from the state the first
  // leaves, with no reset between them.
  bit bench_started = 1'b0;
  string next_test = "";
  event test_switch;

  initial begin
    inc_model = new();
    /*verilator unroll_disable*/
    for (int s = 0; s < 16; s++) begin
      slot_state[s] = SLOT_FREE;
      free_cycle[s] = 0;
      free_uncertainty[s] = 0;
      free_quiet[s] = quiet_cycles();
      owner[s] = null;
      held_owner[s] = null;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < 16; c++) begin
      chan_fire[c] = 1'b0;
      chan_present[c] = 1'b0;
      chan_gap_loaded[c] = 1'b0;
      chan_gap_left[c] = 0;
      chan_wait[c] = 0;
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      dec_mode[k] = DEC_HIGH;
      port_busy[k] = 1'b0;
      port_record[k] = null;
      port_next[k] = 0;
    end
    clear_stats();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("then=%s", next_test));

    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    cycles(12);

    // scan_mode forces the switch request; both resets hold the rest of the block meanwhile
    if (test_name == "registers") begin
      scan_mode = 1'b1;
      cycles(4);
      scan_mode = 1'b0;
      cycles(8);
    end
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    model_core_reset();
    switch_enable = 1'b1;
    cycles(8);

    bench_started = 1'b1;
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
    end
    if (next_test != "" && !known_test(next_test)) begin
      fail($sformatf("unknown test %s", next_test));
    end
  end

  function automatic bit known_test(input string name);
    return name inside {"workload", "latency", "spread", "dec_toggle", "channel15", "core_reset", "axi_reset",
                        "ack_fault", "overrun", "registers", "power_cycle", "random", "abort_full_port",
                        "reset_quiet", "held_last_word"};
  endfunction

  task automatic wait_turn(input string name);
    wait (bench_started);
    while (test_name != name) begin
      @(test_switch);
    end
  endtask

  task automatic test_done();
    if (next_test != "") begin
      $display("%s done at cycle %0d, %s follows", test_name, cycle, next_test);
      test_name = next_test;
      next_test = "";
      -> test_switch;
    end else begin
      bench_end();
    end
  endtask

  task automatic bench_end();
    cycles(20);
    if (port_busy[0] || port_busy[1]) begin
      fail("decoder port left in mid-codeword");
    end
    $display("%0d cycles, %0d grants, %0d decoder words and %0d abort words checked, %0d drops, %0d length errors",
             cycle, grants_checked, words_checked, abort_words, drop_count, error_count);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test stands in its own process to keep the generated code of each one small
  initial begin
    wait_turn("workload");
    test_workload();
    test_done();
  end

  initial begin
    wait_turn("latency");
    test_latency();
    test_done();
  end

  initial begin
    wait_turn("spread");
    test_spread();
    test_done();
  end

  initial begin
    wait_turn("dec_toggle");
    test_dec_toggle();
    test_done();
  end

  initial begin
    wait_turn("channel15");
    test_channel15();
    test_done();
  end

  initial begin
    wait_turn("core_reset");
    test_core_reset();
    test_done();
  end

  initial begin
    wait_turn("axi_reset");
    test_axi_reset();
    test_done();
  end

  initial begin
    wait_turn("ack_fault");
    test_ack_fault();
    test_done();
  end

  initial begin
    wait_turn("overrun");
    test_overrun();
    test_done();
  end

  initial begin
    wait_turn("registers");
    test_registers();
    test_done();
  end

  initial begin
    wait_turn("power_cycle");
    test_power_cycle();
    test_done();
  end

  initial begin
    wait_turn("random");
    test_random();
    test_done();
  end

  initial begin
    wait_turn("abort_full_port");
    test_abort_full_port();
    test_done();
  end

  initial begin
    wait_turn("reset_quiet");
    test_reset_quiet();
    test_done();
  end

  initial begin
    wait_turn("held_last_word");
    test_held_last_word();
    test_done();
  end
endmodule
