source flow/scripts/top_setup.tcl
load_top_db $build/4_scan.odb
read_top_sdc
check_constrained

# ISOLATION CLAMPS
# Each output of an instance must reach its clamp by wire alone: a buffer on the always-on rail
# in between would pass an unknown, and draw current, while the instance is off. In the seventh
# pass repair had put 591 buffers on 449 of these nets. The nets are kept from every resizer step
# from here on, and each clamp is placed at its pin after global placement. Timing repair swaps
# no pins and clones no gates in any stage of the top: either would reconnect a clamp's input
# net, which stops the resizer (ODB-0373).
set block [ord::get_db_block]
set clamp_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || ![string match AND2x2_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "placement: [$inst getName]/[[$iterm getMTerm] getName] does not drive exactly one clamp"
    }
    $net setDoNotTouch true
    lappend clamp_pins [[lindex $loads 0] getInst] $iterm
  }
}
puts "placement: [expr {[llength $clamp_pins] / 2}] clamp nets kept from repair"

# PORT BUFFERS
buffer_scan_enable buffer_ports

# The inputs of the channel, slot and decoder ports keep no buffer at their pins. The package's
# driver (a BUFx2 in the port budgets) drives the 140 um of M7 over the instance row to the spine
# at about 170 ps of slew on placement estimates, so a pin buffer buys nothing. In the seventh
# pass the strong pin buffers (BUFx12f) drew the south border's VDD down to 5.33% and made the
# channel data inputs fast enough to miss hold by 36.7 ps.
set block [ord::get_db_block]
set edge_inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(ch_|slot_|dec_)} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^input\d+$} [[$iterm getInst] getName]]} { lappend edge_inputs [[$iterm getInst] getName] }
  }
}
if {[llength $edge_inputs] == 0} {
  error "placement: no input buffers found on the channel, slot and decoder ports"
}
remove_buffers {*}$edge_inputs
puts "placement: [llength $edge_inputs] input buffers of edge ports removed"

# EDGE PORT BUFFERS
# The south and north borders are fenced for the buffers of the ports on those edges alone, so
# that the channel registers stand in the spine, next to the arbiters.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_bottoms {}
set row_tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend row_bottoms [[$inst getBBox] yMin]
  lappend row_tops [[$inst getBBox] yMax]
}
set south_top [tcl::mathfunc::min {*}$row_bottoms]
set north_bottom [tcl::mathfunc::max {*}$row_tops]
set fence [odb::dbRegion_create $block edge_ports]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [$core xMin] [$core yMin] [$core xMax] $south_top
odb::dbBox_create $fence [$core xMin] $north_bottom [$core xMax] [$core yMax]
set edge_buffers [odb::dbGroup_create $fence edge_port_buffers]
set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(ch_|slot_|dec_)} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $edge_buffers addInst $inst
    incr fenced
  }
}
puts "placement: $fenced port buffers fenced into the south and north borders"

# GLOBAL PLACEMENT
# The top's cells have rows only in the spine and the borders. Routability counts, since the
# spine is sized by its wires.
global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

# TIE CELLS
# One tie cell drove the buffers of axi_bresp[0] and axi_rresp[0] at their pins, far apart, with
# 1.3 ns of slew at sign-off (top-signoff-7). Each load gets its own tie cell beside it.
set block [ord::get_db_block]
foreach {master pin} {TIELOx1_ASAP7_75t_L L TIELOx1_ASAP7_75t_R L TIELOx1_ASAP7_75t_SL L
                      TIEHIx1_ASAP7_75t_L H TIEHIx1_ASAP7_75t_R H TIEHIx1_ASAP7_75t_SL H} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      repair_tie_fanout -separation 1 $master/$pin
      break
    }
  }
}

# Each clamp goes into the spine row nearest its instance pin.
set halo [ord::microns_to_dbu 2]
foreach {clamp iterm} $clamp_pins {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set north [expr {$y > ([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$north ? [$box yMax] + $halo : [$box yMin] - $halo - [[$clamp getMaster] getHeight]}]
  $clamp setLocation [expr {$x - [[$clamp getMaster] getWidth] / 2}] $y
}

# ISOLATION REGISTER
# The register behind iso_n and inst_on drives the clamps along both spine edges and the release
# arbiter's take and clear logic at the spine's centre, which it must reach within one core clock
# from an axi_aclk edge. The placer left it beside the power controller at the west end, 220 um
# from the arbiter, and 121 clock gate enables missed by up to 152.6 ps behind it (top-cts-9).
# The register and the buffers and inverters that synthesis put behind it move to the centre of
# the logic that they drive.
set isolation [lmap inst [$block getInsts] {expr {[string match {u_power_ctrl.iso_n_q*} [$inst getName]] ? $inst : [continue]}}]
if {[llength $isolation] != 1} {
  error "placement: [llength $isolation] isolation registers found, expected one"
}
set tree $isolation
set loads {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  foreach iterm [[lindex $tree $index] getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} {
        lappend tree [$load getInst]
      } else {
        lappend loads $load
      }
    }
  }
}
set sum_x 0
set sum_y 0
foreach load $loads {
  lassign [$load getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set x [expr {$sum_x / [llength $loads]}]
set y [expr {$sum_y / [llength $loads]}]
foreach inst $tree {
  $inst setLocation $x $y
}
puts "placement: isolation register and [expr {[llength $tree] - 1}] cells behind it moved to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um, the centre of their [llength $loads] loads"
legalize

# REPAIR
estimate_parasitics -placement
buffer_scan_enable repair_design
legalize
estimate_parasitics -placement
# Buffer removal is off: it took out the port buffers at the south and north pins, and the
# spine-side drivers then drove 145 um of wire to the pin at 333 ps of slew.
repair_timing -setup -repair_tns 100 -max_passes 200 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
legalize
optimize_mirroring

# The fence has done its work once the cells are legal. check_placement stops on a group
# (a range check in the tool), and later stages legalize only by small moves.
odb::dbGroup_destroy $edge_buffers
odb::dbRegion_destroy $fence
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_top_timing 5_place
report_design_area > $reports/5_place_area.rpt

# Cell count and threshold voltage shares, taps and endcaps left out.
set block [ord::get_db_block]
set cells 0
set flavours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour
  dict incr flavours $flavour
}
set summary [open $reports/5_place_cells.rpt w]
puts $summary "placed standard cells: $cells"
dict for {flavour count} $flavours {
  puts $summary [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary
puts [exec cat $reports/5_place_cells.rpt]

write_db $build/5_place.odb
