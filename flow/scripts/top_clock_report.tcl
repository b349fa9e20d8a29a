# CLOCK ARRIVALS ACROSS THE HIERARCHY
# Arrivals at the top's registers, at the instances' clock pins and, with the partition's
# insertion delay added, at the instances' registers. SS takes the late arrival and FF the early
# one, so each corner is read with its own derate.
set clock_report [open $build/reports/clock_hierarchy.rpt w]
set clock_groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend clock_groups instance_pins [get_pins [$inst getName]/clk]
    continue
  }
  if {![regexp {^(SDFH|DFF)} [$master getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock report: [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend clock_groups [get_name $clocks] $pin
}
foreach {scene property} {ss arrival_max_rise ff arrival_min_rise} {
  set file [open $views/rrm_merger_insertion_$scene.txt]
  set inside [lindex [read $file] 1]
  close $file
  set means {}
  foreach group {clk axi_aclk instance_pins} {
    set values [lmap pin [dict get $clock_groups $group] {get_property $pin $property}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $group $mean
    set line [format "%s %-14s %5d pins  min %6.1f  max %6.1f  mean %6.1f ps" $scene $group \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    puts $line
    puts $clock_report $line
  }
  set instance_registers [expr {[dict get $means instance_pins] + $inside}]
  set line [format "%s instance registers mean %.1f ps (pins + %.1f ps inside), top registers %.1f ps, skew across the hierarchy %.1f ps, register clock to core clock %.1f ps" \
    $scene $instance_registers $inside [dict get $means clk] \
    [expr {[dict get $means clk] - $instance_registers}] \
    [expr {[dict get $means axi_aclk] - [dict get $means clk]}]]
  puts $line
  puts $clock_report $line
}
close $clock_report
