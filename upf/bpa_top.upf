# Power intent of bpa_top: the top on VDD_AON, the four partitions on VDD_BA
upf_version 2.1

set_design_top bpa_top

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_BA -elements {u_part0 u_part1 u_part2 u_part3}

# Supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_BA -direction in
create_supply_port VSS -direction in

create_supply_net VDD_AON
create_supply_net VDD_BA
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_BA -ports VDD_BA
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD_AON} -function {ground VSS}
create_supply_set SS_BA -function {power VDD_BA} -function {ground VSS}

associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_BA -handle PD_BA.primary

# VDD_BA is switched by the board regulator, so no switch is in the block
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_BA -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_BA -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# Isolation of every partition output, clamped to 0
# The clamps are AND2 cells instantiated in the RTL (bpa_clamp in the top's
# AON area), so these strategies describe cells that already exist and the
# implementation adds none. The enable is the clamp pass signal, low while
# the partition's clamp-enable flop is set outside test mode. The sequencer
# sets the four clamp-enable flops alike, so synthesis keeps one flop and one
# pass net for all four partitions, named after channel 0's first clamp.
# The names are those of the synthesized and final netlists.
set_isolation iso_part0 -domain PD_BA -elements {u_part0} -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal {g_channel[0].g_scan_clamp[0].u_clamp.pass} -isolation_sense low -location parent
set_isolation iso_part1 -domain PD_BA -elements {u_part1} -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal {g_channel[0].g_scan_clamp[0].u_clamp.pass} -isolation_sense low -location parent
set_isolation iso_part2 -domain PD_BA -elements {u_part2} -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal {g_channel[0].g_scan_clamp[0].u_clamp.pass} -isolation_sense low -location parent
set_isolation iso_part3 -domain PD_BA -elements {u_part3} -applies_to outputs \
  -isolation_supply_set SS_AON -clamp_value 0 \
  -isolation_signal {g_channel[0].g_scan_clamp[0].u_clamp.pass} -isolation_sense low -location parent

# Both rails are 0.7 V, so no level shifter is needed
set_level_shifter no_shift -domain PD_BA -applies_to both -rule both -no_shift
