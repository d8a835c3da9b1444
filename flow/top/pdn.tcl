# fec_top power grid: VDD in the spine down to the cell rails, VDDS to the engines' M7 pins,
# VSS to both, with all three meshed on M8 and M9 under the bump array
source $::env(TOP_FLOORPLAN_DATA)

# supplies
# The first rule that matches a pin wins, so the engines' own VDD pins go to VDDS ahead of the
# rule for every other cell.
add_global_connection -net VDDS -inst_pattern {u_engine[0-9]+} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDS

# spine grid
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0 -nets {VDD VSS}

# M8 runs along the spine and the engine row, so each band gets its own pair of nets.
lassign $top_m8_strap m8_width m8_spacing m8_pitch
lassign $top_m8_spine spine_offset spine_count
lassign $top_m8_engines engine_offset engine_count
add_pdn_stripe -grid spine -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $spine_offset -number_of_straps $spine_count -nets {VDD VSS}
add_pdn_stripe -grid spine -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $engine_offset -number_of_straps $engine_count -nets {VDDS VSS}

# M9 crosses both bands. The grid generator trims each VDD strap to the spine and each VDDS
# strap to the engine row, where they meet M8 straps of their own net.
add_pdn_stripe -grid spine -layer M9 -width 1.6 -spacing 1.0 -pitch 7.8 -offset 1.0 -nets {VDD VDDS VSS}

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# The grid generator packs V6 cuts closer than the kit's rules allow, and V8 cuts likewise.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8}
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# engine pins
# Each engine's M7 supply pins join the M8 straps above them.
define_pdn_grid -name engines -macro -cells $top_engine_master -voltage_domains CORE \
  -halo [lrepeat 4 $top_engine_halo] -grid_over_boundary
add_pdn_connect -grid engines -layers {M7 M8}
