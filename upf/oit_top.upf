upf_version 2.1

# POWER DOMAINS
create_power_domain PD_TOP
create_power_domain PD_SLICE -elements {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5 u_slice_6 u_slice_7}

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
set_domain_supply_net PD_SLICE -primary_power_net VDD_SRT -primary_ground_net VSS

# SUPPLY STATES
# VDD_SRT is switched at the package regulator, outside the block.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SRT -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst oit_supplies -supplies {VDD VDD_SRT VSS}
add_pst_state slices_on -pst oit_supplies -state {ON ON GND}
add_pst_state slices_off -pst oit_supplies -state {ON OFF GND}

set_domain_voltage -domain PD_TOP -voltage 0.7
set_domain_voltage -domain PD_SLICE -voltage 0.7

# ISOLATION
# The clamps already stand in the RTL as AND gates on VDD, one per slice
# output bit (oit_iso_and), so nothing is inserted. The enable is the clamp
# enable register, and the gates pass a bit only while it is low.
set_isolation iso_slice_outputs -domain PD_SLICE -applies_to outputs \
  -clamp_value 0 -isolation_signal clamp_enable -isolation_sense high -location parent
use_interface_cell -domain PD_SLICE -strategy iso_slice_outputs -lib_cells {AND2x2_ASAP7_75t_R} oit_iso_and

# LEVEL SHIFTERS
# Both rails are at 0.7 V.
set_level_shifter no_shift -domain PD_SLICE -applies_to both -no_shift
