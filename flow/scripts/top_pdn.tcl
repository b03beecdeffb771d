# barasat_jpe power grid: signals keep M1 to M7, and M8 and M9 carry power only

# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and the mesh up to M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 5.4 um: in the 18 um of rows between the index SRAMs' and the slices'
# keep-outs only one pair at 10.8 um crossed the rails, 8 um from either end, and the
# flow's own analysis of a trial grid on run 52's global route read 3.94% on VDD and
# 4.05% on VSS there, 1.74% and 1.73% with this pitch (M5 carried 9% of its tracks).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 every 5.4 um, M7 every 10.8 um and M8 and M9 2.0 um wide every 12.5 um (the widest
# that M8 takes; 4.0 um stopped pdngen with PDN-0107): sign-off's whole run on run 51
# draws 41.2 mW at each slice, and read 4.98% on VDD and 4.86% on VSS there. The flow's
# own analysis of trial grids on run 52's global route, each slice drawing 41.2 mW: 4.93%
# with run 53's grid (M5 at 5.4 um only), 2.64% with M6 and M7 doubled, 1.65% (VSS
# 1.69%) with M8 and M9 as here, and 3.31% with M6 left at 10.8 um.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.8 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.8 -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays here break the deck's cut spacing, so the cuts get their own pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices bring their supplies as M5 straps; the M6 straps that pass over them drop onto those.
# The halo is the placement's (6 um beside a slice, 2 um above and below): with 6 um all
# round, no M5 strap crossed the rows of the middle channel, and their rails were fed
# from the ends (94.6% drop in run 24).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells pack_slice \
  -orient {R0 MX MY R180} -halo {6.0 2.0 6.0 2.0}
add_pdn_connect -grid slices -layers {M5 M6}

# The SRAMs carry their supplies on M4 across the macro; the M5 straps drop onto them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram7_256x256} \
  -orient {R0 MX MY R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
