add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid, supply pins on the M9 straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $strap_m5 $strap_m6 $strap_m7 $strap_m8 $strap_m9] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break V6 and V8 spacing in the deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macro grid, M5 straps across the macros' M4 supply rails
# The grid's halo is half the rows' halo, so the core straps still reach the rails beside the
# macros. Strap offsets count from the halo's edge.
set grid_halo [expr {$macro_halo / 2.0}]
define_pdn_grid -macro -cells {fakeram7_128x64 fakeram_32x46} -name macros \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
lassign $macro_strap_m5 width pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset [expr {$grid_halo + $offset}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
