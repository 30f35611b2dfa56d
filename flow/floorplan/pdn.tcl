# Agraffe-G2D power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Drop budget
# The limit is 3% of 0.63 V, 18.9 mV on each rail at SS. The SRAMs take
# 6 x 4 + 3 x 1 = 27 mW. For the cells we assume 55 mW: some 12,000 flops at
# 1.2 fJ of clock-pin energy a cycle give 17 mW at 1.125 GHz, about 45,000
# gates at 0.6 fJ a cycle (a fifth of them toggling at 3 fJ) give 30 mW, and
# the clock tree adds about 8 mW. That is 82 mW, or 130 mA on each rail.
#
# Under each reserved M7 strip there is no M7, so the cells and SRAMs there
# are fed sideways over M6 from the M7 pairs at the strip edges, about 10 um.
# That span sets the drop. M5 at a 2.7 um pitch and the M8/M9 mesh at 10.8 um
# keep it near 2%, while M5 and M6 stay light for signals.

# Cell grid
# The M9 straps are the block's supply pins. M7 straps and with them every
# M6 to M8 via stack stay out of the three reserved M7 strips, because pdngen
# cuts its shapes at the routing blockages that the floorplan put there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0 -snap_to_grid

# Cells and SRAMs under a strip are fed by M6 straps that cross it, so an M7
# pair is added right outside each edge of every strip to keep that span short.
# The offset is the centre line of the pair's first strap, and the pair keeps
# 0.144 um from the blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} {
    continue
  }
  set west [expr {([$box xMin] - $core_left) / double($dbu) - 1.056}]
  set east [expr {([$box xMax] - $core_left) / double($dbu) + 0.416}]
  foreach offset [list $west $east] {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
      -offset $offset -number_of_straps 1 -snap_to_grid
  }
}
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.04 -pitch 10.8 -offset 4.0 -snap_to_grid
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.04 -pitch 10.8 -offset 4.0 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the DRC deck
# (V6 and V7 want 45 nm between cuts, and V8 arrays fail the GDS check).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# Each SRAM has its supplies as M4 rails across the whole macro. M5 straps
# over the macro pick them up and hand them to the M6 straps of the cell grid.
set halo_x 2.0
set halo_y 2.0
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set halo_x $::env(MACRO_ROWS_HALO_X)
}
if {[info exists ::env(MACRO_ROWS_HALO_Y)]} {
  set halo_y $::env(MACRO_ROWS_HALO_Y)
}
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M8 and M9 resistance
# The platform gives M8 and M9 no resistance, which stops drop analysis
# (PSM-0021). These are the extraction rules' values in kohm per um.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
