# Cluster power intent

upf_version 2.1

# Domains: the tiles on the switched rail, the top, its SRAMs and the ring node always on
create_power_domain PD_AON
create_power_domain PD_EV -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# Supplies
create_supply_port VDD_AON
create_supply_port VDD_EV
create_supply_port VSS
create_supply_net VDD_AON
create_supply_net VDD_EV
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_EV -ports VDD_EV
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_EV -primary_power_net VDD_EV -primary_ground_net VSS

# Power states: VDD_EV may be off while the rest stays on
add_port_state VDD_AON -state {on 0.7}
add_port_state VDD_EV -state {on 0.7} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst cluster_states -supplies {VDD_AON VDD_EV VSS}
add_pst_state both_on -pst cluster_states -state {on on ground}
add_pst_state tiles_off -pst cluster_states -state {on off ground}

# Isolation of the tile outputs
#
# Every tile output (ex_out, scan_out) reaches the top through an AND clamp that the RTL
# instantiates, u_exchange/u_clamp_ex0 to u_clamp_ex63 and u_exchange/u_clamp_scan0 to
# u_clamp_scan15. Its second input is the release u_exchange/released, low while the clamp
# register clamp_en is set and scan_mode is low, so every clamp holds 0 while the rail is off.
# The release is the isolation signal, active low. The strategy names these cells, and no
# other isolation cell is added.
set_isolation iso_tile_outputs -domain PD_EV -applies_to outputs \
  -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} \
  -clamp_value 0 -isolation_signal u_exchange/released -isolation_sense low -location parent
use_interface_cell -domain PD_EV -strategy iso_tile_outputs -lib_cells {AND2x2_ASAP7_75t_L} u_exchange/u_clamp_*

# Both rails are 0.7 V, so no crossing needs a level shifter
set_level_shifter no_shift_tiles -domain PD_EV -applies_to both -no_shift
