# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright straps on M5 and flat straps on M6. The M5 straps run on
# over the register files, whose supply pins are M4 bars across their full width.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# Only one core strap pair crossed each register file, and its few cuts to M6 carried the
# whole macro (1.65% of drop). The macro grid replaces the core straps over each macro with
# a pair every 1.35 um, whose first power strap covers the pin edge as the core strap did.
# Its halo is zero, so the core straps beside the macro stay and the rails keep their vias.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.06 \
  -starts_with POWER -number_of_straps 6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# REGISTER FILE FLANKS
# The rows west of each register file column end 3.3 um past the last core pair, and the
# buffers at the pin edge there saw the largest drop (0.59% on VSS). One more pair over the
# last sites of those rows feeds them from both ends.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set columns {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]]
}
foreach column [lsort -unique -real $columns] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 100.0 \
    -offset [expr {$column - 2.5 - $core_left}] -starts_with GROUND -number_of_straps 1
}

# CORE EAST EDGE
# The rows end 4.8 um east of the last core pair, and the clock root buffer stands there
# beside its pin (0.62% of drop on VSS with BUFx24). One more pair over the last sites
# feeds them.
set core_right [ord::dbu_to_microns [[$block getCoreArea] xMax]]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 100.0 \
  -offset [expr {$core_right - 0.6 - $core_left}] -starts_with GROUND -number_of_straps 1
