# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.432
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# The top owns every third M7 track (x = 0.016 + 0.192 m from the die origin). The two free
# tracks between reserved ones carry VDD and VSS at one track width, so the straps keep
# 48 nm from every reserved centre. The stripe offset counts to the first strap's centre.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_pitch 0.064
set m7_width 0.032
set reserve_pitch [expr {3 * $m7_pitch}]
set first_free [expr {0.016 + $m7_pitch}]
set m7_offset [expr {$first_free + $reserve_pitch * ceil(($core_left - $first_free) / $reserve_pitch) - $core_left}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
  -pitch $reserve_pitch -offset $m7_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts are spread to 80 nm because the default array breaks the kit's V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# MEMORY GRID
# The memories' supply rails are on M4, so the core's M5 straps that cross them are joined
# to them here.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.0 0.0 0.0 0.0} -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}
