source flow/scripts/top_corners.tcl
source flow/scripts/top_eco_procs.tcl
load_top_db $build/6_2_closure.odb
set ::clock_tree_built 1
set reports $build/reports

# THRESHOLD SWAPS
# The closure stage's last swaps, timed on the extraction of its route, which it wrote its
# database ahead of (top_closure.tcl).
apply_swaps $build/6_2_closure_swaps.txt

# NAMES
# Verilog gives nets and instances of one module one name space. The tree's own repeaters and
# their output nets were created with the same names, which a simulator rejects, so any net that
# shares an instance's name gets the suffix _net.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed away from instance names"

# DATABASE AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $build/6_final.odb.new
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.v

# PARASITICS AND CONSTRAINTS
# The SDC is read once the parasitics are in, so that the port budgets count from the register
# that is nearest the extracted mean clock arrival, as in the sign-off run. Read before them, it
# picked a register 19.2 ps early at SS (runs/top_pass15.rst).
define_process_corner -ext_model_index 0 X
extract_route $build/6_final.spef

# REPORTS
report_corner_slacks final
report_tns -digits 1
source flow/scripts/top_clock_report.tcl
report_top_timing 6_final
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area

file rename -force $build/6_final.odb.new $build/6_final.odb
