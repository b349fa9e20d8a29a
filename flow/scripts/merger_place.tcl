source flow/scripts/merger_setup.tcl
read_db $build/4_scan.odb
design_settings
read_merger_sdc
check_constrained
check_supplies

# PORT BUFFERS
# Every switching port gets its own buffer. A fanout limit, set in the flow only, makes repair
# drive the 3,200 SE pins on scan_en through a tree rather than a chain.
buffer_ports -inputs -outputs
set_max_fanout 24 [current_design]

# GLOBAL PLACEMENT
# A first pass without pins sets the cells, the pins then move next to their registers on the
# spine edge, and a timing-driven pass places again with the pins fixed.
set density 0.60
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude bottom:*
global_placement -timing_driven -routability_driven -density $density

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# TIMING REPAIR
# Repair to 40 ps of slack, which the clock tree's skew will take back.
estimate_parasitics -placement
repair_timing -setup -setup_margin 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "direction == output"]
set paths $build/reports/5_place_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay max -through $sram_outputs -fields {fanout cap slew} -digits 1 >> $paths
report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -digits 1 >> $paths
report_checks -path_delay max -to [all_outputs] -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.txt
report_design_area
set threshold_counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr threshold_counts $vt
  }
}
puts "cells by threshold, taps aside: $threshold_counts"

write_db $build/5_place.odb
