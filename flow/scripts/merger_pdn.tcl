source flow/scripts/merger_setup.tcl
read_db $build/2_floorplan.odb
design_settings

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright M5 straps, and M6 straps that are the block's supply pins. The
# top lands its M7 straps on the M6 pins. The straps are at half the kit's 5.4 um pitch, since
# the partition's share of the drop is only 0.3%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.1

# The rows of each logic column end at an SRAM halo, where the SRAM clock buffers sit. The offset
# puts a VSS strap at the east end of both columns, and a VDD strap is added beside it (the
# columns repeat every 70.2 um). Past their last strap, the 18 nm rails lost 2 to 4 mV in 2.5 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 70.2 -offset 51.12 -nets VDD
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supplies are M4 bars across the whole macro. The core's M5 straps run over them
# and drop onto every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
