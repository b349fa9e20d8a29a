source flow/scripts/merger_setup.tcl
read_db $build/6_final.odb
design_settings
set ::clock_tree_built 1
read_merger_sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# INSERTION DELAY
# The mean clock arrival at the partition's registers, with the final parasitics, for the top's
# tree to balance against. The SRAMs are clocked ahead on purpose and are left out.
set sum 0.0
set count 0
foreach register [all_registers -edge_triggered] {
  if {[get_property [get_lib_cells -of_objects $register] is_memory]} continue
  foreach pin [get_pins -of_objects $register -filter "is_clock==1"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
if {$count == 0} {
  error "insertion: no register clock pins found"
}
set mean [expr {$sum / $count}]
set scene [string tolower $corner]
puts [format "insertion: %s mean %.1f ps over %d registers" $scene $mean $count]
file mkdir $build/final_views
set out [open $build/final_views/rrm_merger_insertion_$scene.txt w]
puts $out [format "%s %.1f" $scene $mean]
close $out
