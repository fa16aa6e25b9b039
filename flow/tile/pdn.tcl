# egc_tile power grid

# connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 straps are the supply pins, which the top joins from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid tile -layer $rail_layer -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rails are doubled on M2 so that every V1 of the grid has an M2 end cap.
# Bare cuts under the M5 straps broke the deck's V1 corner spacing (V1.S.3)
# against the signal vias and flop pins beside them, a rule that the router
# does not know.
add_pdn_stripe -grid tile -layer $rail_cap_layer -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_connect -grid tile -layers [list $rail_layer $rail_cap_layer]
add_pdn_connect -grid tile -layers [list $rail_cap_layer M5]
add_pdn_connect -grid tile -layers {M5 M6}
pdngen
