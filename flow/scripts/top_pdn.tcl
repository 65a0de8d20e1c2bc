# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and stripes on M5 and M6 feed the top's own cells. The M7 straps run over
# the whole die, slices included, and are the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own M6 to M7 via arrays break V6 spacing, so the cuts are set 78 nm apart.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# MACRO HALO
# Rows are cut SRAM_HALO from each macro (tapcell.tcl). With the grid's halo as wide, the M5
# stripes stopped short of the first row's near rail and gave it no via, so that rail was fed only
# from the row's far ends: the row north of the southern slices dropped 51 mV on VSS (run 06).
# The grid's halo stops PDN_HALO_INSET short of the rows' cut.
set pdn_halo [expr {$::env(SRAM_HALO) - $::env(PDN_HALO_INSET)}]

# SLICE GRID
# The M7 straps land on the slices' M6 supply pins.
define_pdn_grid -name slices -macro -cells phc_slice -voltage_domains CORE \
  -halo [lrepeat 4 $pdn_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# STAGING SRAM GRID
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [lrepeat 4 $pdn_halo]
add_pdn_connect -grid srams -layers {M4 M5}
