source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# SLICES
# The slice pins are on the slice's north edge. MX and R180 turn it south for the upper row,
# R0 and MY keep it north for the lower row, so every copy faces the spine, and the mirrored
# pairs bring each slice's clock pin to the die centre.
set slices [macros_of phc_slice]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
  utl::error FLW 960 "top_macros: expected u_slice0 to u_slice3, found $slices"
}
set slice_width [macro_width u_slice0]
set slice_height [macro_height u_slice0]
set west_x $core_x0
set east_x [expr {$core_x0 + $slice_width + $::env(SLICE_CHANNEL)}]
set south_y [expr {$core_y0 + $::env(ENGINE_STRIP)}]
set north_y [expr {$south_y + $slice_height + $::env(SPINE_HEIGHT)}]

place_sram u_slice0 $west_x $north_y MX
place_sram u_slice1 $east_x $north_y R180
place_sram u_slice2 $west_x $south_y R0
place_sram u_slice3 $east_x $south_y MY

# STAGING SRAMS
# Both stand at the east edge next to the packet-buffer pins, one on each side of the spine,
# with their pin edges facing west into the interface logic.
set staging [macros_of fakeram7_64x256]
if {[llength $staging] != 2} {
  utl::error FLW 961 "top_macros: expected two staging SRAMs, found [llength $staging]"
}
set staging_width [macro_width [lindex $staging 0]]
set staging_height [macro_height [lindex $staging 0]]
set spine_middle [expr {$south_y + $slice_height + $::env(SPINE_HEIGHT) / 2}]
set gap [expr {2 * ($::env(SRAM_HALO) + $::env(SRAM_PIN_ROOM))}]
set staging_x [expr {$core_x1 - $staging_width}]

place_sram [lindex $staging 0] $staging_x [expr {$spine_middle + $gap / 2}] R0
place_sram [lindex $staging 1] $staging_x [expr {$spine_middle - $gap / 2 - $staging_height}] R0

# KEEP-OUTS
foreach sram $staging {
  keep_pin_room $sram
}
