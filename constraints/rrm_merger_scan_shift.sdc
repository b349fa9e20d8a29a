# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so it gets twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Shift mode holds both test controls high: every clock gate is open and every scan flop
# takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# control and test
set control [get_ports {rst_n cg_force scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 4000 $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*] st_error}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*] st_error}]

# ingress from the crossbar output register
set ingress [get_ports {in_valid in_data[*] in_slot in_beat[*] in_last in_first in_final in_inc0[*] in_inc1[*]}]
set_input_delay {*}$outside -max 4000 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 4000 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# release to the collection buffer
set release [get_ports {rel_valid rel_data[*] rel_slot rel_word[*] rel_last}]
set_output_delay {*}$outside -max 4000 $release
set_output_delay {*}$outside -min 0 $release
set_input_delay {*}$outside -max 4000 [get_ports rel_ready]
set_input_delay {*}$outside -min 0 [get_ports rel_ready]
