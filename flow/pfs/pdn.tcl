add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 reach the M9 straps through via stacks, two cut columns
# wide so that they block few tracks on M3 to M7. The M8 straps run midway
# between two rails because the grid generator cannot stack a rail's vias
# through an M8 strap above it.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.46 -pitch 6.48 -offset 0.095
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Their M4 supply pins run under the M9 straps, and each crossing gets a
# stack from M9.
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9}

pdngen
