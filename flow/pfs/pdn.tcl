add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# Rails on M1 and M2 reach the M9 straps through via stacks two cuts wide, so
# that they block few tracks on M3 to M7. The M8 straps are centred between two
# rails, 55 nm clear of the stacks' M8 pads on either side. Every via array
# stands at a cut pitch of 0.114 um, since the default pitch puts V6 cuts 34 nm
# apart where the rules want 45, and V8 cuts beside an M8 strap's vias too close.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.08 -spacing 0.46 -pitch 6.48 -offset 0.135
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Their M4 supply pins run under the M9 straps, and each crossing gets a
# stack from M9, two cuts wide like the core's, which keeps its M7 pad within
# the layer's widest horizontal shape (0.64 um).
define_pdn_grid -name macros -macro -cells $macro_masters -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen
