# fec_engine power grid, up to M7, with the supply pins on M7

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name engine -voltage_domains CORE -pins M7
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# The M6 offset keeps every strap pair clear of the bank grid's lower edge at 41.78 um, where a
# strap cut by that edge loses its vias to M5.
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.0
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.8 -pitch 8.64 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the 45 nm that the kit's rules ask for.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078

# bank grid
# The banks' supply pins are M4 rails, which M5 straps over each bank pick up.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
