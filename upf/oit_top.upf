upf_version 2.1

# POWER DOMAINS
# Each slice is a domain of its own, so that each gets the isolation
# strategy of its own clamp enable register.
create_power_domain PD_TOP
create_power_domain PD_SLICE_0 -elements {u_slice_0}
create_power_domain PD_SLICE_1 -elements {u_slice_1}
create_power_domain PD_SLICE_2 -elements {u_slice_2}
create_power_domain PD_SLICE_3 -elements {u_slice_3}
create_power_domain PD_SLICE_4 -elements {u_slice_4}
create_power_domain PD_SLICE_5 -elements {u_slice_5}
create_power_domain PD_SLICE_6 -elements {u_slice_6}
create_power_domain PD_SLICE_7 -elements {u_slice_7}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_SRT
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SRT
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SRT -ports VDD_SRT
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICE_0 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_1 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_2 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_3 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_4 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_5 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_6 -primary_power_net VDD_SRT -primary_ground_net VSS
set_domain_supply_net PD_SLICE_7 -primary_power_net VDD_SRT -primary_ground_net VSS

# SUPPLY STATES
# VDD_SRT is switched at the package regulator, outside the block.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SRT -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst oit_supplies -supplies {VDD VDD_SRT VSS}
add_pst_state slices_on -pst oit_supplies -state {ON ON GND}
add_pst_state slices_off -pst oit_supplies -state {ON OFF GND}

set_domain_voltage -domain PD_TOP -voltage 0.7
set_domain_voltage -domain PD_SLICE_0 -voltage 0.7
set_domain_voltage -domain PD_SLICE_1 -voltage 0.7
set_domain_voltage -domain PD_SLICE_2 -voltage 0.7
set_domain_voltage -domain PD_SLICE_3 -voltage 0.7
set_domain_voltage -domain PD_SLICE_4 -voltage 0.7
set_domain_voltage -domain PD_SLICE_5 -voltage 0.7
set_domain_voltage -domain PD_SLICE_6 -voltage 0.7
set_domain_voltage -domain PD_SLICE_7 -voltage 0.7

# ISOLATION
# The clamps already stand in the RTL as AND gates on VDD, one per slice
# output bit (oit_iso_and), so nothing is inserted. The gates of slice s
# pass a bit only while that slice's clamp enable register is low.
set_isolation iso_slice_0 -domain PD_SLICE_0 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[0] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_0 -strategy iso_slice_0 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_1 -domain PD_SLICE_1 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[1] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_1 -strategy iso_slice_1 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_2 -domain PD_SLICE_2 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[2] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_2 -strategy iso_slice_2 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_3 -domain PD_SLICE_3 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[3] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_3 -strategy iso_slice_3 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_4 -domain PD_SLICE_4 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[4] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_4 -strategy iso_slice_4 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_5 -domain PD_SLICE_5 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[5] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_5 -strategy iso_slice_5 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_6 -domain PD_SLICE_6 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[6] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_6 -strategy iso_slice_6 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and
set_isolation iso_slice_7 -domain PD_SLICE_7 -applies_to outputs -clamp_value 0 \
  -isolation_signal slice_clamp_enable[7] -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE_7 -strategy iso_slice_7 -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and

# LEVEL SHIFTERS
# Both rails are at 0.7 V.
set_level_shifter no_shift_0 -domain PD_SLICE_0 -applies_to both -no_shift
set_level_shifter no_shift_1 -domain PD_SLICE_1 -applies_to both -no_shift
set_level_shifter no_shift_2 -domain PD_SLICE_2 -applies_to both -no_shift
set_level_shifter no_shift_3 -domain PD_SLICE_3 -applies_to both -no_shift
set_level_shifter no_shift_4 -domain PD_SLICE_4 -applies_to both -no_shift
set_level_shifter no_shift_5 -domain PD_SLICE_5 -applies_to both -no_shift
set_level_shifter no_shift_6 -domain PD_SLICE_6 -applies_to both -no_shift
set_level_shifter no_shift_7 -domain PD_SLICE_7 -applies_to both -no_shift
