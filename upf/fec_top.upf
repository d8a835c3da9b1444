# Power intent of fec_top: the always-on top on VDD and the six engines on the switched VDDS
upf_version 2.0

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_ENGINE -elements {u_engine0 u_engine1 u_engine2 u_engine3 u_engine4 u_engine5}

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDDS -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDDS -domain PD_ENGINE
create_supply_net VSS -domain PD_ENGINE -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDDS -ports VDDS
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ENGINE -primary_power_net VDDS -primary_ground_net VSS

# The hardened engine names its own rail VDD, so its pins join VDDS here.
connect_supply_net VDDS -ports {u_engine0/VDD u_engine1/VDD u_engine2/VDD u_engine3/VDD u_engine4/VDD u_engine5/VDD}
connect_supply_net VSS -ports {u_engine0/VSS u_engine1/VSS u_engine2/VSS u_engine3/VSS u_engine4/VSS u_engine5/VSS}

# supply switch
# VDDS is switched on the board, not on the die, so this switch maps to no cell. The top drives
# its control from the request flop and reads its state back on the acknowledge.
create_power_switch SW_VDDS -domain PD_ENGINE \
  -input_supply_port {board_supply} \
  -output_supply_port {switched_supply VDDS} \
  -control_port {request pmu_vdds_req} \
  -ack_port {acknowledge pmu_vdds_ack {request}} \
  -on_state {on board_supply {request}} \
  -off_state {off {!request}}

# isolation
# The clamps already stand in the RTL, one AND cell per engine output in the spine station under
# each engine, so these strategies describe cells that no later step inserts. Each engine has its
# own enable, the OR of its station's clamp flop and test_mode, and it clamps while the enable is 0.
foreach engine {0 1 2 3 4 5} {
  set_isolation ISO_ENGINE$engine -domain PD_ENGINE \
    -elements u_engine$engine \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -isolation_signal "g_station\[$engine\]/u_station/clamp_open" \
    -isolation_sense low \
    -location parent
  use_interface_cell CLAMP_ENGINE$engine -domain PD_ENGINE -strategy ISO_ENGINE$engine -lib_cells {AND2x2_ASAP7_75t_R}
}

# power states
add_port_state VDD -state {ON 0.7}
add_port_state VDDS -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst PST_FEC -supplies {VDD VDDS VSS}
add_pst_state RUN -pst PST_FEC -state {ON ON GND}
add_pst_state ENGINES_OFF -pst PST_FEC -state {ON OFF GND}
