source flow/scripts/merger_setup.tcl
read_db $build/3_pdn.odb
design_settings

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold voltage. scan_replace fails on
# this kit, so the swap is done on the database. SE goes to scan_en now. SI takes the flop's
# own D until the chains are stitched: the scan mux then passes D in both modes, with no tie
# cell and no new path.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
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
# Clock gate latches are the only storage left outside the chains.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} {
    puts "not a scan flop: [$inst getName] ($master)"
    incr plain
  }
}
if {$plain} {
  error "$plain flops are not scan flops"
}
check_supplies

write_db $build/4_scan.odb
