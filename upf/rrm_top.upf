upf_version 2.1

# Object names are those of the synthesized top, which is flat apart from the eight rrm_merger
# black boxes, so a generate scope appears as part of a flat instance name (g_inst[0].u_clamp).

# SUPPLY PORTS AND NETS
# VDD_SW comes from the package switch and enters the block as a port of its own.
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# POWER DOMAINS
create_power_domain PD_TOP -elements {.}
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS

set mergers {}
foreach index {0 1 2 3 4 5 6 7} {
  lappend mergers "u_merger_$index"
}
create_power_domain PD_MERGER -elements $mergers
set_domain_supply_net PD_MERGER -primary_power_net VDD_SW -primary_ground_net VSS

# SUPPLY STATES
# Both rails are at the same voltage (SS, TT and FF of the kit), so no level shifter is needed.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_RRM -supplies {VDD VDD_SW VSS}
add_pst_state ALL_ON -pst PST_RRM -state {ON ON GND}
add_pst_state MERGER_OFF -pst PST_RRM -state {ON OFF GND}

# ISOLATION
# clamp_iso_n is iso_n of the power controller ORed with scan_mode, low while the instances are
# isolated. The clamps are AND gates instantiated in the RTL, so the strategy names them rather
# than asking for cells to be inserted.
set_isolation ISO_MERGER -domain PD_MERGER \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_signal clamp_iso_n \
  -isolation_sense low \
  -location parent
set_isolation ISO_MERGER -domain PD_MERGER -update \
  -isolation_power_net VDD \
  -isolation_ground_net VSS

use_interface_cell ISO_CLAMP -domain PD_MERGER -strategy ISO_MERGER -lib_cells {AND2x2_ASAP7_75t_R}

# CLAMP INSTANCES
# Clamp bit order follows the concatenation at u_clamp, least significant port first.
set clamps {}
foreach index {0 1 2 3 4 5 6 7} {
  set bit 0
  foreach {port width} {in_ready 1 rel_valid 1 rel_data 128 rel_slot 1 rel_word 9 rel_last 1 st_error 1 scan_out 2} {
    for {set lane 0} {$lane < $width} {incr lane} {
      if {$width == 1} {
        set pin $port
      } else {
        set pin "$port\[$lane\]"
      }
      lappend clamps [list "g_inst\[$index\].u_clamp.g_bit\[$bit\].u_and" "u_merger_$index/$pin"]
      incr bit
    }
  }
}
set_isolation ISO_MERGER -domain PD_MERGER -update -instance $clamps
