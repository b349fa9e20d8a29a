# CLOCKS
# Both clocks shift at 100 MHz with rising edges aligned, so they stay one synchronous family.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_aclk -period 10000 [get_ports axi_aclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]

# DERATES
# The merger instances are timed by their own slow and fast views, so every cell takes the same
# derate.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift holds the test controls high: every clock gate is open, every scan flop takes SI,
# isolation is off and the switch request is held high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port has 40% of the 10 ns period in shift.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_aclk]

# core clock ports
set core_in [get_ports {ch_valid[*] ch_data[*] ch_slot[*] ch_pass[*] ch_beat[*] ch_last[*] slot_req_valid slot_req_passes[*] dec_ready[*] scan_en scan_mode scan_in[*]}]
set core_out [get_ports {ch_ready[*] slot_req_ready slot_gnt_valid slot_gnt_id[*] dec_valid[*] dec_data[*] dec_slot[*] dec_word[*] dec_last[*] dec_abort[*] scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI4-Lite and power handshake
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready pwr_sw_ack}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] pwr_sw_req}]
set_input_delay {*}$register -max 4000 $axi_in
set_input_delay {*}$register -min 0 $axi_in
set_output_delay {*}$register -max 4000 $axi_out
set_output_delay {*}$register -min 0 $axi_out

# RESETS
# rst_n and axi_aresetn are asynchronous to the block, and each enters a two-flop synchronizer in
# its own domain. The bound keeps the wire from the port to the first stage short, and a hold
# check has no meaning there.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axi_aclk [get_ports axi_aresetn]
set_max_delay 4000 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
