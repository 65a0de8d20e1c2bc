# The outline follows the slices: two rows of two slices with the spine between them, an engine
# strip along the north and the south edge, and the packet-buffer column at the east end taking
# the width that brings the die to DIE_ASPECT. Every slice copy has the same bounding box.
set slice [[ord::get_db] findMaster phc_slice]
if {$slice eq "NULL"} {
  utl::error FLW 950 "top_outline: no phc_slice view"
}
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]
set margin $::env(DIE_MARGIN)

# The core is a whole number of rows high and of sites wide.
set row 0.27
set site 0.054
set core_height [expr {2 * $slice_height + $::env(SPINE_HEIGHT) + 2 * $::env(ENGINE_STRIP)}]
set core_height [expr {ceil($core_height / $row) * $row}]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set core_width [expr {ceil(($::env(DIE_ASPECT) * $die_height - 2 * $margin) / $site) * $site}]
set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set column_width [expr {$die_width - 2 * $margin - 2 * $slice_width - $::env(SLICE_CHANNEL)}]

set staging [[ord::get_db] findMaster fakeram7_64x256]
set staging_width [ord::dbu_to_microns [$staging getWidth]]
if {$column_width < 2 * $staging_width} {
  utl::error FLW 951 "top_outline: packet-buffer column of $column_width um is too narrow"
}

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
utl::info FLW 952 [format "top_outline: die %s x %s um, packet-buffer column %.2f um" $die_width $die_height $column_width]

source [file join [file dirname [info script]] scan_replace.tcl]
