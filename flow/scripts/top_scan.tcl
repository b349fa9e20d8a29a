source flow/scripts/top_setup.tcl
load_top_db $build/3_pdn.odb
read_top_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# RESET SYNCHRONIZERS
# Both stages of each reset synchronizer stay plain flops, outside the chains: the first stage is
# the flop that an asynchronous reset port reaches through buffers and inverters only, the
# second the flop that the first reaches so.
proc flops_after {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $flops
}

set synchronizers {}
foreach port {rst_n axi_aresetn} {
  set first [flops_after [[$block findBTerm $port] getNet]]
  if {[llength $first] != 1} {
    error "$port does not enter one synchronizer flop"
  }
  set second [flops_after [[$first findITerm QN] getNet]]
  if {[llength $second] != 1} {
    error "the synchronizer of $port has no single second stage"
  }
  lappend synchronizers [$first getName] [$second getName]
}
puts "synchronizer flops: $synchronizers"

# SCAN FLOPS
# Every other DFFHQN becomes the SDFH of the same drive and threshold voltage. scan_replace fails
# on this kit, so the swap is done on the database. SE goes to scan_en now. SI takes the flop's
# own D until the chains are stitched, so the scan mux passes D in both modes with no new path.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
  if {[$inst getName] in $synchronizers} continue
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $data
  incr swapped
}
puts "scan: $swapped flops swapped"
global_connect

# CHECKS
# The synchronizers and the clock gate latches are the only storage left outside the chains.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} continue
  if {[$inst getName] in $synchronizers} continue
  puts "not a scan flop: [$inst getName] ($master)"
  incr plain
}
if {$plain} {
  error "$plain flops are not scan flops"
}
check_supplies

write_db $build/4_scan.odb
