source flow/scripts/merger_corners.tcl
read_db $build/5_5_hold.odb
design_settings
set ::clock_tree_built 1
read_merger_sdc
set_propagated_clock [all_clocks]

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build/6_final.odb.new
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef

# REPORTS
set reports $build/reports
report_corner_slacks final
report_tns -digits 1
report_clock_latency -clocks clk -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Insertion delay at the registers alone, since the SRAMs are clocked ahead on purpose.
set times [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict for {scene time} $corners {
    dict lappend times $scene [expr {$time * 1e12}]
  }
}
dict for {scene values} $times {
  puts [format "final: %s register insertion delay %.1f to %.1f ps, mean %.1f ps, %d registers" $scene \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/6_final_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/6_final_paths.txt
report_checks -path_delay max -scenes ss -from [all_inputs] -to [all_registers -data_pins] -digits 1 >> $reports/6_final_paths.txt
report_checks -path_delay max -scenes ss -to [all_outputs] -digits 1 >> $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area

file rename -force $build/6_final.odb.new $build/6_final.odb
