# Rajah-FHA power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails, straps and M9 pins over the core
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
# M8 and M9 carry only the grid, so their straps stand at half the M7
# pitch. At 10.8 um the ground rail dropped 3.2% at copy 2, whose nearest
# ground bumps lie 49 um from the east edge (R06). The deck allows at most
# 2 um of width, and 1 um of space beside a strap this wide.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts at 78 nm and the M8 to M9 cuts at 114 nm,
# because the generator's own arrays break the V6 spacing and V8 rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M5 straps over the memories, whose supply pins are on M4
# The grid's halo above and below a memory is kept under the placement
# halo, so that the core straps reach the rail at the placement halo's
# edge. With equal halos they stopped 0.4 um short of it, and that rail,
# fed only along M2 from the memory's side, dropped 16 mV (R06, VSS under
# the east coefficient bank).
define_pdn_grid -name memories -macro -cells $macro_masters -halo {2.16 1.08 2.16 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
