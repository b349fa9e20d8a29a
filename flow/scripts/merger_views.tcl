source flow/scripts/merger_setup.tcl
read_db $build/5_place.odb
design_settings
file mkdir $build/views

# CONSTRAINTS
# write_timing_model counts the input driving cell into every arc, so the views are written
# from a copy of the functional SDC without set_driving_cell.
set sdc_text [read [open constraints/rrm_merger_func.sdc]]
set suffix [string tolower $corner]
set views_sdc $build/views/views_$suffix.sdc
set out [open $views_sdc w]
puts $out [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $out
read_merger_sdc $views_sdc
estimate_parasitics -placement

# VIEWS
# One corner a session, named by MERGER_CORNER.
write_timing_model -library_name rrm_merger_$suffix -cell_name rrm_merger $build/views/rrm_merger_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/rrm_merger.lef
}
