# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, stripes on M5 and M6. The M6 stripes are the slice's supply pins, and
# the top's M7 straps land on them.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 at half the M6 pitch doubles the vias onto the SRAM rails, where the drop peaked.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM GRID
# The SRAM rails are horizontal M4 bars across the macro; the M5 stripes above land on them.
# Rows are cut SRAM_HALO from each SRAM (tapcell.tcl); the grid's halo stops PDN_HALO_INSET
# short of that, so that the first row's rails get their vias. With the two equal, one VSS rail ran
# 18.9 um without a via (floorplan check on the run 05 database); with the inset, 2.7 um at most.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x21} \
  -voltage_domains CORE -halo [lrepeat 4 [expr {$::env(SRAM_HALO) - $::env(PDN_HALO_INSET)}]]
add_pdn_connect -grid srams -layers {M4 M5}
