# Which register the port budgets count from, read before and after the parasitics.
#
#   TOP_BUDGET_ORDER=before|after openroad -exit flow/scripts/top_budget_reference.tcl
#
# The SDC's at_mean_arrival picks the register nearest the mean clock arrival at every corner
# as the SDC is read, from the parasitics of that moment. The script loads the final top
# database, reads the SDC before or after the final SPEF, and prints the chosen register's
# latency against each clock's mean at SS and FF, and the worst slacks. A diagnosis, not a
# check: the figures are quoted in runs/top_pass14.rst.
source flow/scripts/top_corners.tcl
load_top_db $build/6_final.odb
set ::clock_tree_built 1
set order [expr {[info exists ::env(TOP_BUDGET_ORDER)] ? $::env(TOP_BUDGET_ORDER) : "after"}]
if {$order ni {before after}} {
  error "TOP_BUDGET_ORDER must be before or after, not $order"
}
if {$order eq "before"} {
  read_top_sdc
  set_propagated_clock [all_clocks]
}
read_spef -corner ss $build/6_final.spef
read_spef -corner ff $build/6_final.spef
if {$order eq "after"} {
  read_top_sdc
  set_propagated_clock [all_clocks]
}
report_corner_slacks "budgets read $order the parasitics"
foreach clock {clk axi_aclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach label [array names ::clock_arrival::chosen $clock,*] {
    set pin $::clock_arrival::chosen($label)
    foreach scene {ss ff} {
      puts [format "%s: %s %s latency %.1f ps, mean %.1f ps, %+.1f ps" $clock $scene \
        [sta::get_full_name $pin] [expr {[dict get $pins $pin $scene] * 1e12}] \
        [expr {[dict get $means $scene] * 1e12}] \
        [expr {([dict get $pins $pin $scene] - [dict get $means $scene]) * 1e12}]]
    }
  }
}
