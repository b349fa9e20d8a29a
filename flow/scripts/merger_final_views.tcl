source flow/scripts/merger_setup.tcl
read_db $build/6_final.odb
design_settings
set views $build/final_views
file mkdir $views

# CONSTRAINTS
# As for the placed views, the functional SDC without set_driving_cell, here with the tree
# built and the final parasitics.
set sdc_text [read [open constraints/rrm_merger_func.sdc]]
set suffix [string tolower $corner]
set views_sdc $views/views_$suffix.sdc
set out [open $views_sdc w]
puts $out [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $out
set ::clock_tree_built 1
read_merger_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# VIEWS
# One corner a session, named by MERGER_CORNER.
write_timing_model -library_name rrm_merger_$suffix -cell_name rrm_merger $views/rrm_merger_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/rrm_merger.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/rrm_merger.v
}
