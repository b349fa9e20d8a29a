source flow/scripts/merger_setup.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $build/1_synth.v
link_design rrm_merger
design_settings
read_merger_sdc
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# AREA
# Count the SRAMs, the cells and what the scan twins of the plain flops will add.
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> suffix]} {
    set twin [$db findMaster SDFH$suffix]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# OUTLINE
# The core is sized for 54% once placed. Taps, repair buffers and resizing add to the synthesized
# cells, by a factor measured on the first placed run of the full RTL. The outline keeps
# W = H + 30 um, so the top's die stays 2:1.
set utilization 0.54
set placement_growth 1.04
set core_area [expr {(($cell_area + $scan_area) * $placement_growth + $macro_area) / $utilization}]
set height [expr {(-30.0 + sqrt(900.0 + 4.0 * $core_area)) / 2.0}]
set height [expr {round($height / 0.27) * 0.27}]
set width [expr {round(($core_area / $height) / 0.054) * 0.054}]
puts [format "outline: cells %.1f um2, scan twins %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $scan_area $macro_area $width $height]

# The die keeps a two-row margin round the core, so the edge rails keep their vias.
set margin 0.54
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$width + $margin}] [expr {$height + $margin}]"
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# SRAMS
# Four bank pairs, two rows of four SRAMs in the outer 84 um. Each pair's two SRAMs face a
# logic column with their pin edges (MY on the west side, R0 on the east side). The two
# inner SRAMs of a row stand back to back.
set sram_width [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set column [expr {floor(($width - 4 * $sram_width) / 2.0 / 0.048) * 0.048}]
if {[llength $srams] != 8 || $column < 12.0 || $height - 2 * $sram_height < 10.0} {
  error "floorplan: [llength $srams] SRAMs, logic columns of $column um, $height um high"
}

set pairs [dict create]
foreach inst $srams {
  dict lappend pairs [regsub {_?(lo|hi)(?=\.|_|$)} [$inst getName] {}] [$inst getName]
}
if {[dict size $pairs] != 4} {
  error "floorplan: SRAMs do not form four pairs: [dict keys $pairs]"
}

set west_x [list $margin [expr {$margin + 2 * $sram_width + $column}]]
set east_x [list [expr {$margin + $sram_width + $column}] [expr {$margin + $width - $sram_width}]]

# The upper row stands one M4 pitch above the lower one. Abutted, the lowest pin of each upper
# SRAM (rd_out[0], 48 nm above its edge) lies within the 72 nm that the M4 obstruction of the SRAM
# below needs as a wide shape, and the router cannot clear it.
set row_gap 0.048
set upper_y [expr {$margin + $sram_height + $row_gap}]
set row_y [list $upper_y $upper_y $margin $margin]
set index 0
foreach key [lsort -dictionary [dict keys $pairs]] {
  lassign [lsort -decreasing [dict get $pairs $key]] west east
  set y [lindex $row_y $index]
  place_macro -macro_name $west -location [list [lindex $west_x [expr {$index % 2}]] $y] -orientation MY -exact
  place_macro -macro_name $east -location [list [lindex $east_x [expr {$index % 2}]] $y] -orientation R0 -exact
  incr index
}
foreach inst $srams {
  $inst setPlacementStatus FIRM
}
check_macros

# ROWS AND TAPS
# Rows stop 2 um short of the SRAMs, which leaves room to reach their M4 pins.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# PINS
# Every signal pin is on the spine (north) edge, where the top's registers wait.
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude bottom:*

report_design_area
write_db $build/2_floorplan.odb
