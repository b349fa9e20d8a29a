# CLOCKS
# axi_aclk is clk divided by two outside the block with its rising edges on every second edge of
# clk, so the two are one synchronous family and the crossings are timed as ordinary paths.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name axi_aclk -period 2000 [get_ports axi_aclk]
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
# Functional mode with the instances off: the test controls are low as in func, so every scan
# flop takes D.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Isolation is on while the instances are off. Each clamp gate's iso_n pin is held low, so every
# instance output is forced to 0 and no path from an unpowered instance reaches the top.
set_case_analysis 0 [get_pins {g_inst?*?.u_clamp.g_bit?*?.u_and/B}]

# The root clock gate of each instance is closed while it is off. Its enable pin is held low,
# so no clock reaches an unpowered instance.
set_case_analysis 0 [get_pins {g_inst?*?.u_root_gate.u_icg/ENA}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_aclk]

# channel ingress
set ingress [get_ports {ch_valid[*] ch_data[*] ch_slot[*] ch_pass[*] ch_beat[*] ch_last[*]}]
set_input_delay {*}$core -max 400 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 400 [get_ports {ch_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {ch_ready[*]}]

# slot requests
set request [get_ports {slot_req_valid slot_req_passes[*]}]
set grant [get_ports {slot_req_ready slot_gnt_valid slot_gnt_id[*]}]
set_input_delay {*}$core -max 450 $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max 450 $grant
set_output_delay {*}$core -min 0 $grant

# decoder ports
set decoder [get_ports {dec_valid[*] dec_data[*] dec_slot[*] dec_word[*] dec_last[*] dec_abort[*]}]
set_input_delay {*}$core -max 500 [get_ports {dec_ready[*]}]
set_input_delay {*}$core -min 0 [get_ports {dec_ready[*]}]
set_output_delay {*}$core -max 500 $decoder
set_output_delay {*}$core -min 0 $decoder

# test
set test [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 400 $test
set_input_delay {*}$core -min 0 $test
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# The top's chains (scan_in[16] to [19]) enter at a scan flop's scan data pin through buffers only
# (the chains as the scan shift simulation traces them), and scan_en, held low by this mode's case
# analysis, keeps every scan flop on its functional input, so nothing that enters there is
# captured in this mode. Their setup is therefore bounded by two core clock periods from the
# core clock's edge at the port, rather than timed to the capturing register (run top-cts-12:
# scan_in[16] to u_axi_regs.bresp_q[1]/SI, 450 um of wire, -73.2 ps against the register). The
# port's arrival counts the latency of the register that its budget refers to (757 ps at SS in
# top-route-13) and the bound does not take it off, so one period would not hold: the four ports
# reached their chains' first flops at up to 1,521 ps there. A bound and not a false path: the
# chain of the register clock starts at one of these ports, which are timed to the core clock,
# and a crossing without a bound fails sign-off's crossings check (top-signoff-13,
# u_power_ctrl.iso_n_q/SI). The hold check stays, and scan_shift times them in full.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]

# AXI4-Lite and power handshake
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready pwr_sw_ack}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] pwr_sw_req}]
set_input_delay {*}$register -max 800 $axi_in
set_input_delay {*}$register -min 0 $axi_in
set_output_delay {*}$register -max 800 $axi_out
set_output_delay {*}$register -min 0 $axi_out

# RESETS
# rst_n and axi_aresetn are asynchronous to the block, and each enters a two-flop synchronizer in
# its own domain. The bound keeps the wire from the port to the first stage short, and a hold
# check has no meaning there.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock axi_aclk [get_ports axi_aresetn]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_aresetn]
set_false_path -hold -from [get_ports axi_aresetn]
